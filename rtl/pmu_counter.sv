module pmu_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             upper_clk,
  input  logic             rst,
  input  logic             load,
  input  logic [1:0]       inc,
  output logic [WIDTH-1:0] count,
  output logic             carry,
  output logic             wrap
);

  logic [7:0] low_byte;
  logic [WIDTH-9:0] upper_bits;
  logic [8:0] low_sum;
  logic [WIDTH-8:0] upper_sum;

  assign low_sum = {1'b0, low_byte} + 9'(inc);
  assign carry = low_sum[8];
  assign upper_sum = {1'b0, upper_bits} + (WIDTH - 7)'(carry);
  assign count = {upper_bits, low_byte};

  // low byte and wrap flag, behind the group's gate
  always_ff @(posedge clk) begin
    if (rst) begin
      low_byte <= '0;
      wrap <= 1'b0;
    end else if (load) begin
      low_byte <= 8'(inc);
      wrap <= 1'b0;
    end else begin
      low_byte <= low_sum[7:0];
      wrap <= upper_sum[WIDTH-8];
    end
  end

  // bits 8 and up, behind the counter's own gate
  always_ff @(posedge upper_clk) begin
    if (rst)
      upper_bits <= '0;
    else if (load)
      upper_bits <= '0;
    else
      upper_bits <= upper_sum[WIDTH-9:0];
  end

endmodule
