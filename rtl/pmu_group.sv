module pmu_group
  import pmu_pkg::GROUPS, pmu_pkg::GROUP_LANES, pmu_pkg::SELECT_WIDTH, pmu_pkg::COUNT_WIDTH, pmu_pkg::BEAT_WIDTH;
#(
  parameter int GROUP = 0,
  parameter int COUNTERS = pmu_pkg::COUNTERS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2*GROUP_LANES-1:0] ev_inc,
  input  logic                     take,
  input  logic                     count_en,
  input  logic                     shift,
  input  logic                     cfg_write,
  input  logic [5:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic [31:0]              select_rdata,
  output logic [BEAT_WIDTH-1:0]    chain_out,
  output logic                     wrap
);

  localparam int SIZE = COUNTERS / GROUPS;
  localparam int FIRST = GROUP * SIZE;

  logic rst_q;
  logic load_q;
  logic active_q;
  logic [GROUP_LANES-1:0][1:0] lanes_q;
  logic acc_enable;
  logic shadow_enable;
  logic acc_clk;
  logic shadow_clk;
  logic [COUNT_WIDTH-1:0] shadow [SIZE+2];
  logic [SIZE-1:0][SELECT_WIDTH-1:0] select;
  logic [SIZE-1:0] wraps;

  // reset stage of this group
  always_ff @(posedge clk)
    rst_q <= !rst_n;

  // l0 lanes
  always_ff @(posedge clk)
    lanes_q <= ev_inc;

  // gate enables, active_q in step with l1 and load_q with t3
  always_ff @(posedge clk)
    active_q <= count_en;

  always_ff @(posedge clk)
    load_q <= take | rst_q;

  assign acc_enable = active_q | load_q | rst_q;
  assign shadow_enable = load_q | shift | rst_q;

  pmu_clock_gate u_acc_gate (
    .clk(clk),
    .enable(acc_enable),
    .scan_en(scan_en),
    .gated_clk(acc_clk)
  );

  pmu_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_enable),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  // counters
  for (genvar j = 0; j < SIZE; j++) begin : g_slice
    localparam int WORD = (FIRST + j) / 8;
    localparam int FIELD = (FIRST + j) % 8;

    pmu_tile_slice #(
      .SELECT_RESET(SELECT_WIDTH'(j))
    ) u_slice (
      .clk(clk),
      .acc_clk(acc_clk),
      .shadow_clk(shadow_clk),
      .scan_en(scan_en),
      .rst(rst_q),
      .take(take),
      .count_en(count_en),
      .lanes(lanes_q),
      .select_write(cfg_write && cfg_addr == 6'(WORD)),
      .select_data(cfg_wdata[SELECT_WIDTH*FIELD +: SELECT_WIDTH]),
      .select(select[j]),
      .shadow_in(shadow[j+2]),
      .shadow(shadow[j]),
      .wrap(wraps[j])
    );
  end

  // drain chain of this group, two counts per beat
  assign shadow[SIZE] = '0;
  assign shadow[SIZE+1] = '0;
  assign chain_out = {shadow[1], shadow[0]};

  assign wrap = |wraps;

  // select readback
  always_comb begin
    select_rdata = '0;
    for (int j = 0; j < SIZE; j++) begin
      if (cfg_addr == 6'((FIRST + j) / 8))
        select_rdata[SELECT_WIDTH*((FIRST + j) % 8) +: SELECT_WIDTH] = select[j];
    end
  end

endmodule
