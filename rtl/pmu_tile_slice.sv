module pmu_tile_slice
  import pmu_pkg::*;
#(
  parameter logic [SELECT_WIDTH-1:0] SELECT_RESET = '0
) (
  input  logic                                 clk,
  input  logic                                 acc_clk,
  input  logic                                 shadow_clk,
  input  logic                                 scan_en,
  input  logic                                 rst,
  input  logic                                 take,
  input  logic                                 count_en,
  input  logic [GROUP_LANES-1:0][1:0]          lanes,
  input  logic                                 select_write,
  input  logic [SELECT_WIDTH-1:0]              select_data,
  output logic [SELECT_WIDTH-1:0]              select,
  input  logic [COUNT_WIDTH-1:0]               shadow_in,
  output logic [COUNT_WIDTH-1:0]               shadow,
  output logic                                 wrap
);

  logic [1:0] inc_q;
  logic load_q;
  logic [COUNT_WIDTH-1:0] count;
  logic carry;
  logic upper_clk;

  // lane select
  always_ff @(posedge clk) begin
    if (rst)
      select <= SELECT_RESET;
    else if (select_write)
      select <= select_data;
  end

  // l1 increment
  always_ff @(posedge clk)
    inc_q <= lanes[select] & {2{count_en}};

  // t3 load, also held high in reset so that the shadows take the cleared count
  always_ff @(posedge clk)
    load_q <= take | rst;

  // Bits 8 to 31 change only on a carry out of the low byte, a load or reset.
  // A disabled group's increment is 0, so this gate never opens while the
  // group's accumulator gate is closed.
  pmu_clock_gate u_upper_gate (
    .clk(clk),
    .enable(carry | load_q | rst),
    .scan_en(scan_en),
    .gated_clk(upper_clk)
  );

  pmu_counter #(
    .WIDTH(COUNT_WIDTH)
  ) u_counter (
    .clk(acc_clk),
    .upper_clk(upper_clk),
    .rst(rst),
    .load(load_q),
    .inc(inc_q),
    .count(count),
    .carry(carry),
    .wrap(wrap)
  );

  // shadow, loaded or shifted toward group 0
  always_ff @(posedge shadow_clk)
    shadow <= load_q ? count : shadow_in;

endmodule
