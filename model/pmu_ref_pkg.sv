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
  localparam int RESPONSE_TO_WR_PTR = 3;
  localparam int SETTINGS_HOLD = 4;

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
  localparam logic [15:0] REG_FILL_LEVEL = 16'h048;
  localparam logic [15:0] TILE_WINDOW = 16'h1000;

  // block identifier and revision
  localparam logic [23:0] ID_BLOCK = 24'h504D55;
  localparam logic [7:0] ID_REVISION = 8'h05;
  localparam logic [31:0] ID_VALUE = {ID_BLOCK, ID_REVISION};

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
  localparam int IRQ_FILL = 3;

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
  function automatic int burst_limit(longint offset, longint read_offset, longint size);
    int free = int'(((read_offset - offset - RECORD_BYTES + 2 * size) % size) / RECORD_BYTES);
    int block = int'((BUFFER_ALIGN - offset % BUFFER_ALIGN) / RECORD_BYTES);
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

  // unread bytes in the memory buffer, modulo 2^32
  function automatic logic [31:0] unread_bytes(logic [31:0] write_offset, logic [31:0] read_offset, logic [31:0] size);
    if (read_offset <= write_offset)
      return write_offset - read_offset;
    return write_offset - read_offset + size;
  endfunction

  // buffer pointers, FILL_LEVEL, IRQ_STATUS.FILL, IRQ_ENABLE and irq, stepped at every clk edge
  class fill_model;
    logic [31:0] write_offset;
    logic [31:0] read_offset;
    logic [31:0] size;
    logic [31:0] level;
    logic [3:0] enable;
    bit fill;
    int size_write_cycle;
    int read_clear_edge;
    int advance_edge [$];
    int advance_bytes [$];
    int advance_rise [$];

    // recent cycles, newest first
    logic [31:0] unread_before [3];
    bit read_write_before [2];
    bit size_write_before [2];
    logic [31:0] level_before;
    bit write_moved [3];
    bit read_moved [3];

    int hits [string];

    function new();
      reset();
    endfunction

    function void reset();
      write_offset = '0;
      read_offset = '0;
      size = '0;
      level = '0;
      enable = '0;
      fill = 1'b0;
      size_write_cycle = -(1 << 30);
      read_clear_edge = -(1 << 30);
      advance_edge.delete();
      advance_bytes.delete();
      advance_rise.delete();
      unread_before = '{default: '0};
      read_write_before = '{default: 1'b0};
      size_write_before = '{default: 1'b0};
      level_before = '0;
      write_moved = '{default: 1'b0};
      read_moved = '{default: 1'b0};
    endfunction

    function void hit(string name);
      if (hits.exists(name))
        hits[name]++;
      else
        hits[name] = 1;
    endfunction

    function int count(string name);
      return hits.exists(name) ? hits[name] : 0;
    endfunction

    function logic [31:0] unread();
      return unread_bytes(write_offset, read_offset, size);
    endfunction

    function bit settled();
      return advance_edge.size() == 0;
    endfunction

    // edge e ends cycle e-1, which may hold the data phase of a top register write and a write
    // response to the burst whose awvalid rose at edge rise. others gives IRQ_STATUS bits 2:0 of
    // cycle e-1 as 0, 1 or 2 for unknown. returns irq of cycle e the same way.
    function int step(int e, bit write, logic [15:0] address, logic [31:0] data, bit response, int bytes, int rise,
                      int others [3]);
      logic [31:0] unread_now = unread();
      bit read_write = write && address == REG_RD_PTR;
      bit size_write = write && address == REG_BUF_SIZE;
      bit clear = write && address == REG_IRQ_STATUS && data[IRQ_FILL];
      logic [31:0] level_now = level;
      logic [31:0] write_before_edge = write_offset;
      logic [31:0] read_before_edge = read_offset;
      bit was_fill = fill;
      bit any_set = 1'b0;
      bit any_unknown = 1'b0;
      bit pointer_written = read_write_before[0] || read_write_before[1] || size_write_before[0] ||
                            size_write_before[1];
      bit set;
      bit advanced = 1'b0;
      bit dropped = 1'b0;
      string cause = "";

      // irq of cycle e from IRQ_STATUS and IRQ_ENABLE of cycle e-1
      if (fill && enable[IRQ_FILL])
        any_set = 1'b1;
      for (int b = 0; b < 3; b++)
        if (enable[b] && others[b] == 1)
          any_set = 1'b1;
        else if (enable[b] && others[b] != 0)
          any_unknown = 1'b1;

      // U(e-3) against L(e-1), skipping the two comparisons with an old RD_PTR or BUF_SIZE
      set = level != 0 && size != 0 && unread_before[1] >= level && !pointer_written;
      if (set && !(level_before != 0 && unread_before[2] >= level_before)) begin
        if (level != level_before)
          cause = "FILL_LEVEL";
        else if (write_moved[2] && !read_moved[2])
          cause = "WR_PTR";
        else if (read_moved[2])
          cause = "RD_PTR";
        else
          cause = "other";
        hit({"reached by ", cause});
      end
      fill = set || (fill && !clear);

      // cases where requests meet, and the level's special values
      if (clear && set && !was_fill && cause != "")
        hit({"clear meets a rise by ", cause});
      if (clear && set && was_fill)
        hit("clear at or above the level");
      if (clear && read_write_before[0])
        read_clear_edge = e;
      if (e == read_clear_edge + 2)
        hit(fill ? "clear after an RD_PTR write, set again" : "clear after an RD_PTR write");
      if (level == 0 && unread_before[1] != 0 && size != 0)
        hit("level 0 with unread records");
      if (size != 0 && level > size - 32 && unread_before[1] == size - 32)
        hit("level above BUF_SIZE - 32 with a full buffer");
      if (size == 0 && level != 0 && unread_before[1] >= level && !pointer_written)
        hit("BUF_SIZE 0 with U at or above the level");
      if (was_fill && !clear && level == 0)
        hit("FILL kept at level 0");
      if (was_fill && !clear && size == 0)
        hit("FILL kept at BUF_SIZE 0");

      // writes take effect at the edge that ends their data phase
      if (write)
        case (address)
          REG_FILL_LEVEL: level = data & ~32'h1F;
          REG_IRQ_ENABLE: enable = data[3:0];
          REG_RD_PTR: read_offset = data & ~32'h1F;
          REG_BUF_SIZE: begin
            size = data & ~32'h1FF;
            write_offset = '0;
            read_offset = '0;
            size_write_cycle = e - 1;
          end
          default: ;
        endcase

      // a response reaches WR_PTR unless a BUF_SIZE write came after its burst's awvalid rose
      while (advance_edge.size() != 0 && advance_edge[0] <= e) begin
        if (size_write_cycle >= advance_rise[0] - 1) begin
          dropped = 1'b1;
        end else begin
          advanced = 1'b1;
          write_offset += 32'(advance_bytes[0]);
          if (size != 0)
            write_offset %= size;
        end
        void'(advance_edge.pop_front());
        void'(advance_bytes.pop_front());
        void'(advance_rise.pop_front());
      end
      if (response) begin
        advance_edge.push_back(e - 1 + RESPONSE_TO_WR_PTR);
        advance_bytes.push_back(bytes);
        advance_rise.push_back(rise);
      end
      if (advanced && read_write)
        hit("RD_PTR write meets WR_PTR");
      if (advanced && write && address == REG_FILL_LEVEL)
        hit("FILL_LEVEL write meets WR_PTR");
      if (dropped && size_write)
        hit("BUF_SIZE write meets WR_PTR");

      // shifted one element at a time, because Verilator fills a pattern that reads its own target in place
      for (int i = 2; i > 0; i--) begin
        unread_before[i] = unread_before[i - 1];
        write_moved[i] = write_moved[i - 1];
        read_moved[i] = read_moved[i - 1];
      end
      unread_before[0] = unread_now;
      write_moved[0] = write_offset != write_before_edge;
      read_moved[0] = read_offset != read_before_edge;
      read_write_before[1] = read_write_before[0];
      read_write_before[0] = read_write;
      size_write_before[1] = size_write_before[0];
      size_write_before[0] = size_write;
      level_before = level_now;
      return any_set ? 1 : (any_unknown ? 2 : 0);
    endfunction
  endclass

  // CTRL, IRQ_STATUS.AXI_ERR, AXI_ERR_COUNT and the cycles in which the writer may decide a burst,
  // stepped at every clk edge
  class writer_model;
    logic [2:0] ctrl;
    bit axi_error;
    logic [31:0] error_count;
    int stop_edge [$];
    int error_cycle [$];
    int settings_cycle [$];
    bit enable_held [8];
    int restart_cycle;

    int hits [string];

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = '0;
      axi_error = 1'b0;
      error_count = '0;
      stop_edge.delete();
      error_cycle.delete();
      settings_cycle.delete();
      enable_held = '{default: 1'b0};
      restart_cycle = -1;
    endfunction

    function void hit(string name);
      if (hits.exists(name))
        hits[name]++;
      else
        hits[name] = 1;
    endfunction

    function int count(string name);
      return hits.exists(name) ? hits[name] : 0;
    endfunction

    function bit stopping();
      return stop_edge.size() != 0;
    endfunction

    // cycles from the latest error response to cycle c, or -1 beyond the window of interest
    function int after_error(int c);
      for (int i = error_cycle.size() - 1; i >= 0; i--)
        if (c - error_cycle[i] >= 0 && c - error_cycle[i] <= 8)
          return c - error_cycle[i];
      return -1;
    endfunction

    // edge e ends cycle e-1, which may hold the data phase of a top register write and a write response
    function void step(int e, bit write, logic [15:0] address, logic [31:0] data, bit response, logic [1:0] code);
      bit stop = 1'b0;
      bit clear = write && address == REG_IRQ_STATUS && data[IRQ_AXI_ERR];
      int since = after_error(e - 1);

      // a response other than OKAY in cycle b acts at edge b+3
      while (stop_edge.size() != 0 && stop_edge[0] <= e) begin
        stop = 1'b1;
        if (error_count != '1)
          error_count++;
        void'(stop_edge.pop_front());
      end

      // cases where requests meet
      if (write && address == REG_CTRL && since >= 1 && since <= 3)
        hit($sformatf("CTRL write in cycle b+%0d", since));
      if (clear && since >= 1 && since <= 3 && axi_error)
        hit($sformatf("AXI_ERR clear in cycle b+%0d while set", since));
      else if (clear && since >= 1 && since <= 3)
        hit($sformatf("AXI_ERR clear in cycle b+%0d", since));
      if (stop && !ctrl[CTRL_WRITER_EN] && !(write && address == REG_CTRL))
        hit("error with the writer stopped");
      if (stop && restart_cycle >= 0 && e - RESPONSE_TO_WR_PTR > restart_cycle &&
          e - RESPONSE_TO_WR_PTR - restart_cycle <= 64)
        hit("error overrules a restart");
      if (stop && clear)
        hit("AXI_ERR set and cleared at one edge");

      // the write and then the stop, which wins over WRITER_EN alone
      if (write && address == REG_CTRL) begin
        if (data[CTRL_WRITER_EN] && !ctrl[CTRL_WRITER_EN] && error_cycle.size() != 0)
          restart_cycle = e - 1;
        ctrl = data[2:0];
      end
      if (stop)
        ctrl[CTRL_WRITER_EN] = 1'b0;
      axi_error = stop || (axi_error && !clear);

      if (response && code != 2'b00) begin
        stop_edge.push_back(e - 1 + RESPONSE_TO_WR_PTR);
        error_cycle.push_back(e - 1);
        if (error_cycle.size() > 8)
          void'(error_cycle.pop_front());
      end

      // writes of the writer's settings hold off its decisions
      if (write && (address == REG_CTRL || address == REG_BUF_BASE_LO || address == REG_BUF_BASE_HI ||
                    address == REG_BUF_SIZE || address == REG_RD_PTR)) begin
        settings_cycle.push_back(e - 1);
        if (settings_cycle.size() > 8)
          void'(settings_cycle.pop_front());
      end
      enable_held[e % 8] = ctrl[CTRL_WRITER_EN];
    endfunction

    // a decision in cycle c needs WRITER_EN in cycle c-1 and no settings write with its data phase in the
    // four cycles before; called once cycle c has ended
    function bit may_decide(int c);
      if (!enable_held[(c - 1) % 8])
        return 1'b0;
      foreach (settings_cycle[i])
        if (c - settings_cycle[i] >= 1 && c - settings_cycle[i] <= SETTINGS_HOLD)
          return 1'b0;
      return 1'b1;
    endfunction

    function void note_decision(int c);
      int since = after_error(c);
      if (since >= 1 && since <= 3) begin
        hit("decision after an error");
        hit($sformatf("decision in cycle b+%0d", since));
      end
    endfunction
  endclass

endpackage
