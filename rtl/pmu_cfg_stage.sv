module pmu_cfg_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sel_in,
  input  logic        wr_in,
  input  logic [5:0]  addr_in,
  input  logic [31:0] wdata_in,
  output logic        sel_out,
  output logic        wr_out,
  output logic [5:0]  addr_out,
  output logic [31:0] wdata_out,
  input  logic [31:0] rdata_in,
  output logic [31:0] rdata_out
);

  // request toward the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_out <= 1'b0;
      wr_out <= 1'b0;
    end else begin
      sel_out <= sel_in;
      wr_out <= wr_in & sel_in;
    end
  end

  always_ff @(posedge clk) begin
    addr_out <= addr_in;
    wdata_out <= wdata_in;
  end

  // read data back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_out <= 32'd0;
    end else begin
      rdata_out <= rdata_in;
    end
  end

endmodule
