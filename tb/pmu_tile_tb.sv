`timescale 1ns/1ps

module pmu_tile_tb;
  import pmu_ref_pkg::*;
  import pmu_stim_pkg::*;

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

  localparam int TAKE = 1;
  localparam int SKIP = 2;
  localparam int BOTH = 3;

  localparam int CFG_IDLE = 0;
  localparam int CFG_WRITE = 1;
  localparam int CFG_READ = 2;
  localparam int CFG_STRAY = 3;

  localparam int NONE = 0;
  localparam int OWN = 1;
  localparam int UPSTREAM = 2;

  // an own packet pending this long must win the next packet boundary
  localparam int PENDING_LIMIT = 8;

  // chain stages of a group, one count beat each
  localparam int STAGES = GROUP_SIZE / 2;

  string test_name;
  int unsigned seed;
  real period_ns;
  int errors;
  int max_cycles;
  int cycle;

  // reset
  int reset_hold;
  int low_edge;
  int judge_from;
  bit agents_ready;
  int agents_from;

  // events and model
  lane_source source;
  tile_model model;
  logic [2:0] tile_number;

  // configuration requests
  int cfg_kind [$];
  int cfg_address [$];
  logic [31:0] cfg_data [$];
  logic [31:0] rdata_expect [4];
  bit rdata_status [4];
  int rdata_cycle [4];
  int status_serial [8];
  int status_skips [8];
  bit status_draining [8];

  // trigger requests
  int trigger_kind [$];
  int takes;
  int skips_sent;
  int skipped_takes;

  // ring receiver on ring_out
  int rx_ready_cycle [$];
  int rx_received;
  int rx_returned;
  bit rx_pulse_last;
  bit rx_stall;
  int rx_extra_delay;
  packet_t own_expected [$];
  int own_load_edge [$];
  int own_done_cycle;
  int current_kind;
  int current_index;
  int current_start;
  packet_t current_packet;
  int packets_checked;
  int upstream_checked;
  int longest_packet;
  bit gaps_allowed;

  // ring sender on ring_in
  beat_t up_beats [$];
  bit up_lasts [$];
  bit up_firsts [$];
  packet_t up_expected [$];
  int up_header_cycle [$];
  int up_credits;
  int up_sent;
  int up_returned;
  int up_send_chance;

  // low-byte carries at an increment of 3, by the low byte before the add (0xFD to 0xFF)
  int carry_hits [3];
  int load_carry_hits [3];
  int reset_carry_hits [3];
  int before_carry_hits [3];
  int after_carry_hits [3];
  bit load_now;
  logic [7:0] low_before [COUNTERS];
  int load_lane [COUNTERS];
  bit carried [COUNTERS];
  int last_take_edge;

  // credits on ring_out returned to a plan, and the stalls seen before own beats
  bit credit_plan;
  int plan_bank;
  int plan_returned;
  int plan_next;
  int plan_stall [PACKET_BEATS];
  int stall_hits [PACKET_BEATS];
  int own_beat_cycle;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // clock and watchdog
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.66667;
    forever begin
      #(period_ns - 0.001 * $floor(period_ns * 500.0)) clk = 1'b1;
      #(0.001 * $floor(period_ns * 500.0)) clk = 1'b0;
    end
  end

  initial begin
    errors = 0;
    cycle = 0;
    max_cycles = 20000;
    reset_hold = 9;
    low_edge = -100;
    judge_from = 1 << 30;
    agents_ready = 1'b0;
    agents_from = 1 << 30;
    takes = 0;
    skips_sent = 0;
    skipped_takes = 0;
    rx_received = 0;
    rx_returned = 0;
    rx_pulse_last = 1'b0;
    rx_stall = 1'b0;
    rx_extra_delay = 0;
    own_done_cycle = -100;
    current_kind = NONE;
    current_index = 0;
    current_start = 0;
    packets_checked = 0;
    upstream_checked = 0;
    longest_packet = 0;
    gaps_allowed = 1'b1;
    up_credits = RING_DEPTH;
    up_sent = 0;
    up_returned = 0;
    up_send_chance = 100;
    for (int i = 0; i < 3; i++) begin
      carry_hits[i] = 0;
      load_carry_hits[i] = 0;
      reset_carry_hits[i] = 0;
      before_carry_hits[i] = 0;
      after_carry_hits[i] = 0;
    end
    load_now = 1'b0;
    for (int c = 0; c < COUNTERS; c++)
      carried[c] = 1'b0;
    last_take_edge = -100;
    credit_plan = 1'b0;
    plan_bank = PACKET_BEATS;
    plan_returned = 0;
    plan_next = 0;
    for (int b = 0; b < PACKET_BEATS; b++) begin
      plan_stall[b] = 0;
      stall_hits[b] = 0;
    end
    own_beat_cycle = 0;
    for (int i = 0; i < 4; i++) begin
      rdata_expect[i] = '0;
      rdata_status[i] = 1'b0;
      rdata_cycle[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      status_serial[i] = 0;
      status_skips[i] = 0;
      status_draining[i] = 1'b0;
    end
    rst_n = 1'b0;
    ev_inc = '0;
    trig = 1'b0;
    trig_skip = 1'b0;
    cfg_sel = 1'b0;
    cfg_wr = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    ring_in_valid = 1'b0;
    ring_in_last = 1'b0;
    ring_in_data = '0;
    ring_out_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "count";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    tile_number = 3'(seed * 5);
    tile_id = tile_number;
    source = new(LANES, 64'h2545F4914F6CDD1D ^ (64'(seed) << 17));
    model = new(int'(tile_number));
  end

  // engine: samples the outputs of the cycle that ends at this edge, then drives the next
  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail("watchdog");
      $finish;
    end
    check_reset_state();
    check_config_read();
    check_ring_out();
    check_ring_in_credit();
    drive_reset();
    if (agents_ready) begin
      drive_config();
      drive_trigger();
      drive_ring_in();
      drive_ring_credit();
    end else begin
      cfg_sel <= 1'b0;
      cfg_wr <= 1'b0;
      trig <= 1'b0;
      trig_skip <= 1'b0;
      ring_in_valid <= 1'b0;
      ring_out_credit <= 1'b0;
      rx_pulse_last = 1'b0;
      rdata_expect[(cycle + 1) % 4] = '0;
      rdata_status[(cycle + 1) % 4] = 1'b0;
    end
    drive_events();
    status_serial[cycle % 8] = model.serial;
    status_skips[cycle % 8] = model.skips;
    status_draining[cycle % 8] = (own_expected.size() != 0);
  end

  // reset tracking: rst_n as sampled at this edge
  task automatic check_reset_state();
    if (rst_n === 1'b0) begin
      if (low_edge != cycle - 1)
        judge_from = cycle + 3;
      low_edge = cycle;
    end else if (low_edge == cycle - 1) begin
      agents_from = cycle + 3;
    end
    if (!agents_ready && cycle >= agents_from && rst_n === 1'b1)
      agents_ready = 1'b1;
  endtask

  task automatic drive_reset();
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n <= 1'b0;
      if (agents_ready) begin
        note_reset();
        reset_agents();
        judge_from = 1 << 30;
      end
      agents_ready = 1'b0;
      agents_from = 1 << 30;
    end else begin
      rst_n <= 1'b1;
    end
  endtask

  // the bench's ring neighbours and the model share the tile's reset
  task automatic reset_agents();
    model.reset();
    own_expected.delete();
    own_load_edge.delete();
    rx_ready_cycle.delete();
    rx_received = 0;
    rx_returned = 0;
    rx_pulse_last = 1'b0;
    current_kind = NONE;
    current_index = 0;
    up_beats.delete();
    up_lasts.delete();
    up_firsts.delete();
    up_expected.delete();
    up_header_cycle.delete();
    up_credits = RING_DEPTH;
    up_sent = 0;
    up_returned = 0;
    cfg_kind.delete();
    cfg_address.delete();
    cfg_data.delete();
    trigger_kind.delete();
    own_done_cycle = -100;
  endtask

  function automatic bit judged();
    return cycle > judge_from;
  endfunction

  // cfg_rdata holds the register in the cycle after a read and 0 otherwise
  task automatic check_config_read();
    int k = (cycle - 1) % 4;
    if (!judged())
      return;
    if (rdata_status[k]) begin
      check_status_read(cfg_rdata, rdata_cycle[k]);
    end else if (cfg_rdata !== rdata_expect[k]) begin
      fail($sformatf("cfg_rdata %h, expected %h", cfg_rdata, rdata_expect[k]));
    end
  endtask

  // status fields move a few edges after the pins that cause them
  task automatic check_status_read(logic [31:0] value, int read_cycle);
    bit serial_seen = 1'b0;
    bit skips_seen = 1'b0;
    bit draining_seen = 1'b0;
    if ($isunknown(value)) begin
      fail($sformatf("TILE_STATUS read %h", value));
      return;
    end
    for (int back = 0; back <= 5; back++) begin
      int k = (read_cycle - back + 64) % 8;
      if (value[15:0] == 16'(status_serial[k]))
        serial_seen = 1'b1;
      if (value[23:16] == 8'(status_skips[k]))
        skips_seen = 1'b1;
      if (value[25] == status_draining[k])
        draining_seen = 1'b1;
    end
    if (!serial_seen || !skips_seen || !draining_seen || value[24] !== 1'b0 || value[31:26] !== '0)
      fail($sformatf("TILE_STATUS %h, expected sequence %0d, skips %0d, draining %0d", value,
                     status_serial[read_cycle % 8], status_skips[read_cycle % 8], status_draining[read_cycle % 8]));
  endtask

  task automatic drive_config();
    int slot = (cycle + 1) % 4;
    rdata_expect[slot] = '0;
    rdata_status[slot] = 1'b0;
    rdata_cycle[slot] = cycle;
    cfg_sel <= 1'b0;
    cfg_wr <= 1'b0;
    cfg_addr <= 6'(source.next_word());
    cfg_wdata <= 32'(source.next_word());
    if (cfg_kind.size() == 0)
      return;
    case (cfg_kind[0])
      CFG_WRITE: begin
        cfg_sel <= 1'b1;
        cfg_wr <= 1'b1;
        cfg_addr <= 6'(cfg_address[0]);
        cfg_wdata <= cfg_data[0];
        model.write(cfg_address[0], cfg_data[0]);
      end
      CFG_READ: begin
        cfg_sel <= 1'b1;
        cfg_wr <= 1'b0;
        cfg_addr <= 6'(cfg_address[0]);
        if (cfg_address[0] == CFG_TILE_STATUS)
          rdata_status[slot] = 1'b1;
        else
          rdata_expect[slot] = model.read(cfg_address[0]);
      end
      CFG_STRAY: begin
        cfg_sel <= 1'b0;
        cfg_wr <= 1'b1;
        cfg_addr <= 6'(cfg_address[0]);
        cfg_wdata <= cfg_data[0];
      end
      default: ;
    endcase
    void'(cfg_kind.pop_front());
    void'(cfg_address.pop_front());
    void'(cfg_data.pop_front());
  endtask

  // beats of own packets still to leave the tile
  function automatic int own_remaining();
    int remaining = PACKET_BEATS * own_expected.size();
    if (current_kind == OWN)
      remaining -= current_index;
    return remaining;
  endfunction

  // a take is driven only where its outcome is certain
  task automatic drive_trigger();
    trig <= 1'b0;
    trig_skip <= 1'b0;
    if (trigger_kind.size() == 0)
      return;
    case (trigger_kind[0])
      SKIP: begin
        trig_skip <= 1'b1;
        model.skip();
        skips_sent++;
      end
      BOTH: begin
        trig <= 1'b1;
        trig_skip <= 1'b1;
        model.skip();
        skips_sent++;
      end
      default: begin
        if (own_expected.size() != 0) begin
          if (own_remaining() < 6)
            return;
          trig <= 1'b1;
          model.skip();
          skipped_takes++;
        end else begin
          if (own_done_cycle > cycle - 2)
            return;
          trig <= 1'b1;
          note_load();
          own_expected.push_back(model.load());
          own_load_edge.push_back(cycle + 3);
          takes++;
          last_take_edge = cycle;
          if (credit_plan) begin
            plan_bank = RING_DEPTH - rx_received + rx_returned;
            plan_returned = 0;
            plan_next = cycle + 4 + plan_stall[plan_bank];
          end
        end
      end
    endcase
    void'(trigger_kind.pop_front());
  endtask

  task automatic drive_events();
    logic [255:0] lanes;
    source.step();
    for (int i = 0; i < LANES; i++)
      lanes[2*i +: 2] = source.event_value[i];
    ev_inc <= lanes;
    note_carries(lanes);
    model.count(lanes);
  endtask

  // lane that a counter adds from under the model's configuration, or -1
  function automatic int counting_lane(int c);
    int g = group_of(c);
    if (!model.tile_enable || !model.group_enable[g])
      return -1;
    return GROUP_LANES * g + int'(model.select[c]);
  endfunction

  // a load meets the increment of the cycle in which trig is driven
  function automatic void note_load();
    for (int c = 0; c < COUNTERS; c++) begin
      logic [31:0] value = 32'(model.total[c] - model.base[c]);
      low_before[c] = value[7:0];
      load_lane[c] = counting_lane(c);
      if (value[7:0] >= 8'hFD)
        before_carry_hits[value[7:0] - 8'hFD]++;
      if (value[7:0] <= 8'h02 && value[31:8] != '0)
        after_carry_hits[value[7:0]]++;
    end
    load_now = 1'b1;
  endfunction

  // the tile's reset stage takes one edge, so the reset meets the increment of the cycle before rst_n falls
  function automatic void note_reset();
    for (int c = 0; c < COUNTERS; c++)
      if (carried[c])
        reset_carry_hits[low_before[c] - 8'hFD]++;
  endfunction

  function automatic void note_carries(logic [255:0] lanes);
    for (int c = 0; c < COUNTERS; c++) begin
      int lane = load_now ? load_lane[c] : counting_lane(c);
      if (!load_now)
        low_before[c] = 8'(model.total[c] - model.base[c]);
      carried[c] = lane >= 0 && lanes[2*lane +: 2] == 2'd3 && low_before[c] >= 8'hFD;
      if (carried[c] && load_now)
        load_carry_hits[low_before[c] - 8'hFD]++;
      else if (carried[c])
        carry_hits[low_before[c] - 8'hFD]++;
    end
    load_now = 1'b0;
  endfunction

  // ring_out: every beat needs a credit and belongs to the packet in progress
  task automatic check_ring_out();
    int beat_cycle = cycle - 1;
    if (!judged())
      return;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (!agents_ready) begin
      if (ring_out_valid)
        fail("ring_out_valid in reset");
      return;
    end
    if (!ring_out_valid)
      return;
    if (rx_received + 1 > RING_DEPTH + rx_returned - int'(rx_pulse_last))
      fail("ring_out beat without a credit");
    rx_received++;
    rx_ready_cycle.push_back(beat_cycle + 2 + ((rx_extra_delay > 0) ? source.below(rx_extra_delay + 1) : 0));
    if (current_kind == NONE) begin
      current_index = 0;
      current_start = beat_cycle;
      if (own_expected.size() != 0 && ring_out_data === own_expected[0][0]) begin
        current_kind = OWN;
        current_packet = own_expected[0];
      end else if (up_expected.size() != 0 && ring_out_data === up_expected[0][0]) begin
        current_kind = UPSTREAM;
        current_packet = up_expected[0];
        if (own_expected.size() != 0 && own_load_edge[0] + PENDING_LIMIT <= beat_cycle)
          fail("upstream packet forwarded ahead of the pending own packet");
        if (up_header_cycle.size() == 0 || up_header_cycle[0] >= beat_cycle - 1)
          fail("upstream header forwarded before it arrived");
      end else begin
        if (own_expected.size() != 0)
          fail($sformatf("ring_out header %h, expected own header %h", ring_out_data, own_expected[0][0]));
        else if (up_expected.size() != 0)
          fail($sformatf("ring_out header %h, expected upstream header %h", ring_out_data, up_expected[0][0]));
        else
          fail($sformatf("ring_out beat %h with no packet due", ring_out_data));
        return;
      end
    end
    if (ring_out_data !== current_packet[current_index])
      fail($sformatf("%s packet beat %0d is %h, expected %h", (current_kind == OWN) ? "own" : "upstream",
                     current_index, ring_out_data, current_packet[current_index]));
    if (ring_out_last !== (current_index == PACKET_BEATS - 1))
      fail($sformatf("ring_out_last %b on beat %0d", ring_out_last, current_index));
    if (current_kind == OWN) begin
      if (current_index != 0 && beat_cycle - own_beat_cycle > 1)
        stall_hits[current_index]++;
      own_beat_cycle = beat_cycle;
    end
    current_index++;
    if (current_index == PACKET_BEATS) begin
      int length = beat_cycle - current_start + 1;
      if (current_kind == OWN) begin
        void'(own_expected.pop_front());
        void'(own_load_edge.pop_front());
        own_done_cycle = beat_cycle;
        packets_checked++;
        if (length > longest_packet)
          longest_packet = length;
        if (!gaps_allowed && length != PACKET_BEATS)
          fail($sformatf("own packet took %0d cycles with credits returned at once", length));
      end else begin
        void'(up_expected.pop_front());
        void'(up_header_cycle.pop_front());
        upstream_checked++;
      end
      current_kind = NONE;
      current_index = 0;
    end
  endtask

  // credits back for beats that leave the bench's input buffer
  task automatic drive_ring_credit();
    ring_out_credit <= 1'b0;
    rx_pulse_last = 1'b0;
    if (rx_stall || rx_ready_cycle.size() == 0 || rx_ready_cycle[0] > cycle)
      return;
    // Under a plan the tile holds no spare credit, so each credit pays for one known own beat, and a credit
    // held back stalls the packet before that beat. Credits beyond the packet wait for the next one.
    if (credit_plan && (plan_bank + plan_returned >= PACKET_BEATS || cycle < plan_next))
      return;
    void'(rx_ready_cycle.pop_front());
    ring_out_credit <= 1'b1;
    rx_returned++;
    rx_pulse_last = 1'b1;
    if (credit_plan) begin
      plan_returned++;
      plan_next = cycle + 1;
      if (plan_bank + plan_returned < PACKET_BEATS)
        plan_next += plan_stall[plan_bank + plan_returned];
    end
  endtask

  task automatic check_ring_in_credit();
    if (!judged() || !agents_ready)
      return;
    if ($isunknown(ring_in_credit)) begin
      fail("ring_in_credit unknown");
      return;
    end
    if (!ring_in_credit)
      return;
    up_credits++;
    up_returned++;
    if (up_credits > RING_DEPTH || up_returned > up_sent)
      fail($sformatf("ring_in_credit returned %0d credits for %0d beats", up_returned, up_sent));
  endtask

  task automatic drive_ring_in();
    ring_in_valid <= 1'b0;
    ring_in_last <= 1'b0;
    ring_in_data <= 64'(source.next_word());
    if (up_beats.size() == 0 || up_credits == 0 || source.below(100) >= up_send_chance)
      return;
    ring_in_valid <= 1'b1;
    ring_in_last <= up_lasts[0];
    ring_in_data <= up_beats[0];
    up_credits--;
    up_sent++;
    if (up_firsts[0])
      up_header_cycle.push_back(cycle);
    void'(up_beats.pop_front());
    void'(up_lasts.pop_front());
    void'(up_firsts.pop_front());
  endtask

  // sequences, run on the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    reset_hold = length;
    @(negedge clk);
    while (!agents_ready)
      @(negedge clk);
  endtask

  task automatic config_write(int address, logic [31:0] data);
    cfg_kind.push_back(CFG_WRITE);
    cfg_address.push_back(address);
    cfg_data.push_back(data);
  endtask

  task automatic config_read(int address);
    cfg_kind.push_back(CFG_READ);
    cfg_address.push_back(address);
    cfg_data.push_back('0);
  endtask

  task automatic config_stray(int address, logic [31:0] data);
    cfg_kind.push_back(CFG_STRAY);
    cfg_address.push_back(address);
    cfg_data.push_back(data);
  endtask

  task automatic config_idle(int count);
    repeat (count) begin
      cfg_kind.push_back(CFG_IDLE);
      cfg_address.push_back(0);
      cfg_data.push_back('0);
    end
  endtask

  task automatic config_done();
    while (cfg_kind.size() != 0)
      @(negedge clk);
  endtask

  task automatic trigger(int kind);
    trigger_kind.push_back(kind);
    while (trigger_kind.size() != 0)
      @(negedge clk);
  endtask

  // a take driven at the given edge, which must find the tile idle
  task automatic take_at(int edge_number);
    while (cycle < edge_number - 1)
      @(negedge clk);
    trigger(TAKE);
    if (last_take_edge != edge_number)
      fail($sformatf("take driven at edge %0d, planned for edge %0d", last_take_edge, edge_number));
  endtask

  // rst_n driven low from the given edge on
  task automatic reset_at(int edge_number, int length);
    while (cycle < edge_number - 1)
      @(negedge clk);
    if (cycle != edge_number - 1)
      fail($sformatf("reset planned for edge %0d, too late", edge_number));
    reset_hold = length;
    @(negedge clk);
    while (!agents_ready)
      @(negedge clk);
  endtask

  task automatic wait_own_packets();
    int guard = 0;
    while (own_expected.size() != 0 && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 5000)
      fail("own packets still due");
  endtask

  task automatic wait_drained();
    int guard = 0;
    while ((own_expected.size() != 0 || up_expected.size() != 0 || rx_ready_cycle.size() != 0) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 5000)
      fail("packets still due");
  endtask

  task automatic queue_upstream(int count);
    for (int p = 0; p < count; p++) begin
      packet_t packet;
      counts_t counts;
      int other = (int'(tile_number) + 1 + source.below(7)) % 8;
      for (int c = 0; c < COUNTERS; c++)
        counts[c] = 32'(source.next_word());
      packet = make_packet(header_beat(other, source.below(65536), source.below(256), 1'(source.below(2))), counts);
      for (int b = 0; b < PACKET_BEATS; b++) begin
        up_beats.push_back(packet[b]);
        up_lasts.push_back(b == PACKET_BEATS - 1);
        up_firsts.push_back(b == 0);
      end
      up_expected.push_back(packet);
    end
  endtask

  task automatic enable_tile();
    config_write(CFG_TILE_CTRL, 32'h1);
    config_done();
  endtask

  task automatic random_selects();
    for (int w = 0; w < LANE_SEL_WORDS; w++)
      config_write(w, 32'(source.next_word()));
    config_done();
  endtask

  task automatic read_all_config();
    for (int a = 0; a < 64; a++)
      config_read(a);
    config_done();
  endtask

  // runs
  task automatic run_count();
    apply_reset(8);
    enable_tile();
    random_selects();
    source.set_profile(0, LANES, 12, 2'd0);
    rx_extra_delay = 2;
    for (int n = 0; n < 10; n++) begin
      if (n % 2 == 1)
        wait_drained();
      wait_cycles(20 + source.below(60));
      if (n == 4) begin
        config_write(CFG_GROUP_EN, 32'(source.next_word()) & 32'hFF);
        config_write(source.below(LANE_SEL_WORDS), 32'(source.next_word()));
      end
      if (n == 7)
        config_write(CFG_GROUP_EN, 32'hFF);
      trigger(TAKE);
    end
    wait_drained();
    read_all_config();
    if (packets_checked != takes || takes < 6)
      fail($sformatf("%0d packets checked for %0d takes", packets_checked, takes));
  endtask

  task automatic run_peak();
    apply_reset(8);
    enable_tile();
    source.set_all(16, 2'd3);
    gaps_allowed = 1'b0;
    for (int n = 0; n < 8; n++) begin
      wait_cycles(58);
      trigger(TAKE);
    end
    wait_drained();
    $display("FIGURE packet_cycles %0d", longest_packet);
  endtask

  task automatic run_skip();
    apply_reset(8);
    enable_tile();
    random_selects();
    source.set_profile(0, LANES, 10, 2'd0);
    repeat (3) begin
      repeat (1 + source.below(4)) begin
        trigger(SKIP);
        wait_cycles(source.below(3));
      end
      trigger(BOTH);
      config_read(CFG_TILE_STATUS);
      wait_cycles(10);
      trigger(TAKE);
      wait_cycles(8);
      config_read(CFG_TILE_STATUS);
      wait_drained();
    end

    // a take during the drain becomes a skip
    rx_stall = 1'b1;
    trigger(TAKE);
    while (current_kind != OWN)
      @(negedge clk);
    trigger(TAKE);
    trigger(SKIP);
    config_read(CFG_TILE_STATUS);
    wait_cycles(20);
    config_read(CFG_TILE_STATUS);
    rx_stall = 1'b0;
    wait_drained();
    trigger(TAKE);
    wait_drained();
    if (skipped_takes != 1)
      fail($sformatf("%0d takes during a drain, 1 expected", skipped_takes));

    // the skip count saturates
    repeat (300)
      trigger(SKIP);
    config_read(CFG_TILE_STATUS);
    wait_cycles(6);
    config_read(CFG_TILE_STATUS);
    trigger(TAKE);
    wait_drained();
    trigger(SKIP);
    wait_cycles(6);
    config_read(CFG_TILE_STATUS);
    trigger(TAKE);
    wait_drained();
  endtask

  task automatic run_config();
    apply_reset(8);
    read_all_config();

    // every writable field, then reads of every address
    for (int a = 0; a < 64; a++)
      config_write(a, 32'(source.next_word()));
    config_done();
    read_all_config();
    for (int a = 0; a < 64; a++)
      config_stray(a, 32'(source.next_word()));
    config_idle(3);
    read_all_config();
    config_write(CFG_GROUP_EN, 32'hFF);
    config_write(CFG_TILE_CTRL, 32'h1);
    for (int w = 0; w < LANE_SEL_WORDS; w++) begin
      config_write(w, 32'(source.next_word()));
      config_read(w);
    end
    config_done();

    // changes while counting, at exact cycles
    source.set_profile(0, LANES, 14, 2'd0);
    for (int n = 0; n < 6; n++) begin
      repeat (8) begin
        config_idle(source.below(4));
        case (source.below(3))
          0: config_write(source.below(LANE_SEL_WORDS), 32'(source.next_word()));
          1: config_write(CFG_GROUP_EN, 32'(source.next_word()) & 32'hFF);
          default: config_write(CFG_TILE_CTRL, 32'(source.below(4) != 0));
        endcase
        config_read(source.below(20));
      end
      config_done();
      config_write(CFG_TILE_CTRL, 32'h1);
      config_done();
      trigger(TAKE);
      wait_drained();
    end

    // disabled groups over several snapshots, then enabled again
    source.set_all(16, 2'd3);
    config_write(CFG_GROUP_EN, 32'h5A);
    config_done();
    repeat (3) begin
      wait_cycles(30);
      trigger(TAKE);
      wait_drained();
    end
    config_write(CFG_GROUP_EN, 32'hFF);
    config_done();
    wait_cycles(30);
    trigger(TAKE);
    wait_drained();

    // a disabled tile still sends its packet
    config_write(CFG_TILE_CTRL, 32'h0);
    config_done();
    wait_cycles(30);
    trigger(TAKE);
    wait_cycles(40);
    trigger(TAKE);
    wait_drained();
    config_read(CFG_TILE_CTRL);
    config_read(CFG_TILE_STATUS);
    config_done();
  endtask

  task automatic run_ring();
    apply_reset(8);
    enable_tile();
    random_selects();
    source.set_profile(0, LANES, 8, 2'd0);

    // upstream packets alone, then mixed with own packets under back-pressure
    queue_upstream(2);
    wait_drained();
    rx_extra_delay = 5;
    up_send_chance = 60;
    queue_upstream(3);
    wait_cycles(30);
    trigger(TAKE);
    wait_cycles(70);
    trigger(TAKE);
    wait_drained();

    // own packet first at a boundary: an upstream header waits behind a packet in flight
    rx_extra_delay = 0;
    up_send_chance = 100;
    queue_upstream(2);
    while (up_sent < 40)
      @(negedge clk);
    rx_stall = 1'b1;
    wait_cycles(8);
    trigger(TAKE);
    wait_cycles(12);
    rx_stall = 1'b0;
    wait_drained();

    // random traffic on both sides
    rx_extra_delay = 3;
    up_send_chance = 70;
    for (int n = 0; n < 4; n++) begin
      queue_upstream(1 + source.below(2));
      wait_cycles(source.below(80));
      trigger(TAKE);
    end
    wait_drained();
    if (up_credits != RING_DEPTH)
      fail($sformatf("%0d upstream credits returned at rest, %0d expected", up_credits, RING_DEPTH));
  endtask

  task automatic run_reset();
    apply_reset(8);
    enable_tile();
    random_selects();
    source.set_profile(0, LANES, 12, 2'd0);
    wait_cycles(40);
    trigger(TAKE);
    wait_drained();

    // in mid-drain, with the receiver holding credits
    rx_stall = 1'b1;
    wait_cycles(30);
    trigger(TAKE);
    wait_cycles(10);
    apply_reset(8);
    rx_stall = 1'b0;
    config_read(CFG_TILE_STATUS);
    config_read(CFG_TILE_CTRL);
    read_all_config();
    enable_tile();
    random_selects();
    wait_cycles(30);
    trigger(TAKE);
    wait_drained();

    // while an upstream packet is forwarded and an own packet waits
    rx_extra_delay = 4;
    queue_upstream(2);
    wait_cycles(20);
    trigger(TAKE);
    wait_cycles(30);
    apply_reset(8);
    enable_tile();
    wait_cycles(25);
    trigger(SKIP);
    wait_cycles(5);
    trigger(TAKE);
    queue_upstream(1);
    wait_drained();
    config_read(CFG_TILE_STATUS);
    config_done();
  endtask

  task automatic run_upper();
    int lengths [11] = '{84, 85, 86, 169, 170, 171, 254, 255, 256, 257, 600};
    int reset_lengths [3] = '{85, 170, 255};
    int start;
    apply_reset(8);
    enable_tile();

    // counter j of each group adds 3 for j below 8, 1 or 2 for j up to 11, every cycle
    for (int lane = 0; lane < LANES; lane++)
      case (lane % GROUP_LANES)
        8, 9: source.set_rate(lane, 16, 2'd1);
        10, 11: source.set_rate(lane, 16, 2'd2);
        12, 13, 14, 15: source.set_rate(lane, 0, 2'd0);
        default: source.set_rate(lane, 16, 2'd3);
      endcase

    // snapshots of 3 L counts on either side of each carry, those of 0xFF, 0x1FE and 0x2FD taken as the low byte carries
    take_at(cycle + 2);
    start = last_take_edge;
    foreach (lengths[i]) begin
      take_at(start + lengths[i]);
      start = last_take_edge;
    end

    // reset as the low byte carries, then counting from 0 across a carry
    foreach (reset_lengths[i]) begin
      reset_at(start + reset_lengths[i] + 1, 8);
      enable_tile();
      wait_cycles(90 + 5 * i);
      trigger(TAKE);
      start = last_take_edge;
    end
    wait_drained();

    $display("upper bits: carries from 0xFD, 0xFE, 0xFF: %0d %0d %0d, at a load %0d %0d %0d, at a reset %0d %0d %0d",
             carry_hits[0], carry_hits[1], carry_hits[2], load_carry_hits[0], load_carry_hits[1], load_carry_hits[2],
             reset_carry_hits[0], reset_carry_hits[1], reset_carry_hits[2]);
    $display("upper bits: snapshots before a carry %0d %0d %0d, after one %0d %0d %0d",
             before_carry_hits[0], before_carry_hits[1], before_carry_hits[2],
             after_carry_hits[0], after_carry_hits[1], after_carry_hits[2]);
    for (int i = 0; i < 3; i++)
      if (carry_hits[i] < 3 || load_carry_hits[i] == 0 || reset_carry_hits[i] == 0 || before_carry_hits[i] == 0 ||
          after_carry_hits[i] == 0)
        fail($sformatf("carries from 0x%h not all seen", 8'hFD + 8'(i)));
  endtask

  task automatic run_drain();
    int least = 1 << 30;
    apply_reset(8);
    enable_tile();
    random_selects();
    source.set_profile(0, LANES, 12, 2'd0);

    // the first packet spends the tile's credits, and the last four come back only for the next packet
    credit_plan = 1'b1;
    wait_cycles(60);
    trigger(TAKE);
    wait_own_packets();

    // one stall in four beats, from 1 to 5 cycles, so that every stage of every group waits once
    for (int r = 0; r < 4; r++) begin
      for (int b = 0; b < PACKET_BEATS; b++)
        plan_stall[b] = (b % 4 == r) ? 1 + (b * 7 + r) % 5 : 0;
      wait_cycles(20 + source.below(30));
      trigger(TAKE);
      wait_own_packets();
    end

    // long stalls at the group boundaries, on the last stage of a group and the first of the next
    for (int b = 0; b < PACKET_BEATS; b++)
      plan_stall[b] = (b % STAGES == 0 || b % STAGES == 1) ? 9 : 0;
    wait_cycles(30);
    trigger(TAKE);
    wait_own_packets();

    // a stall before every beat
    for (int b = 0; b < PACKET_BEATS; b++)
      plan_stall[b] = 1 + b % 2;
    wait_cycles(30);
    trigger(TAKE);
    wait_own_packets();

    credit_plan = 1'b0;
    wait_drained();
    for (int b = 1; b < PACKET_BEATS; b++)
      if (stall_hits[b] < least)
        least = stall_hits[b];
    $display("drain: stalls before every count beat, at least %0d each, %0d at the boundary of groups 0 and 1",
             least, stall_hits[STAGES + 1]);
    for (int b = 1; b < PACKET_BEATS; b++)
      if (stall_hits[b] < 2 + int'(b % STAGES <= 1))
        fail($sformatf("%0d stalls before count beat %0d (group %0d, stage %0d)", stall_hits[b], b,
                       (b - 1) / STAGES, (b - 1) % STAGES));
  endtask

  initial begin
    @(negedge clk);
    while (!agents_ready)
      @(negedge clk);
    case (test_name)
      "count": run_count();
      "peak": run_peak();
      "skip": run_skip();
      "config": run_config();
      "ring": run_ring();
      "reset": run_reset();
      "upper": run_upper();
      "drain": run_drain();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(6);
    $display("tile %0d: %0d packets, %0d upstream packets, %0d takes, %0d skips, %0d cycles",
             tile_number, packets_checked, upstream_checked, takes, skips_sent + skipped_takes, cycle);
    if (errors == 0 && packets_checked == 0)
      fail("no packet checked");
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
