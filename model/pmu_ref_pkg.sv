package pmu_ref_pkg;

  // sizes
  localparam int COUNTERS = 96;
  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = COUNTERS / GROUPS;
  localparam int LANES = 128;
  localparam int GROUP_LANES = LANES / GROUPS;
  localparam int TILES = 8;
  localparam int RING_DEPTH = 4;
  localparam int PACKET_BEATS = COUNTERS / 2 + 1;
  localparam int TILE_RECORDS = 1 + COUNTERS / 8;
  localparam int SNAPSHOT_RECORDS = TILES * TILE_RECORDS;
  localparam int DRAIN_CYCLES = TILES * PACKET_BEATS;
  localparam int DRAIN_LIMIT = 400;
  localparam int TRIGGER_LOAD_CYCLES = 4;
  localparam int SKIP_MAX = 255;
  localparam int FIFO_RECORDS = 128;
  localparam int RECORD_BYTES = 32;
  localparam int BUFFER_ALIGN = 512;
  localparam int MAX_BURSTS = 4;
  localparam int MAX_BURST_BEATS = 16;
  localparam int TILE_READ_WAITS = 6;

  // top registers
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_TRIGGER = 16'h008;
  localparam logic [15:0] REG_INTERVAL = 16'h00C;
  localparam logic [15:0] REG_STATUS = 16'h010;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h014;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h018;
  localparam logic [15:0] REG_SNAP_COUNT = 16'h01C;
  localparam logic [15:0] REG_SKIP_COUNT = 16'h020;
  localparam logic [15:0] REG_LAST_DRAIN = 16'h024;
  localparam logic [15:0] REG_BUF_BASE_LO = 16'h028;
  localparam logic [15:0] REG_BUF_BASE_HI = 16'h02C;
  localparam logic [15:0] REG_BUF_SIZE = 16'h030;
  localparam logic [15:0] REG_WR_PTR = 16'h034;
  localparam logic [15:0] REG_RD_PTR = 16'h038;
  localparam logic [15:0] REG_TIME_LO = 16'h03C;
  localparam logic [15:0] REG_TIME_HI = 16'h040;
  localparam logic [15:0] REG_AXI_ERR_COUNT = 16'h044;
  localparam logic [15:0] TILE_WINDOW = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h504D5501;

  localparam int CTRL_TRIG_EN = 0;
  localparam int CTRL_TIMER_EN = 1;
  localparam int CTRL_WRITER_EN = 2;

  localparam int STATUS_IN_FLIGHT = 0;
  localparam int STATUS_TIME_VALID = 1;
  localparam int STATUS_FIFO_EMPTY = 2;
  localparam int STATUS_FIFO_FULL = 3;
  localparam int STATUS_BUF_FULL = 4;
  localparam int STATUS_TILES_READY = 5;

  localparam int IRQ_SNAPSHOT = 0;
  localparam int IRQ_SKIP = 1;
  localparam int IRQ_AXI_ERR = 2;

  // tile registers
  localparam int CFG_LANE_SEL = 0;
  localparam int CFG_GROUP_EN = 16;
  localparam int CFG_TILE_CTRL = 17;
  localparam int CFG_TILE_INFO = 18;
  localparam int CFG_TILE_STATUS = 19;
  localparam int LANE_SEL_WORDS = COUNTERS / 8;

  typedef logic [63:0] beat_t;
  typedef logic [255:0] record_t;
  typedef logic [31:0] count_t;
  typedef count_t counts_t [COUNTERS];
  typedef longint unsigned totals_t [COUNTERS];
  typedef beat_t packet_t [PACKET_BEATS];

  function automatic int group_of(int counter);
    return counter / GROUP_SIZE;
  endfunction

  function automatic logic [3:0] reset_select(int counter);
    return 4'(counter % GROUP_SIZE);
  endfunction

  function automatic logic [31:0] reset_lane_sel(int word);
    logic [31:0] value;
    for (int i = 0; i < 8; i++)
      value[4*i +: 4] = reset_select(8*word + i);
    return value;
  endfunction

  function automatic logic [31:0] tile_info(int tile);
    return 32'(tile & 7) | (32'(COUNTERS) << 8);
  endfunction

  function automatic logic [31:0] tile_status(int serial, int skips, bit overflow, bit draining);
    return 32'(serial & 16'hFFFF) | (32'(skips & 8'hFF) << 16) | (32'(overflow) << 24) | (32'(draining) << 25);
  endfunction

  // packets
  function automatic beat_t header_beat(int tile, int serial, int skips, bit overflow);
    beat_t beat = '0;
    beat[2:0] = 3'(tile);
    beat[15:8] = 8'(COUNTERS);
    beat[31:16] = 16'(serial);
    beat[39:32] = 8'(skips);
    beat[40] = overflow;
    return beat;
  endfunction

  function automatic packet_t make_packet(beat_t header, counts_t counts);
    packet_t packet;
    packet[0] = header;
    for (int b = 1; b < PACKET_BEATS; b++)
      packet[b] = {counts[2*b - 1], counts[2*b - 2]};
    return packet;
  endfunction

  function automatic counts_t counts_between(totals_t later, totals_t earlier);
    counts_t counts;
    for (int c = 0; c < COUNTERS; c++)
      counts[c] = 32'(later[c] - earlier[c]);
    return counts;
  endfunction

  // an accumulator wraps when its interval sum reaches 2^32
  function automatic bit wrapped_between(totals_t later, totals_t earlier);
    for (int c = 0; c < COUNTERS; c++)
      if ((later[c] - earlier[c]) >> 32 != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // records
  function automatic record_t header_record(beat_t header, longint unsigned timestamp, int snapshot, bit time_valid);
    record_t record = '0;
    record[63:0] = header;
    record[127:64] = timestamp;
    record[159:128] = 32'(snapshot);
    record[160] = time_valid;
    return record;
  endfunction

  function automatic record_t count_record(packet_t packet, int r);
    record_t record;
    for (int i = 0; i < 4; i++)
      record[64*i +: 64] = packet[4*r - 3 + i];
    return record;
  endfunction

  function automatic record_t packet_record(packet_t packet, int r, longint unsigned timestamp, int snapshot, bit time_valid);
    if (r == 0)
      return header_record(packet[0], timestamp, snapshot, time_valid);
    return count_record(packet, r);
  endfunction

  // bus timing
  function automatic int ahb_wait_states(bit write, bit narrow, bit tile, bit first_cycle);
    if (narrow)
      return 1;
    if (tile && !write)
      return TILE_READ_WAITS;
    if (tile && first_cycle)
      return 1;
    return write ? 0 : 1;
  endfunction

  // records that a burst at offset may hold: the free space before the read
  // pointer, the rest of its 512-byte block and the burst limit
  function automatic int burst_limit(int offset, int read_offset, int size);
    int free = ((read_offset - offset - RECORD_BYTES + 2 * size) % size) / RECORD_BYTES;
    int block = (BUFFER_ALIGN - offset % BUFFER_ALIGN) / RECORD_BYTES;
    int limit = (free < block) ? free : block;
    return (limit < MAX_BURST_BEATS) ? limit : MAX_BURST_BEATS;
  endfunction

  // one tile: configuration, counting and snapshot state
  class tile_model;
    int tile;
    logic [3:0] select [COUNTERS];
    logic [7:0] group_enable;
    bit tile_enable;
    totals_t total;
    totals_t base;
    int serial;
    int skips;
    bit overflow;

    function new(int tile);
      this.tile = tile;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < COUNTERS; c++) begin
        select[c] = reset_select(c);
        total[c] = 0;
        base[c] = 0;
      end
      group_enable = 8'hFF;
      tile_enable = 1'b0;
      serial = 0;
      skips = 0;
      overflow = 1'b0;
    endfunction

    function void write(int address, logic [31:0] data);
      if (address < LANE_SEL_WORDS) begin
        for (int i = 0; i < 8; i++)
          select[8*address + i] = data[4*i +: 4];
      end else if (address == CFG_GROUP_EN) begin
        group_enable = data[7:0];
      end else if (address == CFG_TILE_CTRL) begin
        tile_enable = data[0];
      end
    endfunction

    // registers whose value does not move on its own
    function logic [31:0] read(int address);
      logic [31:0] value = '0;
      if (address < LANE_SEL_WORDS) begin
        for (int i = 0; i < 8; i++)
          value[4*i +: 4] = select[8*address + i];
      end else if (address == CFG_GROUP_EN) begin
        value = 32'(group_enable);
      end else if (address == CFG_TILE_CTRL) begin
        value = 32'(tile_enable);
      end else if (address == CFG_TILE_INFO) begin
        value = tile_info(tile);
      end
      return value;
    endfunction

    // increments of one cycle under the configuration held for it
    function void count(logic [255:0] lanes);
      if (!tile_enable)
        return;
      for (int c = 0; c < COUNTERS; c++) begin
        int g = group_of(c);
        if (group_enable[g])
          total[c] += 64'(lanes[2*(GROUP_LANES*g + int'(select[c])) +: 2]);
      end
    endfunction

    function void skip();
      if (skips < SKIP_MAX)
        skips++;
    endfunction

    // load at the boundary given by totals, then restart from it
    function packet_t load_at(totals_t boundary);
      packet_t packet;
      counts_t counts = counts_between(boundary, base);
      bit wrapped = overflow | wrapped_between(boundary, base);
      packet = make_packet(header_beat(tile, serial, skips, wrapped), counts);
      base = boundary;
      serial++;
      skips = 0;
      overflow = 1'b0;
      return packet;
    endfunction

    function packet_t load();
      return load_at(total);
    endfunction
  endclass

endpackage
