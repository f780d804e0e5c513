`timescale 1ns/1ps

module pmu_top_scan_tb;

  localparam int CHAINS = 16;

  logic clk;
  logic tref_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_bready;
  logic irq;

  // every functional input is held, and scan_en at 1
  pmu_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .tref_clk(tref_clk),
    .tref_rst_n(1'b1),
    .ev_inc(2048'd0),
    .trig_in(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b0),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b0),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .irq(irq),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 100 MHz, as the tester drives them
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    tref_clk = 1'b0;
    forever #5 tref_clk = ~tref_clk;
  end

endmodule
