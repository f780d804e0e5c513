library (power_case) {
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "A" ;
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "!A" ;
    }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input ;
    }
    pin (B) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "(A * B)" ;
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
      clocked_on : "CLK" ;
      next_state : "!D" ;
    }
    pin (CLK) {
      direction : input ;
      clock : true ;
    }
    pin (D) {
      direction : input ;
    }
    pin (QN) {
      direction : output ;
      function : "IQN" ;
    }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : "latch_posedge_precontrol" ;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L" ;
    }
    pin (CLK) {
      direction : input ;
      clock_gate_clock_pin : true ;
    }
    pin (ENA) {
      direction : input ;
      clock_gate_enable_pin : true ;
    }
    pin (SE) {
      direction : input ;
      clock_gate_test_pin : true ;
    }
    pin (GCLK) {
      direction : output ;
      clock_gate_out_pin : true ;
      state_function : "CLK * IQ" ;
    }
  }
}
