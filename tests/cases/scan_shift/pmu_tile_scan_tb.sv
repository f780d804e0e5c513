`timescale 1ns/1ps

module pmu_tile_scan_tb;

  localparam int CHAINS = 8;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] cfg_rdata;
  logic ring_in_credit;
  logic ring_out_valid;
  logic ring_out_last;
  logic [63:0] ring_out_data;

  // every functional input is held, and scan_en at 1
  pmu_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .ev_inc(256'd0),
    .trig(1'b0),
    .trig_skip(1'b0),
    .cfg_sel(1'b0),
    .cfg_wr(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata),
    .tile_id(3'd0),
    .ring_in_valid(1'b0),
    .ring_in_last(1'b0),
    .ring_in_data(64'd0),
    .ring_in_credit(ring_in_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .ring_out_credit(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

endmodule
