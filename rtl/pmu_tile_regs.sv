module pmu_tile_regs
  import pmu_pkg::GROUPS, pmu_pkg::SEQUENCE_WIDTH, pmu_pkg::SKIP_WIDTH, pmu_pkg::TILE_GROUP_EN, pmu_pkg::TILE_CTRL, pmu_pkg::TILE_INFO, pmu_pkg::TILE_STATUS;
#(
  parameter int COUNTERS = pmu_pkg::COUNTERS
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      cfg_sel,
  input  logic                      cfg_wr,
  input  logic [5:0]                cfg_addr,
  input  logic [GROUPS-1:0]         cfg_wdata,
  output logic [31:0]               cfg_rdata,
  input  logic [2:0]                tile_id,
  input  logic [31:0]               select_rdata,
  input  logic [SEQUENCE_WIDTH-1:0] sequence_number,
  input  logic [SKIP_WIDTH-1:0]     skip_count,
  input  logic                      overflow,
  input  logic                      draining,
  output logic                      cfg_write,
  output logic [GROUPS-1:0]         group_en,
  output logic                      tile_en
);

  logic cfg_read;
  logic [31:0] read_data;

  assign cfg_write = cfg_sel & cfg_wr;
  assign cfg_read = cfg_sel & !cfg_wr;

  // enables
  always_ff @(posedge clk) begin
    if (rst)
      group_en <= '1;
    else if (cfg_write && cfg_addr == TILE_GROUP_EN)
      group_en <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      tile_en <= 1'b0;
    else if (cfg_write && cfg_addr == TILE_CTRL)
      tile_en <= cfg_wdata[0];
  end

  // read
  always_comb begin
    case (cfg_addr)
      TILE_GROUP_EN:
        read_data = 32'(group_en);
      TILE_CTRL:
        read_data = 32'(tile_en);
      TILE_INFO:
        read_data = {16'd0, 8'(COUNTERS), 5'd0, tile_id};
      TILE_STATUS:
        read_data = {6'd0, draining, overflow, skip_count, sequence_number};
      default:
        read_data = select_rdata;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_rdata <= '0;
    else if (cfg_read)
      cfg_rdata <= read_data;
    else
      cfg_rdata <= '0;
  end

endmodule
