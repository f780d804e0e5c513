// Each solver step is half a clock cycle, so every edge of the
// clock and of its gated copies is a step of its own.
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule
