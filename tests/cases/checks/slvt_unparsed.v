module slvt_unparsed (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
  always @(posedge a) y <= 1'b0;
endmodule
