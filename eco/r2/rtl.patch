--- a/rtl/fulmar_registers.sv
+++ b/rtl/fulmar_registers.sv
@@ -67,7 +67,7 @@
   localparam logic [7:0]  PAGE_LATE_THRESHOLD    = 8'h03;
   localparam logic [6:0]  PAGE_LEVEL_RATIO       = 7'h02;
 
-  localparam logic [31:0] ID_VALUE               = 32'h464D_0001;
+  localparam logic [31:0] ID_VALUE               = 32'h464D_0002;
   localparam logic [15:0] RATIO_UNITY            = 16'(RATIO_ONE);
 
   // ----------------------------------------------------------------
@@ -377,9 +377,14 @@
 
   logic irq_enable_next;
   logic done_next;
+  logic error_held;
 
+  // Error terms come from the status registers, not their next state,
+  // so that an abort's asynchronous edge never reaches the irq register
   assign irq_enable_next = ctrl_write ? access_wdata[1] : irq_enable;
   assign done_next       = done_event | (done & ~status_clear[0]);
+  assign error_held      = (start_error & ~status_clear[1]) | (framing_error & ~status_clear[2]) |
+                           (aborted & ~status_clear[3]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -399,7 +404,7 @@
       start_error   <= (core_released & start_error_flag) | (start_error & ~status_clear[1]);
       framing_error <= (core_released & framing_error_flag) | (framing_error & ~status_clear[2]);
       aborted       <= (busy & ~core_released) | (aborted & ~status_clear[3]);
-      irq           <= done_next & irq_enable_next;
+      irq           <= (done_next | error_held) & irq_enable_next;
     end
   end
 
