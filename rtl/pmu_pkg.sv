package pmu_pkg;

  // tile size
  localparam int COUNTERS = 96;
  localparam int GROUPS = 8;
  localparam int GROUP_LANES = 16;
  localparam int LANES = GROUPS * GROUP_LANES;
  localparam int SELECT_WIDTH = 4;
  localparam int COUNT_WIDTH = 32;

  // ring
  localparam int BEAT_WIDTH = 64;
  localparam int RING_DEPTH = 4;
  localparam int RING_INDEX_WIDTH = 2;
  localparam int RING_COUNT_WIDTH = 3;

  // header beat
  localparam int SEQUENCE_WIDTH = 16;
  localparam int SKIP_WIDTH = 8;

  // tile registers
  localparam logic [5:0] TILE_GROUP_EN = 6'd16;
  localparam logic [5:0] TILE_CTRL = 6'd17;
  localparam logic [5:0] TILE_INFO = 6'd18;
  localparam logic [5:0] TILE_STATUS = 6'd19;

endpackage
