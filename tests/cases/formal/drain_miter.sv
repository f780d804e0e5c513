module drain_miter
  import pmu_pkg::LANES, pmu_pkg::BEAT_WIDTH;
#(
  parameter int COUNTERS = 16
) (
  input logic                  rst_n,
  input logic [2*LANES-1:0]    ev_inc,
  input logic                  trig,
  input logic                  trig_skip,
  input logic                  cfg_sel,
  input logic                  cfg_wr,
  input logic [5:0]            cfg_addr,
  input logic [31:0]           cfg_wdata,
  input logic [2:0]            tile_id,
  input logic                  ring_in_valid,
  input logic                  ring_in_last,
  input logic [BEAT_WIDTH-1:0] ring_in_data,
  input logic                  ring_out_credit
);

  logic clk;
  logic [31:0] cfg_rdata;
  logic ring_in_credit;
  logic ring_out_valid;
  logic ring_out_last;
  logic [BEAT_WIDTH-1:0] ring_out_data;
  logic [31:0] release13_cfg_rdata;
  logic release13_ring_in_credit;
  logic release13_ring_out_valid;
  logic release13_ring_out_last;
  logic [BEAT_WIDTH-1:0] release13_ring_out_data;

  formal_clock u_clock (
    .clk(clk)
  );

  pmu_tile #(
    .COUNTERS(COUNTERS)
  ) u_tile (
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
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  pmu_tile_r13 #(
    .COUNTERS(COUNTERS)
  ) u_release13 (
    .clk(clk),
    .rst_n(rst_n),
    .ev_inc(ev_inc),
    .trig(trig),
    .trig_skip(trig_skip),
    .cfg_sel(cfg_sel),
    .cfg_wr(cfg_wr),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(release13_cfg_rdata),
    .tile_id(tile_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_in_credit(release13_ring_in_credit),
    .ring_out_valid(release13_ring_out_valid),
    .ring_out_last(release13_ring_out_last),
    .ring_out_data(release13_ring_out_data),
    .ring_out_credit(ring_out_credit),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  // clock edges so far, saturating
  logic [5:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != '1)
      cycle <= cycle + 1'b1;
  end

  // minimum reset length
  always_comb begin
    if (cycle < 6'd8)
      assume (!rst_n);
  end

  // from the second edge on, when the tile's reset stage has reached the port registers
  always_comb begin
`ifndef REACH
    if (cycle >= 6'd2) begin
      ring_out_valid_equal: assert (ring_out_valid == release13_ring_out_valid);
      ring_out_last_equal: assert (ring_out_last == release13_ring_out_last);
      ring_out_data_equal: assert (ring_out_data == release13_ring_out_data);
      ring_in_credit_equal: assert (ring_in_credit == release13_ring_in_credit);
      cfg_rdata_equal: assert (cfg_rdata == release13_cfg_rdata);
    end
`endif
  end

  // accumulators match counter by counter from the third edge on
  localparam int SIZE = COUNTERS / 8;

  logic [7:0][SIZE-1:0] count_equal;

  for (genvar j = 0; j < SIZE; j++) begin : g_count0
    assign count_equal[0][j] = u_tile.u_group0.g_slice[j].u_slice.count == u_release13.u_group0.g_slice[j].u_slice.count;
  end

  for (genvar j = 0; j < SIZE; j++) begin : g_count1
    assign count_equal[1][j] = u_tile.u_group1.g_slice[j].u_slice.count == u_release13.u_group1.g_slice[j].u_slice.count;
  end

  for (genvar j = 0; j < SIZE; j++) begin : g_count2
    assign count_equal[2][j] = u_tile.u_group2.g_slice[j].u_slice.count == u_release13.u_group2.g_slice[j].u_slice.count;
  end

  for (genvar j = 0; j < SIZE; j++) begin : g_count3
    assign count_equal[3][j] = u_tile.u_group3.g_slice[j].u_slice.count == u_release13.u_group3.g_slice[j].u_slice.count;
  end

  for (genvar j = 0; j < SIZE; j++) begin : g_count4
    assign count_equal[4][j] = u_tile.u_group4.g_slice[j].u_slice.count == u_release13.u_group4.g_slice[j].u_slice.count;
  end

  for (genvar j = 0; j < SIZE; j++) begin : g_count5
    assign count_equal[5][j] = u_tile.u_group5.g_slice[j].u_slice.count == u_release13.u_group5.g_slice[j].u_slice.count;
  end

  for (genvar j = 0; j < SIZE; j++) begin : g_count6
    assign count_equal[6][j] = u_tile.u_group6.g_slice[j].u_slice.count == u_release13.u_group6.g_slice[j].u_slice.count;
  end

  for (genvar j = 0; j < SIZE; j++) begin : g_count7
    assign count_equal[7][j] = u_tile.u_group7.g_slice[j].u_slice.count == u_release13.u_group7.g_slice[j].u_slice.count;
  end

`ifndef REACH
  always_comb begin
    if (cycle >= 6'd3)
      count_equal_lemma: assert (&count_equal);
  end
`endif

  // a whole drain of the tile's own packet after reset
  logic own_last_sent = 1'b0;

  always_ff @(posedge clk)
    own_last_sent <= u_tile.u_ring.send_own && u_tile.u_ring.own_last && u_tile.u_ring.draining && cycle >= 6'd8;

  // The reach task asks for the opposite, so its failure is the witness
  // that a whole drain after reset fits within the depth.
`ifdef REACH
  always_comb begin
    own_drain_reached: assert (!own_last_sent);
  end
`endif

endmodule
