--- a/model/pmu_ref_pkg.sv
+++ b/model/pmu_ref_pkg.sv
@@ -22,6 +22,7 @@
   localparam int MAX_BURST_BEATS = 16;
   localparam int TILE_READ_WAITS = 6;
   localparam int RESPONSE_TO_WR_PTR = 3;
+  localparam int SETTINGS_HOLD = 4;
 
   // top registers
   localparam logic [15:0] REG_ID = 16'h000;
@@ -47,7 +48,7 @@
 
   // block identifier and revision
   localparam logic [23:0] ID_BLOCK = 24'h504D55;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
   localparam logic [31:0] ID_VALUE = {ID_BLOCK, ID_REVISION};
 
   localparam int CTRL_TRIG_EN = 0;
@@ -471,4 +472,132 @@
     endfunction
   endclass
 
+  // CTRL, IRQ_STATUS.AXI_ERR, AXI_ERR_COUNT and the cycles in which the writer may decide a burst,
+  // stepped at every clk edge
+  class writer_model;
+    logic [2:0] ctrl;
+    bit axi_error;
+    logic [31:0] error_count;
+    int stop_edge [$];
+    int error_cycle [$];
+    int settings_cycle [$];
+    bit enable_held [8];
+    int restart_cycle;
+
+    int hits [string];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      ctrl = '0;
+      axi_error = 1'b0;
+      error_count = '0;
+      stop_edge.delete();
+      error_cycle.delete();
+      settings_cycle.delete();
+      enable_held = '{default: 1'b0};
+      restart_cycle = -1;
+    endfunction
+
+    function void hit(string name);
+      if (hits.exists(name))
+        hits[name]++;
+      else
+        hits[name] = 1;
+    endfunction
+
+    function int count(string name);
+      return hits.exists(name) ? hits[name] : 0;
+    endfunction
+
+    function bit stopping();
+      return stop_edge.size() != 0;
+    endfunction
+
+    // cycles from the latest error response to cycle c, or -1 beyond the window of interest
+    function int after_error(int c);
+      for (int i = error_cycle.size() - 1; i >= 0; i--)
+        if (c - error_cycle[i] >= 0 && c - error_cycle[i] <= 8)
+          return c - error_cycle[i];
+      return -1;
+    endfunction
+
+    // edge e ends cycle e-1, which may hold the data phase of a top register write and a write response
+    function void step(int e, bit write, logic [15:0] address, logic [31:0] data, bit response, logic [1:0] code);
+      bit stop = 1'b0;
+      bit clear = write && address == REG_IRQ_STATUS && data[IRQ_AXI_ERR];
+      int since = after_error(e - 1);
+
+      // a response other than OKAY in cycle b acts at edge b+3
+      while (stop_edge.size() != 0 && stop_edge[0] <= e) begin
+        stop = 1'b1;
+        if (error_count != '1)
+          error_count++;
+        void'(stop_edge.pop_front());
+      end
+
+      // cases where requests meet
+      if (write && address == REG_CTRL && since >= 1 && since <= 3)
+        hit($sformatf("CTRL write in cycle b+%0d", since));
+      if (clear && since >= 1 && since <= 3 && axi_error)
+        hit($sformatf("AXI_ERR clear in cycle b+%0d while set", since));
+      else if (clear && since >= 1 && since <= 3)
+        hit($sformatf("AXI_ERR clear in cycle b+%0d", since));
+      if (stop && !ctrl[CTRL_WRITER_EN] && !(write && address == REG_CTRL))
+        hit("error with the writer stopped");
+      if (stop && restart_cycle >= 0 && e - RESPONSE_TO_WR_PTR > restart_cycle &&
+          e - RESPONSE_TO_WR_PTR - restart_cycle <= 64)
+        hit("error overrules a restart");
+      if (stop && clear)
+        hit("AXI_ERR set and cleared at one edge");
+
+      // the write and then the stop, which wins over WRITER_EN alone
+      if (write && address == REG_CTRL) begin
+        if (data[CTRL_WRITER_EN] && !ctrl[CTRL_WRITER_EN] && error_cycle.size() != 0)
+          restart_cycle = e - 1;
+        ctrl = data[2:0];
+      end
+      if (stop)
+        ctrl[CTRL_WRITER_EN] = 1'b0;
+      axi_error = stop || (axi_error && !clear);
+
+      if (response && code != 2'b00) begin
+        stop_edge.push_back(e - 1 + RESPONSE_TO_WR_PTR);
+        error_cycle.push_back(e - 1);
+        if (error_cycle.size() > 8)
+          void'(error_cycle.pop_front());
+      end
+
+      // writes of the writer's settings hold off its decisions
+      if (write && (address == REG_CTRL || address == REG_BUF_BASE_LO || address == REG_BUF_BASE_HI ||
+                    address == REG_BUF_SIZE || address == REG_RD_PTR)) begin
+        settings_cycle.push_back(e - 1);
+        if (settings_cycle.size() > 8)
+          void'(settings_cycle.pop_front());
+      end
+      enable_held[e % 8] = ctrl[CTRL_WRITER_EN];
+    endfunction
+
+    // a decision in cycle c needs WRITER_EN in cycle c-1 and no settings write with its data phase in the
+    // four cycles before; called once cycle c has ended
+    function bit may_decide(int c);
+      if (!enable_held[(c - 1) % 8])
+        return 1'b0;
+      foreach (settings_cycle[i])
+        if (c - settings_cycle[i] >= 1 && c - settings_cycle[i] <= SETTINGS_HOLD)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    function void note_decision(int c);
+      int since = after_error(c);
+      if (since >= 1 && since <= 3) begin
+        hit("decision after an error");
+        hit($sformatf("decision in cycle b+%0d", since));
+      end
+    endfunction
+  endclass
+
 endpackage
--- a/tb/pmu_top_tb.sv
+++ b/tb/pmu_top_tb.sv
@@ -273,6 +273,7 @@
   bit running;
   bit software_reads;
   bit software_started;
+  int case_index;
   int consume_every;
   int last_take;
   int last_trigger_cycle;
@@ -307,6 +308,7 @@
 
   // register models
   logic [2:0] ctrl;
+  logic [2:0] software_ctrl;
   int ctrl_changed;
   logic [31:0] interval;
   logic [3:0] irq_enable;
@@ -337,6 +339,18 @@
   int resets_with_fill;
   int tref_resets_with_fill;
 
+  // writer model and the values it gives each cycle
+  writer_model writer_reference;
+  logic [1:0] edge_code;
+  logic [2:0] ctrl_seen [1024];
+  bit axi_error_seen [1024];
+  logic [31:0] error_count_seen [1024];
+  bit restart_after_error;
+  bit restart_busy;
+  int restarts;
+  int aw_rises;
+  logic [39:0] last_burst_address;
+
   // a held write response and the transfers timed against it
   int responses_held;
   bit meet_armed;
@@ -344,6 +358,11 @@
   int meet_issue_edge;
   int meet_response_cycle;
   int error_data_start;
+  logic [1:0] response_codes [$];
+  int reset_after_response;
+  bit release_after_meet;
+  int meet_lead;
+  int lead_response_edge;
 
   // ahb master
   typedef struct {
@@ -407,17 +426,14 @@
   initial begin
     errors = 0;
     cycle = 0;
-    max_cycles = 40000;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    source = new(TILES * LANES, 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D));
-    for (int t = 0; t < TILES; t++) begin
+    case_index = 0;
+    run_settings();
+    for (int t = 0; t < TILES; t++)
       tiles[t] = new(t);
-      quiet_until[t] = -1;
-    end
-    keep_history = 1'b0;
     tref_count = 0;
     tref_count_before = 0;
     tref_edges_in_reset = 3;
@@ -453,11 +469,25 @@
     ahb_done_tag = 0;
     ahb_last_value = '0;
     ahb_reads_checked = 0;
+    bursts_total = 0;
+    for (int i = 0; i < 1024; i++)
+      irq_expected[i] = EITHER;
+    reset_bench();
+    #(4.3 * tref_period_ns);
+    set_tref_reset(1'b0);
+  end
+
+  // what a run starts from besides the state that rst_n clears in reset_bench
+  task automatic run_settings();
+    max_cycles = cycle + 40000;
+    source = new(TILES * LANES, 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D));
+    for (int t = 0; t < TILES; t++)
+      quiet_until[t] = -1;
+    keep_history = 1'b0;
     aw_chance = 100;
     w_chance = 100;
     b_delay = 0;
     error_every = 0;
-    bursts_total = 0;
     timer_mode = 1'b0;
     timer_enabled_cycle = NEVER;
     timer_last_cycle = -1;
@@ -473,15 +503,18 @@
     software_started = 1'b0;
     consume_every = 60;
     fill_reference = new();
-    for (int i = 0; i < 1024; i++)
-      irq_expected[i] = EITHER;
+    writer_reference = new();
+    restart_after_error = 1'b1;
+    restart_busy = 1'b0;
+    restarts = 0;
+    aw_rises = 0;
     resets_with_fill = 0;
     tref_resets_with_fill = 0;
     responses_held = 0;
-    reset_bench();
-    #(4.3 * tref_period_ns);
-    set_tref_reset(1'b0);
-  end
+    reset_after_response = 0;
+    release_after_meet = 1'b0;
+    meet_lead = 0;
+  endtask
 
   // the model, the bus agents and the snapshot bookkeeping follow rst_n
   task automatic reset_bench();
@@ -510,6 +543,7 @@
     header_held = 1'b0;
     timer_last_cycle = -1;
     ctrl = 3'b000;
+    software_ctrl = 3'b000;
     ctrl_changed = cycle;
     interval = '0;
     irq_enable = 4'b0000;
@@ -526,6 +560,9 @@
     acked_ptr = 0;
     burst_rise.delete();
     meet_requests.delete();
+    response_codes.delete();
+    release_after_meet = 1'b0;
+    lead_response_edge = NEVER;
     meet_armed = 1'b0;
     meet_issue_edge = NEVER;
     ahb_queue.delete();
@@ -564,6 +601,7 @@
     check_reset_outputs();
     edge_write = 1'b0;
     edge_response = 1'b0;
+    edge_code = 2'b00;
     if (!in_reset) begin
       ahb_sample();
       axi_sample();
@@ -572,11 +610,8 @@
     step_fill();
     drive_reset();
     if (!in_reset) begin
-      if (cycle == meet_issue_edge) begin
-        while (meet_requests.size() != 0)
-          ahb_queue.push_back(meet_requests.pop_front());
-        meet_issue_edge = NEVER;
-      end
+      if (cycle == meet_issue_edge)
+        issue_meet_requests();
       ahb_drive();
       axi_drive();
     end else begin
@@ -868,7 +903,7 @@
     edge_data = data;
     case (address)
       REG_CTRL: begin
-        ctrl = data[2:0];
+        software_ctrl = data[2:0];
         ctrl_changed = complete;
         if (data[CTRL_TIMER_EN] && timer_enabled_cycle == NEVER) begin
           timer_mode = 1'b1;
@@ -935,7 +970,7 @@
     pending_takes(fewest, most);
     case (address)
       REG_ID: expect_value("ID", value, ID_VALUE);
-      REG_CTRL: expect_value("CTRL", value, 32'(ctrl));
+      REG_CTRL: expect_value("CTRL", value, 32'(ctrl_seen[read_wait_cycle % 1024]));
       REG_INTERVAL: expect_value("INTERVAL", value, interval);
       REG_IRQ_ENABLE: expect_value("IRQ_ENABLE", value, 32'(irq_enable));
       REG_BUF_BASE_LO: expect_value("BUF_BASE_LO", value, {buffer_base[31:9], 9'b0});
@@ -974,14 +1009,7 @@
           $display("  window from %t", edge_time[request_start % 1024]);
         end
       end
-      REG_AXI_ERR_COUNT: begin
-        int low = 0;
-        for (int i = 0; i < axi_error_edges.size(); i++)
-          if (axi_error_edges[i] < request_start - 2)
-            low++;
-        if (value < 32'(low) || value > 32'(axi_error_count))
-          fail($sformatf("AXI_ERR_COUNT read %0d, expected %0d to %0d", value, low, axi_error_count));
-      end
+      REG_AXI_ERR_COUNT: expect_value("AXI_ERR_COUNT", value, error_count_seen[read_wait_cycle % 1024]);
       REG_TRIGGER: ;
       default: expect_value($sformatf("unmapped %h", address), value, 32'h0);
     endcase
@@ -1109,17 +1137,11 @@
   // IRQ_STATUS bits 2:0 in cycle at, as seen by an access whose address phase was in cycle start
   function automatic int status_estimate(int b, int start, int at);
     int value = EITHER;
+    if (b == IRQ_AXI_ERR)
+      return int'(axi_error_seen[at % 1024]);
     if (irq_cleared[b] > at)
       return EITHER;
-    if (b == IRQ_AXI_ERR) begin
-      value = 0;
-      for (int i = 0; i < axi_error_edges.size(); i++) begin
-        if (axi_error_edges[i] > irq_cleared[b] - 3 && value == 0)
-          value = EITHER;
-        if (axi_error_edges[i] > irq_cleared[b] + 3 && axi_error_edges[i] < start - 3)
-          value = 1;
-      end
-    end else if (b == IRQ_SNAPSHOT) begin
+    if (b == IRQ_SNAPSHOT) begin
       if (quiescent() && (takes_identified == 0 || take_complete_edge < irq_cleared[b] - 3))
         value = 0;
       if (take_complete_edge != NEVER && take_cycle > irq_cleared[b] + 3 && take_complete_edge < start - 3)
@@ -1161,15 +1183,21 @@
     int expected;
     if (in_reset && cycle > first_low_edge) begin
       fill_reference.reset();
+      writer_reference.reset();
       expected = 0;
     end else begin
       for (int b = 0; b < 3; b++)
         others[b] = (cycle == first_low_edge) ? EITHER : status_estimate(b, cycle - 2, cycle - 1);
       expected = fill_reference.step(cycle, edge_write, edge_address, edge_data, edge_response, edge_bytes, edge_rise,
                                      others);
+      writer_reference.step(cycle, edge_write, edge_address, edge_data, edge_response, edge_code);
       if (cycle == first_low_edge && release_edge == NEVER)
         expected = EITHER;
     end
+    ctrl = writer_reference.ctrl;
+    ctrl_seen[cycle % 1024] = ctrl;
+    axi_error_seen[cycle % 1024] = writer_reference.axi_error;
+    error_count_seen[cycle % 1024] = writer_reference.error_count;
     irq_expected[cycle % 1024] = expected;
     fill_seen[cycle % 1024] = fill_reference.fill;
     level_seen[cycle % 1024] = fill_reference.level;
@@ -1189,6 +1217,11 @@
       fail("write data changed before wready");
     if (axi_awvalid && !aw_previous) begin
       aw_rise_edge = cycle - 1;
+      aw_rises++;
+      writer_reference.note_decision(cycle - 2);
+      if (!writer_reference.may_decide(cycle - 2))
+        fail($sformatf("awvalid rose at edge %0d, but no decision may be made in cycle %0d (CTRL %b in cycle %0d)",
+                       cycle - 1, cycle - 2, ctrl_seen[(cycle - 3) % 1024], cycle - 3));
       new_burst();
     end
     if (!axi_awvalid && {axi_awaddr, axi_awlen} !== aw_last)
@@ -1209,6 +1242,7 @@
       edge_response = 1'b1;
       edge_bytes = response_bytes_now;
       edge_rise = (burst_rise.size() != 0) ? burst_rise.pop_front() : cycle;
+      edge_code = response_code_now;
       if (response_code_now != 2'b00) begin
         axi_error_edges.push_back(cycle);
         axi_error_count++;
@@ -1249,6 +1283,7 @@
     int bytes = (int'(axi_awlen) + 1) * RECORD_BYTES;
     logic [39:0] expected = buffer_base + 40'(issue_ptr);
     last_aw_cycle = cycle;
+    last_burst_address = axi_awaddr;
     bursts_total++;
     burst_rise.push_back(aw_rise_edge);
     if ($isunknown({axi_awaddr, axi_awlen, axi_awid, axi_awsize, axi_awburst, axi_awcache, axi_awprot}))
@@ -1269,8 +1304,6 @@
         fail($sformatf("burst of %0d bytes at offset %h with RD_PTR %h", bytes, issue_ptr, rd_ptr));
       issue_ptr = (issue_ptr + bytes) % buffer_size;
     end
-    if (!ctrl[CTRL_WRITER_EN] && cycle - ctrl_changed > 4)
-      fail("burst with WRITER_EN clear");
     if (outstanding >= MAX_BURSTS)
       fail("more than 4 bursts outstanding");
     outstanding++;
@@ -1322,26 +1355,59 @@
   task automatic axi_drive();
     axi_awready <= (source.below(100) < aw_chance);
     axi_wready <= (source.below(100) < w_chance);
-    if (!response_active && response_due.size() > responses_held && response_due[0] <= cycle) begin
+    if (!response_active && cycle == lead_response_edge) begin
+      start_response();
+      lead_response_edge = NEVER;
+      meet_response_cycle = cycle;
+    end else if (!response_active && response_due.size() > responses_held && response_due[0] <= cycle) begin
       start_response();
+    end else if (!response_active && meet_armed && meet_lead > 0 && response_due.size() != 0 &&
+                 response_due[0] <= cycle && ahb_queue.size() == 0 && !address_valid && !data_valid &&
+                 fill_reference.settled()) begin
+      meet_armed = 1'b0;
+      lead_response_edge = cycle + meet_lead;
+      issue_meet_requests();
+      ahb_drive();
     end else if (!response_active && meet_armed && response_due.size() != 0 && response_due[0] <= cycle &&
                  ahb_queue.size() == 0 && !address_valid && !data_valid && fill_reference.settled()) begin
       start_response();
       meet_armed = 1'b0;
       meet_issue_edge = cycle + meet_delay;
       meet_response_cycle = cycle;
+      if (reset_after_response > 0) begin
+        reset_hold = reset_after_response;
+        reset_after_response = 0;
+      end
+      if (release_after_meet) begin
+        responses_held = 0;
+        release_after_meet = 1'b0;
+      end
+
+      // a transfer whose address phase is in the response's own cycle replaces the idle one just driven
+      if (meet_delay == 0) begin
+        issue_meet_requests();
+        ahb_drive();
+      end
     end
     axi_bvalid <= response_active;
     axi_bresp <= response_active ? response_code_now : 2'(source.below(4));
     axi_bid <= 4'd0;
   endtask
 
+  task automatic issue_meet_requests();
+    while (meet_requests.size() != 0)
+      ahb_queue.push_back(meet_requests.pop_front());
+    meet_issue_edge = NEVER;
+  endtask
+
   task automatic start_response();
     response_active = 1'b1;
     response_bytes_now = response_bytes.pop_front();
     void'(response_due.pop_front());
     response_code_now = 2'b00;
-    if (error_every > 0 && source.below(error_every) == 0)
+    if (response_codes.size() != 0)
+      response_code_now = response_codes.pop_front();
+    else if (error_every > 0 && source.below(error_every) == 0)
       response_code_now = 2'b10;
   endtask
 
@@ -1589,7 +1655,7 @@
   endfunction
 
   task automatic trigger_pin();
-    while (cycle - ctrl_changed < 6)
+    while (cycle - ctrl_changed < 6 || restart_busy)
       @(negedge clk);
     trigger_request = 1'b1;
     @(negedge clk);
@@ -1622,7 +1688,8 @@
     if (!software_started) begin
       software_started = 1'b1;
       fork
-        consume_loop();
+        consume_loop(case_index);
+        restart_loop(case_index);
       join_none
     end
   endtask
@@ -1708,14 +1775,44 @@
   endtask
 
 
-  task automatic consume_loop();
-    forever begin
+  task automatic consume_loop(int number);
+    while (number == case_index) begin
       if (software_reads && !in_reset && buffer_size != 0)
         consume();
       wait_cycles(consume_every);
     end
   endtask
 
+  // software restarts a writer that an error stopped, once the memory has answered every burst
+  task automatic restart_loop(int number);
+    while (number == case_index) begin
+      wait_cycles(consume_every);
+      if (number == case_index && restart_after_error && !in_reset && software_ctrl[CTRL_WRITER_EN] &&
+          !ctrl[CTRL_WRITER_EN] && writer_answered() && !trigger_request)
+        restart_writer();
+    end
+  endtask
+
+  // no burst is outstanding or can still be decided under an earlier WRITER_EN
+  function automatic bit writer_answered();
+    return outstanding == 0 && !response_active && response_due.size() == 0 && burst_beats.size() == 0 &&
+           !axi_awvalid && !writer_reference.stopping() && writer_reference.after_error(cycle) < 0 &&
+           fill_reference.settled();
+  endfunction
+
+  task automatic restart_writer();
+    logic [31:0] value;
+    restart_busy = 1'b1;
+    reg_read(REG_WR_PTR, value);
+    if (buffer_size != 0)
+      expect_value("WR_PTR with every burst answered", value, 32'(issue_ptr));
+    reg_check(REG_AXI_ERR_COUNT);
+    reg_check(REG_CTRL);
+    reg_write(REG_CTRL, 32'(software_ctrl | 3'b100));
+    restarts++;
+    restart_busy = 1'b0;
+  endtask
+
   // the first access after reset: a top register, a tile register read, a tile register write, or the fill level
   task automatic reset_with_access(int length, int first);
     @(negedge clk);
@@ -1732,6 +1829,11 @@
       void'(ahb_push(1'b1, REG_RD_PTR, 32'h20, 3'd2, 1'b1));
       void'(ahb_push(1'b1, REG_IRQ_ENABLE, 32'h8, 3'd2, 1'b1));
       void'(ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1));
+    end else if (first == 4) begin
+      void'(ahb_push(1'b0, REG_CTRL, '0, 3'd2, 1'b1));
+      void'(ahb_push(1'b0, REG_AXI_ERR_COUNT, '0, 3'd2, 1'b1));
+      void'(ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1));
+      void'(ahb_push(1'b0, REG_WR_PTR, '0, 3'd2, 1'b1));
     end else if (first == 2) begin
       void'(ahb_push(1'b1, tile_address(6, 1), 32'h76543210, 3'd2, 1'b1));
       void'(ahb_push(1'b1, tile_address(1, CFG_TILE_CTRL), 32'h1, 3'd2, 1'b1));
@@ -2586,6 +2688,635 @@
                    "BUF_SIZE write meets WR_PTR", "reached by WR_PTR"});
   endtask
 
+  // write errors
+  task automatic require_writer_hits(string names [$]);
+    foreach (writer_reference.hits[name])
+      $display("  %s: %0d", name, writer_reference.hits[name]);
+    foreach (names[i])
+      if (writer_reference.count(names[i]) == 0)
+        fail({"never reached: ", names[i]});
+  endtask
+
+  function automatic void meet_reads(logic [15:0] address, int count);
+    repeat (count)
+      meet_requests.push_back(new_request(1'b0, address, '0, 3'd2, 1'b1));
+  endfunction
+
+  // the memory answers the oldest held burst with code, and the queued transfers start delay cycles after it
+  task automatic answer(logic [1:0] code, int delay);
+    response_codes.push_front(code);
+    meet_response(delay);
+  endtask
+
+  // the queued transfers start first, and the response follows lead cycles later
+  task automatic answer_after(logic [1:0] code, int lead);
+    int guard = 0;
+    response_codes.push_front(code);
+    meet_lead = lead;
+    meet_armed = 1'b1;
+    while ((meet_armed || lead_response_edge != NEVER) && guard < 200) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= 200)
+      fail("held response never sent");
+    meet_lead = 0;
+    ahb_wait(ahb_next_tag - 1);
+    wait_cycles(6);
+  endtask
+
+  // exactly count bursts wait for their responses, with all their data sent and no address pending
+  task automatic wait_outstanding(int count);
+    int guard = 0;
+    while ((outstanding != count || response_due.size() != count || burst_beats.size() != 0 || response_active ||
+            axi_awvalid || cycle - last_aw_cycle < 8 || !fill_reference.settled()) && guard < 3000) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= 3000)
+      fail($sformatf("%0d bursts outstanding, %0d expected", outstanding, count));
+  endtask
+
+  task automatic wait_answered();
+    int guard = 0;
+    while (!writer_answered() && guard < 3000) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= 3000)
+      fail("bursts still without a response");
+  endtask
+
+  // a fresh buffer at offset 0 whose read pointer leaves room for bursts of 16 records, less one record
+  task automatic room_for(int bursts);
+    reg_write(REG_BUF_SIZE, 32'd8192);
+    reg_write(REG_RD_PTR, 32'(bursts * BUFFER_ALIGN));
+  endtask
+
+  // WR_PTR holds every decided burst, and the writer leaves the waiting records alone once room is freed
+  task automatic check_stopped(output logic [31:0] write_offset);
+    logic [31:0] value;
+    int rises;
+    reg_read(REG_WR_PTR, write_offset);
+    expect_value("WR_PTR after the stop", write_offset, 32'(issue_ptr));
+    reg_check(REG_CTRL);
+    reg_check(REG_AXI_ERR_COUNT);
+    reg_check(REG_IRQ_STATUS);
+    rises = aw_rises;
+    reg_write(REG_RD_PTR, write_offset);
+    wait_cycles(60);
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_FIFO_EMPTY] !== 1'b0)
+      fail("no record waits in the FIFO after the stop");
+    if (aw_rises != rises)
+      fail($sformatf("%0d bursts after the stop", aw_rises - rises));
+  endtask
+
+  // software sets WRITER_EN again, and the next burst starts at WR_PTR
+  task automatic restart_checked(logic [31:0] write_offset);
+    int bursts = bursts_total;
+    int guard = 0;
+    reg_write(REG_CTRL, 32'(software_ctrl | 3'b100));
+    restarts++;
+    while (bursts_total == bursts && guard < 200) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= 200)
+      fail("no burst after the restart");
+    else if (last_burst_address !== buffer_base + 40'(write_offset))
+      fail($sformatf("first burst after the restart at %h, WR_PTR %h", last_burst_address, write_offset));
+  endtask
+
+  // software frees every record and waits for the snapshot
+  task automatic drain_all(int target);
+    software_reads = 1'b1;
+    wait_snapshots(target);
+    wait_quiet();
+    software_reads = 1'b0;
+    wait_cycles(2 * consume_every);
+  endtask
+
+  // an error response to the held burst at position. Reads of CTRL, IRQ_STATUS and AXI_ERR_COUNT follow it
+  // every other cycle in an order and phase that turn with the case, so that six cases read each register in
+  // every cycle from b+1 to b+10.
+  task automatic error_among(int held, int position, int turn);
+    logic [15:0] registers [3] = '{REG_CTRL, REG_IRQ_STATUS, REG_AXI_ERR_COUNT};
+    logic [31:0] write_offset;
+    int target = snapshots_checked + 1;
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    room_for((held < MAX_BURSTS) ? held : held + 2);
+    responses_held = MAX_BURSTS;
+    trigger_pin();
+    wait_outstanding(held);
+
+    // at four the writer waits for a response alone, with the whole snapshot in the FIFO
+    if (held == MAX_BURSTS)
+      wait_status(STATUS_IN_FLIGHT, 1'b0);
+    for (int i = 0; i < position; i++)
+      answer(2'b00, 1);
+    for (int j = 0; j < 5; j++)
+      meet_reads(registers[(j + turn) % 3], 1);
+    answer(2'b10, turn % 2);
+    responses_held = 0;
+    wait_answered();
+    check_stopped(write_offset);
+    restart_checked(write_offset);
+    drain_all(target);
+  endtask
+
+  task automatic run_writer_errors();
+    int cases = 0;
+    restart_after_error = 1'b0;
+    software_reads = 1'b0;
+    consume_every = 20;
+    start(8192);
+    source.set_profile(0, TILES * LANES, 12, 2'd0);
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    snapshot_round(20);
+    drain_all(1);
+
+    // first, middle and last of one to four outstanding bursts
+    for (int held = 1; held <= MAX_BURSTS; held++) begin
+      int places [$] = '{0, held / 2, held - 1};
+      int tried [$];
+      foreach (places[i]) begin
+        if (places[i] inside {tried})
+          continue;
+        tried.push_back(places[i]);
+        error_among(held, places[i], cases);
+        cases++;
+      end
+    end
+    // room freed by an RD_PTR write whose hold ends just before b+3, where the writer may still decide, and
+    // just before b+4, where it may not
+    for (int lead = 3; lead >= 2; lead--) begin
+      logic [31:0] write_offset;
+      int target = snapshots_checked + 1;
+      int rises;
+      room_for(1);
+      responses_held = MAX_BURSTS;
+      trigger_pin();
+      wait_outstanding(1);
+      wait_status(STATUS_IN_FLIGHT, 1'b0);
+      rises = aw_rises;
+      meet_push(REG_RD_PTR, 32'(fill_reference.write_offset));
+      answer_after(2'b10, lead);
+      if (aw_rises != rises + ((lead == 3) ? 1 : 0))
+        fail($sformatf("%0d bursts with the hold of an RD_PTR write ending at b+%0d", aw_rises - rises,
+                       5 - lead));
+      responses_held = 0;
+      wait_answered();
+      check_stopped(write_offset);
+      restart_checked(write_offset);
+      drain_all(target);
+    end
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    reg_check(REG_IRQ_STATUS);
+    check_counts();
+    require_writer_hits('{"decision after an error", "decision in cycle b+3"});
+    if (restarts == 0)
+      fail("the writer was never restarted");
+  endtask
+
+  task automatic run_writer_meet();
+    logic [31:0] write_offset;
+    int target;
+    restart_after_error = 1'b0;
+    software_reads = 1'b0;
+    consume_every = 20;
+    start(8192);
+    source.set_profile(0, TILES * LANES, 12, 2'd0);
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    snapshot_round(20);
+    drain_all(1);
+
+    // CTRL writes with their data phases in cycles b+1, b+2 and b+3, and one that sets TIMER_EN at b+2
+    for (int k = 0; k < 4; k++) begin
+      int phases [4] = '{1, 2, 3, 2};
+      logic [31:0] values [4] = '{32'h5, 32'h4, 32'h5, 32'h6};
+      target = snapshots_checked + 1;
+      if (values[k][CTRL_TIMER_EN])
+        reg_write(REG_INTERVAL, 32'hFFFFFFFF);
+      room_for(2);
+      responses_held = MAX_BURSTS;
+      trigger_pin();
+      wait_outstanding(2);
+      meet_push(REG_CTRL, values[k]);
+      meet_reads(REG_CTRL, 3);
+      answer(2'b10, phases[k] - 1);
+      responses_held = 0;
+      wait_answered();
+      reg_check(REG_CTRL);
+
+      // the timer never expires at this INTERVAL, so the bench may judge takes exactly again
+      if (values[k][CTRL_TIMER_EN]) begin
+        reg_write(REG_CTRL, 32'h1);
+        timer_mode = 1'b0;
+      end
+      if (!ctrl[CTRL_TRIG_EN])
+        reg_write(REG_CTRL, 32'(ctrl | 3'b001));
+      if (ctrl[CTRL_WRITER_EN]) begin
+        reg_write(REG_RD_PTR, fill_reference.write_offset);
+      end else begin
+        check_stopped(write_offset);
+        restart_checked(write_offset);
+      end
+      drain_all(target);
+    end
+
+    // errors to several outstanding bursts, with a restart between them that the later one overrules
+    target = snapshots_checked + 1;
+    room_for(7);
+    responses_held = MAX_BURSTS;
+    trigger_pin();
+    wait_outstanding(MAX_BURSTS);
+    meet_reads(REG_CTRL, 2);
+    answer(2'b10, 0);
+    reg_check(REG_CTRL);
+    reg_write(REG_CTRL, 32'h5);
+    wait_cycles(8);
+    meet_reads(REG_CTRL, 3);
+    meet_reads(REG_AXI_ERR_COUNT, 1);
+    answer(2'b10, 1);
+    reg_check(REG_CTRL);
+    answer(2'b00, 1);
+    meet_reads(REG_CTRL, 2);
+    answer(2'b10, 0);
+    responses_held = 0;
+    wait_answered();
+    check_stopped(write_offset);
+    restart_checked(write_offset);
+    drain_all(target);
+
+    // errors in consecutive cycles
+    target = snapshots_checked + 1;
+    room_for(3);
+    responses_held = MAX_BURSTS;
+    trigger_pin();
+    wait_outstanding(3);
+    response_codes = '{2'b10, 2'b10};
+    meet_reads(REG_AXI_ERR_COUNT, 3);
+    meet_reads(REG_CTRL, 1);
+    release_after_meet = 1'b1;
+    answer(2'b10, 1);
+    wait_answered();
+    check_stopped(write_offset);
+    restart_checked(write_offset);
+    drain_all(target);
+
+    // a write of 1 to AXI_ERR in cycles b+1, b+2 and b+3 with the bit set before, and at b+2 with it clear
+    for (int k = 0; k < 4; k++) begin
+      int phases [4] = '{1, 2, 3, 2};
+      target = snapshots_checked + 1;
+      if (k == 3)
+        reg_write(REG_IRQ_STATUS, 32'h4);
+      room_for(1);
+      responses_held = MAX_BURSTS;
+      trigger_pin();
+      wait_outstanding(1);
+      meet_push(REG_IRQ_STATUS, 32'h4);
+      meet_reads(REG_IRQ_STATUS, 3);
+      answer(2'b10, phases[k] - 1);
+      responses_held = 0;
+      wait_answered();
+      reg_check(REG_IRQ_STATUS);
+      check_stopped(write_offset);
+      restart_checked(write_offset);
+      drain_all(target);
+    end
+    if (irq !== 1'b1)
+      fail("irq low with IRQ_STATUS.AXI_ERR set and enabled");
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    check_counts();
+    require_writer_hits('{"CTRL write in cycle b+1", "CTRL write in cycle b+2", "CTRL write in cycle b+3",
+                          "AXI_ERR clear in cycle b+1 while set", "AXI_ERR clear in cycle b+2 while set",
+                          "AXI_ERR clear in cycle b+2", "AXI_ERR clear in cycle b+3 while set",
+                          "AXI_ERR set and cleared at one edge", "error overrules a restart",
+                          "error with the writer stopped"});
+  endtask
+
+  // an error in the drain of a snapshot that then waits in flight behind a full FIFO
+  task automatic run_writer_drain();
+    logic [31:0] value;
+    logic [31:0] skipped;
+    int take;
+    int restart_edge;
+    int skips = 3;
+    restart_after_error = 1'b0;
+    consume_every = 20;
+    start(8192);
+    source.set_profile(0, TILES * LANES, 12, 2'd0);
+    reg_write(REG_IRQ_ENABLE, 32'h6);
+    snapshot_round(20);
+    wait_quiet();
+
+    // four bursts held, the rest of the snapshot waits in the FIFO
+    responses_held = MAX_BURSTS;
+    trigger_pin();
+    wait_outstanding(MAX_BURSTS);
+    wait_status(STATUS_IN_FLIGHT, 1'b0);
+
+    // the next take fills the FIFO, and the held bursts are answered with an error during its drain
+    trigger_pin();
+    take = last_trigger_cycle;
+    wait_cycles(40);
+    response_codes = '{2'b10};
+    responses_held = 0;
+    wait_answered();
+    reg_check(REG_CTRL);
+    wait_cycles(400);
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_IN_FLIGHT] !== 1'b1 || value[STATUS_FIFO_FULL] !== 1'b1)
+      fail($sformatf("STATUS %h with the writer stopped and the FIFO full", value));
+    reg_read(REG_LAST_DRAIN, value);
+    expect_value("LAST_DRAIN before the stopped snapshot completes", value, DRAIN_CYCLES);
+
+    // triggers meanwhile are skipped and counted
+    reg_read(REG_SKIP_COUNT, skipped);
+    repeat (skips) begin
+      trigger_pin();
+      wait_cycles(60);
+    end
+    reg_read(REG_SKIP_COUNT, value);
+    if (value != skipped + 32'(skips))
+      fail($sformatf("SKIP_COUNT %0d after %0d triggers in the wait, %0d before", value, skips, skipped));
+    reg_check(REG_IRQ_STATUS);
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_IN_FLIGHT] !== 1'b1 || value[STATUS_FIFO_FULL] !== 1'b1)
+      fail($sformatf("STATUS %h after the skipped triggers", value));
+
+    // the restart lets the snapshot complete, and its drain includes the wait
+    restart_edge = cycle + 1;
+    reg_write(REG_CTRL, 32'h5);
+    wait_snapshots(snapshots_checked + 2);
+    wait_status(STATUS_IN_FLIGHT, 1'b0);
+    reg_read(REG_LAST_DRAIN, value);
+    if (int'(value) < restart_edge - take - 20 || int'(value) > cycle - take)
+      fail($sformatf("LAST_DRAIN %0d, the take in cycle %0d and the restart at edge %0d", value, take, restart_edge));
+    if (value <= DRAIN_LIMIT)
+      fail($sformatf("LAST_DRAIN %0d does not include the wait", value));
+
+    // the next snapshot reports the skipped triggers
+    snapshot_round(20);
+    wait_quiet();
+    check_counts();
+    reg_read(REG_SKIP_COUNT, value);
+    if (value != skipped + 32'(skips))
+      fail($sformatf("SKIP_COUNT %0d at the end, %0d expected", value, skipped + skips));
+    reg_check(REG_IRQ_STATUS);
+  endtask
+
+  // restarts early, after the memory has answered, and after a long wait, with the buffer wrapping
+  task automatic run_writer_restart();
+    logic [31:0] write_offset;
+    logic [31:0] value;
+    restart_after_error = 1'b0;
+    consume_every = 25;
+    start(2048);
+    source.set_profile(0, TILES * LANES, 12, 2'd0);
+    snapshot_round(20);
+    wait_quiet();
+    for (int n = 0; n < 6; n++) begin
+      int target = snapshots_checked + 1;
+      int guard = 0;
+      repeat (1 + source.below((n % 3 == 1) ? 2 : 6))
+        response_codes.push_back(2'b00);
+      response_codes.push_back(2'b10);
+      b_delay = (n % 2 == 0) ? 0 : 8;
+      trigger_pin();
+      while (ctrl[CTRL_WRITER_EN] && guard < 3000) begin
+        @(negedge clk);
+        guard++;
+      end
+      if (guard >= 3000)
+        fail("the error never stopped the writer");
+      case (n % 3)
+        0: begin
+          reg_check(REG_CTRL);
+          reg_write(REG_CTRL, 32'h5);
+          restarts++;
+        end
+        1: begin
+          software_reads = 1'b0;
+          wait_answered();
+          wait_cycles(consume_every);
+
+          // FILL_LEVEL, RD_PTR and FILL work as usual while the writer is stopped
+          reg_write(REG_FILL_LEVEL, (fill_reference.unread() != 0) ? fill_reference.unread() : 32'd32);
+          reg_write(REG_IRQ_ENABLE, 32'h8);
+          wait_cycles(4);
+          reg_check(REG_IRQ_STATUS);
+          check_stopped(write_offset);
+          reg_write(REG_IRQ_STATUS, 32'h8);
+          reg_check(REG_IRQ_STATUS);
+          reg_write(REG_FILL_LEVEL, 32'h0);
+          reg_write(REG_IRQ_ENABLE, 32'h0);
+          restart_checked(write_offset);
+          software_reads = 1'b1;
+        end
+        default: begin
+          wait_cycles(600);
+          reg_write(REG_IRQ_STATUS, 32'h4);
+          reg_check(REG_IRQ_STATUS);
+          reg_read(REG_WR_PTR, write_offset);
+          expect_value("WR_PTR after a long stop", write_offset, 32'(issue_ptr));
+          restart_checked(write_offset);
+        end
+      endcase
+      wait_snapshots(target);
+      wait_quiet();
+      wait_cycles(40);
+      reg_read(REG_WR_PTR, value);
+      expect_value("WR_PTR with every burst answered", value, 32'(issue_ptr));
+      reg_check(REG_CTRL);
+      reg_check(REG_AXI_ERR_COUNT);
+    end
+    b_delay = 0;
+    check_counts();
+  endtask
+
+  // software holds its own transfers, so that the first one after the time reference reset is the bench's
+  task automatic tref_reset_alone();
+    bit reads = software_reads;
+    bit restart = restart_after_error;
+    int guard = 0;
+    software_reads = 1'b0;
+    restart_after_error = 1'b0;
+    while ((ahb_queue.size() != 0 || address_valid || data_valid || restart_busy) && guard < 2000) begin
+      @(negedge clk);
+      guard++;
+    end
+    tref_reset_with_access();
+    reg_check(REG_CTRL);
+    software_reads = reads;
+    restart_after_error = restart;
+  endtask
+
+  // rst_n while the writer is stopped, rst_n just after an error response, and tref_rst_n around stops
+  task automatic run_writer_resets();
+    logic [31:0] value;
+    restart_after_error = 1'b0;
+    consume_every = 20;
+    start(8192);
+    source.set_profile(0, TILES * LANES, 12, 2'd0);
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    snapshot_round(20);
+    wait_quiet();
+
+    // records wait behind a stopped writer with no burst outstanding
+    responses_held = MAX_BURSTS;
+    trigger_pin();
+    wait_outstanding(MAX_BURSTS);
+    response_codes = '{2'b10};
+    responses_held = 0;
+    wait_answered();
+    reg_read(REG_STATUS, value);
+    if (value[STATUS_FIFO_EMPTY] !== 1'b0)
+      fail("no record waits in the FIFO before the reset");
+    reset_with_access(8, 4);
+    reg_check(REG_STATUS);
+    check_counts();
+    start(8192);
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    snapshot_round(20);
+    wait_quiet();
+
+    // an error response to the last outstanding burst, with rst_n low from the next cycle
+    software_reads = 1'b0;
+    room_for(1);
+    responses_held = MAX_BURSTS;
+    trigger_pin();
+    wait_outstanding(1);
+    reset_after_response = 8;
+    answer(2'b10, 1);
+    if (!in_reset)
+      fail("rst_n not applied after the response");
+    void'(ahb_push(1'b0, REG_CTRL, '0, 3'd2, 1'b1));
+    void'(ahb_push(1'b0, REG_AXI_ERR_COUNT, '0, 3'd2, 1'b1));
+    void'(ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1));
+    while (in_reset)
+      @(negedge clk);
+    if (address_start != release_edge)
+      fail($sformatf("first transfer after reset started in cycle %0d, reset ended at edge %0d", address_start,
+                     release_edge));
+    ahb_wait(ahb_next_tag - 1);
+    reg_check(REG_WR_PTR);
+    reg_check(REG_STATUS);
+    responses_held = 0;
+    software_reads = 1'b1;
+    start(8192);
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    snapshot_round(20);
+    wait_quiet();
+
+    // tref_rst_n in traffic with errors, and while an error holds the writer stopped
+    restart_after_error = 1'b1;
+    error_every = 5;
+    b_delay = 4;
+    running = 1'b1;
+    fork
+      trigger_loop(300);
+    join_none
+    for (int n = 0; n < 4; n++) begin
+      int guard = 0;
+      wait_cycles(100 + source.below(200));
+      tref_reset_alone();
+      if (n % 2 == 1) begin
+        restart_after_error = 1'b0;
+        while (ctrl[CTRL_WRITER_EN] && guard < 3000) begin
+          @(negedge clk);
+          guard++;
+        end
+        if (guard >= 3000)
+          fail("no error stopped the writer");
+        wait_cycles(source.below(20));
+        tref_reset_alone();
+        reg_check(REG_CTRL);
+        reg_check(REG_AXI_ERR_COUNT);
+        reg_check(REG_IRQ_STATUS);
+        restart_after_error = 1'b1;
+      end
+    end
+    running = 1'b0;
+    error_every = 0;
+    wait_cycles(400);
+    wait_quiet();
+    check_counts();
+    reg_check(REG_CTRL);
+    reg_check(REG_AXI_ERR_COUNT);
+    if (restarts == 0)
+      fail("the writer was never restarted");
+  endtask
+
+  // a writer case, alone or in the sequence
+  task automatic run_case(string name);
+    int first_cycle = cycle;
+    int first_errors = errors;
+    int first_reads = ahb_reads_checked;
+    int first_bursts = bursts_total;
+    $display("case %s starts at cycle %0d", name, cycle);
+    case (name)
+      "writer_errors": run_writer_errors();
+      "writer_meet": run_writer_meet();
+      "writer_drain": run_writer_drain();
+      "writer_restart": run_writer_restart();
+      default: run_writer_resets();
+    endcase
+    wait_cycles(10);
+    if (snapshots_checked == 0)
+      fail({"no snapshot checked in ", name});
+    $display("case %s ends at cycle %0d: %0d snapshots, %0d records, %0d register reads, %0d bursts, %0d cycles, %s",
+             name, cycle, snapshots_checked, records_written, ahb_reads_checked - first_reads,
+             bursts_total - first_bursts, cycle - first_cycle,
+             (errors == first_errors) ? "passed" : $sformatf("%0d errors", errors - first_errors));
+  endtask
+
+  // rst_n and tref_rst_n as at power-up, with the run's settings and stimulus stream, so that the next case
+  // starts as it would in a run of its own
+  task automatic fresh_start();
+    int quiet = 0;
+    int guard = 0;
+
+    // software stops and its last transfers complete
+    software_reads = 1'b0;
+    restart_after_error = 1'b0;
+    running = 1'b0;
+    while (quiet < 4 && guard < 2000) begin
+      @(negedge clk);
+      quiet = (ahb_queue.size() == 0 && !address_valid && !data_valid && !restart_busy) ? quiet + 1 : 0;
+      guard++;
+    end
+    if (guard >= 2000)
+      fail("transfers still pending before the reset");
+    case_index++;
+
+    // rst_n is held for 12 edges, and the settings and stream start after the first of them. The case then
+    // sees the stream that a run sees from power-up, whose reset lasts 11 edges.
+    reset_hold = 12;
+    while (!in_reset)
+      @(negedge clk);
+    set_tref_reset(1'b1);
+    run_settings();
+    fork
+      begin
+        #(4.3 * tref_period_ns);
+        set_tref_reset(1'b0);
+      end
+    join_none
+    while (in_reset)
+      @(negedge clk);
+  endtask
+
+  task automatic run_writer();
+    string names [$] = '{"writer_errors", "writer_meet", "writer_drain", "writer_restart", "writer_resets"};
+    foreach (names[i]) begin
+      if (i > 0)
+        fresh_start();
+      run_case(names[i]);
+    end
+  endtask
+
   initial begin
     @(negedge clk);
     while (in_reset)
@@ -2602,6 +3333,8 @@
       "registers": run_registers();
       "fill": run_fill();
       "fill_meet": run_fill_meet();
+      "writer": run_writer();
+      "writer_errors", "writer_meet", "writer_drain", "writer_restart", "writer_resets": run_case(test_name);
       default: fail({"unknown test ", test_name});
     endcase
     wait_cycles(10);
