module pmu_record_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // The macro charges a fixed energy for every edge on either clock pin,
  // whatever its enables are, so each pin is clocked only when its port is used.
  pmu_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  pmu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
