library (power_case_macro) {
  cell (fakeregfile_128x64) {
    is_macro_cell : true ;
    pin (wclk) {
      direction : input ;
      clock : true ;
    }
    pin (rclk) {
      direction : input ;
      clock : true ;
    }
    pin (wen_in) {
      direction : input ;
    }
    pin (ren_in) {
      direction : input ;
    }
    pin (waddr_in) {
      direction : input ;
    }
    pin (rdata_out) {
      direction : output ;
    }
  }
}
