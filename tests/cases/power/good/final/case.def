VERSION 5.8 ;
DESIGN pmu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_group0.u_shadow_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - u_group0.g_slice\[0\].u_slice.u_counter.count\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_group0.g_slice\[0\].u_slice.shadow\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - u_group0.g_slice\[0\].u_slice.u_counter.wrap$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - _2_ AND2x2_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - trig + NET trig + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - count_out + NET count_q + DIRECTION OUTPUT + USE SIGNAL ;
    - wrap_out + NET wrap_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_group0.g_slice\[0\].u_slice.u_counter.count\[0\]$_SDFF_PP0_ CLK )
      ( u_group0.g_slice\[0\].u_slice.u_counter.wrap$_SDFF_PP0_ CLK ) ( u_group0.u_shadow_gate.u_icg CLK ) + USE CLOCK ;
    - shadow_clk ( u_group0.u_shadow_gate.u_icg GCLK ) ( u_group0.g_slice\[0\].u_slice.shadow\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - trig ( PIN trig ) ( _2_ A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_group0.u_shadow_gate.u_icg SE ) ( _2_ B ) + USE SIGNAL ;
    - enable ( _2_ Y ) ( u_group0.u_shadow_gate.u_icg ENA ) + USE SIGNAL ;
    - count_q ( PIN count_out ) ( u_group0.g_slice\[0\].u_slice.u_counter.count\[0\]$_SDFF_PP0_ QN ) ( _1_ A )
      ( u_group0.g_slice\[0\].u_slice.shadow\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - count_d ( _1_ Y ) ( u_group0.g_slice\[0\].u_slice.u_counter.count\[0\]$_SDFF_PP0_ D )
      ( u_group0.g_slice\[0\].u_slice.u_counter.wrap$_SDFF_PP0_ D ) + USE SIGNAL ;
    - wrap_q ( PIN wrap_out ) ( u_group0.g_slice\[0\].u_slice.u_counter.wrap$_SDFF_PP0_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
