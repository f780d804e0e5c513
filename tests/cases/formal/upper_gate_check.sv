module upper_gate_check
  import pmu_pkg::GROUP_LANES, pmu_pkg::SELECT_WIDTH, pmu_pkg::COUNT_WIDTH;
(
  input logic                        scan_en,
  input logic                        rst,
  input logic                        take,
  input logic                        count_en,
  input logic                        acc_enable,
  input logic                        shadow_enable,
  input logic [GROUP_LANES-1:0][1:0] lanes,
  input logic                        select_write,
  input logic [SELECT_WIDTH-1:0]     select_data,
  input logic [COUNT_WIDTH-1:0]      shadow_in
);

  logic clk;
  logic acc_clk;
  logic shadow_clk;
  logic upper_clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // group gates with free enables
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

  pmu_tile_slice u_slice (
    .clk(clk),
    .acc_clk(acc_clk),
    .shadow_clk(shadow_clk),
    .scan_en(scan_en),
    .rst(rst),
    .take(take),
    .count_en(count_en),
    .lanes(lanes),
    .select_write(select_write),
    .select_data(select_data),
    .select(),
    .shadow_in(shadow_in),
    .shadow(),
    .wrap()
  );

  // release 1.3 next state, from the counter's own pins
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH:0] release13_next;

  assign count = u_slice.u_counter.count;
  assign upper_clk = u_slice.upper_clk;

  always_comb begin
    if (u_slice.u_counter.rst)
      release13_next = '0;
    else if (u_slice.u_counter.load)
      release13_next = (COUNT_WIDTH + 1)'(u_slice.u_counter.inc);
    else
      release13_next = {1'b0, count} + (COUNT_WIDTH + 1)'(u_slice.u_counter.inc);
  end

  // values just before each clock edge
  logic edge_seen = 1'b0;
  logic [COUNT_WIDTH-1:8] held_upper;
  logic [COUNT_WIDTH-1:8] release13_upper;
  logic upper_toggle;
  logic upper_toggle_seen;

  always_ff @(posedge clk) begin
    edge_seen <= 1'b1;
    held_upper <= count[COUNT_WIDTH-1:8];
    release13_upper <= release13_next[COUNT_WIDTH-1:8];
    upper_toggle_seen <= upper_toggle;
  end

  // The toggle differs from its copy after a clock edge exactly when the
  // gated clock rose on that edge.
  always_ff @(posedge upper_clk)
    upper_toggle <= !upper_toggle;

  always_comb begin
    if (edge_seen && upper_toggle == upper_toggle_seen)
      upper_closed_hold: assert (release13_upper == held_upper);
  end

  always_comb begin
    upper_closed_seen: cover (edge_seen && upper_toggle == upper_toggle_seen && !u_slice.u_counter.rst);
  end

endmodule
