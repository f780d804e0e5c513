module pmu_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic [1:0]       inc,
  output logic [WIDTH-1:0] count,
  output logic             wrap
);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      wrap <= 1'b0;
    end else if (load) begin
      count <= WIDTH'(inc);
      wrap <= 1'b0;
    end else begin
      {wrap, count} <= {1'b0, count} + (WIDTH + 1)'(inc);
    end
  end

endmodule
