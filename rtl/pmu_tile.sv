module pmu_tile
  import pmu_pkg::LANES, pmu_pkg::GROUPS, pmu_pkg::GROUP_LANES, pmu_pkg::BEAT_WIDTH, pmu_pkg::SEQUENCE_WIDTH, pmu_pkg::SKIP_WIDTH;
#(
  parameter int COUNTERS = pmu_pkg::COUNTERS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2*LANES-1:0]    ev_inc,
  input  logic                  trig,
  input  logic                  trig_skip,
  input  logic                  cfg_sel,
  input  logic                  cfg_wr,
  input  logic [5:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  input  logic [2:0]            tile_id,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_last,
  input  logic [BEAT_WIDTH-1:0] ring_in_data,
  output logic                  ring_in_credit,
  output logic                  ring_out_valid,
  output logic                  ring_out_last,
  output logic [BEAT_WIDTH-1:0] ring_out_data,
  input  logic                  ring_out_credit,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic rst_q;
  logic take;
  logic load_q;
  logic [GROUPS-1:0] group_shift;
  logic draining;
  logic wrap;
  logic cfg_write;
  logic tile_en;
  logic [GROUPS-1:0] group_en;
  logic [GROUPS-1:0] group_wrap;
  logic [31:0] select_rdata;
  logic [31:0] group_select_rdata [GROUPS];
  logic [BEAT_WIDTH-1:0] group_heads [GROUPS];
  logic [SEQUENCE_WIDTH-1:0] sequence_number;
  logic [SKIP_WIDTH-1:0] skip_count;
  logic overflow;
  logic [SEQUENCE_WIDTH-1:0] header_sequence;
  logic [SKIP_WIDTH-1:0] header_skip;
  logic header_overflow;
  logic [BEAT_WIDTH-1:0] header;

  // a group drains in whole beats
  if (COUNTERS % 16 != 0) begin : g_counters_check
    $fatal(1, "pmu_tile: COUNTERS is %0d, and must be a multiple of 16", COUNTERS);
  end

  // reset stage for the control logic
  always_ff @(posedge clk)
    rst_q <= !rst_n;

  pmu_tile_trigger u_trigger (
    .clk(clk),
    .rst(rst_q),
    .trig(trig),
    .trig_skip(trig_skip),
    .draining(draining),
    .wrap(wrap),
    .take(take),
    .load_q(load_q),
    .sequence_number(sequence_number),
    .skip_count(skip_count),
    .overflow(overflow),
    .header_sequence(header_sequence),
    .header_skip(header_skip),
    .header_overflow(header_overflow)
  );

  pmu_tile_regs #(
    .COUNTERS(COUNTERS)
  ) u_regs (
    .clk(clk),
    .rst(rst_q),
    .cfg_sel(cfg_sel),
    .cfg_wr(cfg_wr),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[GROUPS-1:0]),
    .cfg_rdata(cfg_rdata),
    .tile_id(tile_id),
    .select_rdata(select_rdata),
    .sequence_number(sequence_number),
    .skip_count(skip_count),
    .overflow(overflow),
    .draining(draining),
    .cfg_write(cfg_write),
    .group_en(group_en),
    .tile_en(tile_en)
  );

  // counter groups, drained from group 0 up to group 7
  pmu_group #(.GROUP(0), .COUNTERS(COUNTERS)) u_group0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_inc(ev_inc[0*2*GROUP_LANES +: 2*GROUP_LANES]),
    .take(take),
    .count_en(group_en[0] & tile_en),
    .shift(group_shift[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .select_rdata(group_select_rdata[0]),
    .chain_out(group_heads[0]),
    .wrap(group_wrap[0])
  );

  pmu_group #(.GROUP(1), .COUNTERS(COUNTERS)) u_group1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_inc(ev_inc[1*2*GROUP_LANES +: 2*GROUP_LANES]),
    .take(take),
    .count_en(group_en[1] & tile_en),
    .shift(group_shift[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .select_rdata(group_select_rdata[1]),
    .chain_out(group_heads[1]),
    .wrap(group_wrap[1])
  );

  pmu_group #(.GROUP(2), .COUNTERS(COUNTERS)) u_group2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_inc(ev_inc[2*2*GROUP_LANES +: 2*GROUP_LANES]),
    .take(take),
    .count_en(group_en[2] & tile_en),
    .shift(group_shift[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .select_rdata(group_select_rdata[2]),
    .chain_out(group_heads[2]),
    .wrap(group_wrap[2])
  );

  pmu_group #(.GROUP(3), .COUNTERS(COUNTERS)) u_group3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_inc(ev_inc[3*2*GROUP_LANES +: 2*GROUP_LANES]),
    .take(take),
    .count_en(group_en[3] & tile_en),
    .shift(group_shift[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .select_rdata(group_select_rdata[3]),
    .chain_out(group_heads[3]),
    .wrap(group_wrap[3])
  );

  pmu_group #(.GROUP(4), .COUNTERS(COUNTERS)) u_group4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_inc(ev_inc[4*2*GROUP_LANES +: 2*GROUP_LANES]),
    .take(take),
    .count_en(group_en[4] & tile_en),
    .shift(group_shift[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .select_rdata(group_select_rdata[4]),
    .chain_out(group_heads[4]),
    .wrap(group_wrap[4])
  );

  pmu_group #(.GROUP(5), .COUNTERS(COUNTERS)) u_group5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_inc(ev_inc[5*2*GROUP_LANES +: 2*GROUP_LANES]),
    .take(take),
    .count_en(group_en[5] & tile_en),
    .shift(group_shift[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .select_rdata(group_select_rdata[5]),
    .chain_out(group_heads[5]),
    .wrap(group_wrap[5])
  );

  pmu_group #(.GROUP(6), .COUNTERS(COUNTERS)) u_group6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_inc(ev_inc[6*2*GROUP_LANES +: 2*GROUP_LANES]),
    .take(take),
    .count_en(group_en[6] & tile_en),
    .shift(group_shift[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .select_rdata(group_select_rdata[6]),
    .chain_out(group_heads[6]),
    .wrap(group_wrap[6])
  );

  pmu_group #(.GROUP(7), .COUNTERS(COUNTERS)) u_group7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_inc(ev_inc[7*2*GROUP_LANES +: 2*GROUP_LANES]),
    .take(take),
    .count_en(group_en[7] & tile_en),
    .shift(group_shift[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .select_rdata(group_select_rdata[7]),
    .chain_out(group_heads[7]),
    .wrap(group_wrap[7])
  );

  assign wrap = |group_wrap;

  always_comb begin
    select_rdata = '0;
    for (int g = 0; g < GROUPS; g++)
      select_rdata = select_rdata | group_select_rdata[g];
  end

  // ring node
  assign header = {23'd0, header_overflow, header_skip, header_sequence, 8'(COUNTERS), 5'd0, tile_id};

  pmu_tile_ring #(
    .COUNTERS(COUNTERS)
  ) u_ring (
    .clk(clk),
    .rst(rst_q),
    .start(load_q),
    .header(header),
    .group_heads(group_heads),
    .group_shift(group_shift),
    .draining(draining),
    .ring_in_valid(ring_in_valid),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_in_credit(ring_in_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .ring_out_credit(ring_out_credit)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
