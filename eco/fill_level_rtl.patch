diff -ruN a/rtl/pmu_ahb_slave.sv b/rtl/pmu_ahb_slave.sv
--- a/rtl/pmu_ahb_slave.sv
+++ b/rtl/pmu_ahb_slave.sv
@@ -62,6 +62,7 @@
   localparam logic [4:0] REG_TIME_LO = 5'h0f;
   localparam logic [4:0] REG_TIME_HI = 5'h10;
   localparam logic [4:0] REG_AXI_ERR_COUNT = 5'h11;
+  localparam logic [4:0] REG_FILL_LEVEL = 5'h12;
   localparam logic [31:0] BLOCK_ID = 32'h504d5501;
 
   // mirror of the reset stage inside each tile
@@ -193,48 +194,86 @@
   // registers
   logic [2:0]  ctrl_q;
   logic [31:0] interval_q;
-  logic [2:0]  irq_status_q;
-  logic [2:0]  irq_enable_q;
+  logic [3:0]  irq_status_q;
+  logic [3:0]  irq_enable_q;
   logic [31:9] base_lo_q;
   logic [7:0]  base_hi_q;
   logic [31:9] size_q;
   logic [31:5] rd_ptr_q;
+  logic [31:5] fill_level_q;
   logic [31:0] time_hi_q;
   logic        software_trigger_q;
   logic        config_write_q;
+  logic        pointer_write_q;
+  logic        pointer_write_late_q;
   logic        irq_q;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_clear;
 
-  assign irq_clear = (top_write && word == REG_IRQ_STATUS) ? ahb_hwdata[2:0] : 3'd0;
+  assign irq_clear = (top_write && word == REG_IRQ_STATUS) ? ahb_hwdata[3:0] : 4'd0;
+
+  // unread records in the memory buffer, in two stages: the pointers'
+  // difference, then the buffer size added where it wrapped
+  logic [32:5] difference;
+  logic [32:5] difference_q;
+  logic [31:5] unread_q;
+  logic        fill_event;
+
+  assign difference = {1'b0, wr_ptr[31:5]} - {1'b0, rd_ptr_q};
+
+  always_ff @(posedge clk) begin
+    difference_q <= difference;
+    unread_q <= difference_q[32] ? difference_q[31:5] + {size_q, 4'd0} : difference_q[31:5];
+  end
+
+  // the compare in two halves, which keeps it shallow enough for 1.5 GHz
+  logic upper_greater;
+  logic upper_equal;
+  logic lower_at_least;
+  logic level_reached;
+
+  assign upper_greater = unread_q[31:18] > fill_level_q[31:18];
+  assign upper_equal = unread_q[31:18] == fill_level_q[31:18];
+  assign lower_at_least = unread_q[17:5] >= fill_level_q[17:5];
+  assign level_reached = upper_greater | (upper_equal & lower_at_least);
+
+  // the two compares right after an RD_PTR or BUF_SIZE write still see the
+  // old amount, so they are dropped to let a clear in the next transfer stick
+  assign fill_event = (fill_level_q != '0) & (size_q != '0) & ~pointer_write_q & ~pointer_write_late_q & level_reached;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       ctrl_q <= 3'd0;
       interval_q <= 32'd0;
-      irq_status_q <= 3'd0;
-      irq_enable_q <= 3'd0;
+      irq_status_q <= 4'd0;
+      irq_enable_q <= 4'd0;
       base_lo_q <= '0;
       base_hi_q <= 8'd0;
       size_q <= '0;
       rd_ptr_q <= '0;
+      fill_level_q <= '0;
       time_hi_q <= 32'd0;
       software_trigger_q <= 1'b0;
       config_write_q <= 1'b0;
+      pointer_write_q <= 1'b0;
+      pointer_write_late_q <= 1'b0;
       irq_q <= 1'b0;
     end else begin
       software_trigger_q <= top_write & (word == REG_TRIGGER) & ahb_hwdata[0];
       config_write_q <= top_write & ((word == REG_CTRL) | (word == REG_BUF_BASE_LO) | (word == REG_BUF_BASE_HI) | (word == REG_BUF_SIZE) | (word == REG_RD_PTR));
-      irq_status_q <= (irq_status_q & ~irq_clear) | {error_event, skip_event, snapshot_event};
+      pointer_write_q <= top_write & ((word == REG_BUF_SIZE) | (word == REG_RD_PTR));
+      pointer_write_late_q <= pointer_write_q;
+      irq_status_q <= (irq_status_q & ~irq_clear) | {fill_event, error_event, skip_event, snapshot_event};
       irq_q <= |(irq_status_q & irq_enable_q);
       if (top_write) begin
         case (word)
           REG_CTRL: ctrl_q <= ahb_hwdata[2:0];
           REG_INTERVAL: interval_q <= ahb_hwdata;
-          REG_IRQ_ENABLE: irq_enable_q <= ahb_hwdata[2:0];
+          REG_IRQ_ENABLE: irq_enable_q <= ahb_hwdata[3:0];
           REG_BUF_BASE_LO: base_lo_q <= ahb_hwdata[31:9];
           REG_BUF_BASE_HI: base_hi_q <= ahb_hwdata[7:0];
           REG_BUF_SIZE: size_q <= ahb_hwdata[31:9];
           REG_RD_PTR: rd_ptr_q <= ahb_hwdata[31:5];
+          REG_FILL_LEVEL: fill_level_q <= ahb_hwdata[31:5];
           default: ;
         endcase
       end
@@ -259,8 +298,8 @@
         REG_CTRL: read_data = {29'd0, ctrl_q};
         REG_INTERVAL: read_data = interval_q;
         REG_STATUS: read_data = {26'd0, tiles_ready_q, buf_full, fifo_full, fifo_empty, time_valid, in_flight};
-        REG_IRQ_STATUS: read_data = {29'd0, irq_status_q};
-        REG_IRQ_ENABLE: read_data = {29'd0, irq_enable_q};
+        REG_IRQ_STATUS: read_data = {28'd0, irq_status_q};
+        REG_IRQ_ENABLE: read_data = {28'd0, irq_enable_q};
         REG_SNAP_COUNT: read_data = snap_count;
         REG_SKIP_COUNT: read_data = skip_count;
         REG_LAST_DRAIN: read_data = last_drain;
@@ -272,6 +311,7 @@
         REG_TIME_LO: read_data = time_value[31:0];
         REG_TIME_HI: read_data = time_hi_q;
         REG_AXI_ERR_COUNT: read_data = axi_err_count;
+        REG_FILL_LEVEL: read_data = {fill_level_q, 5'd0};
         default: read_data = 32'd0;
       endcase
     end
