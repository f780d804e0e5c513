`timescale 1ns/1ps

module pmu_top_reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int TREF_RESET_CYCLES = 4;
  localparam int RECORDS = 8 * (1 + pmu_pkg::COUNTERS / 8);
  localparam int WAIT_LIMIT = 2000;

  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h010;
  localparam logic [15:0] IRQ_STATUS = 16'h014;
  localparam logic [15:0] IRQ_ENABLE = 16'h018;
  localparam logic [15:0] SNAP_COUNT = 16'h01c;
  localparam logic [15:0] LAST_DRAIN = 16'h024;
  localparam logic [15:0] BUF_BASE_LO = 16'h028;
  localparam logic [15:0] BUF_SIZE = 16'h030;
  localparam logic [15:0] WR_PTR = 16'h034;
  localparam logic [15:0] TIME_LO = 16'h03c;
  localparam logic [15:0] TIME_HI = 16'h040;
  localparam logic [15:0] TILE_STATUS = 16'h104c;

  logic          clk;
  logic          rst_n;
  logic          tref_clk;
  logic          tref_rst_n;
  logic [2047:0] ev_inc;
  logic          trig_in;
  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [3:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [3:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready;
  logic          irq;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  pmu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tref_clk      (tref_clk),
    .tref_rst_n    (tref_rst_n),
    .ev_inc        (ev_inc),
    .trig_in       (trig_in),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit checking;
  bit front_checking;
  bit data_phase;
  int cycle;
  int errors;
  int bursts;
  int beats;
  int last_beats;
  int responses;

  initial begin
    clk = 1'b0;
    forever #0.333 clk = ~clk;
  end

  initial begin
    tref_clk = 1'b0;
    #2.1;
    forever #5 tref_clk = ~tref_clk;
  end

  // a single slave, so hready follows hreadyout in a data phase
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  task automatic report(string text);
    errors++;
    if (errors <= 20)
      $display("X FAIL cycle %0d: %s", cycle, text);
  endtask

  // AXI address and write payloads are checked only with their valid, as AXI
  // defines them, and so is wlast, which the writer leaves unknown while idle
  always @(negedge clk) begin
    cycle++;
    if (front_checking && $isunknown({ahb_hreadyout, axi_awvalid, axi_wvalid}))
      report($sformatf("in reset: hreadyout %b awvalid %b wvalid %b", ahb_hreadyout, axi_awvalid, axi_wvalid));
    if (checking) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq, scan_out}))
        report($sformatf("hreadyout %b hresp %b hrdata %h irq %b scan_out %h", ahb_hreadyout, ahb_hresp, ahb_hrdata,
                         irq, scan_out));
      if ($isunknown({axi_awid, axi_awsize, axi_awburst, axi_awcache, axi_awprot, axi_awvalid, axi_wstrb, axi_wvalid,
                      axi_bready}))
        report($sformatf("awid %h awsize %h awburst %h awcache %h awprot %h awvalid %b wstrb %h wvalid %b bready %b",
                         axi_awid, axi_awsize, axi_awburst, axi_awcache, axi_awprot, axi_awvalid, axi_wstrb, axi_wvalid,
                         axi_bready));
      if (axi_awvalid === 1'b1 && $isunknown({axi_awaddr, axi_awlen}))
        report($sformatf("awaddr %h awlen %h with awvalid", axi_awaddr, axi_awlen));
      if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wlast}))
        report($sformatf("wdata %h wlast %b with wvalid", axi_wdata, axi_wlast));
    end
  end

  // memory: always ready, one OKAY response for each burst whose address and last beat went in at an earlier edge
  always @(negedge clk) begin
    axi_bvalid = (responses < bursts && responses < last_beats);
    if (axi_bvalid)
      responses++;
    if (axi_awvalid === 1'b1)
      bursts++;
    if (axi_wvalid === 1'b1)
      beats++;
    if (axi_wvalid === 1'b1 && axi_wlast === 1'b1)
      last_beats++;
  end

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    int waits;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    data_phase = 1'b1;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 64) begin
      @(negedge clk);
      waits++;
    end
    if (waits == 64)
      report($sformatf("write to %h never ends", address));
    @(negedge clk);
    data_phase = 1'b0;
    ahb_hwdata = '0;
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    int waits;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data_phase = 1'b1;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 64) begin
      @(negedge clk);
      waits++;
    end
    if (waits == 64)
      report($sformatf("read of %h never ends", address));
    data = ahb_hrdata;
    @(negedge clk);
    data_phase = 1'b0;
  endtask

  logic [31:0] value;
  logic [31:0] drain;
  int polls;

  initial begin
    checking = 1'b0;
    front_checking = 1'b0;
    data_phase = 1'b0;
    cycle = 0;
    errors = 0;
    bursts = 0;
    beats = 0;
    last_beats = 0;
    responses = 0;

    // idle inputs
    rst_n = 1'b0;
    tref_rst_n = 1'b0;
    ev_inc = '0;
    trig_in = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hwdata = '0;
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    axi_bid = 4'd0;
    axi_bresp = 2'b00;
    axi_bvalid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets for their minimum lengths, started together, outputs checked from the end of rst_n
    fork
      begin
        repeat (TREF_RESET_CYCLES) @(posedge tref_clk);
        #1 tref_rst_n = 1'b1;
      end
      begin
        @(posedge clk);
        @(negedge clk);
        front_checking = 1'b1;
        repeat (RESET_CYCLES - 1) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        checking = 1'b1;
      end
    join
    repeat (4) @(negedge clk);

    // Register traffic starts once both resets have ended. From an unknown
    // start the time valid flag is itself unknown for the first three
    // tref_clk edges of the reset, so a STATUS read in that window is not
    // a reset fault of the clk domain.
    ahb_write(IRQ_ENABLE, 32'h7);
    ahb_write(BUF_BASE_LO, 32'h0001_0000);
    ahb_write(BUF_SIZE, 32'h0000_1000);
    ahb_write(CTRL, 32'h5);
    ahb_read(TILE_STATUS, value);

    // the timestamp of the take must be valid
    polls = 0;
    do begin
      ahb_read(STATUS, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 100);
    if (value[1] !== 1'b1)
      report("time never valid");

    // one snapshot through the ring, the fifo and the writer
    trig_in = 1'b1;
    @(negedge clk);
    trig_in = 1'b0;
    polls = 0;
    do begin
      repeat (16) @(negedge clk);
      ahb_read(WR_PTR, value);
      polls++;
    end while (value !== 32'(32 * RECORDS) && polls * 20 < WAIT_LIMIT);
    if (value !== 32'(32 * RECORDS))
      report($sformatf("WR_PTR %h, expected %h", value, 32 * RECORDS));
    ahb_read(SNAP_COUNT, value);
    if (value !== 32'd1)
      report($sformatf("SNAP_COUNT %h, expected 1", value));
    ahb_read(LAST_DRAIN, drain);
    ahb_read(IRQ_STATUS, value);
    ahb_read(TIME_LO, value);
    ahb_read(TIME_HI, value);
    ahb_read(TILE_STATUS + 16'h0700, value);
    repeat (16) @(negedge clk);

    if (beats != RECORDS) begin
      errors++;
      $display("X FAIL %0d write beats, expected %0d", beats, RECORDS);
    end
    if (errors != 0) begin
      $display("X FAIL %0d errors in %0d cycles", errors, cycle);
      $error("unknown top outputs after reset");
    end else begin
      $display("X PASS pmu_top, %0d cycles, %0d bursts, %0d write beats, drain %0d cycles", cycle, bursts, beats, drain);
    end
    $finish;
  end

endmodule
