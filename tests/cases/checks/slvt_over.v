module adder_slice (a, b, s);
  input a;
  input b;
  output s;
  wire n1;

  XOR2xp5_ASAP7_75t_SL u_xor (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(s));
endmodule

module slvt_over (clk, a, b, q);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output q;
  wire [1:0] s;
  wire d;

  adder_slice u_slice0 (.a(a[0]), .b(b[0]), .s(s[0]));
  adder_slice u_slice1 (.a(a[1]), .b(b[1]), .s(s[1]));
  NAND2xp5_ASAP7_75t_R u_nand (.A(s[0]), .B(s[1]), .Y(d));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(clk), .D(d), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
