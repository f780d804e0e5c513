module counter_equal_check (
  input logic       rst,
  input logic       load,
  input logic [1:0] inc,
  input logic       upper_enable,
  input logic       scan_en
);

  logic clk;
  logic upper_clk;
  logic [31:0] count;
  logic [31:0] mutant_count;
  logic carry;
  logic mutant_carry;
  logic wrap;
  logic mutant_wrap;
  logic start = 1'b1;

  formal_clock u_clock (
    .clk(clk)
  );

  // any enable, so that the upper bits see every clocking the slice can give
  pmu_clock_gate u_upper_gate (
    .clk(clk),
    .enable(upper_enable),
    .scan_en(scan_en),
    .gated_clk(upper_clk)
  );

  pmu_counter u_written (
    .clk(clk),
    .upper_clk(upper_clk),
    .rst(rst),
    .load(load),
    .inc(inc),
    .count(count),
    .carry(carry),
    .wrap(wrap)
  );

  pmu_counter_mutant u_mutant (
    .clk(clk),
    .upper_clk(upper_clk),
    .rst(rst),
    .load(load),
    .inc(inc),
    .count(mutant_count),
    .carry(mutant_carry),
    .wrap(mutant_wrap)
  );

  always_ff @(posedge clk)
    start <= 1'b0;

  // any start state, the same in both
  always_comb begin
    if (start) begin
      assume (count == mutant_count);
      assume (wrap == mutant_wrap);
    end
  end

  always_comb begin
    count_equal: assert (count == mutant_count);
    carry_equal: assert (carry == mutant_carry);
    wrap_equal: assert (wrap == mutant_wrap);
  end

endmodule
