`timescale 1ns/1ps

module pmu_top_tb;
  import pmu_ref_pkg::*;
  import pmu_stim_pkg::*;

  logic clk;
  logic rst_n;
  logic tref_clk;
  logic tref_rst_n;
  logic [2047:0] ev_inc;
  logic trig_in;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // the bench's slave is the only one on the bus
  assign ahb_hready = ahb_hreadyout;

  pmu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tref_clk(tref_clk),
    .tref_rst_n(tref_rst_n),
    .ev_inc(ev_inc),
    .trig_in(trig_in),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int EITHER = 2;
  localparam int UNKNOWN = 0;
  localparam int TAKE = 1;
  localparam int SKIP = 2;
  localparam int NEVER = 1 << 30;

  // a take is certainly still in flight this many cycles after its trigger
  localparam int SURE_IN_FLIGHT = 390;
  // records that can be held outside the FIFO once the ring has delivered a snapshot
  localparam int RECORD_SLACK = 4;
  // the packer is surely building a take's snapshot from this many cycles after its trigger
  // until SURE_IN_FLIGHT
  localparam int PACKING_FROM = 12;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  string test_name;
  int unsigned seed;
  real period_ns;
  real tref_period_ns;
  int errors;
  int max_cycles;
  int cycle;
  realtime edge_time [1024];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // clocks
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
    tref_clk = 1'b0;
    if (!$value$plusargs("tref_ns=%f", tref_period_ns))
      tref_period_ns = 10.0;
    #(0.37);
    forever begin
      #(tref_period_ns / 2.0) tref_clk = 1'b1;
      #(tref_period_ns / 2.0) tref_clk = 1'b0;
    end
  end

  // time reference model: edges counted since the release of tref_rst_n
  realtime tref_change_time [$];
  longint tref_change_value [$];
  longint tref_count;
  longint tref_count_before;
  int tref_edges_in_reset;
  realtime tref_assert_time;
  realtime tref_release_time;
  int tref_epoch;

  task automatic tref_note(longint value);
    tref_change_time.push_back($realtime);
    tref_change_value.push_back(value);
    while (tref_change_time.size() > 200) begin
      void'(tref_change_time.pop_front());
      void'(tref_change_value.pop_front());
    end
  endtask

  // the reset reaches the counter through its synchronizer, so the old count may run on for a few edges
  always @(posedge tref_clk) begin
    if (tref_rst_n === 1'b1) begin
      tref_count++;
      tref_note(tref_count);
    end else if (tref_edges_in_reset < 3) begin
      tref_edges_in_reset++;
      tref_note(tref_count_before + tref_edges_in_reset);
      tref_note(0);
    end
  end

  task automatic set_tref_reset(bit asserted);
    if (asserted) begin
      tref_rst_n = 1'b0;
      tref_count_before = tref_count;
      tref_edges_in_reset = 0;
      tref_assert_time = $realtime;
      tref_epoch++;
    end else begin
      tref_rst_n = 1'b1;
      tref_release_time = $realtime;
    end
    tref_count = 0;
    tref_note(0);
  endtask

  function automatic longint tref_value_at(realtime when);
    longint value = 0;
    for (int i = 0; i < tref_change_time.size(); i++) begin
      if (tref_change_time[i] > when)
        break;
      value = tref_change_value[i];
    end
    return value;
  endfunction

  // bounds of the counter as seen in the clk domain over a window that ends at a sampling edge
  task automatic time_bounds(realtime first, realtime last, output longint low, output longint high);
    longint value;
    first -= 3.0 * tref_period_ns;
    value = tref_value_at(first);
    low = value;
    high = value;
    for (int i = 0; i < tref_change_time.size(); i++) begin
      if (tref_change_time[i] > first && tref_change_time[i] <= last) begin
        if (tref_change_value[i] < low)
          low = tref_change_value[i];
        if (tref_change_value[i] > high)
          high = tref_change_value[i];
      end
    end
    low = (low > 3) ? low - 3 : 0;
  endtask

  // the time reference has no defined state before its first reset has acted
  function automatic bit time_judged(realtime when);
    return when > 4.0 * tref_period_ns + 6.0 * period_ns;
  endfunction

  // timestamp valid: 0, 1, or EITHER near a reset edge of the time reference
  function automatic int time_valid_at(realtime when);
    if (tref_assert_time > tref_release_time || tref_assert_time > when) begin
      if (tref_assert_time <= when && when - tref_assert_time >= 3.0 * tref_period_ns + 5.0 * period_ns)
        return 0;
      return EITHER;
    end
    if (when - tref_release_time >= 8.0 * tref_period_ns)
      return 1;
    if (when - tref_release_time < 2.0 * tref_period_ns)
      return 0;
    return EITHER;
  endfunction

  // reset
  int reset_hold;
  int low_edge;
  int first_low_edge;
  int release_edge;
  bit in_reset;

  // events and model
  lane_source source;
  tile_model tiles [TILES];
  int quiet_until [TILES];
  totals_t recent [4][TILES];
  bit keep_history;
  totals_t history [1024][TILES];

  class trigger_record;
    int cycle;
    totals_t window [7][TILES];
    int written_then;
    bit after_idle_read;
    longint time_low;
    longint time_high;
    int valid_expect;
    int epoch;
    int outcome;
  endclass

  trigger_record triggers [$];
  bit running;
  bit software_reads;
  bit software_started;
  int case_index;
  int consume_every;
  int last_take;
  int last_trigger_cycle;
  bit trigger_request;
  bit trigger_by_write;
  bit timer_mode;
  int timer_enabled_cycle;
  int timer_last_cycle;
  int timer_takes;
  int idle_read_cycle;

  // snapshots in memory
  record_t expected_records [$];
  int records_written;
  int snapshots_checked;
  int takes_identified;
  int take_last_record;
  int take_complete_edge;
  int take_cycle;
  totals_t previous_window [7][TILES];
  totals_t older_window [7][TILES];
  count_t received_counts [TILES][COUNTERS];
  int snapshot_record_index;
  record_t held_header;
  bit header_held;
  longint last_valid_time;
  int last_valid_epoch;
  int load_figure;
  int load_measured;
  int header_skip_total;
  int drain_longest;

  // register models
  logic [2:0] ctrl;
  logic [2:0] software_ctrl;
  int ctrl_changed;
  logic [31:0] interval;
  logic [3:0] irq_enable;
  int irq_cleared [3];
  int axi_error_edges [$];
  int axi_error_count;
  logic [39:0] buffer_base;
  longint buffer_size;
  longint rd_ptr;
  longint issue_ptr;
  longint acked_ptr;

  // fill level model, its inputs at this edge and the values it gives each cycle
  fill_model fill_reference;
  bit edge_write;
  logic [15:0] edge_address;
  logic [31:0] edge_data;
  bit edge_response;
  int edge_bytes;
  int edge_rise;
  int burst_rise [$];
  int aw_rise_edge;
  int irq_expected [1024];
  bit fill_seen [1024];
  logic [31:0] level_seen [1024];
  logic [31:0] write_offset_seen [1024];
  int read_wait_cycle;
  int resets_with_fill;
  int tref_resets_with_fill;

  // writer model and the values it gives each cycle
  writer_model writer_reference;
  logic [1:0] edge_code;
  logic [2:0] ctrl_seen [1024];
  bit axi_error_seen [1024];
  logic [31:0] error_count_seen [1024];
  bit restart_after_error;
  bit restart_busy;
  int restarts;
  int aw_rises;
  logic [39:0] last_burst_address;

  // a held write response and the transfers timed against it
  int responses_held;
  bit meet_armed;
  int meet_delay;
  int meet_issue_edge;
  int meet_response_cycle;
  int error_data_start;
  logic [1:0] response_codes [$];
  int reset_after_response;
  int stale_errors;
  bit release_after_meet;
  int meet_lead;
  int lead_response_edge;

  // ahb master
  typedef struct {
    bit write;
    bit selected;
    logic [15:0] address;
    logic [2:0] size;
    logic [31:0] data;
    logic [2:0] burst;
    bit sequential;
    bit alone;
    int tag;
    int start;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase;
  ahb_request_t meet_requests [$];
  ahb_request_t data_phase;
  bit address_valid;
  bit data_valid;
  int data_start;
  int data_waits;
  int address_start;
  int request_start;
  bit error_first;
  int ahb_next_tag;
  int ahb_done_tag;
  logic [31:0] ahb_last_value;
  int ahb_reads_checked;

  // axi slave
  int burst_length [$];
  int burst_beats [$];
  int burst_bytes [$];
  int early_last [$];
  int response_due [$];
  int response_bytes [$];
  bit response_active;
  int response_bytes_now;
  logic [1:0] response_code_now;
  int outstanding;
  int aw_chance;
  int w_chance;
  int b_delay;
  int error_every;
  int bursts_total;
  int last_w_cycle;
  int last_aw_cycle;
  bit aw_waiting;
  bit aw_previous;
  logic [47:0] aw_last;
  int short_bursts [$];
  longint rd_ptr_before;
  int rd_ptr_changed;
  logic [63:0] aw_held;
  bit w_waiting;
  logic [256:0] w_held;
  bit b_waiting;

  // record FIFO as seen at the ports: pushes placed from each take's trigger, beats from the W channel
  localparam int RECORD_BEATS = 4;
  localparam int NEAR_EMPTY = 2;
  localparam int NEAR_FULL = 4;
  int push_delay;
  int push_cycles [$];
  bit fifo_timeline;
  int records_waiting;
  int waiting_least;
  int waiting_most;
  int tref_first_cycle;
  int fifo_hits [string];

  initial begin
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    case_index = 0;
    run_settings();
    for (int t = 0; t < TILES; t++)
      tiles[t] = new(t);
    tref_count = 0;
    tref_count_before = 0;
    tref_edges_in_reset = 3;
    tref_assert_time = 0;
    tref_release_time = -1;
    tref_epoch = 0;
    tref_rst_n = 1'b0;
    tref_note(0);
    // rst_n is sampled low at reset_hold + 1 edges from power-up
    if ($value$plusargs("reset_cycles=%d", reset_hold))
      reset_hold -= 1;
    else
      reset_hold = 10;
    low_edge = -100;
    first_low_edge = -100;
    release_edge = NEVER;
    in_reset = 1'b1;
    rst_n = 1'b0;
    ev_inc = '0;
    trig_in = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bid = '0;
    axi_bresp = 2'b00;
    axi_bvalid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_next_tag = 1;
    ahb_done_tag = 0;
    ahb_last_value = '0;
    ahb_reads_checked = 0;
    bursts_total = 0;
    for (int i = 0; i < 1024; i++)
      irq_expected[i] = EITHER;
    reset_bench();
    #(4.3 * tref_period_ns);
    set_tref_reset(1'b0);
  end

  // what a run starts from besides the state that rst_n clears in reset_bench
  task automatic run_settings();
    max_cycles = cycle + 40000;
    source = new(TILES * LANES, 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D));
    for (int t = 0; t < TILES; t++)
      quiet_until[t] = -1;
    keep_history = 1'b0;
    aw_chance = 100;
    w_chance = 100;
    b_delay = 0;
    error_every = 0;
    timer_mode = 1'b0;
    timer_enabled_cycle = NEVER;
    timer_last_cycle = -1;
    timer_takes = 0;
    load_figure = -1;
    load_measured = 0;
    header_skip_total = 0;
    drain_longest = 0;
    last_valid_time = 0;
    last_valid_epoch = -1;
    running = 1'b0;
    software_reads = 1'b1;
    software_started = 1'b0;
    consume_every = 60;
    fill_reference = new();
    writer_reference = new();
    restart_after_error = 1'b1;
    restart_busy = 1'b0;
    restarts = 0;
    aw_rises = 0;
    resets_with_fill = 0;
    tref_resets_with_fill = 0;
    responses_held = 0;
    reset_after_response = 0;
    stale_errors = 0;
    release_after_meet = 1'b0;
    meet_lead = 0;
    push_delay = -1;
    fifo_timeline = 1'b0;
    waiting_least = NEVER;
    waiting_most = -1;
    tref_first_cycle = NEVER;
    fifo_hits.delete();
  endtask

  // the model, the bus agents and the snapshot bookkeeping follow rst_n
  task automatic reset_bench();
    for (int t = 0; t < TILES; t++)
      tiles[t].reset();
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TILES; t++)
        recent[k][t] = tiles[t].total;
    for (int d = 0; d < 7; d++)
      for (int t = 0; t < TILES; t++)
        previous_window[d][t] = tiles[t].total;
    triggers.delete();
    last_take = -1;
    last_trigger_cycle = -NEVER;
    trigger_request = 1'b0;
    trigger_by_write = 1'b0;
    idle_read_cycle = -NEVER;
    expected_records.delete();
    records_written = 0;
    snapshots_checked = 0;
    takes_identified = 0;
    take_last_record = 0;
    take_complete_edge = NEVER;
    take_cycle = -NEVER;
    snapshot_record_index = 0;
    header_held = 1'b0;
    timer_last_cycle = -1;
    ctrl = 3'b000;
    software_ctrl = 3'b000;
    ctrl_changed = cycle;
    interval = '0;
    irq_enable = 4'b0000;
    for (int b = 0; b < 3; b++)
      irq_cleared[b] = cycle;
    axi_error_edges.delete();
    axi_error_count = 0;
    buffer_base = '0;
    buffer_size = 0;
    rd_ptr = 0;
    rd_ptr_before = 0;
    rd_ptr_changed = -NEVER;
    issue_ptr = 0;
    acked_ptr = 0;
    burst_rise.delete();
    meet_requests.delete();
    response_codes.delete();
    release_after_meet = 1'b0;
    lead_response_edge = NEVER;
    meet_armed = 1'b0;
    meet_issue_edge = NEVER;
    ahb_queue.delete();
    address_valid = 1'b0;
    data_valid = 1'b0;
    error_first = 1'b0;
    ahb_done_tag = ahb_next_tag - 1;
    burst_length.delete();
    burst_beats.delete();
    burst_bytes.delete();
    early_last.delete();
    response_due.delete();
    response_bytes.delete();
    response_active = 1'b0;
    outstanding = 0;
    last_w_cycle = cycle;
    last_aw_cycle = cycle;
    aw_waiting = 1'b0;
    aw_previous = 1'b0;
    aw_last = '0;
    short_bursts.delete();
    w_waiting = 1'b0;
    b_waiting = 1'b0;
  endtask

  // engine: samples the outputs of the cycle that ends at this edge, then drives the next
  always @(posedge clk) begin
    cycle++;
    edge_time[cycle % 1024] = $realtime;
    if (cycle > max_cycles) begin
      fail("watchdog");
      $finish;
    end
    track_reset();
    note_decisions();
    check_reset_outputs();
    edge_write = 1'b0;
    edge_response = 1'b0;
    edge_code = 2'b00;
    if (!in_reset) begin
      ahb_sample();
      axi_sample();
    end
    track_fifo();
    check_irq();
    step_fill();
    drive_reset();
    if (!in_reset) begin
      if (cycle == meet_issue_edge)
        issue_meet_requests();
      ahb_drive();
      axi_drive();
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end
    drive_trigger();
    drive_events();
  end

  // rst_n as sampled at this edge
  task automatic track_reset();
    if (rst_n === 1'b0) begin
      if (low_edge != cycle - 1) begin
        first_low_edge = cycle;
        in_reset = 1'b1;
        reset_bench();
      end
      low_edge = cycle;
    end else if (low_edge == cycle - 1) begin
      release_edge = cycle;
      in_reset = 1'b0;
      ctrl_changed = cycle;
    end
  endtask

  task automatic drive_reset();
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  endtask

  // the bus front ends take rst_n directly
  task automatic check_reset_outputs();
    if (!in_reset || cycle < first_low_edge + 1)
      return;
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout %b in reset", ahb_hreadyout));
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
      fail($sformatf("axi_awvalid %b axi_wvalid %b in reset", axi_awvalid, axi_wvalid));
    if (cycle >= first_low_edge + 2 && {axi_awaddr, axi_awlen} !== '0)
      fail($sformatf("axi_awaddr %h axi_awlen %0d in reset", axi_awaddr, axi_awlen));
    if (cycle >= first_low_edge + 4 && irq !== 1'b0)
      fail($sformatf("irq %b in reset", irq));
  endtask

  // the decision edge of a trigger in cycle t is edge t+1
  task automatic note_decisions();
    for (int i = triggers.size() - 1; i >= 0; i--) begin
      if (triggers[i].cycle < cycle - 1)
        break;
      if (triggers[i].cycle == cycle - 1) begin
        time_bounds($realtime, $realtime, triggers[i].time_low, triggers[i].time_high);
        triggers[i].valid_expect = time_valid_at($realtime);
        triggers[i].epoch = tref_epoch;
      end
    end
  endtask

  task automatic drive_events();
    logic [2047:0] lanes;
    source.step();
    for (int t = 0; t < TILES; t++) begin
      logic [255:0] tile_lanes = '0;
      if (cycle > quiet_until[t])
        for (int i = 0; i < LANES; i++)
          tile_lanes[2*i +: 2] = source.event_value[LANES*t + i];
      lanes[256*t +: 256] = tile_lanes;
      tiles[t].count(tile_lanes);
    end
    ev_inc <= lanes;
    for (int t = 0; t < TILES; t++)
      recent[cycle % 4][t] = tiles[t].total;
    if (keep_history)
      for (int t = 0; t < TILES; t++)
        history[cycle % 1024][t] = tiles[t].total;
    for (int i = triggers.size() - 1; i >= 0; i--) begin
      int offset = cycle - triggers[i].cycle;
      if (offset > 3)
        break;
      if (offset == 0)
        for (int d = 0; d < 3; d++)
          for (int t = 0; t < TILES; t++)
            triggers[i].window[d][t] = recent[(cycle - 3 + d) % 4][t];
      if (offset >= 0)
        for (int t = 0; t < TILES; t++)
          triggers[i].window[3 + offset][t] = tiles[t].total;
    end
  endtask

  // triggers, from the pin or a completed TRIGGER write, in this cycle
  task automatic drive_trigger();
    bit pin = trigger_request && !in_reset;
    trig_in <= pin;
    if (pin)
      trigger_request = 1'b0;
    if (in_reset) begin
      trigger_request = 1'b0;
      trigger_by_write = 1'b0;
      return;
    end
    if ((pin || trigger_by_write) && ctrl[CTRL_TRIG_EN]) begin
      if (cycle - ctrl_changed < 4)
        fail("bench: trigger too close to a CTRL write");
      new_trigger(cycle);
    end
    trigger_by_write = 1'b0;
  endtask

  task automatic new_trigger(int trigger_cycle);
    trigger_record record = new();
    record.cycle = trigger_cycle;
    record.written_then = records_written;
    record.after_idle_read = (idle_read_cycle > last_trigger_cycle + 5 && idle_read_cycle < trigger_cycle);
    record.outcome = UNKNOWN;
    record.valid_expect = EITHER;
    triggers.push_back(record);
    last_trigger_cycle = trigger_cycle;
  endtask

  // a trigger after the last identified take is surely a take once that snapshot has completed
  function automatic bit sure_take(int i);
    if (triggers[i].after_idle_read)
      return 1'b1;
    if (last_take < 0)
      return i == 0;
    return take_complete_edge <= triggers[i].cycle;
  endfunction

  // and surely a skip while that snapshot cannot have left the ring
  function automatic bit sure_skip(int i);
    if (last_take < 0 || triggers[i].after_idle_read)
      return 1'b0;
    if (triggers[i].cycle - triggers[last_take].cycle <= SURE_IN_FLIGHT)
      return 1'b1;
    return take_last_record - triggers[i].written_then > FIFO_RECORDS + RECORD_SLACK;
  endfunction

  // takes among the triggers after the last identified take
  function automatic void pending_takes(output int fewest, output int most);
    fewest = 0;
    most = 0;
    for (int i = last_take + 1; i < triggers.size(); i++) begin
      if (!sure_skip(i))
        most++;
      if (triggers[i].after_idle_read)
        fewest++;
      else if (sure_take(i) && fewest == 0)
        fewest = 1;
    end
    if (timer_mode) begin
      fewest = 0;
      most = 1000;
    end
  endfunction

  // ahb master
  task automatic ahb_sample();
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      return;
    end
    if (data_valid && data_phase.selected) begin
      bit narrow = (data_phase.size != 3'd2);
      if (!ahb_hreadyout) begin
        if (ahb_hresp) begin
          if (!narrow)
            fail($sformatf("ERROR response to a 32-bit access of %h", data_phase.address));
          if (error_first)
            fail("ERROR response with hreadyout low for two cycles");
          error_first = 1'b1;
        end else if (error_first) begin
          fail("ERROR response withdrawn");
        end
        if (cycle - data_start == data_waits + 1)
          check_wait_states(cycle - data_start);
      end else begin
        if (cycle - 1 - data_start <= data_waits)
          check_wait_states(cycle - 1 - data_start);
        if (narrow && !(ahb_hresp && error_first))
          fail($sformatf("%0d-byte access to %h ended without the two-cycle ERROR response", 1 << data_phase.size,
                         data_phase.address));
        if (!narrow && ahb_hresp)
          fail($sformatf("ERROR response to %h", data_phase.address));
        if (narrow)
          error_data_start = data_start;
        complete_transfer();
        data_valid = 1'b0;
        error_first = 1'b0;
      end
    end else begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b with no transfer of its own", ahb_hreadyout, ahb_hresp));
      if (data_valid)
        ahb_done_tag = data_phase.tag;
      data_valid = 1'b0;
    end
    if (address_valid && ahb_hreadyout) begin
      data_phase = address_phase;
      data_valid = 1'b1;
      data_start = cycle;
      data_waits = ahb_wait_states(data_phase.write, data_phase.size != 3'd2, tile_window(data_phase.address),
                                   cycle == release_edge + 1);
      address_valid = 1'b0;
    end
  endtask

  function automatic bit tile_window(logic [15:0] address);
    return address >= TILE_WINDOW && address < TILE_WINDOW + 16'h800;
  endfunction

  // ahb_hreadyout of a data phase, low for exactly its wait states
  task automatic check_wait_states(int waits);
    if (waits != data_waits)
      fail($sformatf("%0d wait states on %s of %h, expected %0d", waits, data_phase.write ? "a write" : "a read",
                     data_phase.address, data_waits));
  endtask

  task automatic ahb_drive();
    if (!address_valid && ahb_queue.size() != 0 && (!data_valid || !data_phase.alone)) begin
      address_phase = ahb_queue.pop_front();
      address_phase.start = cycle;
      address_valid = 1'b1;
      address_start = cycle;
      if (address_phase.write && address_phase.selected && tile_window(address_phase.address) &&
          address_phase.size == 3'd2) begin
        int t = (address_phase.address - TILE_WINDOW) >> 8;
        quiet_until[t] = NEVER;
      end
    end
    if (address_valid) begin
      ahb_hsel <= address_phase.selected;
      ahb_haddr <= address_phase.address;
      ahb_htrans <= address_phase.sequential ? HTRANS_SEQ : HTRANS_NONSEQ;
      ahb_hwrite <= address_phase.write;
      ahb_hsize <= address_phase.size;
      ahb_hburst <= address_phase.burst;
    end else begin
      ahb_hsel <= 1'(source.below(2));
      ahb_haddr <= 16'(source.next_word());
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= 1'(source.below(2));
      ahb_hsize <= 3'd2;
      ahb_hburst <= 3'd0;
    end
    if (data_valid)
      ahb_hwdata <= data_phase.data;
    else
      ahb_hwdata <= 32'(source.next_word());
  endtask

  // a transfer's data phase completes at this edge
  task automatic complete_transfer();
    ahb_request_t request = data_phase;
    int complete = cycle;
    int waits = cycle - 1 - data_start;
    request_start = request.start;
    read_wait_cycle = data_start;
    if (request.size == 3'd2 && !tile_window(request.address) && request.address <= REG_AXI_ERR_COUNT &&
        waits != (request.write ? 0 : 1))
      fail($sformatf("%0d wait states on %s of %h", waits, request.write ? "a write" : "a read", request.address));
    if (request.size == 3'd2) begin
      if (request.write)
        write_effect(request.address, request.data, complete);
      else
        check_read(request.address, ahb_hrdata, complete);
    end
    ahb_last_value = ahb_hrdata;
    ahb_done_tag = request.tag;
  endtask

  task automatic write_effect(logic [15:0] address, logic [31:0] data, int complete);
    if (tile_window(address)) begin
      int t = (address - TILE_WINDOW) >> 8;
      int a = (address >> 2) & 63;
      if (address[1:0] == 2'b00)
        tiles[t].write(a, data);
      quiet_until[t] = complete + 2;
      return;
    end
    edge_write = 1'b1;
    edge_address = address;
    edge_data = data;
    case (address)
      REG_CTRL: begin
        software_ctrl = data[2:0];
        ctrl_changed = complete;
        if (data[CTRL_TIMER_EN] && timer_enabled_cycle == NEVER) begin
          timer_mode = 1'b1;
          timer_enabled_cycle = complete;
          timer_last_cycle = -1;
        end
        if (!data[CTRL_TIMER_EN])
          timer_enabled_cycle = NEVER;
      end
      REG_TRIGGER: trigger_by_write = data[0];
      REG_INTERVAL: interval = data;
      REG_IRQ_STATUS:
        for (int b = 0; b < 3; b++)
          if (data[b])
            irq_cleared[b] = complete;
      REG_IRQ_ENABLE: irq_enable = data[3:0];
      REG_BUF_BASE_LO: buffer_base[31:9] = data[31:9];
      REG_BUF_BASE_HI: buffer_base[39:32] = data[7:0];
      REG_BUF_SIZE: begin
        buffer_size = longint'(data & ~32'h1FF);
        rd_ptr_before = rd_ptr;
        rd_ptr_changed = complete;
        rd_ptr = 0;
        issue_ptr = 0;
      end
      REG_RD_PTR: begin
        rd_ptr_before = rd_ptr;
        rd_ptr_changed = complete;
        rd_ptr = longint'(data & ~32'h1F);
      end
      default: ;
    endcase
  endtask

  task automatic expect_value(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  // 0, 1 or EITHER for a bit, checked by mask
  task automatic expect_bit(string name, logic value, int expected);
    if ($isunknown(value) || (expected != EITHER && value !== 1'(expected)))
      fail($sformatf("%s read %b, expected %0d", name, value, expected));
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] value, int complete);
    int fewest;
    int most;
    ahb_reads_checked++;
    if (!time_judged(edge_time[request_start % 1024])) begin
      if (address == REG_TIME_LO || address == REG_TIME_HI)
        return;
      if (address == REG_STATUS)
        value[STATUS_TIME_VALID] = 1'b0;
    end
    if ($isunknown(value)) begin
      fail($sformatf("read of %h returned %h", address, value));
      return;
    end
    if (tile_window(address)) begin
      check_tile_read(address, value);
      return;
    end
    pending_takes(fewest, most);
    case (address)
      REG_ID: expect_value("ID", value, ID_VALUE);
      REG_CTRL: expect_value("CTRL", value, 32'(ctrl_seen[read_wait_cycle % 1024]));
      REG_INTERVAL: expect_value("INTERVAL", value, interval);
      REG_IRQ_ENABLE: expect_value("IRQ_ENABLE", value, 32'(irq_enable));
      REG_BUF_BASE_LO: expect_value("BUF_BASE_LO", value, {buffer_base[31:9], 9'b0});
      REG_BUF_BASE_HI: expect_value("BUF_BASE_HI", value, 32'(buffer_base[39:32]));
      REG_BUF_SIZE: expect_value("BUF_SIZE", value, 32'(buffer_size));
      REG_RD_PTR: expect_value("RD_PTR", value, 32'(rd_ptr));
      REG_TIME_HI: if (time_judged(edge_time[request_start % 1024])) expect_value("TIME_HI", value, 32'h0);
      REG_STATUS: check_status(value, complete);
      REG_IRQ_STATUS: check_irq_status(value, complete);
      REG_SNAP_COUNT: begin
        int low = takes_identified + fewest - recent_trigger();
        if (!timer_mode && (value < 32'(low) || value > 32'(takes_identified + most)))
          fail($sformatf("SNAP_COUNT read %0d, expected %0d to %0d", value, low, takes_identified + most));
      end
      REG_SKIP_COUNT: begin
        int resolved = last_take + 1 - takes_identified;
        int pending = triggers.size() - last_take - 1;
        int low = resolved + pending - most - recent_trigger();
        if (!timer_mode && (value < 32'(low) || value > 32'(resolved + pending - fewest)))
          fail($sformatf("SKIP_COUNT read %0d, expected %0d to %0d", value, low, resolved + pending - fewest));
      end
      REG_LAST_DRAIN: begin
        if (takes_identified == 0 && most == 0 && value != 0)
          fail($sformatf("LAST_DRAIN read %0d before any snapshot", value));
      end
      REG_WR_PTR: expect_value("WR_PTR", value, write_offset_seen[read_wait_cycle % 1024]);
      REG_FILL_LEVEL: expect_value("FILL_LEVEL", value, level_seen[read_wait_cycle % 1024]);
      REG_TIME_LO: begin
        longint low;
        longint high;
        time_bounds(edge_time[request_start % 1024], $realtime, low, high);
        if (longint'(value) < low || longint'(value) > high) begin
          fail($sformatf("TIME_LO read %0d, expected %0d to %0d", value, low, high));
          for (int i = 0; i < tref_change_time.size(); i++)
            $display("  %t %0d", tref_change_time[i], tref_change_value[i]);
          $display("  window from %t", edge_time[request_start % 1024]);
        end
      end
      REG_AXI_ERR_COUNT: expect_value("AXI_ERR_COUNT", value, error_count_seen[read_wait_cycle % 1024]);
      REG_TRIGGER: ;
      default: expect_value($sformatf("unmapped %h", address), value, 32'h0);
    endcase
  endtask

  task automatic check_tile_read(logic [15:0] address, logic [31:0] value);
    int t = (address - TILE_WINDOW) >> 8;
    int a = (address >> 2) & 63;
    int fewest;
    int most;
    string name = $sformatf("tile %0d register %0d", t, a);
    if (a == CFG_TILE_STATUS) begin
      int serial_low;
      int draining = EITHER;
      int take = latest_take();
      pending_takes(fewest, most);
      serial_low = takes_identified + fewest - recent_trigger();
      if (timer_mode)
        return;
      if (int'(value[15:0]) < serial_low || int'(value[15:0]) > takes_identified + most || value[24] !== 1'b0 ||
          value[31:26] !== '0)
        fail($sformatf("%s read %h, sequence expected %0d to %0d", name, value, serial_low, takes_identified + most));

      // every packet needs a beat a cycle, so a tile drains for at least that long after its load
      if (quiescent()) begin
        draining = 0;
        expect_value($sformatf("%s skip count", name), 32'(value[23:16]), 32'(triggers.size() - last_take - 1));
      end else if (take >= 0 && request_start > triggers[take].cycle + TRIGGER_LOAD_CYCLES + 2 &&
                   cycle < triggers[take].cycle + TRIGGER_LOAD_CYCLES + PACKET_BEATS - 2) begin
        draining = 1;
      end
      expect_bit($sformatf("%s draining", name), value[25], draining);
      return;
    end
    expect_value(name, value, tiles[t].read(a));
  endtask

  task automatic check_status(logic [31:0] value, int complete);
    int in_flight = EITHER;
    int empty = EITHER;
    int full = EITHER;
    int buffer_full = EITHER;
    bit quiet = quiescent();
    int fewest;
    int most;
    pending_takes(fewest, most);
    if (quiet) begin
      in_flight = 0;
      empty = 1;
      full = 0;
    end
    if (latest_take() >= 0) begin
      int t = triggers[latest_take()].cycle;
      if (request_start > t + 3 && complete < t + SURE_IN_FLIGHT)
        in_flight = 1;
    end
    if (writer_stalled() && records_outstanding() > FIFO_RECORDS + RECORD_SLACK)
      full = 1;
    if (buffer_size != 0 && outstanding == 0 && complete - last_aw_cycle > 4) begin
      longint free = (rd_ptr - issue_ptr - RECORD_BYTES + buffer_size) % buffer_size;
      if (free >= 2 * RECORD_BYTES)
        buffer_full = 0;
      else if (writer_stalled() && records_outstanding() > 0)
        buffer_full = 1;

      // records wait in the FIFO and no snapshot is being packed, so the writer stops only on a full buffer
      if (free >= RECORD_BYTES && value[STATUS_FIFO_EMPTY] === 1'b0 && writer_stalled() && ctrl[CTRL_WRITER_EN] &&
          request_start - ctrl_changed > 8 && request_start - rd_ptr_changed > 8)
        fail($sformatf("writer idle with records in the FIFO and %0d bytes free at offset %h, RD_PTR %h", free,
                       issue_ptr, rd_ptr));
    end
    expect_bit("STATUS.IN_FLIGHT", value[STATUS_IN_FLIGHT], in_flight);
    if (time_judged(edge_time[request_start % 1024]))
      expect_bit("STATUS.TIME_VALID", value[STATUS_TIME_VALID], time_valid_at($realtime));
    expect_bit("STATUS.FIFO_EMPTY", value[STATUS_FIFO_EMPTY], empty);
    expect_bit("STATUS.FIFO_FULL", value[STATUS_FIFO_FULL], full);
    expect_bit("STATUS.BUF_FULL", value[STATUS_BUF_FULL], buffer_full);
    expect_bit("STATUS.TILES_READY", value[STATUS_TILES_READY], (complete - release_edge > 6) ? 1 : EITHER);
    if (value[31:6] !== '0)
      fail($sformatf("STATUS read %h", value));
    if (value[STATUS_IN_FLIGHT] === 1'b0 && request_start - last_trigger_cycle > 5)
      idle_read_cycle = complete;
  endtask

  // a trigger this close to a read may not have reached the counters yet
  function automatic int recent_trigger();
    return int'(last_trigger_cycle >= request_start - 2 * TRIGGER_LOAD_CYCLES);
  endfunction

  // the last trigger, where it is known to be a take
  function automatic int latest_take();
    int last = triggers.size() - 1;
    if (last < 0 || timer_mode)
      return -1;
    if (last == last_take)
      return last;
    if (!sure_take(last))
      return -1;
    for (int i = last_take + 1; i < last; i++)
      if (!sure_skip(i))
        return -1;
    return last;
  endfunction

  // every snapshot that was taken has reached memory
  function automatic bit quiescent();
    int fewest;
    int most;
    pending_takes(fewest, most);
    return most == 0 && expected_records.size() == 0 && !header_held && cycle - last_w_cycle > 4 &&
           cycle - last_trigger_cycle > 6 && !timer_mode;
  endfunction

  function automatic int records_outstanding();
    int fewest;
    int most;
    pending_takes(fewest, most);
    return expected_records.size() + fewest * SNAPSHOT_RECORDS + (header_held ? SNAPSHOT_RECORDS : 0);
  endfunction

  function automatic bit writer_stalled();
    return cycle - last_w_cycle > 300;
  endfunction

  // IRQ_STATUS bits 2:0 in cycle at, as seen by an access whose address phase was in cycle start
  function automatic int status_estimate(int b, int start, int at);
    int value = EITHER;
    if (b == IRQ_AXI_ERR)
      return int'(axi_error_seen[at % 1024]);
    if (irq_cleared[b] > at)
      return EITHER;
    if (b == IRQ_SNAPSHOT) begin
      if (quiescent() && (takes_identified == 0 || take_complete_edge < irq_cleared[b] - 3))
        value = 0;
      if (take_complete_edge != NEVER && take_cycle > irq_cleared[b] + 3 && take_complete_edge < start - 3)
        value = 1;
    end else begin
      if (last_trigger_cycle < irq_cleared[b] - 3 && !timer_mode)
        value = 0;
      for (int i = 0; i < triggers.size(); i++)
        if (triggers[i].cycle > irq_cleared[b] + 3 && triggers[i].cycle < start - 4 &&
            ((i <= last_take && triggers[i].outcome == SKIP) || (i > last_take && sure_skip(i))))
          value = 1;
    end
    return value;
  endfunction

  task automatic check_irq_status(logic [31:0] value, int complete);
    int at = read_wait_cycle;
    if (value[31:4] !== '0)
      fail($sformatf("IRQ_STATUS read %h", value));
    expect_bit("IRQ_STATUS.SNAPSHOT", value[IRQ_SNAPSHOT], status_estimate(IRQ_SNAPSHOT, request_start, at));
    expect_bit("IRQ_STATUS.SKIP", value[IRQ_SKIP], status_estimate(IRQ_SKIP, request_start, at));
    expect_bit("IRQ_STATUS.AXI_ERR", value[IRQ_AXI_ERR], status_estimate(IRQ_AXI_ERR, request_start, at));
    expect_bit("IRQ_STATUS.FILL", value[IRQ_FILL], int'(fill_seen[at % 1024]));
  endtask

  // irq of the cycle that ends at this edge
  task automatic check_irq();
    int expected = irq_expected[(cycle - 1) % 1024];
    if (expected != EITHER && irq !== 1'(expected))
      fail($sformatf("irq %b, expected %0d, FILL %b, IRQ_ENABLE %h", irq, expected, fill_seen[(cycle - 2) % 1024],
                     fill_reference.enable));
    else if (expected == EITHER && !in_reset && $isunknown(irq))
      fail("irq unknown");
  endtask

  // the registers take rst_n one edge late, so the first edge of a reset is an ordinary one
  task automatic step_fill();
    int others [3];
    int expected;
    if (in_reset && cycle > first_low_edge) begin
      fill_reference.reset();
      writer_reference.reset();
      expected = 0;
    end else begin
      for (int b = 0; b < 3; b++)
        others[b] = (cycle == first_low_edge) ? EITHER : status_estimate(b, cycle - 2, cycle - 1);
      expected = fill_reference.step(cycle, edge_write, edge_address, edge_data, edge_response, edge_bytes, edge_rise,
                                     others);
      writer_reference.step(cycle, edge_write, edge_address, edge_data, edge_response, edge_code);
      if (cycle == first_low_edge && release_edge == NEVER)
        expected = EITHER;
    end
    ctrl = writer_reference.ctrl;
    ctrl_seen[cycle % 1024] = ctrl;
    axi_error_seen[cycle % 1024] = writer_reference.axi_error;
    error_count_seen[cycle % 1024] = writer_reference.error_count;
    irq_expected[cycle % 1024] = expected;
    fill_seen[cycle % 1024] = fill_reference.fill;
    level_seen[cycle % 1024] = fill_reference.level;
    write_offset_seen[cycle % 1024] = fill_reference.write_offset;
    acked_ptr = longint'(fill_reference.write_offset);
  endtask

  // axi slave memory
  task automatic axi_sample();
    if ($isunknown({axi_awvalid, axi_wvalid, axi_bready})) begin
      fail($sformatf("axi valid or ready unknown: awvalid %b wvalid %b bready %b", axi_awvalid, axi_wvalid, axi_bready));
      return;
    end
    if (aw_waiting && (!axi_awvalid || {axi_awaddr, axi_awlen, axi_awid, axi_awsize, axi_awburst, axi_awcache, axi_awprot} !== aw_held))
      fail("write address changed before awready");
    if (w_waiting && (!axi_wvalid || {axi_wdata, axi_wlast} !== w_held))
      fail("write data changed before wready");
    if (axi_awvalid && !aw_previous) begin
      aw_rise_edge = cycle - 1;
      aw_rises++;
      writer_reference.note_decision(cycle - 2);
      if (!writer_reference.may_decide(cycle - 2))
        fail($sformatf("awvalid rose at edge %0d, but no decision may be made in cycle %0d (CTRL %b in cycle %0d)",
                       cycle - 1, cycle - 2, ctrl_seen[(cycle - 3) % 1024], cycle - 3));
      new_burst();
    end
    if (!axi_awvalid && {axi_awaddr, axi_awlen} !== aw_last)
      fail($sformatf("axi_awaddr %h axi_awlen %0d with awvalid low, last burst %h %0d", axi_awaddr, axi_awlen,
                     aw_last[47:8], aw_last[7:0]));
    if (axi_awvalid)
      aw_last = {axi_awaddr, axi_awlen};
    aw_previous = axi_awvalid;
    aw_waiting = axi_awvalid && !axi_awready;
    aw_held = {axi_awaddr, axi_awlen, axi_awid, axi_awsize, axi_awburst, axi_awcache, axi_awprot};
    w_waiting = axi_wvalid && !axi_wready;
    w_held = {axi_wdata, axi_wlast};
    if (axi_awvalid && axi_awready)
      accept_address();
    if (axi_wvalid && axi_wready)
      accept_data();
    if (response_active && axi_bready) begin
      edge_response = 1'b1;
      edge_bytes = response_bytes_now;
      edge_rise = (burst_rise.size() != 0) ? burst_rise.pop_front() : cycle;
      edge_code = response_code_now;
      if (response_code_now != 2'b00) begin
        axi_error_edges.push_back(cycle);
        axi_error_count++;
        if (fill_reference.size_write_cycle >= edge_rise - 1)
          stale_errors++;
      end
      outstanding--;
      response_active = 1'b0;
    end
  endtask

  // a burst decided in the cycle before awvalid rose, against the read pointer of that cycle
  task automatic new_burst();
    int decision = cycle - 1;
    int length = int'(axi_awlen) + 1;
    int limit;
    if (buffer_size == 0 || $isunknown(axi_awlen))
      return;
    limit = burst_limit(issue_ptr, (decision <= rd_ptr_changed) ? rd_ptr_before : rd_ptr, buffer_size);
    if (length > limit)
      fail($sformatf("burst of %0d records at offset %h, room for %0d", length, issue_ptr, limit));
    if (length >= limit)
      return;
    short_bursts.push_back(decision);
    if (last_take >= 0)
      check_short_bursts(triggers[last_take].cycle);
  endtask

  // while a take's snapshot is being packed, bursts wait for their full length
  task automatic check_short_bursts(int take_trigger);
    foreach (short_bursts[i])
      if (short_bursts[i] >= take_trigger + PACKING_FROM && short_bursts[i] <= take_trigger + SURE_IN_FLIGHT)
        fail($sformatf("short burst decided in cycle %0d, while the take of cycle %0d was being packed",
                       short_bursts[i], take_trigger));
    while (short_bursts.size() != 0 && short_bursts[0] <= take_trigger + SURE_IN_FLIGHT)
      void'(short_bursts.pop_front());
  endtask

  task automatic accept_address();
    int bytes = (int'(axi_awlen) + 1) * RECORD_BYTES;
    logic [39:0] expected = buffer_base + 40'(issue_ptr);
    last_aw_cycle = cycle;
    last_burst_address = axi_awaddr;
    bursts_total++;
    burst_rise.push_back(aw_rise_edge);
    if ($isunknown({axi_awaddr, axi_awlen, axi_awid, axi_awsize, axi_awburst, axi_awcache, axi_awprot}))
      fail("write address unknown");
    if (axi_awid !== 4'd0 || axi_awsize !== 3'd5 || axi_awburst !== 2'b01 || axi_awcache !== 4'b0011 ||
        axi_awprot !== 3'b000 || axi_awlen > 8'd15)
      fail($sformatf("burst id %h size %0d burst %b cache %b prot %b len %0d", axi_awid, axi_awsize, axi_awburst,
                     axi_awcache, axi_awprot, axi_awlen));
    if (buffer_size == 0)
      fail("burst with BUF_SIZE 0");
    else begin
      longint free = (rd_ptr - issue_ptr - RECORD_BYTES + 2 * buffer_size) % buffer_size;
      if (axi_awaddr !== expected)
        fail($sformatf("burst at %h, expected %h", axi_awaddr, expected));
      if ((int'(axi_awaddr) % BUFFER_ALIGN) + bytes > BUFFER_ALIGN)
        fail($sformatf("burst at %h of %0d bytes crosses a 512-byte boundary", axi_awaddr, bytes));
      if (bytes > free)
        fail($sformatf("burst of %0d bytes at offset %h with RD_PTR %h", bytes, issue_ptr, rd_ptr));
      issue_ptr = (issue_ptr + bytes) % buffer_size;
    end
    if (outstanding >= MAX_BURSTS)
      fail("more than 4 bursts outstanding");
    outstanding++;
    burst_length.push_back(int'(axi_awlen) + 1);
    burst_bytes.push_back(bytes);
    burst_beats.push_back(0);
    while (early_last.size() != 0 && burst_beats[burst_beats.size() - 1] < burst_length[burst_length.size() - 1]) begin
      int index = burst_beats[burst_beats.size() - 1];
      if (early_last[0] != (index == burst_length[burst_length.size() - 1] - 1))
        fail("wlast on the wrong beat");
      burst_beats[burst_beats.size() - 1]++;
      void'(early_last.pop_front());
    end
    close_bursts();
  endtask

  task automatic accept_data();
    int open = -1;
    last_w_cycle = cycle;
    if (axi_wstrb !== '1)
      fail($sformatf("wstrb %h", axi_wstrb));
    for (int i = 0; i < burst_beats.size(); i++)
      if (burst_beats[i] < burst_length[i]) begin
        open = i;
        break;
      end
    if (open < 0 || early_last.size() != 0) begin
      early_last.push_back(int'(axi_wlast));
    end else begin
      if (axi_wlast !== (burst_beats[open] == burst_length[open] - 1))
        fail("wlast on the wrong beat");
      burst_beats[open]++;
    end
    check_record(axi_wdata);
    close_bursts();
  endtask

  // a burst whose beats have all arrived gets its response after the set delay
  task automatic close_bursts();
    while (burst_beats.size() != 0 && burst_beats[0] == burst_length[0]) begin
      response_due.push_back(cycle + b_delay + ((b_delay > 0) ? source.below(b_delay + 1) : 0));
      response_bytes.push_back(burst_bytes[0]);
      void'(burst_beats.pop_front());
      void'(burst_length.pop_front());
      void'(burst_bytes.pop_front());
    end
  endtask

  task automatic axi_drive();
    axi_awready <= (source.below(100) < aw_chance);
    axi_wready <= (source.below(100) < w_chance);
    if (!response_active && cycle == lead_response_edge) begin
      start_response();
      lead_response_edge = NEVER;
      meet_response_cycle = cycle;
    end else if (!response_active && response_due.size() > responses_held && response_due[0] <= cycle) begin
      start_response();
    end else if (!response_active && meet_armed && meet_lead > 0 && response_due.size() != 0 &&
                 response_due[0] <= cycle && ahb_queue.size() == 0 && !address_valid && !data_valid &&
                 fill_reference.settled()) begin
      meet_armed = 1'b0;
      lead_response_edge = cycle + meet_lead;
      issue_meet_requests();
      ahb_drive();
    end else if (!response_active && meet_armed && response_due.size() != 0 && response_due[0] <= cycle &&
                 ahb_queue.size() == 0 && !address_valid && !data_valid && fill_reference.settled()) begin
      start_response();
      meet_armed = 1'b0;
      meet_issue_edge = cycle + meet_delay;
      meet_response_cycle = cycle;
      if (reset_after_response > 0) begin
        reset_hold = reset_after_response;
        reset_after_response = 0;
      end
      if (release_after_meet) begin
        responses_held = 0;
        release_after_meet = 1'b0;
      end

      // a transfer whose address phase is in the response's own cycle replaces the idle one just driven
      if (meet_delay == 0) begin
        issue_meet_requests();
        ahb_drive();
      end
    end
    axi_bvalid <= response_active;
    axi_bresp <= response_active ? response_code_now : 2'(source.below(4));
    axi_bid <= 4'd0;
  endtask

  task automatic issue_meet_requests();
    while (meet_requests.size() != 0)
      ahb_queue.push_back(meet_requests.pop_front());
    meet_issue_edge = NEVER;
  endtask

  task automatic start_response();
    response_active = 1'b1;
    response_bytes_now = response_bytes.pop_front();
    void'(response_due.pop_front());
    response_code_now = 2'b00;
    if (response_codes.size() != 0)
      response_code_now = response_codes.pop_front();
    else if (error_every > 0 && source.below(error_every) == 0)
      response_code_now = 2'b10;
  endtask

  // pushes and beats of the cycle that ends at this edge, while the bench follows the FIFO
  task automatic track_fifo();
    int c = cycle - 1;
    bit push = 1'b0;
    bit beat;
    if (in_reset) begin
      push_cycles.delete();
      records_waiting = 0;
      return;
    end
    if (!fifo_timeline)
      return;
    beat = (axi_wvalid === 1'b1 && axi_wready === 1'b1);
    while (push_cycles.size() != 0 && push_cycles[0] <= c)
      if (push_cycles.pop_front() == c)
        push = 1'b1;
    if (push && c == tref_first_cycle)
      fifo_hit("push in the first cycle after tref_rst_n");
    if (push && beat) begin
      fifo_hit("push and beat in one cycle");
      if (records_waiting <= NEAR_EMPTY)
        fifo_hit("push and beat with the FIFO near empty");
      if (records_waiting >= FIFO_RECORDS - NEAR_FULL)
        fifo_hit("push and beat with the FIFO near full");
      if (c == tref_first_cycle)
        fifo_hit("push and beat in the first cycle after tref_rst_n");
      if (records_waiting < waiting_least)
        waiting_least = records_waiting;
      if (records_waiting > waiting_most)
        waiting_most = records_waiting;
    end
    records_waiting += int'(push) - int'(beat);
    if (records_waiting < 0)
      fail("bench: a record written before the FIFO can hold it, so a push is placed late");
    if (records_waiting > FIFO_RECORDS)
      fail("bench: more records pushed than the FIFO holds, so the ring has stalled");
  endtask

  function automatic void fifo_hit(string name);
    fifo_hits[name] = fifo_hits.exists(name) ? fifo_hits[name] + 1 : 1;
  endfunction

  // with nothing stalling the ring, a record enters the FIFO a fixed time after the last beat that it holds
  function automatic void schedule_pushes(int trigger_cycle);
    for (int j = 0; j < SNAPSHOT_RECORDS; j++)
      push_cycles.push_back(trigger_cycle + push_delay + PACKET_BEATS * (j / TILE_RECORDS) +
                            RECORD_BEATS * (j % TILE_RECORDS));
  endfunction

  function automatic bit push_due(int c);
    foreach (push_cycles[i])
      if (push_cycles[i] == c)
        return 1'b1;
    return 1'b0;
  endfunction

  // records, checked in the order they are written
  task automatic check_record(logic [255:0] record);
    records_written++;
    // the timestamp of a header record marked invalid has no defined value
    if ($isunknown({record[255:128], record[63:0]}) || (record[160] !== 1'b0 && $isunknown(record[127:64]))) begin
      fail($sformatf("record %0d unknown: %h", records_written, record));
      return;
    end
    if (header_held) begin
      header_held = 1'b0;
      identify_timer(held_header, record);
      return;
    end
    if (expected_records.size() == 0) begin
      if (timer_mode) begin
        held_header = record;
        header_held = 1'b1;
        return;
      end
      identify(record, -1);
    end
    compare_record(record);
  endtask

  task automatic compare_record(logic [255:0] record);
    record_t expected = expected_records.pop_front();
    int tile = TILES - 1 - snapshot_record_index / TILE_RECORDS;
    int r = snapshot_record_index % TILE_RECORDS;
    if (record !== expected) begin
      fail($sformatf("snapshot %0d tile %0d record %0d is %h", snapshots_checked, tile, r, record));
      $display("  expected %h", expected);
    end
    if (r > 0)
      for (int i = 0; i < 8; i++)
        received_counts[tile][8*r - 8 + i] = record[32*i +: 32];
    snapshot_record_index++;
    if (snapshot_record_index == SNAPSHOT_RECORDS) begin
      take_complete_edge = cycle;
      snapshots_checked++;
      measure_load();
    end
  endtask

  // the first record of a snapshot is the header record of tile 7
  task automatic identify(record_t header, int inferred);
    int skips = int'(header[39:32]);
    int number = int'(header[159:128]);
    int take;
    trigger_record record;
    if (header[2:0] != 3'd7 || header[15:8] != 8'(COUNTERS) || header[63:41] != '0 || header[255:161] != '0) begin
      fail($sformatf("record %0d is not the header record of tile 7: %h", records_written, header));
      header_expected_anyway();
      return;
    end
    if (number != snapshots_checked)
      fail($sformatf("snapshot number %0d, expected %0d", number, snapshots_checked));
    take = (inferred >= 0) ? inferred : last_take + skips + 1;
    if (take >= triggers.size()) begin
      fail($sformatf("snapshot %0d reports %0d skips, but only %0d triggers follow the last take", number, skips,
                     triggers.size() - last_take - 1));
      header_expected_anyway();
      return;
    end
    if (inferred < 0) begin
      for (int i = last_take + 1; i < take; i++) begin
        if (sure_take(i))
          fail($sformatf("trigger in cycle %0d was skipped, but no snapshot was in flight", triggers[i].cycle));
        triggers[i].outcome = SKIP;
      end
      if (sure_skip(take))
        fail($sformatf("trigger in cycle %0d was taken while a snapshot was in flight", triggers[take].cycle));
    end
    header_skip_total += skips;
    record = triggers[take];
    record.outcome = TAKE;
    check_short_bursts(record.cycle);

    // timestamp of the take
    if (header[160] !== 1'b1 && record.valid_expect == 1)
      fail($sformatf("snapshot %0d timestamp marked invalid", number));
    if (header[160] !== 1'b0 && record.valid_expect == 0)
      fail($sformatf("snapshot %0d timestamp marked valid in a time reference reset", number));
    if (header[160] === 1'b1) begin
      longint stamp = longint'(header[127:64]);
      if (stamp < record.time_low || stamp > record.time_high)
        fail($sformatf("snapshot %0d timestamp %0d, expected %0d to %0d", number, stamp, record.time_low, record.time_high));
      if (record.epoch == last_valid_epoch && stamp < last_valid_time)
        fail($sformatf("snapshot %0d timestamp %0d below the previous %0d", number, stamp, last_valid_time));
      last_valid_time = stamp;
      last_valid_epoch = record.epoch;
    end

    // expected records of every tile
    older_window = previous_window;
    for (int t = TILES - 1; t >= 0; t--) begin
      packet_t packet;
      tiles[t].base = older_window[3][t];
      tiles[t].skips = skips;
      packet = tiles[t].load_at(record.window[3][t]);
      for (int r = 0; r < TILE_RECORDS; r++) begin
        record_t expected = packet_record(packet, r, longint'(header[127:64]), number, header[160]);
        if (r == 0)
          expected[127:64] = header[127:64];
        expected_records.push_back(expected);
      end
    end
    previous_window = record.window;
    takes_identified++;
    last_take = take;
    take_cycle = record.cycle;
    take_complete_edge = NEVER;
    take_last_record = records_written - 1 + SNAPSHOT_RECORDS;
    snapshot_record_index = 0;
  endtask

  // with no matching trigger, the rest of the snapshot is compared as far as it can be
  task automatic header_expected_anyway();
    for (int i = 0; i < SNAPSHOT_RECORDS; i++)
      expected_records.push_back('0);
    snapshot_record_index = 0;
    take_last_record = records_written - 1 + SNAPSHOT_RECORDS;
    take_complete_edge = NEVER;
  endtask

  // timer triggers are not seen by the bench: the counts of the peak workload place them
  task automatic identify_timer(record_t header, record_t first_counts);
    int skips = int'(header[39:32]);
    int count = int'(first_counts[31:0]);
    int boundary;
    int previous = (last_take >= 0) ? triggers[last_take].cycle : -1;
    trigger_record record = new();
    if (previous < 0 || count % 3 != 0) begin
      fail($sformatf("timer snapshot with count %0d after take %0d", count, previous));
      return;
    end
    boundary = previous + count / 3;
    if (timer_last_cycle >= 0 && boundary - timer_last_cycle != int'(interval) * (skips + 1))
      fail($sformatf("timer take in cycle %0d, %0d cycles after the last, with %0d skips and INTERVAL %0d", boundary,
                     boundary - timer_last_cycle, skips, interval));
    if (timer_last_cycle < 0 && (boundary < timer_enabled_cycle || boundary > timer_enabled_cycle + int'(interval) * (skips + 1) + 3))
      fail($sformatf("first timer take in cycle %0d, timer enabled in cycle %0d, INTERVAL %0d", boundary, timer_enabled_cycle, interval));
    if (cycle - boundary > 1000) begin
      fail("timer snapshot too old to check");
      return;
    end
    record.cycle = boundary;
    record.valid_expect = EITHER;
    record.time_low = 0;
    record.time_high = 64'h7FFFFFFFFFFFFFFF;
    record.epoch = -2;
    for (int d = 0; d < 7; d++)
      for (int t = 0; t < TILES; t++)
        record.window[d][t] = history[(boundary - 3 + d) % 1024][t];
    triggers.push_back(record);
    timer_last_cycle = boundary;
    timer_takes++;
    identify(header, triggers.size() - 1);
    compare_record(header);
    compare_record(first_counts);
  endtask

  // pin-to-load distance per tile, from which event cycles landed in the snapshot
  task automatic measure_load();
    trigger_record record = triggers[last_take];
    int found [TILES];
    for (int t = 0; t < TILES; t++) begin
      found[t] = -99;
      for (int shift = 0; shift < 7; shift++) begin
        bit match = 1'b1;
        for (int c = 0; c < COUNTERS && match; c++)
          if (received_counts[t][c] != 32'(record.window[shift][t][c] - older_window[shift][t][c]))
            match = 1'b0;
        if (match && (found[t] == -99 || shift == 3))
          found[t] = shift - 3;
      end
    end
    for (int t = 0; t < TILES; t++)
      if (found[t] != found[0])
        fail($sformatf("trigger to load differs between tiles: tile %0d %0d, tile 0 %0d", t, found[t], found[0]));
    if (found[0] != -99) begin
      int value = TRIGGER_LOAD_CYCLES + found[0];
      if (load_figure >= 0 && value != load_figure)
        fail($sformatf("trigger to load %0d cycles, earlier %0d", value, load_figure));
      load_figure = value;
      load_measured++;
    end
  endtask


  // sequences, run on the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic ahb_request_t new_request(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size,
                                              bit selected);
    ahb_request_t request;
    request.write = write;
    request.selected = selected;
    request.address = address;
    request.size = size;
    request.data = data;
    request.burst = 3'd0;
    request.sequential = 1'b0;
    request.alone = (size != 3'd2);
    request.tag = ahb_next_tag++;
    return request;
  endfunction

  function automatic int ahb_push(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size, bit selected);
    ahb_request_t request = new_request(write, address, data, size, selected);
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait(int tag);
    int guard = 0;
    while (ahb_done_tag < tag && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 2000)
      fail("ahb transfer never completed");
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    ahb_wait(ahb_push(1'b1, address, data, 3'd2, 1'b1));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    ahb_wait(ahb_push(1'b0, address, '0, 3'd2, 1'b1));
    value = ahb_last_value;
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] value;
    reg_read(address, value);
  endtask

  function automatic logic [15:0] tile_address(int t, int a);
    return TILE_WINDOW + 16'(t << 8) + 16'(a << 2);
  endfunction

  task automatic trigger_pin();
    while (cycle - ctrl_changed < 6 || restart_busy)
      @(negedge clk);
    trigger_request = 1'b1;
    @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    reset_hold = length;
    @(negedge clk);
    while (in_reset)
      @(negedge clk);
  endtask

  task automatic enable_tiles();
    for (int t = 0; t < TILES; t++)
      void'(ahb_push(1'b1, tile_address(t, CFG_TILE_CTRL), 32'h1, 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);
  endtask

  task automatic setup_buffer(logic [39:0] base, int size);
    reg_write(REG_BUF_BASE_LO, base[31:0]);
    reg_write(REG_BUF_BASE_HI, 32'(base[39:32]));
    reg_write(REG_BUF_SIZE, 32'(size));
  endtask

  task automatic start(int size);
    enable_tiles();
    setup_buffer({8'h3C, 23'(source.next_word()), 9'b0}, size);
    reg_write(REG_CTRL, 32'h5);
    if (!software_started) begin
      software_started = 1'b1;
      fork
        consume_loop(case_index);
        restart_loop(case_index);
      join_none
    end
  endtask

  // software frees what the writer acknowledged
  task automatic consume();
    logic [31:0] value;
    reg_read(REG_WR_PTR, value);
    reg_write(REG_RD_PTR, value);
  endtask

  task automatic wait_snapshots(int count);
    int guard = 0;
    while (snapshots_checked < count && guard < 6000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 6000)
      fail($sformatf("%0d snapshots checked, %0d expected", snapshots_checked, count));
  endtask

  task automatic wait_quiet();
    int guard = 0;
    while (!quiescent() && guard < 6000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 6000)
      fail("records still due");
  endtask

  task automatic check_counts();
    reg_check(REG_SNAP_COUNT);
    reg_check(REG_SKIP_COUNT);
    reg_check(REG_STATUS);
    read_tile_status();
  endtask

  task automatic read_tile_status();
    for (int t = 0; t < TILES; t++)
      void'(ahb_push(1'b0, tile_address(t, CFG_TILE_STATUS), '0, 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] drain;
    logic [31:0] skipped;
    int takes = 6;
    start(32768);
    source.set_all(16, 2'd3);
    wait_cycles(40);
    for (int n = 0; n < takes; n++) begin
      trigger_pin();
      wait_cycles(400);
      reg_read(REG_LAST_DRAIN, drain);
      if (n > 0) begin
        if (drain > drain_longest)
          drain_longest = drain;
        if (drain != DRAIN_CYCLES)
          fail($sformatf("LAST_DRAIN %0d with nothing stalling the ring, %0d expected", drain, DRAIN_CYCLES));
      end
      consume();
      while (cycle % 512 != 0)
        @(negedge clk);
    end
    wait_snapshots(takes);
    wait_quiet();
    reg_read(REG_LAST_DRAIN, drain);
    if (drain != DRAIN_CYCLES)
      fail($sformatf("LAST_DRAIN %0d, %0d expected", drain, DRAIN_CYCLES));
    if (drain > drain_longest)
      drain_longest = drain;
    reg_read(REG_SKIP_COUNT, skipped);
    if (skipped != header_skip_total)
      fail($sformatf("SKIP_COUNT %0d, headers report %0d", skipped, header_skip_total));
    check_counts();
    $display("FIGURE drain_cycles %0d", drain_longest);
    $display("FIGURE skipped_snapshots %0d", skipped);
    $display("FIGURE trigger_load_cycles %0d", load_figure);
    if (load_measured < takes - 1)
      fail($sformatf("trigger to load measured in %0d snapshots", load_measured));
  endtask


  task automatic consume_loop(int number);
    while (number == case_index) begin
      if (software_reads && !in_reset && buffer_size != 0)
        consume();
      wait_cycles(consume_every);
    end
  endtask

  // software restarts a writer that an error stopped, once the memory has answered every burst
  task automatic restart_loop(int number);
    while (number == case_index) begin
      wait_cycles(consume_every);
      if (number == case_index && restart_after_error && !in_reset && software_ctrl[CTRL_WRITER_EN] &&
          !ctrl[CTRL_WRITER_EN] && writer_answered() && !trigger_request)
        restart_writer();
    end
  endtask

  // no burst is outstanding or can still be decided under an earlier WRITER_EN
  function automatic bit writer_answered();
    return outstanding == 0 && !response_active && response_due.size() == 0 && burst_beats.size() == 0 &&
           !axi_awvalid && !writer_reference.stopping() && writer_reference.after_error(cycle) < 0 &&
           fill_reference.settled();
  endfunction

  task automatic restart_writer();
    logic [31:0] value;
    restart_busy = 1'b1;
    reg_read(REG_WR_PTR, value);
    if (buffer_size != 0)
      expect_value("WR_PTR with every burst answered", value, 32'(issue_ptr));
    reg_check(REG_AXI_ERR_COUNT);
    reg_check(REG_CTRL);
    reg_write(REG_CTRL, 32'(software_ctrl | 3'b100));
    restarts++;
    restart_busy = 1'b0;
  endtask

  // the first access after reset: a top register, a tile register read, a tile register write, or the fill level
  task automatic reset_with_access(int length, int first);
    @(negedge clk);
    reset_hold = length;
    while (!in_reset)
      @(negedge clk);
    if (first == 1) begin
      void'(ahb_push(1'b0, tile_address(5, 0), '0, 3'd2, 1'b1));
      void'(ahb_push(1'b1, tile_address(3, CFG_TILE_CTRL), 32'h1, 3'd2, 1'b1));
      void'(ahb_push(1'b0, tile_address(3, CFG_TILE_CTRL), '0, 3'd2, 1'b1));
    end else if (first == 3) begin
      void'(ahb_push(1'b1, REG_FILL_LEVEL, 32'h40, 3'd2, 1'b1));
      void'(ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1));
      void'(ahb_push(1'b1, REG_RD_PTR, 32'h20, 3'd2, 1'b1));
      void'(ahb_push(1'b1, REG_IRQ_ENABLE, 32'h8, 3'd2, 1'b1));
      void'(ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1));
    end else if (first == 4) begin
      void'(ahb_push(1'b0, REG_CTRL, '0, 3'd2, 1'b1));
      void'(ahb_push(1'b0, REG_AXI_ERR_COUNT, '0, 3'd2, 1'b1));
      void'(ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1));
      void'(ahb_push(1'b0, REG_WR_PTR, '0, 3'd2, 1'b1));
    end else if (first == 2) begin
      void'(ahb_push(1'b1, tile_address(6, 1), 32'h76543210, 3'd2, 1'b1));
      void'(ahb_push(1'b1, tile_address(1, CFG_TILE_CTRL), 32'h1, 3'd2, 1'b1));
      void'(ahb_push(1'b0, tile_address(6, 1), '0, 3'd2, 1'b1));
    end else begin
      void'(ahb_push(1'b1, REG_CTRL, 32'h4, 3'd2, 1'b1));
      void'(ahb_push(1'b0, REG_CTRL, '0, 3'd2, 1'b1));
      void'(ahb_push(1'b0, REG_ID, '0, 3'd2, 1'b1));
    end
    while (in_reset)
      @(negedge clk);
    if (address_start != release_edge)
      fail($sformatf("first transfer after reset started in cycle %0d, reset ended at edge %0d", address_start, release_edge));
    ahb_wait(ahb_next_tag - 1);
  endtask

  task automatic snapshot_round(int gap);
    int target = snapshots_checked + 1;
    wait_cycles(gap);
    trigger_pin();
    wait_snapshots(target);
  endtask

  task automatic run_reset_clk();
    start(16384);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    snapshot_round(30);

    // in mid-drain, then a top register in the first cycle
    wait_cycles(20);
    trigger_pin();
    wait_cycles(150);
    reset_with_access(8, 0);
    check_counts();
    start(16384);
    snapshot_round(40);
    wait_quiet();

    // with bursts in flight and write data held back, then a tile register in the first cycle
    w_chance = 30;
    b_delay = 6;
    trigger_pin();
    while (records_written < 20)
      @(negedge clk);
    reset_with_access(8, 1);
    w_chance = 100;
    b_delay = 0;
    check_counts();
    start(16384);
    snapshot_round(35);

    // during the wait states of a tile register read
    void'(ahb_push(1'b0, tile_address(6, CFG_TILE_INFO), '0, 3'd2, 1'b1));
    wait_cycles(2);
    reset_with_access(8, 1);
    start(16384);
    snapshot_round(30);
    wait_quiet();
    check_counts();

    // in mid-drain, then a tile register write in the first cycle
    trigger_pin();
    wait_cycles(90);
    reset_with_access(8, 2);
    check_counts();
    start(16384);
    snapshot_round(30);
    wait_quiet();
    check_counts();
  endtask

  task automatic tref_pulse(int phase);
    @(posedge tref_clk);
    #(phase * period_ns + 0.05);
    set_tref_reset(1'b1);
    #(4.0 * tref_period_ns);
    set_tref_reset(1'b0);
    if (phase % 2 == 0) begin
      void'(ahb_push(1'b0, REG_TIME_LO, '0, 3'd2, 1'b1));
      void'(ahb_push(1'b0, REG_STATUS, '0, 3'd2, 1'b1));
    end else begin
      void'(ahb_push(1'b0, tile_address(phase % TILES, CFG_TILE_INFO), '0, 3'd2, 1'b1));
      void'(ahb_push(1'b0, REG_TIME_LO, '0, 3'd2, 1'b1));
    end
  endtask

  task automatic time_reader();
    while (running) begin
      reg_check(REG_TIME_LO);
      reg_check(REG_TIME_HI);
      if (source.below(4) == 0)
        reg_check(REG_STATUS);
      wait_cycles(source.below(6));
    end
  endtask

  task automatic trigger_loop(int every);
    while (running) begin
      wait_cycles(every / 2 + source.below(every));
      if (running)
        trigger_pin();
    end
  endtask

  task automatic run_reset_tref();
    running = 1'b1;
    start(32768);
    source.set_profile(0, TILES * LANES, 10, 2'd0);
    snapshot_round(20);
    fork
      time_reader();
      trigger_loop(160);
    join_none
    for (int phase = 0; phase < 15; phase++) begin
      wait_cycles(40 + source.below(60));
      tref_pulse(phase);
    end
    wait_cycles(200);
    running = 1'b0;
    wait_cycles(20);
    wait_quiet();
    check_counts();
  endtask

  task automatic run_reset_both();
    start(16384);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    snapshot_round(20);
    for (int n = 0; n < 3; n++) begin
      trigger_pin();
      wait_cycles(60 + 80 * n);
      fork
        reset_with_access(8, n % 2);
        begin
          #(n * 0.9 * period_ns);
          set_tref_reset(1'b1);
          #(4.0 * tref_period_ns);
          set_tref_reset(1'b0);
        end
      join
      reg_check(REG_TIME_LO);
      reg_check(REG_STATUS);
      check_counts();
      start(16384);
      snapshot_round(30 + 10 * n);
    end
    wait_cycles(6 * int'(tref_period_ns / period_ns));
    snapshot_round(10);
    wait_quiet();
    check_counts();
  endtask

  task automatic run_skip();
    logic [31:0] value;
    start(32768);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    snapshot_round(20);

    // triggers during a drain are skipped and reported in the next header of every tile
    for (int n = 0; n < 3; n++) begin
      trigger_pin();
      wait_cycles(TRIGGER_LOAD_CYCLES + 3);
      for (int k = 0; k < 4; k++)
        void'(ahb_push(1'b0, tile_address((2 * n + k) % TILES, CFG_TILE_STATUS), '0, 3'd2, 1'b1));
      ahb_wait(ahb_next_tag - 1);
      repeat (1 + n) begin
        wait_cycles(40 + source.below(90));
        trigger_pin();
      end
      reg_check(REG_IRQ_STATUS);
      reg_check(REG_SKIP_COUNT);
      wait_cycles(300);
      reg_write(REG_IRQ_STATUS, 32'h7);
      wait_quiet();
      reg_check(REG_IRQ_STATUS);
    end
    snapshot_round(5);

    // triggers by register, one of them during the drain
    reg_write(REG_TRIGGER, 32'h1);
    wait_cycles(100);
    reg_write(REG_TRIGGER, 32'h1);
    reg_write(REG_TRIGGER, 32'h0);
    wait_quiet();
    reg_write(REG_TRIGGER, 32'h1);
    wait_quiet();
    check_counts();

    // ignored while TRIG_EN is clear
    reg_write(REG_CTRL, 32'h4);
    wait_cycles(8);
    repeat (3) begin
      trigger_request = 1'b1;
      wait_cycles(30);
    end
    reg_write(REG_TRIGGER, 32'h1);
    wait_cycles(20);
    check_counts();
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_CTRL, 32'h5);
    snapshot_round(10);
    wait_quiet();
    check_counts();

    // the timer, slow enough for every trigger, then one that skips every other
    keep_history = 1'b1;
    source.set_all(16, 2'd3);
    wait_cycles(10);
    snapshot_round(5);
    wait_quiet();
    reg_write(REG_INTERVAL, 32'd600);
    reg_write(REG_CTRL, 32'h7);
    while (timer_takes < 3)
      @(negedge clk);
    reg_write(REG_CTRL, 32'h5);
    wait_cycles(10);
    reg_write(REG_INTERVAL, 32'd300);
    reg_write(REG_CTRL, 32'h7);
    while (timer_takes < 6)
      @(negedge clk);
    reg_write(REG_CTRL, 32'h5);
    reg_check(REG_INTERVAL);
    wait_cycles(500);
    reg_read(REG_SNAP_COUNT, value);
    if (value != 32'(takes_identified))
      fail($sformatf("SNAP_COUNT %0d after the timer, %0d snapshots seen", value, takes_identified));
  endtask

  task automatic run_axi();
    logic [31:0] value;
    start(2048);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    aw_chance = 35;
    w_chance = 45;
    b_delay = 12;
    consume_every = 25;
    snapshot_round(20);
    error_every = 4;
    snapshot_round(20);
    error_every = 0;
    snapshot_round(20);
    reg_check(REG_AXI_ERR_COUNT);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_cycles(5);
    reg_check(REG_IRQ_STATUS);
    aw_chance = 100;
    w_chance = 20;
    b_delay = 30;
    error_every = 3;
    snapshot_round(20);
    error_every = 0;
    w_chance = 100;
    b_delay = 0;
    snapshot_round(20);
    wait_quiet();
    wait_cycles(40);
    reg_read(REG_AXI_ERR_COUNT, value);
    if (value != 32'(axi_error_count))
      fail($sformatf("AXI_ERR_COUNT %0d, %0d error responses", value, axi_error_count));
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_cycles(5);
    reg_check(REG_IRQ_STATUS);
    check_counts();
  endtask

  task automatic wait_status(int bit_index, logic level);
    logic [31:0] value;
    int guard = 0;
    do begin
      wait_cycles(10);
      reg_read(REG_STATUS, value);
      guard++;
    end while (value[bit_index] !== level && guard < 200);
    if (guard >= 200)
      fail($sformatf("STATUS bit %0d never read %b", bit_index, level));
  endtask

  task automatic run_full();
    logic [31:0] value;
    start(4096);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    snapshot_round(20);
    wait_quiet();
    consume();

    // two snapshots fill the buffer and then the FIFO exactly
    software_reads = 1'b0;
    wait_cycles(60);
    reg_write(REG_RD_PTR, 32'((acked_ptr + 81 * RECORD_BYTES) % buffer_size));
    trigger_pin();
    wait_cycles(420);
    wait_status(STATUS_IN_FLIGHT, 1'b0);
    trigger_pin();
    wait_cycles(420);
    wait_status(STATUS_IN_FLIGHT, 1'b0);
    reg_check(REG_STATUS);

    // a take with the FIFO full waits in the tiles, and later triggers are skipped
    trigger_pin();
    repeat (3) begin
      wait_cycles(150);
      trigger_pin();
    end
    wait_cycles(300);
    reg_check(REG_STATUS);
    check_counts();

    // software reads, and every record arrives
    consume_every = 20;
    software_reads = 1'b1;
    wait_snapshots(4);
    wait_quiet();
    check_counts();

    // stopped writer
    software_reads = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    trigger_pin();
    wait_cycles(600);
    reg_check(REG_STATUS);
    reg_write(REG_CTRL, 32'h5);
    software_reads = 1'b1;
    wait_snapshots(5);
    wait_quiet();
    check_counts();

    // a wrapped buffer whose read pointer stands at 1024 bytes fills up to its last free record
    software_reads = 1'b0;
    reg_write(REG_BUF_SIZE, 32'(buffer_size));
    reg_write(REG_RD_PTR, 32'h800);
    trigger_pin();
    wait_cycles(700);
    reg_check(REG_STATUS);
    reg_write(REG_RD_PTR, 32'h400);
    wait_cycles(100);
    trigger_pin();
    wait_cycles(700);
    reg_check(REG_STATUS);
    reg_check(REG_WR_PTR);
    software_reads = 1'b1;
    wait_snapshots(7);
    wait_quiet();
    check_counts();
  endtask

  task automatic random_config(int t);
    for (int w = 0; w < LANE_SEL_WORDS; w++)
      void'(ahb_push(1'b1, tile_address(t, w), 32'(source.next_word()), 3'd2, 1'b1));
  endtask

  task automatic run_config();
    start(32768);
    for (int t = 0; t < TILES; t++) begin
      random_config(t);
      source.set_profile(LANES * t, LANES, 4 + 2 * t, 2'd0);
    end
    ahb_wait(ahb_next_tag - 1);
    snapshot_round(30);
    for (int t = 0; t < TILES; t++)
      for (int w = 0; w < LANE_SEL_WORDS; w++)
        void'(ahb_push(1'b1, tile_address(t, w), ~tiles[t].read(w), 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);
    snapshot_round(30);

    // changes while counting
    for (int n = 0; n < 3; n++) begin
      trigger_pin();
      for (int k = 0; k < 6; k++) begin
        int t = source.below(TILES);
        wait_cycles(source.below(40));
        case (source.below(3))
          0: reg_write(tile_address(t, source.below(LANE_SEL_WORDS)), 32'(source.next_word()));
          1: reg_write(tile_address(t, CFG_GROUP_EN), 32'(source.next_word()) & 32'hFF);
          default: reg_write(tile_address(t, CFG_TILE_CTRL), 32'(source.below(3) != 0));
        endcase
        reg_check(tile_address(t, source.below(20)));
      end
      wait_quiet();
    end
    enable_tiles();

    // disabled groups over several snapshots, then enabled again
    source.set_all(16, 2'd3);
    for (int t = 0; t < TILES; t++)
      void'(ahb_push(1'b1, tile_address(t, CFG_GROUP_EN), 32'(8'hA5 ^ 8'(t)), 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);
    repeat (3) begin
      snapshot_round(450);
    end
    for (int t = 0; t < TILES; t++)
      void'(ahb_push(1'b1, tile_address(t, CFG_GROUP_EN), 32'hFF, 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);
    snapshot_round(450);

    // a disabled tile still sends its packet
    reg_write(tile_address(2, CFG_TILE_CTRL), 32'h0);
    snapshot_round(450);
    snapshot_round(450);
    reg_write(tile_address(2, CFG_TILE_CTRL), 32'h1);
    snapshot_round(450);
    wait_quiet();
    for (int t = 0; t < TILES; t++)
      for (int a = 16; a < 20; a++)
        reg_check(tile_address(t, a));
    check_counts();
  endtask

  task automatic narrow_access(bit write, logic [15:0] address, logic [2:0] size);
    int offset = (size == 3'd0) ? source.below(4) : 2 * source.below(2);
    void'(ahb_push(write, address + 16'(offset), 32'(source.next_word()), size, 1'b1));
  endtask

  task automatic burst(bit write, logic [15:0] address);
    for (int b = 0; b < 4; b++) begin
      ahb_request_t request;
      request.write = write;
      request.selected = 1'b1;
      request.address = address + 16'(4 * b);
      request.size = 3'd2;
      request.data = 32'(source.next_word());
      request.burst = 3'b011;
      request.sequential = (b != 0);
      request.alone = 1'b0;
      request.tag = ahb_next_tag++;
      ahb_queue.push_back(request);
    end
  endtask

  task automatic run_registers();
    logic [15:0] top_map [$] = '{REG_ID, REG_CTRL, REG_INTERVAL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                                 REG_SNAP_COUNT, REG_SKIP_COUNT, REG_LAST_DRAIN, REG_BUF_BASE_LO, REG_BUF_BASE_HI,
                                 REG_BUF_SIZE, REG_WR_PTR, REG_RD_PTR, REG_TIME_LO, REG_TIME_HI, REG_AXI_ERR_COUNT,
                                 REG_FILL_LEVEL};
    logic [15:0] unmapped [$] = '{16'h04C, 16'h0FC, 16'h800, 16'h0FFC, 16'h1050, 16'h10FC, 16'h1800, 16'h2000,
                                  16'hFFFC};

    // reset values and the unmapped space
    foreach (top_map[i])
      void'(ahb_push(1'b0, top_map[i], '0, 3'd2, 1'b1));
    foreach (unmapped[i])
      void'(ahb_push(1'b0, unmapped[i], '0, 3'd2, 1'b1));
    for (int t = 0; t < TILES; t++)
      for (int a = 0; a < 20; a++)
        void'(ahb_push(1'b0, tile_address(t, a), '0, 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);

    // every writable register, read back
    repeat (2) begin
      reg_write(REG_CTRL, 32'(source.next_word()) & 32'hFFFFFFFD);
      reg_write(REG_INTERVAL, 32'(source.next_word()));
      reg_write(REG_IRQ_ENABLE, 32'(source.next_word()) & 32'hFFFFFFF0);
      reg_write(REG_BUF_BASE_LO, 32'(source.next_word()));
      reg_write(REG_BUF_BASE_HI, 32'(source.next_word()));
      reg_write(REG_BUF_SIZE, 32'(source.next_word()) & 32'hFFFF);
      reg_write(REG_RD_PTR, 32'(source.next_word()) & 32'h1FF);
      reg_write(REG_FILL_LEVEL, 32'(source.next_word()));
      foreach (top_map[i])
        void'(ahb_push(1'b0, top_map[i], '0, 3'd2, 1'b1));
      ahb_wait(ahb_next_tag - 1);
    end

    // writes to read-only and unmapped registers change nothing
    foreach (top_map[i])
      if (top_map[i] != REG_CTRL && top_map[i] != REG_INTERVAL && top_map[i] != REG_IRQ_ENABLE &&
          top_map[i] != REG_BUF_BASE_LO && top_map[i] != REG_BUF_BASE_HI && top_map[i] != REG_BUF_SIZE &&
          top_map[i] != REG_RD_PTR && top_map[i] != REG_IRQ_STATUS && top_map[i] != REG_FILL_LEVEL)
        void'(ahb_push(1'b1, top_map[i], 32'(source.next_word()), 3'd2, 1'b1));
    foreach (unmapped[i])
      void'(ahb_push(1'b1, unmapped[i], 32'(source.next_word()), 3'd2, 1'b1));
    for (int t = 0; t < TILES; t++) begin
      void'(ahb_push(1'b1, tile_address(t, CFG_TILE_INFO), 32'(source.next_word()), 3'd2, 1'b1));
      void'(ahb_push(1'b1, tile_address(t, CFG_TILE_STATUS), 32'(source.next_word()), 3'd2, 1'b1));
      void'(ahb_push(1'b1, tile_address(t, 12 + source.below(4)), 32'(source.next_word()), 3'd2, 1'b1));
    end
    foreach (top_map[i])
      void'(ahb_push(1'b0, top_map[i], '0, 3'd2, 1'b1));
    for (int t = 0; t < TILES; t++)
      for (int a = 12; a < 20; a++)
        void'(ahb_push(1'b0, tile_address(t, a), '0, 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);

    // byte and halfword accesses get ERROR and change nothing
    for (int t = 0; t < TILES; t++) begin
      random_config(t);
      for (int n = 0; n < 4; n++)
        narrow_access(source.below(4) != 0, tile_address(t, source.below(LANE_SEL_WORDS)), 3'(source.below(2)));
      narrow_access(1'b1, tile_address(t, CFG_GROUP_EN), 3'd0);
      narrow_access(1'b1, tile_address(t, CFG_TILE_CTRL), 3'd1);
      for (int a = 0; a < 20; a++)
        void'(ahb_push(1'b0, tile_address(t, a), '0, 3'd2, 1'b1));
    end
    narrow_access(1'b1, REG_CTRL, 3'd0);
    narrow_access(1'b1, REG_IRQ_ENABLE, 3'd1);
    narrow_access(1'b0, REG_ID, 3'd1);
    ahb_wait(ahb_next_tag - 1);
    foreach (top_map[i])
      void'(ahb_push(1'b0, top_map[i], '0, 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);

    // transfers to other slaves, bursts and back-to-back transfers
    for (int n = 0; n < 8; n++)
      void'(ahb_push(1'b1, (n < 4) ? REG_CTRL : tile_address(n, 0), 32'(source.next_word()), 3'd2, 1'b0));
    burst(1'b1, tile_address(4, 0));
    burst(1'b0, tile_address(4, 0));
    burst(1'b1, REG_BUF_BASE_LO);
    burst(1'b0, REG_BUF_BASE_LO);
    burst(1'b0, tile_address(7, 16));
    ahb_wait(ahb_next_tag - 1);
    for (int t = 0; t < TILES; t++)
      void'(ahb_push(1'b0, tile_address(t, 0), '0, 3'd2, 1'b1));
    reg_check(REG_CTRL);

    // interrupts
    start(16384);
    source.set_profile(0, TILES * LANES, 8, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    snapshot_round(20);
    wait_quiet();
    reg_check(REG_IRQ_STATUS);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.SNAPSHOT set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    wait_cycles(4);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    trigger_pin();
    wait_cycles(60);
    trigger_pin();
    wait_cycles(20);
    reg_check(REG_IRQ_STATUS);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.SKIP set and enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_quiet();
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_check(REG_IRQ_STATUS);
    check_counts();
    reg_check(REG_TIME_LO);
    reg_check(REG_TIME_HI);
  endtask

  // fill level
  function automatic logic [31:0] read_offset_for(logic [31:0] unread);
    logic [31:0] size = fill_reference.size;
    return (fill_reference.write_offset + size - unread) % size;
  endfunction

  // software reads up to the given unread amount, then clears FILL in the next transfer
  task automatic read_and_clear(logic [31:0] unread);
    void'(ahb_push(1'b1, REG_RD_PTR, read_offset_for(unread), 3'd2, 1'b1));
    void'(ahb_push(1'b1, REG_IRQ_STATUS, 32'h8, 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);
  endtask

  task automatic wait_unread(logic [31:0] unread);
    int guard = 0;
    while ((fill_reference.unread() != unread || !fill_reference.settled()) && guard < 3000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 3000)
      fail($sformatf("unread bytes %0d, %0d expected", fill_reference.unread(), unread));
  endtask

  // the last responses of a snapshot wait, with every record written
  task automatic wait_held();
    int guard = 0;
    while ((response_due.size() != responses_held || response_active || burst_beats.size() != 0 ||
            expected_records.size() != 0 || !fill_reference.settled()) && guard < 3000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 3000)
      fail($sformatf("%0d responses held, %0d expected", response_due.size(), responses_held));
  endtask

  function automatic void meet_push(logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    meet_requests.push_back(new_request(1'b1, address, data, size, 1'b1));
  endfunction

  // the oldest held response goes out, and the queued writes follow its bvalid after delay cycles
  task automatic meet_response(int delay);
    int guard = 0;
    meet_delay = delay;
    meet_armed = 1'b1;
    while ((meet_armed || meet_issue_edge != NEVER) && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 200)
      fail("held response never sent");
    ahb_wait(ahb_next_tag - 1);
    wait_cycles(6);
  endtask

  task automatic require_hits(string names [$]);
    foreach (fill_reference.hits[name])
      $display("  %s: %0d", name, fill_reference.hits[name]);
    foreach (names[i])
      if (fill_reference.count(names[i]) == 0)
        fail({"never reached: ", names[i]});
  endtask

  task automatic tref_reset_with_access();
    int tag;
    int first;
    @(negedge clk);
    if (fill_reference.fill && irq)
      tref_resets_with_fill++;
    set_tref_reset(1'b1);
    #(4.0 * tref_period_ns);
    @(negedge clk);
    set_tref_reset(1'b0);
    first = cycle + 1;
    tag = ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1);
    void'(ahb_push(1'b0, REG_FILL_LEVEL, '0, 3'd2, 1'b1));
    void'(ahb_push(1'b0, REG_TIME_LO, '0, 3'd2, 1'b1));
    @(negedge clk);
    if (!address_valid || address_phase.tag != tag || address_start != first)
      fail($sformatf("first transfer after the time reference reset did not start at edge %0d", first));
    ahb_wait(ahb_next_tag - 1);
  endtask

  // RD_PTR sets the unread amount, then a level is written, each with FILL cleared and the level at 0 before
  task automatic fill_against(logic [31:0] unread, logic [31:0] level, bit reached);
    longint size = longint'(fill_reference.size);
    reg_write(REG_FILL_LEVEL, 32'h0);
    reg_write(REG_RD_PTR, 32'((longint'(fill_reference.write_offset) + size - longint'(unread)) % size));
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_write(REG_FILL_LEVEL, level);
    wait_cycles(4);
    reg_check(REG_IRQ_STATUS);
    if (fill_reference.fill != reached)
      fail($sformatf("bench: level %h with %h bytes unread leaves FILL %b", level, unread, fill_reference.fill));
  endtask

  // The compare is split at bit 18, and buffers of a few KiB leave the unread amount's upper half at 0. A buffer
  // of 4 GiB less 512 bytes lets every bit of both halves be set with the pointers inside it.
  task automatic fill_split();
    int target;
    wait_quiet();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_BUF_SIZE, 32'hFFFFFE00);
    reg_write(REG_CTRL, 32'h5);

    // each bit of the upper half alone against the amount one record below, in both directions
    for (int k = 18; k < 32; k++) begin
      fill_against(32'd1 << k, (32'd1 << k) - 32, 1'b1);
      fill_against((32'd1 << k) - 32, 32'd1 << k, 1'b0);
    end

    // upper halves equal and not 0, with the lower half above, equal and below
    fill_against(32'h00040020, 32'h00040020, 1'b1);
    fill_against(32'h00040020, 32'h00040040, 1'b0);
    fill_against(32'h2AA80040, 32'h2AA80020, 1'b1);
    fill_against(32'h2AA80020, 32'h2AA80040, 1'b0);
    fill_against(32'hFFFFFDE0, 32'hFFFC0000, 1'b1);
    fill_against(32'hFFFDFFE0, 32'hFFFC0000, 1'b1);
    fill_against(32'hFFFBFFE0, 32'hFFFC0000, 1'b0);
    fill_against(32'hFFFFFDE0, 32'hFFFFFDE0, 1'b1);
    fill_against(32'hFFFFFDE0, 32'hFFFFFE00, 1'b0);

    // WR_PTR carries the unread amount across bit 18 and bit 24 while a snapshot is written
    for (int n = 0; n < 2; n++) begin
      logic [31:0] boundary = (n == 0) ? 32'h00040000 : 32'h01000000;
      fill_against(boundary - 32'h400, (n == 0) ? boundary - 32 : boundary + 32, 1'b0);
      target = snapshots_checked + 1;
      trigger_pin();
      wait_snapshots(target);
      wait_quiet();
      wait_cycles(10);
      reg_check(REG_WR_PTR);
      reg_check(REG_IRQ_STATUS);
      if (!fill_reference.fill)
        fail($sformatf("bench: %h bytes unread did not reach the level", fill_reference.unread()));
    end
    reg_write(REG_FILL_LEVEL, 32'h0);
  endtask

  task automatic run_fill();
    int target;
    logic [31:0] split_levels [$];
    software_reads = 1'b0;
    consume_every = 20;
    start(4096);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h8);
    reg_write(REG_FILL_LEVEL, 32'd1311);
    reg_check(REG_FILL_LEVEL);

    // reached as WR_PTR advances, then cleared while the buffer stays above the level
    snapshot_round(20);
    wait_quiet();
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_check(REG_IRQ_STATUS);

    // a read that leaves the buffer at the level, so FILL returns after its clear
    read_and_clear(1280);
    reg_check(REG_IRQ_STATUS);

    // reached by an RD_PTR write, exactly at the level
    read_and_clear(256);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_RD_PTR, read_offset_for(1280));
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_check(REG_IRQ_STATUS);

    // reached by a FILL_LEVEL write, and not reached one record above
    read_and_clear(640);
    reg_write(REG_FILL_LEVEL, 32'd672);
    wait_cycles(4);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_FILL_LEVEL, 32'd640);
    reg_check(REG_IRQ_STATUS);

    // a clear that ends at the edge where a FILL_LEVEL write sets FILL
    reg_write(REG_FILL_LEVEL, 32'd672);
    reg_write(REG_IRQ_STATUS, 32'h8);
    void'(ahb_push(1'b1, REG_FILL_LEVEL, 32'd640, 3'd2, 1'b1));
    void'(ahb_push(1'b1, REG_IRQ_STATUS, 32'h8, 3'd2, 1'b1));
    ahb_wait(ahb_next_tag - 1);
    reg_check(REG_IRQ_STATUS);

    // level 0 stops hardware from setting FILL, and a FILL already set waits for its clear
    reg_write(REG_FILL_LEVEL, 32'h0);
    wait_cycles(6);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_IRQ_STATUS, 32'h8);
    wait_cycles(6);
    reg_check(REG_IRQ_STATUS);
    reg_check(REG_FILL_LEVEL);

    // levels above BUF_SIZE - 32 with 640 bytes unread
    // the compare is split at bit 18, so each level bit from 4096 up is tried alone, and a few levels
    // have only bits 17:13 set to leave the upper half equal
    wait_unread(640);
    for (int k = 12; k < 32; k++) begin
      reg_write(REG_FILL_LEVEL, 32'd1 << k);
      wait_cycles(3);
    end
    split_levels = '{32'h3E000, 32'h3FFE0, 32'h2A000, 32'h14000, 32'h6000};
    foreach (split_levels[i]) begin
      reg_write(REG_FILL_LEVEL, split_levels[i]);
      wait_cycles(3);
    end
    wait_cycles(4);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_FILL_LEVEL, 32'h0);

    // an RD_PTR above the buffer makes U 0x40000, below each level bit from 19 up
    reg_write(REG_RD_PTR, fill_reference.write_offset + fill_reference.size - 32'h40000);
    wait_unread(32'h40000);
    for (int k = 19; k < 32; k++) begin
      reg_write(REG_FILL_LEVEL, 32'd1 << k);
      wait_cycles(3);
    end
    wait_cycles(4);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_FILL_LEVEL, 32'h0);
    reg_write(REG_RD_PTR, read_offset_for(640));

    // a full buffer holds BUF_SIZE - 32 bytes, so only a level up to that is reached
    read_and_clear(2048);
    reg_write(REG_FILL_LEVEL, 32'd4096);
    target = snapshots_checked + 1;
    trigger_pin();
    wait_unread(4064);
    wait_cycles(10);
    reg_write(REG_FILL_LEVEL, 32'hFFFFFFFF);
    wait_cycles(6);
    reg_check(REG_FILL_LEVEL);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_FILL_LEVEL, 32'd4064);
    reg_check(REG_IRQ_STATUS);
    software_reads = 1'b1;
    wait_snapshots(target);
    wait_quiet();
    software_reads = 1'b0;
    wait_cycles(2 * consume_every);

    // BUF_SIZE 0 keeps a set FILL, and sets none even when RD_PTR makes U large
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_FILL_LEVEL, 32'd32);
    reg_write(REG_BUF_SIZE, 32'h0);
    wait_cycles(6);
    reg_check(REG_IRQ_STATUS);
    reg_check(REG_WR_PTR);
    reg_write(REG_RD_PTR, 32'h100);
    reg_write(REG_IRQ_STATUS, 32'h8);
    wait_cycles(6);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_RD_PTR, 32'h0);
    setup_buffer({8'h3C, 23'(source.next_word()), 9'b0}, 4096);
    reg_write(REG_CTRL, 32'h5);

    // rst_n alone while records flow and FILL holds irq high
    reg_write(REG_FILL_LEVEL, 32'd256);
    target = records_written;
    trigger_pin();
    while (records_written < target + 40)
      @(negedge clk);
    if (fill_reference.fill && irq)
      resets_with_fill++;
    reset_with_access(8, 3);
    reg_check(REG_FILL_LEVEL);
    check_counts();
    start(4096);
    reg_write(REG_IRQ_ENABLE, 32'h8);
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_check(REG_IRQ_STATUS);
    snapshot_round(20);

    // tref_rst_n alone while records flow, which leaves FILL and irq as they are
    software_reads = 1'b1;
    target = records_written;
    trigger_pin();
    while (records_written < target + 30)
      @(negedge clk);
    software_reads = 1'b0;
    wait_cycles(consume_every);
    tref_reset_with_access();
    wait_quiet();
    check_counts();
    reg_check(REG_IRQ_STATUS);
    if (resets_with_fill == 0 || tref_resets_with_fill == 0)
      fail("no reset was applied with FILL set and enabled");

    // the upper half of the compare with unread amounts inside the buffer
    fill_split();
    require_hits('{"reached by WR_PTR", "reached by RD_PTR", "reached by FILL_LEVEL", "clear at or above the level",
                   "clear after an RD_PTR write", "clear after an RD_PTR write, set again",
                   "clear meets a rise by FILL_LEVEL", "level 0 with unread records",
                   "level above BUF_SIZE - 32 with a full buffer", "BUF_SIZE 0 with U at or above the level",
                   "FILL kept at level 0", "FILL kept at BUF_SIZE 0"});
  endtask

  task automatic run_fill_meet();
    logic [31:0] level;
    int rises;
    software_reads = 1'b0;
    start(8192);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h8);
    responses_held = 3;
    snapshot_round(20);
    wait_held();

    // a clear whose data phase ends at the edge where WR_PTR raises FILL
    level = fill_reference.unread() + 32'(response_bytes[0]);
    reg_write(REG_FILL_LEVEL, level);
    reg_write(REG_IRQ_STATUS, 32'h8);
    meet_push(REG_IRQ_STATUS, 32'h8);
    meet_response(4);
    reg_check(REG_IRQ_STATUS);

    // an RD_PTR write as WR_PTR advances, which reaches the level only with both
    read_and_clear(0);
    meet_push(REG_RD_PTR, read_offset_for(level - 32'(response_bytes[0])));
    meet_response(1);
    reg_check(REG_WR_PTR);
    reg_check(REG_IRQ_STATUS);

    // a FILL_LEVEL write as WR_PTR advances
    read_and_clear(0);
    reg_write(REG_FILL_LEVEL, 32'd8160);
    meet_push(REG_FILL_LEVEL, 32'(response_bytes[0]));
    meet_response(1);
    reg_check(REG_FILL_LEVEL);
    reg_check(REG_IRQ_STATUS);

    // an ERROR write to RD_PTR in the cycle that WR_PTR advances drops no comparison
    reg_write(REG_FILL_LEVEL, 32'd32);
    snapshot_round(20);
    wait_held();
    reg_write(REG_FILL_LEVEL, fill_reference.unread() + 32'(response_bytes[0]));
    reg_write(REG_IRQ_STATUS, 32'h8);
    rises = fill_reference.count("reached by WR_PTR");
    meet_push(REG_RD_PTR, 32'h0, 3'd0);
    meet_response(2);
    if (fill_reference.count("reached by WR_PTR") != rises + 1 ||
        error_data_start != meet_response_cycle + RESPONSE_TO_WR_PTR)
      fail($sformatf("ERROR write in cycle %0d, response in cycle %0d", error_data_start, meet_response_cycle));
    reg_check(REG_RD_PTR);
    reg_check(REG_IRQ_STATUS);

    // a BUF_SIZE write as WR_PTR would advance: that burst and the ones still out are not added
    reg_write(REG_FILL_LEVEL, 32'd32);
    meet_push(REG_BUF_SIZE, 32'd8192);
    meet_push(REG_IRQ_STATUS, 32'h8);
    meet_response(1);
    responses_held = 0;
    wait_cycles(20);
    reg_check(REG_WR_PTR);
    reg_check(REG_IRQ_STATUS);

    // the writer starts again from offset 0
    snapshot_round(20);
    wait_quiet();
    reg_check(REG_WR_PTR);
    reg_check(REG_IRQ_STATUS);
    check_counts();
    require_hits('{"clear meets a rise by WR_PTR", "RD_PTR write meets WR_PTR", "FILL_LEVEL write meets WR_PTR",
                   "BUF_SIZE write meets WR_PTR", "reached by WR_PTR"});
  endtask

  // write errors
  task automatic require_writer_hits(string names [$]);
    foreach (writer_reference.hits[name])
      $display("  %s: %0d", name, writer_reference.hits[name]);
    foreach (names[i])
      if (writer_reference.count(names[i]) == 0)
        fail({"never reached: ", names[i]});
  endtask

  function automatic void meet_reads(logic [15:0] address, int count);
    repeat (count)
      meet_requests.push_back(new_request(1'b0, address, '0, 3'd2, 1'b1));
  endfunction

  // the memory answers the oldest held burst with code, and the queued transfers start delay cycles after it
  task automatic answer(logic [1:0] code, int delay);
    response_codes.push_front(code);
    meet_response(delay);
  endtask

  // the queued transfers start first, and the response follows lead cycles later
  task automatic answer_after(logic [1:0] code, int lead);
    int guard = 0;
    response_codes.push_front(code);
    meet_lead = lead;
    meet_armed = 1'b1;
    while ((meet_armed || lead_response_edge != NEVER) && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 200)
      fail("held response never sent");
    meet_lead = 0;
    ahb_wait(ahb_next_tag - 1);
    wait_cycles(6);
  endtask

  // exactly count bursts wait for their responses, with all their data sent and no address pending
  task automatic wait_outstanding(int count);
    int guard = 0;
    while ((outstanding != count || response_due.size() != count || burst_beats.size() != 0 || response_active ||
            axi_awvalid || cycle - last_aw_cycle < 8 || !fill_reference.settled()) && guard < 3000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 3000)
      fail($sformatf("%0d bursts outstanding, %0d expected", outstanding, count));
  endtask

  task automatic wait_answered();
    int guard = 0;
    while (!writer_answered() && guard < 3000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 3000)
      fail("bursts still without a response");
  endtask

  // a fresh buffer at offset 0 whose read pointer leaves room for bursts of 16 records, less one record
  task automatic room_for(int bursts);
    reg_write(REG_BUF_SIZE, 32'd8192);
    reg_write(REG_RD_PTR, 32'(bursts * BUFFER_ALIGN));
  endtask

  // WR_PTR holds every decided burst, and the writer leaves the waiting records alone once room is freed
  task automatic check_stopped(output logic [31:0] write_offset);
    logic [31:0] value;
    int rises;
    reg_read(REG_WR_PTR, write_offset);
    expect_value("WR_PTR after the stop", write_offset, 32'(issue_ptr));
    reg_check(REG_CTRL);
    reg_check(REG_AXI_ERR_COUNT);
    reg_check(REG_IRQ_STATUS);
    rises = aw_rises;
    reg_write(REG_RD_PTR, write_offset);
    wait_cycles(60);
    reg_read(REG_STATUS, value);
    if (value[STATUS_FIFO_EMPTY] !== 1'b0)
      fail("no record waits in the FIFO after the stop");
    if (aw_rises != rises)
      fail($sformatf("%0d bursts after the stop", aw_rises - rises));
  endtask

  // software sets WRITER_EN again, and the next burst starts at WR_PTR
  task automatic restart_checked(logic [31:0] write_offset);
    int bursts = bursts_total;
    int guard = 0;
    reg_write(REG_CTRL, 32'(software_ctrl | 3'b100));
    restarts++;
    while (bursts_total == bursts && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 200)
      fail("no burst after the restart");
    else if (last_burst_address !== buffer_base + 40'(write_offset))
      fail($sformatf("first burst after the restart at %h, WR_PTR %h", last_burst_address, write_offset));
  endtask

  // software frees every record and waits for the snapshot
  task automatic drain_all(int target);
    software_reads = 1'b1;
    wait_snapshots(target);
    wait_quiet();
    software_reads = 1'b0;
    wait_cycles(2 * consume_every);
  endtask

  // an error response to the held burst at position. Reads of CTRL, IRQ_STATUS and AXI_ERR_COUNT follow it
  // every other cycle in an order and phase that turn with the case, so that six cases read each register in
  // every cycle from b+1 to b+10.
  task automatic error_among(int held, int position, int turn);
    logic [15:0] registers [3] = '{REG_CTRL, REG_IRQ_STATUS, REG_AXI_ERR_COUNT};
    logic [31:0] write_offset;
    int target = snapshots_checked + 1;
    reg_write(REG_IRQ_STATUS, 32'h4);
    room_for((held < MAX_BURSTS) ? held : held + 2);
    responses_held = MAX_BURSTS;
    trigger_pin();
    wait_outstanding(held);

    // at four the writer waits for a response alone, with the whole snapshot in the FIFO
    if (held == MAX_BURSTS)
      wait_status(STATUS_IN_FLIGHT, 1'b0);
    for (int i = 0; i < position; i++)
      answer(2'b00, 1);
    for (int j = 0; j < 5; j++)
      meet_reads(registers[(j + turn) % 3], 1);
    answer(2'b10, turn % 2);
    responses_held = 0;
    wait_answered();
    check_stopped(write_offset);
    restart_checked(write_offset);
    drain_all(target);
  endtask

  task automatic run_writer_errors();
    int cases = 0;
    restart_after_error = 1'b0;
    software_reads = 1'b0;
    consume_every = 20;
    start(8192);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    snapshot_round(20);
    drain_all(1);

    // first, middle and last of one to four outstanding bursts
    for (int held = 1; held <= MAX_BURSTS; held++) begin
      int places [$] = '{0, held / 2, held - 1};
      int tried [$];
      foreach (places[i]) begin
        if (places[i] inside {tried})
          continue;
        tried.push_back(places[i]);
        error_among(held, places[i], cases);
        cases++;
      end
    end
    // room freed by an RD_PTR write whose hold ends just before b+3, where the writer may still decide, and
    // just before b+4, where it may not
    for (int lead = 3; lead >= 2; lead--) begin
      logic [31:0] write_offset;
      int target = snapshots_checked + 1;
      int rises;
      room_for(1);
      responses_held = MAX_BURSTS;
      trigger_pin();
      wait_outstanding(1);
      wait_status(STATUS_IN_FLIGHT, 1'b0);
      rises = aw_rises;
      meet_push(REG_RD_PTR, 32'(fill_reference.write_offset));
      answer_after(2'b10, lead);
      if (aw_rises != rises + ((lead == 3) ? 1 : 0))
        fail($sformatf("%0d bursts with the hold of an RD_PTR write ending at b+%0d", aw_rises - rises,
                       5 - lead));
      responses_held = 0;
      wait_answered();
      check_stopped(write_offset);
      restart_checked(write_offset);
      drain_all(target);
    end
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_check(REG_IRQ_STATUS);
    check_counts();
    require_writer_hits('{"decision after an error", "decision in cycle b+3"});
    if (restarts == 0)
      fail("the writer was never restarted");
  endtask

  task automatic run_writer_meet();
    logic [31:0] write_offset;
    int target;
    restart_after_error = 1'b0;
    software_reads = 1'b0;
    consume_every = 20;
    start(8192);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    snapshot_round(20);
    drain_all(1);

    // CTRL writes with their data phases in cycles b+1, b+2 and b+3, and one that sets TIMER_EN at b+2
    for (int k = 0; k < 4; k++) begin
      int phases [4] = '{1, 2, 3, 2};
      logic [31:0] values [4] = '{32'h5, 32'h4, 32'h5, 32'h6};
      target = snapshots_checked + 1;
      if (values[k][CTRL_TIMER_EN])
        reg_write(REG_INTERVAL, 32'hFFFFFFFF);
      room_for(2);
      responses_held = MAX_BURSTS;
      trigger_pin();
      wait_outstanding(2);
      meet_push(REG_CTRL, values[k]);
      meet_reads(REG_CTRL, 3);
      answer(2'b10, phases[k] - 1);
      responses_held = 0;
      wait_answered();
      reg_check(REG_CTRL);

      // the timer never expires at this INTERVAL, so the bench may judge takes exactly again
      if (values[k][CTRL_TIMER_EN]) begin
        reg_write(REG_CTRL, 32'h1);
        timer_mode = 1'b0;
      end
      if (!ctrl[CTRL_TRIG_EN])
        reg_write(REG_CTRL, 32'(ctrl | 3'b001));
      if (ctrl[CTRL_WRITER_EN]) begin
        reg_write(REG_RD_PTR, fill_reference.write_offset);
      end else begin
        check_stopped(write_offset);
        restart_checked(write_offset);
      end
      drain_all(target);
    end

    // errors to several outstanding bursts, with a restart between them that the later one overrules
    target = snapshots_checked + 1;
    room_for(7);
    responses_held = MAX_BURSTS;
    trigger_pin();
    wait_outstanding(MAX_BURSTS);
    meet_reads(REG_CTRL, 2);
    answer(2'b10, 0);
    reg_check(REG_CTRL);
    reg_write(REG_CTRL, 32'h5);
    wait_cycles(8);
    meet_reads(REG_CTRL, 3);
    meet_reads(REG_AXI_ERR_COUNT, 1);
    answer(2'b10, 1);
    reg_check(REG_CTRL);
    answer(2'b00, 1);
    meet_reads(REG_CTRL, 2);
    answer(2'b10, 0);
    responses_held = 0;
    wait_answered();
    check_stopped(write_offset);
    restart_checked(write_offset);
    drain_all(target);

    // errors in consecutive cycles
    target = snapshots_checked + 1;
    room_for(3);
    responses_held = MAX_BURSTS;
    trigger_pin();
    wait_outstanding(3);
    response_codes = '{2'b10, 2'b10};
    meet_reads(REG_AXI_ERR_COUNT, 3);
    meet_reads(REG_CTRL, 1);
    release_after_meet = 1'b1;
    answer(2'b10, 1);
    wait_answered();
    check_stopped(write_offset);
    restart_checked(write_offset);
    drain_all(target);

    // a write of 1 to AXI_ERR in cycles b+1, b+2 and b+3 with the bit set before, and at b+2 with it clear
    for (int k = 0; k < 4; k++) begin
      int phases [4] = '{1, 2, 3, 2};
      target = snapshots_checked + 1;
      if (k == 3)
        reg_write(REG_IRQ_STATUS, 32'h4);
      room_for(1);
      responses_held = MAX_BURSTS;
      trigger_pin();
      wait_outstanding(1);
      meet_push(REG_IRQ_STATUS, 32'h4);
      meet_reads(REG_IRQ_STATUS, 3);
      answer(2'b10, phases[k] - 1);
      responses_held = 0;
      wait_answered();
      reg_check(REG_IRQ_STATUS);
      check_stopped(write_offset);
      restart_checked(write_offset);
      drain_all(target);
    end
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.AXI_ERR set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h4);
    check_counts();
    require_writer_hits('{"CTRL write in cycle b+1", "CTRL write in cycle b+2", "CTRL write in cycle b+3",
                          "AXI_ERR clear in cycle b+1 while set", "AXI_ERR clear in cycle b+2 while set",
                          "AXI_ERR clear in cycle b+2", "AXI_ERR clear in cycle b+3 while set",
                          "AXI_ERR set and cleared at one edge", "error overrules a restart",
                          "error with the writer stopped"});
  endtask

  // an error in the drain of a snapshot that then waits in flight behind a full FIFO
  task automatic run_writer_drain();
    logic [31:0] value;
    logic [31:0] skipped;
    int take;
    int restart_edge;
    int skips = 3;
    restart_after_error = 1'b0;
    consume_every = 20;
    start(8192);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h6);
    snapshot_round(20);
    wait_quiet();

    // four bursts held, the rest of the snapshot waits in the FIFO
    responses_held = MAX_BURSTS;
    trigger_pin();
    wait_outstanding(MAX_BURSTS);
    wait_status(STATUS_IN_FLIGHT, 1'b0);

    // the next take fills the FIFO, and the held bursts are answered with an error during its drain
    trigger_pin();
    take = last_trigger_cycle;
    wait_cycles(40);
    response_codes = '{2'b10};
    responses_held = 0;
    wait_answered();
    reg_check(REG_CTRL);
    wait_cycles(400);
    reg_read(REG_STATUS, value);
    if (value[STATUS_IN_FLIGHT] !== 1'b1 || value[STATUS_FIFO_FULL] !== 1'b1)
      fail($sformatf("STATUS %h with the writer stopped and the FIFO full", value));
    reg_read(REG_LAST_DRAIN, value);
    expect_value("LAST_DRAIN before the stopped snapshot completes", value, DRAIN_CYCLES);

    // triggers meanwhile are skipped and counted
    reg_read(REG_SKIP_COUNT, skipped);
    repeat (skips) begin
      trigger_pin();
      wait_cycles(60);
    end
    reg_read(REG_SKIP_COUNT, value);
    if (value != skipped + 32'(skips))
      fail($sformatf("SKIP_COUNT %0d after %0d triggers in the wait, %0d before", value, skips, skipped));
    reg_check(REG_IRQ_STATUS);
    reg_read(REG_STATUS, value);
    if (value[STATUS_IN_FLIGHT] !== 1'b1 || value[STATUS_FIFO_FULL] !== 1'b1)
      fail($sformatf("STATUS %h after the skipped triggers", value));

    // the restart lets the snapshot complete, and its drain includes the wait
    restart_edge = cycle + 1;
    reg_write(REG_CTRL, 32'h5);
    wait_snapshots(snapshots_checked + 2);
    wait_status(STATUS_IN_FLIGHT, 1'b0);
    reg_read(REG_LAST_DRAIN, value);
    if (int'(value) < restart_edge - take - 20 || int'(value) > cycle - take)
      fail($sformatf("LAST_DRAIN %0d, the take in cycle %0d and the restart at edge %0d", value, take, restart_edge));
    if (value <= DRAIN_LIMIT)
      fail($sformatf("LAST_DRAIN %0d does not include the wait", value));

    // the next snapshot reports the skipped triggers
    snapshot_round(20);
    wait_quiet();
    check_counts();
    reg_read(REG_SKIP_COUNT, value);
    if (value != skipped + 32'(skips))
      fail($sformatf("SKIP_COUNT %0d at the end, %0d expected", value, skipped + skips));
    reg_check(REG_IRQ_STATUS);
  endtask

  // restarts early, after the memory has answered, and after a long wait, with the buffer wrapping
  task automatic run_writer_restart();
    logic [31:0] write_offset;
    logic [31:0] value;
    restart_after_error = 1'b0;
    consume_every = 25;
    start(2048);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    snapshot_round(20);
    wait_quiet();
    for (int n = 0; n < 6; n++) begin
      int target = snapshots_checked + 1;
      int guard = 0;
      repeat (1 + source.below((n % 3 == 1) ? 2 : 6))
        response_codes.push_back(2'b00);
      response_codes.push_back(2'b10);
      b_delay = (n % 2 == 0) ? 0 : 8;
      trigger_pin();
      while (ctrl[CTRL_WRITER_EN] && guard < 3000) begin
        @(negedge clk);
        guard++;
      end
      if (guard >= 3000)
        fail("the error never stopped the writer");
      case (n % 3)
        0: begin
          reg_check(REG_CTRL);
          reg_write(REG_CTRL, 32'h5);
          restarts++;
        end
        1: begin
          software_reads = 1'b0;
          wait_answered();
          wait_cycles(consume_every);

          // FILL_LEVEL, RD_PTR and FILL work as usual while the writer is stopped
          reg_write(REG_FILL_LEVEL, (fill_reference.unread() != 0) ? fill_reference.unread() : 32'd32);
          reg_write(REG_IRQ_ENABLE, 32'h8);
          wait_cycles(4);
          reg_check(REG_IRQ_STATUS);
          check_stopped(write_offset);
          reg_write(REG_IRQ_STATUS, 32'h8);
          reg_check(REG_IRQ_STATUS);
          reg_write(REG_FILL_LEVEL, 32'h0);
          reg_write(REG_IRQ_ENABLE, 32'h0);
          restart_checked(write_offset);
          software_reads = 1'b1;
        end
        default: begin
          wait_cycles(600);
          reg_write(REG_IRQ_STATUS, 32'h4);
          reg_check(REG_IRQ_STATUS);
          reg_read(REG_WR_PTR, write_offset);
          expect_value("WR_PTR after a long stop", write_offset, 32'(issue_ptr));
          restart_checked(write_offset);
        end
      endcase
      wait_snapshots(target);
      wait_quiet();
      wait_cycles(40);
      reg_read(REG_WR_PTR, value);
      expect_value("WR_PTR with every burst answered", value, 32'(issue_ptr));
      reg_check(REG_CTRL);
      reg_check(REG_AXI_ERR_COUNT);
    end
    b_delay = 0;
    check_counts();
  endtask

  // software holds its own transfers, so that the first one after the time reference reset is the bench's
  task automatic tref_reset_alone();
    bit reads = software_reads;
    bit restart = restart_after_error;
    int guard = 0;
    software_reads = 1'b0;
    restart_after_error = 1'b0;
    while ((ahb_queue.size() != 0 || address_valid || data_valid || restart_busy) && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    tref_reset_with_access();
    reg_check(REG_CTRL);
    software_reads = reads;
    restart_after_error = restart;
  endtask

  // rst_n while the writer is stopped, rst_n just after an error response, and tref_rst_n around stops
  task automatic run_writer_resets();
    logic [31:0] value;
    restart_after_error = 1'b0;
    consume_every = 20;
    start(8192);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    snapshot_round(20);
    wait_quiet();

    // records wait behind a stopped writer with no burst outstanding
    responses_held = MAX_BURSTS;
    trigger_pin();
    wait_outstanding(MAX_BURSTS);
    response_codes = '{2'b10};
    responses_held = 0;
    wait_answered();
    reg_read(REG_STATUS, value);
    if (value[STATUS_FIFO_EMPTY] !== 1'b0)
      fail("no record waits in the FIFO before the reset");
    reset_with_access(8, 4);
    reg_check(REG_STATUS);
    check_counts();
    start(8192);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    snapshot_round(20);
    wait_quiet();

    // an error response to the last outstanding burst, with rst_n low from the next cycle
    software_reads = 1'b0;
    room_for(1);
    responses_held = MAX_BURSTS;
    trigger_pin();
    wait_outstanding(1);
    reset_after_response = 8;
    answer(2'b10, 1);
    if (!in_reset)
      fail("rst_n not applied after the response");
    void'(ahb_push(1'b0, REG_CTRL, '0, 3'd2, 1'b1));
    void'(ahb_push(1'b0, REG_AXI_ERR_COUNT, '0, 3'd2, 1'b1));
    void'(ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1));
    while (in_reset)
      @(negedge clk);
    if (address_start != release_edge)
      fail($sformatf("first transfer after reset started in cycle %0d, reset ended at edge %0d", address_start,
                     release_edge));
    ahb_wait(ahb_next_tag - 1);
    reg_check(REG_WR_PTR);
    reg_check(REG_STATUS);
    responses_held = 0;
    software_reads = 1'b1;
    start(8192);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    snapshot_round(20);
    wait_quiet();

    // tref_rst_n in traffic with errors, and while an error holds the writer stopped
    restart_after_error = 1'b1;
    error_every = 5;
    b_delay = 4;
    running = 1'b1;
    fork
      trigger_loop(300);
    join_none
    for (int n = 0; n < 4; n++) begin
      int guard = 0;
      wait_cycles(100 + source.below(200));
      tref_reset_alone();
      if (n % 2 == 1) begin
        restart_after_error = 1'b0;
        while (ctrl[CTRL_WRITER_EN] && guard < 3000) begin
          @(negedge clk);
          guard++;
        end
        if (guard >= 3000)
          fail("no error stopped the writer");
        wait_cycles(source.below(20));
        tref_reset_alone();
        reg_check(REG_CTRL);
        reg_check(REG_AXI_ERR_COUNT);
        reg_check(REG_IRQ_STATUS);
        restart_after_error = 1'b1;
      end
    end
    running = 1'b0;
    error_every = 0;
    wait_cycles(400);
    wait_quiet();
    check_counts();
    reg_check(REG_CTRL);
    reg_check(REG_AXI_ERR_COUNT);
    if (restarts == 0)
      fail("the writer was never restarted");
  endtask

  // An error response to one of two bursts that a BUF_SIZE write made stale (review row R31). Reads of WR_PTR,
  // CTRL, IRQ_STATUS and AXI_ERR_COUNT follow it every other cycle, in an order that turns with the case.
  task automatic stale_error(int position, int turn);
    logic [15:0] registers [4] = '{REG_WR_PTR, REG_CTRL, REG_IRQ_STATUS, REG_AXI_ERR_COUNT};
    logic [31:0] write_offset;
    int target = snapshots_checked + 1;
    int errors_before;
    room_for(2);
    responses_held = MAX_BURSTS;
    trigger_pin();
    wait_outstanding(2);

    // both pointers cleared with two bursts out, then two more decided from offset 0
    reg_write(REG_BUF_SIZE, 32'd8192);
    reg_write(REG_IRQ_STATUS, 32'h8);
    wait_outstanding(MAX_BURSTS);
    for (int i = 0; i < position; i++)
      answer(2'b00, 1);
    for (int j = 0; j < 5; j++)
      meet_reads(registers[(j + turn) % 4], 1);
    errors_before = stale_errors;
    answer(2'b10, turn % 2);
    if (stale_errors != errors_before + 1)
      fail("bench: the error response did not go to a stale burst");
    reg_check(REG_WR_PTR);
    reg_check(REG_IRQ_STATUS);
    responses_held = 0;
    wait_answered();
    check_stopped(write_offset);
    reg_check(REG_IRQ_STATUS);
    restart_checked(write_offset);
    drain_all(target);
  endtask

  task automatic run_writer_stale();
    logic [31:0] write_offset;
    int target;
    restart_after_error = 1'b0;
    software_reads = 1'b0;
    consume_every = 20;
    start(8192);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    reg_write(REG_IRQ_ENABLE, 32'h8);
    reg_write(REG_FILL_LEVEL, 32'd32);
    snapshot_round(20);
    drain_all(1);

    // error on the first or the second stale burst
    for (int k = 0; k < 4; k++)
      stale_error(k / 2, k);

    // a BUF_SIZE write whose data phase ends at the edge of the stop
    target = snapshots_checked + 1;
    room_for(2);
    responses_held = MAX_BURSTS;
    trigger_pin();
    wait_outstanding(2);
    meet_push(REG_BUF_SIZE, 32'd8192);
    meet_reads(REG_WR_PTR, 2);
    meet_reads(REG_CTRL, 1);
    meet_reads(REG_AXI_ERR_COUNT, 1);
    answer(2'b10, 1);
    if (fill_reference.size_write_cycle != meet_response_cycle + 2)
      fail($sformatf("bench: BUF_SIZE written in cycle %0d, error response in cycle %0d",
                     fill_reference.size_write_cycle, meet_response_cycle));
    reg_check(REG_IRQ_STATUS);
    responses_held = 0;
    wait_answered();
    check_stopped(write_offset);
    restart_checked(write_offset);
    drain_all(target);
    reg_check(REG_AXI_ERR_COUNT);
    check_counts();
  endtask

  // record FIFO pushes against beats and resets
  task automatic wait_rise(int rises);
    int guard = 0;
    while (aw_rises == rises && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 1000)
      fail("no burst after the take");
  endtask

  // RD_PTR holds the first burst after a take to a few records. Its address rises five edges after the last of
  // them entered the FIFO, because the writer counts the FIFO three cycles before its decision.
  task automatic measure_push_delay(int held);
    int rises;
    int delay;
    int boundary = (BUFFER_ALIGN - int'(issue_ptr % BUFFER_ALIGN)) / RECORD_BYTES;
    int length = (held < boundary) ? held : boundary;
    reg_write(REG_RD_PTR, 32'((issue_ptr + (held + 1) * RECORD_BYTES) % buffer_size));
    rises = aw_rises;
    trigger_pin();
    if (fifo_timeline)
      schedule_pushes(last_trigger_cycle);
    wait_rise(rises);
    if (!writer_reference.may_decide(aw_rise_edge - 2))
      fail($sformatf("bench: the writer could not decide in cycle %0d", aw_rise_edge - 2));
    delay = aw_rise_edge - 5 - RECORD_BEATS * (length - 1) - last_trigger_cycle;
    if (push_delay >= 0 && delay != push_delay)
      fail($sformatf("record %0d entered the FIFO %0d cycles after its trigger, %0d expected", length - 1,
                     delay + RECORD_BEATS * (length - 1), push_delay + RECORD_BEATS * (length - 1)));
    push_delay = delay;
    consume();
  endtask

  // tref_rst_n is released just before a cycle in which a record enters the FIFO and a beat leaves it
  task automatic tref_release_at_push();
    int guard = 0;
    trigger_pin();
    schedule_pushes(last_trigger_cycle);

    // asserted after the decision edge, so that the take's timestamp belongs to the time before the reset
    wait_cycles(2);
    set_tref_reset(1'b1);
    #(4.0 * tref_period_ns);
    @(negedge clk);
    while (!(push_due(cycle + 1) && axi_wvalid === 1'b1 && axi_wready === 1'b1 && axi_wlast === 1'b0) &&
           guard < 600) begin
      @(negedge clk);
      guard++;
    end
    set_tref_reset(1'b0);
    tref_first_cycle = cycle + 1;
  endtask

  // The writer stops for a whole snapshot and starts again while the next one brings the FIFO to a few
  // records below full, which the ring must not reach or the pushes would leave their places.
  task automatic fill_then_restart();
    int guard = 0;
    reg_write(REG_CTRL, 32'h1);
    trigger_pin();
    schedule_pushes(last_trigger_cycle);
    wait_status(STATUS_IN_FLIGHT, 1'b0);
    trigger_pin();
    schedule_pushes(last_trigger_cycle);
    while (records_waiting <= FIFO_RECORDS - NEAR_FULL && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    reg_write(REG_CTRL, 32'h5);
  endtask

  // rst_n in mid-traffic, then the earliest take that the bench drives: CTRL written in the first cycle after the
  // release, and trig_in four cycles after that write ends, as close as the bench lets a trigger follow CTRL
  task automatic earliest_after_reset(bit with_tref);
    logic [39:0] base = {8'h3C, 23'(source.next_word()), 9'b0};
    int written = records_written;
    int guard = 0;
    int control;
    int take;
    int rises;
    trigger_pin();
    schedule_pushes(last_trigger_cycle);
    wait_cycles(2);
    if (with_tref)
      set_tref_reset(1'b1);
    while (records_written < written + 20 && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    reset_hold = 8;
    while (!in_reset)
      @(negedge clk);

    // the first burst is held to one record, so that the first record leaves as early as it can
    control = ahb_push(1'b1, REG_CTRL, 32'h5, 3'd2, 1'b1);
    void'(ahb_push(1'b1, REG_BUF_BASE_LO, base[31:0], 3'd2, 1'b1));
    void'(ahb_push(1'b1, REG_BUF_BASE_HI, 32'(base[39:32]), 3'd2, 1'b1));
    void'(ahb_push(1'b1, REG_BUF_SIZE, 32'd32768, 3'd2, 1'b1));
    void'(ahb_push(1'b1, REG_RD_PTR, 32'(2 * RECORD_BYTES), 3'd2, 1'b1));
    for (int t = 0; t < TILES; t++)
      void'(ahb_push(1'b1, tile_address(t, CFG_TILE_CTRL), 32'h1, 3'd2, 1'b1));
    while (in_reset)
      @(negedge clk);
    if (address_start != release_edge)
      fail($sformatf("first transfer after reset started in cycle %0d, reset ended at edge %0d", address_start,
                     release_edge));
    ahb_wait(control);
    while (cycle < ctrl_changed + 3)
      @(negedge clk);
    rises = aw_rises;
    trigger_request = 1'b1;
    @(negedge clk);
    take = last_trigger_cycle;
    if (take != release_edge + 6)
      fail($sformatf("bench: take in cycle %0d, reset ended at edge %0d", take, release_edge));
    schedule_pushes(take);

    // tref_rst_n ends just before the cycle of the first push
    if (with_tref) begin
      while (cycle < take + push_delay - 1)
        @(negedge clk);
      if ($realtime - tref_assert_time < 4.0 * tref_period_ns)
        fail("bench: tref_rst_n held for less than four cycles");
      set_tref_reset(1'b0);
      tref_first_cycle = cycle + 1;
    end
    wait_rise(rises);
    if (aw_rise_edge != take + push_delay + 5)
      fail($sformatf("first burst after reset rose at edge %0d, take in cycle %0d, %0d expected", aw_rise_edge, take,
                     take + push_delay + 5));
    else if (with_tref && tref_first_cycle == take + push_delay)
      fifo_hit("first record after rst_n and tref_rst_n at the earliest");
    else if (!with_tref)
      fifo_hit("first record after rst_n at the earliest");
    ahb_wait(ahb_next_tag - 1);
    consume();
  endtask

  task automatic run_fifo();
    string required [$] = '{"push and beat in one cycle", "push and beat with the FIFO near empty",
                            "push and beat with the FIFO near full", "push in the first cycle after tref_rst_n",
                            "push and beat in the first cycle after tref_rst_n",
                            "first record after rst_n at the earliest",
                            "first record after rst_n and tref_rst_n at the earliest"};
    software_reads = 1'b0;
    start(32768);
    source.set_profile(0, TILES * LANES, 12, 2'd0);
    snapshot_round(20);
    wait_quiet();
    consume();

    // The trigger to the first push, then a first burst of three records. Its last beat meets the fifth push
    // with two records waiting, the fewest that the writer's decision rule allows at a push.
    measure_push_delay(1);
    wait_quiet();
    consume();
    fifo_timeline = 1'b1;
    measure_push_delay(3);
    wait_quiet();
    consume();
    for (int n = 0; n < 3 && !fifo_hits.exists("push and beat in the first cycle after tref_rst_n"); n++) begin
      tref_release_at_push();
      wait_quiet();
      consume();
    end
    fill_then_restart();
    wait_quiet();
    consume();

    // rst_n alone, and with tref_rst_n released at the first push
    earliest_after_reset(1'b0);
    wait_quiet();
    consume();
    earliest_after_reset(1'b1);
    wait_quiet();
    check_counts();
    foreach (fifo_hits[name])
      $display("  %s: %0d", name, fifo_hits[name]);
    $display("  records waiting at a push with a beat: %0d to %0d, trigger to first push %0d cycles", waiting_least,
             waiting_most, push_delay);
    foreach (required[i])
      if (!fifo_hits.exists(required[i]))
        fail({"never reached: ", required[i]});
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "reset_clk": run_reset_clk();
      "reset_tref": run_reset_tref();
      "reset_both": run_reset_both();
      "skip": run_skip();
      "axi": run_axi();
      "full": run_full();
      "config": run_config();
      "registers": run_registers();
      "fill": run_fill();
      "fill_meet": run_fill_meet();
      "writer_errors": run_writer_errors();
      "writer_meet": run_writer_meet();
      "writer_drain": run_writer_drain();
      "writer_restart": run_writer_restart();
      "writer_resets": run_writer_resets();
      "writer_stale": run_writer_stale();
      "fifo": run_fifo();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // one case of a chained run
  task automatic run_case(string name);
    int first_cycle = cycle;
    int first_errors = errors;
    int first_reads = ahb_reads_checked;
    int first_bursts = bursts_total;
    $display("case %s starts at cycle %0d", name, cycle);
    run_test(name);
    wait_cycles(10);
    if (snapshots_checked == 0 && name != "registers")
      fail({"no snapshot checked in ", name});
    $display("case %s ends at cycle %0d: %0d snapshots, %0d records, %0d register reads, %0d bursts, %0d cycles, %s",
             name, cycle, snapshots_checked, records_written, ahb_reads_checked - first_reads,
             bursts_total - first_bursts, cycle - first_cycle,
             (errors == first_errors) ? "passed" : $sformatf("%0d errors", errors - first_errors));
  endtask

  // rst_n and tref_rst_n as at power-up, with the run's settings and stimulus stream, so that the next case
  // starts as it would in a run of its own
  task automatic fresh_start();
    int quiet = 0;
    int guard = 0;

    // software stops and its last transfers complete
    software_reads = 1'b0;
    restart_after_error = 1'b0;
    running = 1'b0;
    while (quiet < 4 && guard < 2000) begin
      @(negedge clk);
      quiet = (ahb_queue.size() == 0 && !address_valid && !data_valid && !restart_busy) ? quiet + 1 : 0;
      guard++;
    end
    if (guard >= 2000)
      fail("transfers still pending before the reset");
    case_index++;

    // rst_n is held for 12 edges, and the settings and stream start after the first of them. The case then
    // sees the stream that a run sees from power-up, whose reset lasts 11 edges.
    reset_hold = 12;
    while (!in_reset)
      @(negedge clk);
    set_tref_reset(1'b1);
    run_settings();
    fork
      begin
        #(4.3 * tref_period_ns);
        set_tref_reset(1'b0);
      end
    join_none
    while (in_reset)
      @(negedge clk);
  endtask

  // tests joined by "+" run one after another, and writer stands for all of its cases
  function automatic void chained_tests(string text, ref string names [$]);
    string writer_cases [$] = '{"writer_errors", "writer_meet", "writer_drain", "writer_restart", "writer_resets",
                                "writer_stale"};
    int first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "+") begin
        string name = text.substr(first, i - 1);
        if (name == "writer")
          names = {names, writer_cases};
        else
          names.push_back(name);
        first = i + 1;
      end
    end
  endfunction

  initial begin
    string names [$];
    @(negedge clk);
    while (in_reset)
      @(negedge clk);
    chained_tests(test_name, names);
    if (names.size() == 1) begin
      run_test(names[0]);
    end else begin
      foreach (names[i]) begin
        if (i > 0)
          fresh_start();
        run_case(names[i]);
      end
    end
    wait_cycles(10);
    $display("%0d snapshots, %0d records, %0d register reads, %0d bursts, %0d cycles", snapshots_checked,
             records_written, ahb_reads_checked, bursts_total, cycle);
    if (errors == 0 && snapshots_checked == 0 && test_name != "registers")
      fail("no snapshot checked");
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
