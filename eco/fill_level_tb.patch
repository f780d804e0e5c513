diff -ruN a/model/pmu_ref_pkg.sv b/model/pmu_ref_pkg.sv
--- a/model/pmu_ref_pkg.sv
+++ b/model/pmu_ref_pkg.sv
@@ -21,6 +21,7 @@
   localparam int MAX_BURSTS = 4;
   localparam int MAX_BURST_BEATS = 16;
   localparam int TILE_READ_WAITS = 6;
+  localparam int RESPONSE_TO_WR_PTR = 3;
 
   // top registers
   localparam logic [15:0] REG_ID = 16'h000;
@@ -41,6 +42,7 @@
   localparam logic [15:0] REG_TIME_LO = 16'h03C;
   localparam logic [15:0] REG_TIME_HI = 16'h040;
   localparam logic [15:0] REG_AXI_ERR_COUNT = 16'h044;
+  localparam logic [15:0] REG_FILL_LEVEL = 16'h048;
   localparam logic [15:0] TILE_WINDOW = 16'h1000;
 
   localparam logic [31:0] ID_VALUE = 32'h504D5501;
@@ -59,6 +61,7 @@
   localparam int IRQ_SNAPSHOT = 0;
   localparam int IRQ_SKIP = 1;
   localparam int IRQ_AXI_ERR = 2;
+  localparam int IRQ_FILL = 3;
 
   // tile registers
   localparam int CFG_LANE_SEL = 0;
@@ -266,4 +269,203 @@
     endfunction
   endclass
 
+  // unread bytes in the memory buffer, modulo 2^32
+  function automatic logic [31:0] unread_bytes(logic [31:0] write_offset, logic [31:0] read_offset, logic [31:0] size);
+    if (read_offset <= write_offset)
+      return write_offset - read_offset;
+    return write_offset - read_offset + size;
+  endfunction
+
+  // buffer pointers, FILL_LEVEL, IRQ_STATUS.FILL, IRQ_ENABLE and irq, stepped at every clk edge
+  class fill_model;
+    logic [31:0] write_offset;
+    logic [31:0] read_offset;
+    logic [31:0] size;
+    logic [31:0] level;
+    logic [3:0] enable;
+    bit fill;
+    int size_write_cycle;
+    int read_clear_edge;
+    int advance_edge [$];
+    int advance_bytes [$];
+    int advance_rise [$];
+
+    // recent cycles, newest first
+    logic [31:0] unread_before [3];
+    bit read_write_before [2];
+    bit size_write_before [2];
+    logic [31:0] level_before;
+    bit write_moved [3];
+    bit read_moved [3];
+
+    int hits [string];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      write_offset = '0;
+      read_offset = '0;
+      size = '0;
+      level = '0;
+      enable = '0;
+      fill = 1'b0;
+      size_write_cycle = -(1 << 30);
+      read_clear_edge = -(1 << 30);
+      advance_edge.delete();
+      advance_bytes.delete();
+      advance_rise.delete();
+      unread_before = '{default: '0};
+      read_write_before = '{default: 1'b0};
+      size_write_before = '{default: 1'b0};
+      level_before = '0;
+      write_moved = '{default: 1'b0};
+      read_moved = '{default: 1'b0};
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
+    function logic [31:0] unread();
+      return unread_bytes(write_offset, read_offset, size);
+    endfunction
+
+    function bit settled();
+      return advance_edge.size() == 0;
+    endfunction
+
+    // edge e ends cycle e-1, which may hold the data phase of a top register write and a write
+    // response to the burst whose awvalid rose at edge rise. others gives IRQ_STATUS bits 2:0 of
+    // cycle e-1 as 0, 1 or 2 for unknown. returns irq of cycle e the same way.
+    function int step(int e, bit write, logic [15:0] address, logic [31:0] data, bit response, int bytes, int rise,
+                      int others [3]);
+      logic [31:0] unread_now = unread();
+      bit read_write = write && address == REG_RD_PTR;
+      bit size_write = write && address == REG_BUF_SIZE;
+      bit clear = write && address == REG_IRQ_STATUS && data[IRQ_FILL];
+      logic [31:0] level_now = level;
+      logic [31:0] write_before_edge = write_offset;
+      logic [31:0] read_before_edge = read_offset;
+      bit was_fill = fill;
+      bit any_set = 1'b0;
+      bit any_unknown = 1'b0;
+      bit pointer_written = read_write_before[0] || read_write_before[1] || size_write_before[0] ||
+                            size_write_before[1];
+      bit set;
+      bit advanced = 1'b0;
+      bit dropped = 1'b0;
+      string cause = "";
+
+      // irq of cycle e from IRQ_STATUS and IRQ_ENABLE of cycle e-1
+      if (fill && enable[IRQ_FILL])
+        any_set = 1'b1;
+      for (int b = 0; b < 3; b++)
+        if (enable[b] && others[b] == 1)
+          any_set = 1'b1;
+        else if (enable[b] && others[b] != 0)
+          any_unknown = 1'b1;
+
+      // U(e-3) against L(e-1), skipping the two comparisons with an old RD_PTR or BUF_SIZE
+      set = level != 0 && size != 0 && unread_before[1] >= level && !pointer_written;
+      if (set && !(level_before != 0 && unread_before[2] >= level_before)) begin
+        if (level != level_before)
+          cause = "FILL_LEVEL";
+        else if (write_moved[2] && !read_moved[2])
+          cause = "WR_PTR";
+        else if (read_moved[2])
+          cause = "RD_PTR";
+        else
+          cause = "other";
+        hit({"reached by ", cause});
+      end
+      fill = set || (fill && !clear);
+
+      // cases where requests meet, and the level's special values
+      if (clear && set && !was_fill && cause != "")
+        hit({"clear meets a rise by ", cause});
+      if (clear && set && was_fill)
+        hit("clear at or above the level");
+      if (clear && read_write_before[0])
+        read_clear_edge = e;
+      if (e == read_clear_edge + 2)
+        hit(fill ? "clear after an RD_PTR write, set again" : "clear after an RD_PTR write");
+      if (level == 0 && unread_before[1] != 0 && size != 0)
+        hit("level 0 with unread records");
+      if (size != 0 && level > size - 32 && unread_before[1] == size - 32)
+        hit("level above BUF_SIZE - 32 with a full buffer");
+      if (size == 0 && level != 0 && unread_before[1] >= level && !pointer_written)
+        hit("BUF_SIZE 0 with U at or above the level");
+      if (was_fill && !clear && level == 0)
+        hit("FILL kept at level 0");
+      if (was_fill && !clear && size == 0)
+        hit("FILL kept at BUF_SIZE 0");
+
+      // writes take effect at the edge that ends their data phase
+      if (write)
+        case (address)
+          REG_FILL_LEVEL: level = data & ~32'h1F;
+          REG_IRQ_ENABLE: enable = data[3:0];
+          REG_RD_PTR: read_offset = data & ~32'h1F;
+          REG_BUF_SIZE: begin
+            size = data & ~32'h1FF;
+            write_offset = '0;
+            read_offset = '0;
+            size_write_cycle = e - 1;
+          end
+          default: ;
+        endcase
+
+      // a response reaches WR_PTR unless a BUF_SIZE write came after its burst's awvalid rose
+      while (advance_edge.size() != 0 && advance_edge[0] <= e) begin
+        if (size_write_cycle >= advance_rise[0] - 1) begin
+          dropped = 1'b1;
+        end else begin
+          advanced = 1'b1;
+          write_offset += 32'(advance_bytes[0]);
+          if (size != 0)
+            write_offset %= size;
+        end
+        void'(advance_edge.pop_front());
+        void'(advance_bytes.pop_front());
+        void'(advance_rise.pop_front());
+      end
+      if (response) begin
+        advance_edge.push_back(e - 1 + RESPONSE_TO_WR_PTR);
+        advance_bytes.push_back(bytes);
+        advance_rise.push_back(rise);
+      end
+      if (advanced && read_write)
+        hit("RD_PTR write meets WR_PTR");
+      if (advanced && write && address == REG_FILL_LEVEL)
+        hit("FILL_LEVEL write meets WR_PTR");
+      if (dropped && size_write)
+        hit("BUF_SIZE write meets WR_PTR");
+
+      // shifted one element at a time, because Verilator fills a pattern that reads its own target in place
+      for (int i = 2; i > 0; i--) begin
+        unread_before[i] = unread_before[i - 1];
+        write_moved[i] = write_moved[i - 1];
+        read_moved[i] = read_moved[i - 1];
+      end
+      unread_before[0] = unread_now;
+      write_moved[0] = write_offset != write_before_edge;
+      read_moved[0] = read_offset != read_before_edge;
+      read_write_before[1] = read_write_before[0];
+      read_write_before[0] = read_write;
+      size_write_before[1] = size_write_before[0];
+      size_write_before[0] = size_write;
+      level_before = level_now;
+      return any_set ? 1 : (any_unknown ? 2 : 0);
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/pmu_top_tb.sv b/tb/pmu_top_tb.sv
--- a/tb/pmu_top_tb.sv
+++ b/tb/pmu_top_tb.sv
@@ -274,7 +274,6 @@
   bit software_reads;
   bit software_started;
   int consume_every;
-  logic irq_seen;
   int last_take;
   int last_trigger_cycle;
   bit trigger_request;
@@ -310,8 +309,7 @@
   logic [2:0] ctrl;
   int ctrl_changed;
   logic [31:0] interval;
-  logic [2:0] irq_enable;
-  int irq_enable_changed;
+  logic [3:0] irq_enable;
   int irq_cleared [3];
   int axi_error_edges [$];
   int axi_error_count;
@@ -320,8 +318,32 @@
   int rd_ptr;
   int issue_ptr;
   int acked_ptr;
-  int acked_cycle [$];
-  int acked_value [$];
+
+  // fill level model, its inputs at this edge and the values it gives each cycle
+  fill_model fill_reference;
+  bit edge_write;
+  logic [15:0] edge_address;
+  logic [31:0] edge_data;
+  bit edge_response;
+  int edge_bytes;
+  int edge_rise;
+  int burst_rise [$];
+  int aw_rise_edge;
+  int irq_expected [1024];
+  bit fill_seen [1024];
+  logic [31:0] level_seen [1024];
+  logic [31:0] write_offset_seen [1024];
+  int read_wait_cycle;
+  int resets_with_fill;
+  int tref_resets_with_fill;
+
+  // a held write response and the transfers timed against it
+  int responses_held;
+  bit meet_armed;
+  int meet_delay;
+  int meet_issue_edge;
+  int meet_response_cycle;
+  int error_data_start;
 
   // ahb master
   typedef struct {
@@ -339,6 +361,7 @@
 
   ahb_request_t ahb_queue [$];
   ahb_request_t address_phase;
+  ahb_request_t meet_requests [$];
   ahb_request_t data_phase;
   bit address_valid;
   bit data_valid;
@@ -449,6 +472,12 @@
     software_reads = 1'b1;
     software_started = 1'b0;
     consume_every = 60;
+    fill_reference = new();
+    for (int i = 0; i < 1024; i++)
+      irq_expected[i] = EITHER;
+    resets_with_fill = 0;
+    tref_resets_with_fill = 0;
+    responses_held = 0;
     reset_bench();
     #(4.3 * tref_period_ns);
     set_tref_reset(1'b0);
@@ -483,8 +512,7 @@
     ctrl = 3'b000;
     ctrl_changed = cycle;
     interval = '0;
-    irq_enable = 3'b000;
-    irq_enable_changed = cycle;
+    irq_enable = 4'b0000;
     for (int b = 0; b < 3; b++)
       irq_cleared[b] = cycle;
     axi_error_edges.delete();
@@ -496,10 +524,10 @@
     rd_ptr_changed = -NEVER;
     issue_ptr = 0;
     acked_ptr = 0;
-    acked_cycle.delete();
-    acked_value.delete();
-    acked_cycle.push_back(cycle);
-    acked_value.push_back(0);
+    burst_rise.delete();
+    meet_requests.delete();
+    meet_armed = 1'b0;
+    meet_issue_edge = NEVER;
     ahb_queue.delete();
     address_valid = 1'b0;
     data_valid = 1'b0;
@@ -534,13 +562,21 @@
     track_reset();
     note_decisions();
     check_reset_outputs();
+    edge_write = 1'b0;
+    edge_response = 1'b0;
     if (!in_reset) begin
       ahb_sample();
       axi_sample();
-      check_irq();
     end
+    check_irq();
+    step_fill();
     drive_reset();
     if (!in_reset) begin
+      if (cycle == meet_issue_edge) begin
+        while (meet_requests.size() != 0)
+          ahb_queue.push_back(meet_requests.pop_front());
+        meet_issue_edge = NEVER;
+      end
       ahb_drive();
       axi_drive();
     end else begin
@@ -567,7 +603,6 @@
       release_edge = cycle;
       in_reset = 1'b0;
       ctrl_changed = cycle;
-      irq_enable_changed = cycle;
     end
   endtask
 
@@ -732,6 +767,8 @@
                          data_phase.address));
         if (!narrow && ahb_hresp)
           fail($sformatf("ERROR response to %h", data_phase.address));
+        if (narrow)
+          error_data_start = data_start;
         complete_transfer();
         data_valid = 1'b0;
         error_first = 1'b0;
@@ -803,6 +840,7 @@
     int complete = cycle;
     int waits = cycle - 1 - data_start;
     request_start = request.start;
+    read_wait_cycle = data_start;
     if (request.size == 3'd2 && !tile_window(request.address) && request.address <= REG_AXI_ERR_COUNT &&
         waits != (request.write ? 0 : 1))
       fail($sformatf("%0d wait states on %s of %h", waits, request.write ? "a write" : "a read", request.address));
@@ -825,6 +863,9 @@
       quiet_until[t] = complete + 2;
       return;
     end
+    edge_write = 1'b1;
+    edge_address = address;
+    edge_data = data;
     case (address)
       REG_CTRL: begin
         ctrl = data[2:0];
@@ -843,10 +884,7 @@
         for (int b = 0; b < 3; b++)
           if (data[b])
             irq_cleared[b] = complete;
-      REG_IRQ_ENABLE: begin
-        irq_enable = data[2:0];
-        irq_enable_changed = complete;
-      end
+      REG_IRQ_ENABLE: irq_enable = data[3:0];
       REG_BUF_BASE_LO: buffer_base[31:9] = data[31:9];
       REG_BUF_BASE_HI: buffer_base[39:32] = data[7:0];
       REG_BUF_SIZE: begin
@@ -855,9 +893,6 @@
         rd_ptr_changed = complete;
         rd_ptr = 0;
         issue_ptr = 0;
-        acked_ptr = 0;
-        acked_cycle.push_back(complete);
-        acked_value.push_back(0);
       end
       REG_RD_PTR: begin
         rd_ptr_before = rd_ptr;
@@ -926,17 +961,8 @@
         if (takes_identified == 0 && most == 0 && value != 0)
           fail($sformatf("LAST_DRAIN read %0d before any snapshot", value));
       end
-      REG_WR_PTR: begin
-        bit seen = 1'b0;
-        for (int i = 0; i < acked_cycle.size(); i++)
-          if (acked_value[i] == int'(value) && (i + 1 == acked_cycle.size() || acked_cycle[i + 1] >= request_start - 1))
-            seen = 1'b1;
-        if (!seen) begin
-          fail($sformatf("WR_PTR read %h, acknowledged %h, address phase in cycle %0d", value, acked_ptr, request_start));
-          for (int i = 0; i < acked_cycle.size(); i++)
-            $display("  acknowledged %h at edge %0d", acked_value[i], acked_cycle[i]);
-        end
-      end
+      REG_WR_PTR: expect_value("WR_PTR", value, write_offset_seen[read_wait_cycle % 1024]);
+      REG_FILL_LEVEL: expect_value("FILL_LEVEL", value, level_seen[read_wait_cycle % 1024]);
       REG_TIME_LO: begin
         longint low;
         longint high;
@@ -1080,50 +1106,75 @@
     return cycle - last_w_cycle > 300;
   endfunction
 
+  // IRQ_STATUS bits 2:0 in cycle at, as seen by an access whose address phase was in cycle start
+  function automatic int status_estimate(int b, int start, int at);
+    int value = EITHER;
+    if (irq_cleared[b] > at)
+      return EITHER;
+    if (b == IRQ_AXI_ERR) begin
+      value = 0;
+      for (int i = 0; i < axi_error_edges.size(); i++) begin
+        if (axi_error_edges[i] > irq_cleared[b] - 3 && value == 0)
+          value = EITHER;
+        if (axi_error_edges[i] > irq_cleared[b] + 3 && axi_error_edges[i] < start - 3)
+          value = 1;
+      end
+    end else if (b == IRQ_SNAPSHOT) begin
+      if (quiescent() && (takes_identified == 0 || take_complete_edge < irq_cleared[b] - 3))
+        value = 0;
+      if (take_complete_edge != NEVER && take_cycle > irq_cleared[b] + 3 && take_complete_edge < start - 3)
+        value = 1;
+    end else begin
+      if (last_trigger_cycle < irq_cleared[b] - 3 && !timer_mode)
+        value = 0;
+      for (int i = 0; i < triggers.size(); i++)
+        if (triggers[i].cycle > irq_cleared[b] + 3 && triggers[i].cycle < start - 4 &&
+            ((i <= last_take && triggers[i].outcome == SKIP) || (i > last_take && sure_skip(i))))
+          value = 1;
+    end
+    return value;
+  endfunction
+
   task automatic check_irq_status(logic [31:0] value, int complete);
-    int snapshot_bit = EITHER;
-    int skip_bit = EITHER;
-    int error_bit = 0;
-    bit quiet = quiescent();
-    if (value[31:3] !== '0)
+    int at = read_wait_cycle;
+    if (value[31:4] !== '0)
       fail($sformatf("IRQ_STATUS read %h", value));
-    for (int i = 0; i < axi_error_edges.size(); i++) begin
-      if (axi_error_edges[i] > irq_cleared[IRQ_AXI_ERR] - 3 && error_bit == 0)
-        error_bit = EITHER;
-      if (axi_error_edges[i] > irq_cleared[IRQ_AXI_ERR] + 3 && axi_error_edges[i] < request_start - 3)
-        error_bit = 1;
-    end
-    if (quiet && (takes_identified == 0 || take_complete_edge < irq_cleared[IRQ_SNAPSHOT] - 3))
-      snapshot_bit = 0;
-    if (take_complete_edge != NEVER && take_cycle > irq_cleared[IRQ_SNAPSHOT] + 3 && take_complete_edge < request_start - 3)
-      snapshot_bit = 1;
-    if (last_trigger_cycle < irq_cleared[IRQ_SKIP] - 3 && !timer_mode)
-      skip_bit = 0;
-    for (int i = 0; i < triggers.size(); i++)
-      if (triggers[i].cycle > irq_cleared[IRQ_SKIP] + 3 && triggers[i].cycle < request_start - 4 &&
-          ((i <= last_take && triggers[i].outcome == SKIP) || (i > last_take && sure_skip(i))))
-        skip_bit = 1;
-    expect_bit("IRQ_STATUS.SNAPSHOT", value[IRQ_SNAPSHOT], snapshot_bit);
-    expect_bit("IRQ_STATUS.SKIP", value[IRQ_SKIP], skip_bit);
-    expect_bit("IRQ_STATUS.AXI_ERR", value[IRQ_AXI_ERR], error_bit);
-    if (cycle - irq_enable_changed > 3 && irq !== |(value[2:0] & irq_enable) && irq_seen !== |(value[2:0] & irq_enable))
-      fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, value, irq_enable));
+    expect_bit("IRQ_STATUS.SNAPSHOT", value[IRQ_SNAPSHOT], status_estimate(IRQ_SNAPSHOT, request_start, at));
+    expect_bit("IRQ_STATUS.SKIP", value[IRQ_SKIP], status_estimate(IRQ_SKIP, request_start, at));
+    expect_bit("IRQ_STATUS.AXI_ERR", value[IRQ_AXI_ERR], status_estimate(IRQ_AXI_ERR, request_start, at));
+    expect_bit("IRQ_STATUS.FILL", value[IRQ_FILL], int'(fill_seen[at % 1024]));
   endtask
 
+  // irq of the cycle that ends at this edge
   task automatic check_irq();
-    bit error_pending = 1'b0;
-    for (int i = 0; i < axi_error_edges.size(); i++)
-      if (axi_error_edges[i] > irq_cleared[IRQ_AXI_ERR] + 3 && axi_error_edges[i] < cycle - 4)
-        error_pending = 1'b1;
-    if ($isunknown(irq)) begin
+    int expected = irq_expected[(cycle - 1) % 1024];
+    if (expected != EITHER && irq !== 1'(expected))
+      fail($sformatf("irq %b, expected %0d, FILL %b, IRQ_ENABLE %h", irq, expected, fill_seen[(cycle - 2) % 1024],
+                     fill_reference.enable));
+    else if (expected == EITHER && !in_reset && $isunknown(irq))
       fail("irq unknown");
-    end else if (cycle - irq_enable_changed > 3) begin
-      if (irq_enable == 3'b000 && irq)
-        fail("irq with IRQ_ENABLE clear");
-      if (irq_enable[IRQ_AXI_ERR] && error_pending && !irq)
-        fail("irq low after an AXI error");
-    end
-    irq_seen = irq;
+  endtask
+
+  // the registers take rst_n one edge late, so the first edge of a reset is an ordinary one
+  task automatic step_fill();
+    int others [3];
+    int expected;
+    if (in_reset && cycle > first_low_edge) begin
+      fill_reference.reset();
+      expected = 0;
+    end else begin
+      for (int b = 0; b < 3; b++)
+        others[b] = (cycle == first_low_edge) ? EITHER : status_estimate(b, cycle - 2, cycle - 1);
+      expected = fill_reference.step(cycle, edge_write, edge_address, edge_data, edge_response, edge_bytes, edge_rise,
+                                     others);
+      if (cycle == first_low_edge && release_edge == NEVER)
+        expected = EITHER;
+    end
+    irq_expected[cycle % 1024] = expected;
+    fill_seen[cycle % 1024] = fill_reference.fill;
+    level_seen[cycle % 1024] = fill_reference.level;
+    write_offset_seen[cycle % 1024] = fill_reference.write_offset;
+    acked_ptr = int'(fill_reference.write_offset);
   endtask
 
   // axi slave memory
@@ -1136,8 +1187,10 @@
       fail("write address changed before awready");
     if (w_waiting && (!axi_wvalid || {axi_wdata, axi_wlast} !== w_held))
       fail("write data changed before wready");
-    if (axi_awvalid && !aw_previous)
+    if (axi_awvalid && !aw_previous) begin
+      aw_rise_edge = cycle - 1;
       new_burst();
+    end
     if (!axi_awvalid && {axi_awaddr, axi_awlen} !== aw_last)
       fail($sformatf("axi_awaddr %h axi_awlen %0d with awvalid low, last burst %h %0d", axi_awaddr, axi_awlen,
                      aw_last[47:8], aw_last[7:0]));
@@ -1153,13 +1206,9 @@
     if (axi_wvalid && axi_wready)
       accept_data();
     if (response_active && axi_bready) begin
-      acked_ptr = (acked_ptr + response_bytes_now) % buffer_size;
-      acked_cycle.push_back(cycle);
-      acked_value.push_back(acked_ptr);
-      if (acked_cycle.size() > 64) begin
-        void'(acked_cycle.pop_front());
-        void'(acked_value.pop_front());
-      end
+      edge_response = 1'b1;
+      edge_bytes = response_bytes_now;
+      edge_rise = (burst_rise.size() != 0) ? burst_rise.pop_front() : cycle;
       if (response_code_now != 2'b00) begin
         axi_error_edges.push_back(cycle);
         axi_error_count++;
@@ -1201,6 +1250,7 @@
     logic [39:0] expected = buffer_base + 40'(issue_ptr);
     last_aw_cycle = cycle;
     bursts_total++;
+    burst_rise.push_back(aw_rise_edge);
     if ($isunknown({axi_awaddr, axi_awlen, axi_awid, axi_awsize, axi_awburst, axi_awcache, axi_awprot}))
       fail("write address unknown");
     if (axi_awid !== 4'd0 || axi_awsize !== 3'd5 || axi_awburst !== 2'b01 || axi_awcache !== 4'b0011 ||
@@ -1272,19 +1322,29 @@
   task automatic axi_drive();
     axi_awready <= (source.below(100) < aw_chance);
     axi_wready <= (source.below(100) < w_chance);
-    if (!response_active && response_due.size() != 0 && response_due[0] <= cycle) begin
-      response_active = 1'b1;
-      response_bytes_now = response_bytes.pop_front();
-      void'(response_due.pop_front());
-      response_code_now = 2'b00;
-      if (error_every > 0 && source.below(error_every) == 0)
-        response_code_now = 2'b10;
+    if (!response_active && response_due.size() > responses_held && response_due[0] <= cycle) begin
+      start_response();
+    end else if (!response_active && meet_armed && response_due.size() != 0 && response_due[0] <= cycle &&
+                 ahb_queue.size() == 0 && !address_valid && !data_valid && fill_reference.settled()) begin
+      start_response();
+      meet_armed = 1'b0;
+      meet_issue_edge = cycle + meet_delay;
+      meet_response_cycle = cycle;
     end
     axi_bvalid <= response_active;
     axi_bresp <= response_active ? response_code_now : 2'(source.below(4));
     axi_bid <= 4'd0;
   endtask
 
+  task automatic start_response();
+    response_active = 1'b1;
+    response_bytes_now = response_bytes.pop_front();
+    void'(response_due.pop_front());
+    response_code_now = 2'b00;
+    if (error_every > 0 && source.below(error_every) == 0)
+      response_code_now = 2'b10;
+  endtask
+
   // records, checked in the order they are written
   task automatic check_record(logic [255:0] record);
     records_written++;
@@ -1479,7 +1539,8 @@
     repeat (count) @(negedge clk);
   endtask
 
-  function automatic int ahb_push(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size, bit selected);
+  function automatic ahb_request_t new_request(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size,
+                                              bit selected);
     ahb_request_t request;
     request.write = write;
     request.selected = selected;
@@ -1490,6 +1551,11 @@
     request.sequential = 1'b0;
     request.alone = (size != 3'd2);
     request.tag = ahb_next_tag++;
+    return request;
+  endfunction
+
+  function automatic int ahb_push(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size, bit selected);
+    ahb_request_t request = new_request(write, address, data, size, selected);
     ahb_queue.push_back(request);
     return request.tag;
   endfunction
@@ -1650,7 +1716,7 @@
     end
   endtask
 
-  // the first access after reset: a top register, a tile register read, or a tile register write
+  // the first access after reset: a top register, a tile register read, a tile register write, or the fill level
   task automatic reset_with_access(int length, int first);
     @(negedge clk);
     reset_hold = length;
@@ -1660,6 +1726,12 @@
       void'(ahb_push(1'b0, tile_address(5, 0), '0, 3'd2, 1'b1));
       void'(ahb_push(1'b1, tile_address(3, CFG_TILE_CTRL), 32'h1, 3'd2, 1'b1));
       void'(ahb_push(1'b0, tile_address(3, CFG_TILE_CTRL), '0, 3'd2, 1'b1));
+    end else if (first == 3) begin
+      void'(ahb_push(1'b1, REG_FILL_LEVEL, 32'h40, 3'd2, 1'b1));
+      void'(ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1));
+      void'(ahb_push(1'b1, REG_RD_PTR, 32'h20, 3'd2, 1'b1));
+      void'(ahb_push(1'b1, REG_IRQ_ENABLE, 32'h8, 3'd2, 1'b1));
+      void'(ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1));
     end else if (first == 2) begin
       void'(ahb_push(1'b1, tile_address(6, 1), 32'h76543210, 3'd2, 1'b1));
       void'(ahb_push(1'b1, tile_address(1, CFG_TILE_CTRL), 32'h1, 3'd2, 1'b1));
@@ -2096,8 +2168,9 @@
   task automatic run_registers();
     logic [15:0] top_map [$] = '{REG_ID, REG_CTRL, REG_INTERVAL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                                  REG_SNAP_COUNT, REG_SKIP_COUNT, REG_LAST_DRAIN, REG_BUF_BASE_LO, REG_BUF_BASE_HI,
-                                 REG_BUF_SIZE, REG_WR_PTR, REG_RD_PTR, REG_TIME_LO, REG_TIME_HI, REG_AXI_ERR_COUNT};
-    logic [15:0] unmapped [$] = '{16'h048, 16'h0FC, 16'h800, 16'h0FFC, 16'h1050, 16'h10FC, 16'h1800, 16'h2000,
+                                 REG_BUF_SIZE, REG_WR_PTR, REG_RD_PTR, REG_TIME_LO, REG_TIME_HI, REG_AXI_ERR_COUNT,
+                                 REG_FILL_LEVEL};
+    logic [15:0] unmapped [$] = '{16'h04C, 16'h0FC, 16'h800, 16'h0FFC, 16'h1050, 16'h10FC, 16'h1800, 16'h2000,
                                   16'hFFFC};
 
     // reset values and the unmapped space
@@ -2114,11 +2187,12 @@
     repeat (2) begin
       reg_write(REG_CTRL, 32'(source.next_word()) & 32'hFFFFFFFD);
       reg_write(REG_INTERVAL, 32'(source.next_word()));
-      reg_write(REG_IRQ_ENABLE, 32'(source.next_word()) & 32'h0);
+      reg_write(REG_IRQ_ENABLE, 32'(source.next_word()) & 32'hFFFFFFF0);
       reg_write(REG_BUF_BASE_LO, 32'(source.next_word()));
       reg_write(REG_BUF_BASE_HI, 32'(source.next_word()));
       reg_write(REG_BUF_SIZE, 32'(source.next_word()) & 32'hFFFF);
       reg_write(REG_RD_PTR, 32'(source.next_word()) & 32'h1FF);
+      reg_write(REG_FILL_LEVEL, 32'(source.next_word()));
       foreach (top_map[i])
         void'(ahb_push(1'b0, top_map[i], '0, 3'd2, 1'b1));
       ahb_wait(ahb_next_tag - 1);
@@ -2128,7 +2202,7 @@
     foreach (top_map[i])
       if (top_map[i] != REG_CTRL && top_map[i] != REG_INTERVAL && top_map[i] != REG_IRQ_ENABLE &&
           top_map[i] != REG_BUF_BASE_LO && top_map[i] != REG_BUF_BASE_HI && top_map[i] != REG_BUF_SIZE &&
-          top_map[i] != REG_RD_PTR && top_map[i] != REG_IRQ_STATUS)
+          top_map[i] != REG_RD_PTR && top_map[i] != REG_IRQ_STATUS && top_map[i] != REG_FILL_LEVEL)
         void'(ahb_push(1'b1, top_map[i], 32'(source.next_word()), 3'd2, 1'b1));
     foreach (unmapped[i])
       void'(ahb_push(1'b1, unmapped[i], 32'(source.next_word()), 3'd2, 1'b1));
@@ -2206,8 +2280,313 @@
     reg_check(REG_TIME_HI);
   endtask
 
+  // fill level
+  function automatic logic [31:0] read_offset_for(logic [31:0] unread);
+    logic [31:0] size = fill_reference.size;
+    return (fill_reference.write_offset + size - unread) % size;
+  endfunction
+
+  // software reads up to the given unread amount, then clears FILL in the next transfer
+  task automatic read_and_clear(logic [31:0] unread);
+    void'(ahb_push(1'b1, REG_RD_PTR, read_offset_for(unread), 3'd2, 1'b1));
+    void'(ahb_push(1'b1, REG_IRQ_STATUS, 32'h8, 3'd2, 1'b1));
+    ahb_wait(ahb_next_tag - 1);
+  endtask
+
+  task automatic wait_unread(logic [31:0] unread);
+    int guard = 0;
+    while ((fill_reference.unread() != unread || !fill_reference.settled()) && guard < 3000) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= 3000)
+      fail($sformatf("unread bytes %0d, %0d expected", fill_reference.unread(), unread));
+  endtask
+
+  // the last responses of a snapshot wait, with every record written
+  task automatic wait_held();
+    int guard = 0;
+    while ((response_due.size() != responses_held || response_active || burst_beats.size() != 0 ||
+            expected_records.size() != 0 || !fill_reference.settled()) && guard < 3000) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= 3000)
+      fail($sformatf("%0d responses held, %0d expected", response_due.size(), responses_held));
+  endtask
+
+  function automatic void meet_push(logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
+    meet_requests.push_back(new_request(1'b1, address, data, size, 1'b1));
+  endfunction
+
+  // the oldest held response goes out, and the queued writes follow its bvalid after delay cycles
+  task automatic meet_response(int delay);
+    int guard = 0;
+    meet_delay = delay;
+    meet_armed = 1'b1;
+    while ((meet_armed || meet_issue_edge != NEVER) && guard < 200) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= 200)
+      fail("held response never sent");
+    ahb_wait(ahb_next_tag - 1);
+    wait_cycles(6);
+  endtask
+
+  task automatic require_hits(string names [$]);
+    foreach (fill_reference.hits[name])
+      $display("  %s: %0d", name, fill_reference.hits[name]);
+    foreach (names[i])
+      if (fill_reference.count(names[i]) == 0)
+        fail({"never reached: ", names[i]});
+  endtask
+
+  task automatic tref_reset_with_access();
+    int tag;
+    int first;
+    @(negedge clk);
+    if (fill_reference.fill && irq)
+      tref_resets_with_fill++;
+    set_tref_reset(1'b1);
+    #(4.0 * tref_period_ns);
+    @(negedge clk);
+    set_tref_reset(1'b0);
+    first = cycle + 1;
+    tag = ahb_push(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b1);
+    void'(ahb_push(1'b0, REG_FILL_LEVEL, '0, 3'd2, 1'b1));
+    void'(ahb_push(1'b0, REG_TIME_LO, '0, 3'd2, 1'b1));
+    @(negedge clk);
+    if (!address_valid || address_phase.tag != tag || address_start != first)
+      fail($sformatf("first transfer after the time reference reset did not start at edge %0d", first));
+    ahb_wait(ahb_next_tag - 1);
+  endtask
+
+  task automatic run_fill();
+    int target;
+    logic [31:0] split_levels [$];
+    software_reads = 1'b0;
+    consume_every = 20;
+    start(4096);
+    source.set_profile(0, TILES * LANES, 12, 2'd0);
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    reg_write(REG_FILL_LEVEL, 32'd1311);
+    reg_check(REG_FILL_LEVEL);
+
+    // reached as WR_PTR advances, then cleared while the buffer stays above the level
+    snapshot_round(20);
+    wait_quiet();
+    reg_check(REG_IRQ_STATUS);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_check(REG_IRQ_STATUS);
+
+    // a read that leaves the buffer at the level, so FILL returns after its clear
+    read_and_clear(1280);
+    reg_check(REG_IRQ_STATUS);
+
+    // reached by an RD_PTR write, exactly at the level
+    read_and_clear(256);
+    reg_check(REG_IRQ_STATUS);
+    reg_write(REG_RD_PTR, read_offset_for(1280));
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_check(REG_IRQ_STATUS);
+
+    // reached by a FILL_LEVEL write, and not reached one record above
+    read_and_clear(640);
+    reg_write(REG_FILL_LEVEL, 32'd672);
+    wait_cycles(4);
+    reg_check(REG_IRQ_STATUS);
+    reg_write(REG_FILL_LEVEL, 32'd640);
+    reg_check(REG_IRQ_STATUS);
+
+    // a clear that ends at the edge where a FILL_LEVEL write sets FILL
+    reg_write(REG_FILL_LEVEL, 32'd672);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    void'(ahb_push(1'b1, REG_FILL_LEVEL, 32'd640, 3'd2, 1'b1));
+    void'(ahb_push(1'b1, REG_IRQ_STATUS, 32'h8, 3'd2, 1'b1));
+    ahb_wait(ahb_next_tag - 1);
+    reg_check(REG_IRQ_STATUS);
+
+    // level 0 stops hardware from setting FILL, and a FILL already set waits for its clear
+    reg_write(REG_FILL_LEVEL, 32'h0);
+    wait_cycles(6);
+    reg_check(REG_IRQ_STATUS);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    wait_cycles(6);
+    reg_check(REG_IRQ_STATUS);
+    reg_check(REG_FILL_LEVEL);
+
+    // levels above BUF_SIZE - 32 with 640 bytes unread
+    // the compare is split at bit 18, so each level bit from 4096 up is tried alone, and a few levels
+    // have only bits 17:13 set to leave the upper half equal
+    wait_unread(640);
+    for (int k = 12; k < 32; k++) begin
+      reg_write(REG_FILL_LEVEL, 32'd1 << k);
+      wait_cycles(3);
+    end
+    split_levels = '{32'h3E000, 32'h3FFE0, 32'h2A000, 32'h14000, 32'h6000};
+    foreach (split_levels[i]) begin
+      reg_write(REG_FILL_LEVEL, split_levels[i]);
+      wait_cycles(3);
+    end
+    wait_cycles(4);
+    reg_check(REG_IRQ_STATUS);
+    reg_write(REG_FILL_LEVEL, 32'h0);
+
+    // an RD_PTR above the buffer makes U 0x40000, below each level bit from 19 up
+    reg_write(REG_RD_PTR, fill_reference.write_offset + fill_reference.size - 32'h40000);
+    wait_unread(32'h40000);
+    for (int k = 19; k < 32; k++) begin
+      reg_write(REG_FILL_LEVEL, 32'd1 << k);
+      wait_cycles(3);
+    end
+    wait_cycles(4);
+    reg_check(REG_IRQ_STATUS);
+    reg_write(REG_FILL_LEVEL, 32'h0);
+    reg_write(REG_RD_PTR, read_offset_for(640));
+
+    // a full buffer holds BUF_SIZE - 32 bytes, so only a level up to that is reached
+    read_and_clear(2048);
+    reg_write(REG_FILL_LEVEL, 32'd4096);
+    target = snapshots_checked + 1;
+    trigger_pin();
+    wait_unread(4064);
+    wait_cycles(10);
+    reg_write(REG_FILL_LEVEL, 32'hFFFFFFFF);
+    wait_cycles(6);
+    reg_check(REG_FILL_LEVEL);
+    reg_check(REG_IRQ_STATUS);
+    reg_write(REG_FILL_LEVEL, 32'd4064);
+    reg_check(REG_IRQ_STATUS);
+    software_reads = 1'b1;
+    wait_snapshots(target);
+    wait_quiet();
+    software_reads = 1'b0;
+    wait_cycles(2 * consume_every);
+
+    // BUF_SIZE 0 keeps a set FILL, and sets none even when RD_PTR makes U large
+    reg_write(REG_CTRL, 32'h1);
+    reg_write(REG_FILL_LEVEL, 32'd32);
+    reg_write(REG_BUF_SIZE, 32'h0);
+    wait_cycles(6);
+    reg_check(REG_IRQ_STATUS);
+    reg_check(REG_WR_PTR);
+    reg_write(REG_RD_PTR, 32'h100);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    wait_cycles(6);
+    reg_check(REG_IRQ_STATUS);
+    reg_write(REG_RD_PTR, 32'h0);
+    setup_buffer({8'h3C, 23'(source.next_word()), 9'b0}, 4096);
+    reg_write(REG_CTRL, 32'h5);
+
+    // rst_n alone while records flow and FILL holds irq high
+    reg_write(REG_FILL_LEVEL, 32'd256);
+    target = records_written;
+    trigger_pin();
+    while (records_written < target + 40)
+      @(negedge clk);
+    if (fill_reference.fill && irq)
+      resets_with_fill++;
+    reset_with_access(8, 3);
+    reg_check(REG_FILL_LEVEL);
+    check_counts();
+    start(4096);
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_check(REG_IRQ_STATUS);
+    snapshot_round(20);
+
+    // tref_rst_n alone while records flow, which leaves FILL and irq as they are
+    software_reads = 1'b1;
+    target = records_written;
+    trigger_pin();
+    while (records_written < target + 30)
+      @(negedge clk);
+    software_reads = 1'b0;
+    wait_cycles(consume_every);
+    tref_reset_with_access();
+    wait_quiet();
+    check_counts();
+    reg_check(REG_IRQ_STATUS);
+    if (resets_with_fill == 0 || tref_resets_with_fill == 0)
+      fail("no reset was applied with FILL set and enabled");
+    require_hits('{"reached by WR_PTR", "reached by RD_PTR", "reached by FILL_LEVEL", "clear at or above the level",
+                   "clear after an RD_PTR write", "clear after an RD_PTR write, set again",
+                   "clear meets a rise by FILL_LEVEL", "level 0 with unread records",
+                   "level above BUF_SIZE - 32 with a full buffer", "BUF_SIZE 0 with U at or above the level",
+                   "FILL kept at level 0", "FILL kept at BUF_SIZE 0"});
+  endtask
+
+  task automatic run_fill_meet();
+    logic [31:0] level;
+    int rises;
+    software_reads = 1'b0;
+    start(8192);
+    source.set_profile(0, TILES * LANES, 12, 2'd0);
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    responses_held = 3;
+    snapshot_round(20);
+    wait_held();
+
+    // a clear whose data phase ends at the edge where WR_PTR raises FILL
+    level = fill_reference.unread() + 32'(response_bytes[0]);
+    reg_write(REG_FILL_LEVEL, level);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    meet_push(REG_IRQ_STATUS, 32'h8);
+    meet_response(4);
+    reg_check(REG_IRQ_STATUS);
+
+    // an RD_PTR write as WR_PTR advances, which reaches the level only with both
+    read_and_clear(0);
+    meet_push(REG_RD_PTR, read_offset_for(level - 32'(response_bytes[0])));
+    meet_response(1);
+    reg_check(REG_WR_PTR);
+    reg_check(REG_IRQ_STATUS);
+
+    // a FILL_LEVEL write as WR_PTR advances
+    read_and_clear(0);
+    reg_write(REG_FILL_LEVEL, 32'd8160);
+    meet_push(REG_FILL_LEVEL, 32'(response_bytes[0]));
+    meet_response(1);
+    reg_check(REG_FILL_LEVEL);
+    reg_check(REG_IRQ_STATUS);
+
+    // an ERROR write to RD_PTR in the cycle that WR_PTR advances drops no comparison
+    reg_write(REG_FILL_LEVEL, 32'd32);
+    snapshot_round(20);
+    wait_held();
+    reg_write(REG_FILL_LEVEL, fill_reference.unread() + 32'(response_bytes[0]));
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    rises = fill_reference.count("reached by WR_PTR");
+    meet_push(REG_RD_PTR, 32'h0, 3'd0);
+    meet_response(2);
+    if (fill_reference.count("reached by WR_PTR") != rises + 1 ||
+        error_data_start != meet_response_cycle + RESPONSE_TO_WR_PTR)
+      fail($sformatf("ERROR write in cycle %0d, response in cycle %0d", error_data_start, meet_response_cycle));
+    reg_check(REG_RD_PTR);
+    reg_check(REG_IRQ_STATUS);
+
+    // a BUF_SIZE write as WR_PTR would advance: that burst and the ones still out are not added
+    reg_write(REG_FILL_LEVEL, 32'd32);
+    meet_push(REG_BUF_SIZE, 32'd8192);
+    meet_push(REG_IRQ_STATUS, 32'h8);
+    meet_response(1);
+    responses_held = 0;
+    wait_cycles(20);
+    reg_check(REG_WR_PTR);
+    reg_check(REG_IRQ_STATUS);
+
+    // the writer starts again from offset 0
+    snapshot_round(20);
+    wait_quiet();
+    reg_check(REG_WR_PTR);
+    reg_check(REG_IRQ_STATUS);
+    check_counts();
+    require_hits('{"clear meets a rise by WR_PTR", "RD_PTR write meets WR_PTR", "FILL_LEVEL write meets WR_PTR",
+                   "BUF_SIZE write meets WR_PTR", "reached by WR_PTR"});
+  endtask
+
   initial begin
-    irq_seen = 1'b0;
     @(negedge clk);
     while (in_reset)
       @(negedge clk);
@@ -2221,6 +2600,8 @@
       "full": run_full();
       "config": run_config();
       "registers": run_registers();
+      "fill": run_fill();
+      "fill_meet": run_fill_meet();
       default: fail({"unknown test ", test_name});
     endcase
     wait_cycles(10);
