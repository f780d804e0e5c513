VERSION 5.8 ;
DESIGN pmu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 16 ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_group0.u_acc_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - u_group0.u_shadow_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_group0.g_slice\[0\].u_slice.u_upper_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - u_group0.g_slice\[0\].u_slice.u_counter.low_byte\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - u_group0.g_slice\[0\].u_slice.u_counter.wrap$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - u_group0.g_slice\[0\].u_slice.u_counter.upper_bits\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - u_group0.g_slice\[0\].u_slice.shadow\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
    - u_ring.group_q\[0\]$_SDFF_PP1_ DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - u_ring.stage_q\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 1000 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
    - _2_ AND2x2_ASAP7_75t_R + PLACED ( 12000 1000 ) N ;
    - _3_ INVx1_ASAP7_75t_R + PLACED ( 13000 1000 ) N ;
    - _4_ AND2x2_ASAP7_75t_R + PLACED ( 14000 1000 ) N ;
    - _5_ INVx1_ASAP7_75t_R + PLACED ( 15000 1000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 16000 1000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - trig + NET trig + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - count_out + NET low_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_group0.u_acc_gate.u_icg CLK ) ( u_group0.u_shadow_gate.u_icg CLK )
      ( u_group0.g_slice\[0\].u_slice.u_upper_gate.u_icg CLK ) ( u_ring.group_q\[0\]$_SDFF_PP1_ CLK )
      ( u_ring.stage_q\[0\]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - acc_clk ( u_group0.u_acc_gate.u_icg GCLK ) ( u_group0.g_slice\[0\].u_slice.u_counter.low_byte\[0\]$_SDFF_PP0_ CLK )
      ( u_group0.g_slice\[0\].u_slice.u_counter.wrap$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - upper_clk ( u_group0.g_slice\[0\].u_slice.u_upper_gate.u_icg GCLK )
      ( u_group0.g_slice\[0\].u_slice.u_counter.upper_bits\[0\]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - shadow_clk ( u_group0.u_shadow_gate.u_icg GCLK ) ( u_group0.g_slice\[0\].u_slice.shadow\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - trig ( PIN trig ) ( _4_ A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_group0.u_acc_gate.u_icg SE ) ( u_group0.u_shadow_gate.u_icg SE )
      ( u_group0.g_slice\[0\].u_slice.u_upper_gate.u_icg SE ) ( _4_ B ) + USE SIGNAL ;
    - enable ( _4_ Y ) ( u_group0.u_acc_gate.u_icg ENA ) ( u_group0.u_shadow_gate.u_icg ENA ) + USE SIGNAL ;
    - low_q ( PIN count_out ) ( u_group0.g_slice\[0\].u_slice.u_counter.low_byte\[0\]$_SDFF_PP0_ QN ) ( _1_ A ) ( _2_ A )
      ( u_group0.g_slice\[0\].u_slice.shadow\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - low_d ( _1_ Y ) ( u_group0.g_slice\[0\].u_slice.u_counter.low_byte\[0\]$_SDFF_PP0_ D )
      ( u_group0.g_slice\[0\].u_slice.u_counter.wrap$_SDFF_PP0_ D ) + USE SIGNAL ;
    - carry ( _2_ Y ) ( u_group0.g_slice\[0\].u_slice.u_upper_gate.u_icg ENA ) + USE SIGNAL ;
    - upper_q ( u_group0.g_slice\[0\].u_slice.u_counter.upper_bits\[0\]$_SDFF_PP0_ QN ) ( _2_ B ) ( _3_ A ) + USE SIGNAL ;
    - upper_d ( _3_ Y ) ( u_group0.g_slice\[0\].u_slice.u_counter.upper_bits\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - group_q ( u_ring.group_q\[0\]$_SDFF_PP1_ QN ) ( _5_ A ) + USE SIGNAL ;
    - stage_d ( _5_ Y ) ( u_ring.stage_q\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - stage_q ( u_ring.stage_q\[0\]$_SDFF_PP0_ QN ) ( u_ring.group_q\[0\]$_SDFF_PP1_ D ) + USE SIGNAL ;
END NETS
END DESIGN
