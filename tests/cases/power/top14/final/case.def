VERSION 5.8 ;
DESIGN pmu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_record_fifo.g_ram\[0\].u_ram.u_write_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - u_record_fifo.g_ram\[0\].u_ram.u_read_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_record_fifo.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 10000 5000 ) N ;
    - u_record_fifo.write_index_q\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - _2_ AND2x2_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - push + NET push + DIRECTION INPUT + USE SIGNAL ;
    - pop + NET pop + DIRECTION INPUT + USE SIGNAL ;
    - read_data + NET read_data + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_record_fifo.g_ram\[0\].u_ram.u_write_gate.u_icg CLK )
      ( u_record_fifo.g_ram\[0\].u_ram.u_read_gate.u_icg CLK ) ( u_record_fifo.write_index_q\[0\]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - write_clk ( u_record_fifo.g_ram\[0\].u_ram.u_write_gate.u_icg GCLK ) ( u_record_fifo.g_ram\[0\].u_ram.u_macro wclk ) + USE CLOCK ;
    - read_clk ( u_record_fifo.g_ram\[0\].u_ram.u_read_gate.u_icg GCLK ) ( u_record_fifo.g_ram\[0\].u_ram.u_macro rclk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_record_fifo.g_ram\[0\].u_ram.u_write_gate.u_icg SE )
      ( u_record_fifo.g_ram\[0\].u_ram.u_read_gate.u_icg SE ) + USE SIGNAL ;
    - push ( PIN push ) ( _2_ A ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( _2_ B ) + USE SIGNAL ;
    - write_enable ( _2_ Y ) ( u_record_fifo.g_ram\[0\].u_ram.u_write_gate.u_icg ENA ) ( u_record_fifo.g_ram\[0\].u_ram.u_macro wen_in ) + USE SIGNAL ;
    - pop ( PIN pop ) ( u_record_fifo.g_ram\[0\].u_ram.u_read_gate.u_icg ENA ) ( u_record_fifo.g_ram\[0\].u_ram.u_macro ren_in ) + USE SIGNAL ;
    - index_q ( u_record_fifo.write_index_q\[0\]$_SDFF_PP0_ QN ) ( _1_ A ) ( u_record_fifo.g_ram\[0\].u_ram.u_macro waddr_in ) + USE SIGNAL ;
    - index_d ( _1_ Y ) ( u_record_fifo.write_index_q\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - read_data ( PIN read_data ) ( u_record_fifo.g_ram\[0\].u_ram.u_macro rdata_out ) + USE SIGNAL ;
END NETS
END DESIGN
