`timescale 1ns/1ps

module pmu_tile_reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = pmu_pkg::COUNTERS / 2 + 24;

  logic clk;
  logic rst_n;
  logic [255:0] ev_inc;
  logic trig;
  logic trig_skip;
  logic cfg_sel;
  logic cfg_wr;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic [2:0] tile_id;
  logic ring_in_valid;
  logic ring_in_last;
  logic [63:0] ring_in_data;
  logic ring_in_credit;
  logic ring_out_valid;
  logic ring_out_last;
  logic [63:0] ring_out_data;
  logic ring_out_credit;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pmu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev_inc(ev_inc),
    .trig(trig),
    .trig_skip(trig_skip),
    .cfg_sel(cfg_sel),
    .cfg_wr(cfg_wr),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .tile_id(tile_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_in_credit(ring_in_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .ring_out_credit(ring_out_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit checking;
  int cycle;
  int errors;
  int beats;
  int upstream_beats;
  int counters;
  logic returned;

  initial begin
    clk = 1'b0;
    forever #0.333 clk = ~clk;
  end

  // ring_out_data is checked only with ring_out_valid, as the ring defines it
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({cfg_rdata, ring_in_credit, ring_out_valid, ring_out_last, scan_out})) begin
        errors++;
        if (errors <= 20)
          $display("X FAIL cycle %0d: cfg_rdata %h ring_in_credit %b ring_out_valid %b ring_out_last %b scan_out %b",
                   cycle, cfg_rdata, ring_in_credit, ring_out_valid, ring_out_last, scan_out);
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        errors++;
        if (errors <= 20)
          $display("X FAIL cycle %0d: ring_out_data %h with ring_out_valid", cycle, ring_out_data);
      end
      if (ring_out_valid === 1'b1 && ring_out_data[63:56] == 8'ha5) begin
        upstream_beats++;
      end else if (ring_out_valid === 1'b1) begin
        if (beats == 0)
          counters = ring_out_data[15:8];
        beats++;
      end
    end
  end

  // downstream frees each beat at once and returns its credit in the next cycle
  always @(negedge clk) begin
    ring_out_credit = returned;
    returned = (ring_out_valid === 1'b1);
  end

  initial begin
    checking = 1'b0;
    cycle = 0;
    errors = 0;
    beats = 0;
    upstream_beats = 0;
    counters = 0;

    // idle inputs, reset held for its minimum length
    rst_n = 1'b0;
    ev_inc = '0;
    trig = 1'b0;
    trig_skip = 1'b0;
    cfg_sel = 1'b0;
    cfg_wr = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    tile_id = 3'd5;
    ring_in_valid = 1'b0;
    ring_in_last = 1'b0;
    ring_in_data = '0;
    ring_out_credit = 1'b0;
    returned = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (16) @(negedge clk);

    // every register read back
    for (int address = 0; address < 64; address++) begin
      cfg_sel = 1'b1;
      cfg_addr = 6'(address);
      @(negedge clk);
    end
    cfg_sel = 1'b0;
    cfg_addr = '0;
    repeat (4) @(negedge clk);

    // one upstream packet forwarded
    for (int beat = 0; beat < 3; beat++) begin
      ring_in_valid = 1'b1;
      ring_in_last = (beat == 2);
      ring_in_data = {8'ha5, 56'(beat)};
      @(negedge clk);
    end
    ring_in_valid = 1'b0;
    ring_in_last = 1'b0;
    ring_in_data = '0;
    repeat (8) @(negedge clk);

    // one snapshot drained
    trig = 1'b1;
    @(negedge clk);
    trig = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    // the header gives the tile's counter count
    if (counters == 0 || beats != counters / 2 + 1 || upstream_beats != 3) begin
      errors++;
      $display("X FAIL %0d own beats for %0d counters and %0d upstream beats", beats, counters, upstream_beats);
    end
    if (errors != 0) begin
      $display("X FAIL %0d errors in %0d cycles", errors, cycle);
      $error("unknown tile outputs after reset");
    end else begin
      $display("X PASS pmu_tile, %0d cycles, %0d own beats, %0d upstream beats", cycle, beats, upstream_beats);
    end
    $finish;
  end

endmodule
