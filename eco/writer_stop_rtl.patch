--- a/rtl/pmu_ahb_slave.sv
+++ b/rtl/pmu_ahb_slave.sv
@@ -64,7 +64,7 @@
   localparam logic [4:0] REG_AXI_ERR_COUNT = 5'h11;
   localparam logic [4:0] REG_FILL_LEVEL = 5'h12;
   localparam logic [23:0] BLOCK_ID = 24'h504d55;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
 
   // revision field of ID, on tie cells
   logic [7:0] revision;
@@ -290,6 +290,11 @@
       if (top_write && word == REG_BUF_SIZE) begin
         rd_ptr_q <= '0;
       end
+      // a write response other than OKAY stops the writer, also against a
+      // CTRL write in the same cycle
+      if (error_event) begin
+        ctrl_q[2] <= 1'b0;
+      end
       if (top_read && is_top && word == REG_TIME_LO) begin
         time_hi_q <= time_value[63:32];
       end
