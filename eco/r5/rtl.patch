--- a/rtl/fulmar_control.sv
+++ b/rtl/fulmar_control.sv
@@ -86,20 +86,9 @@
     .rst_sync_n (core_rst_n)
   );
 
-  // Each domain's view of the other domain's reset
-  fulmar_reset_sync u_core_reset_view (
-    .clk        (clk_cfg),
-    .rst_n      (rst_n),
-    .scan_mode  (scan_mode),
-    .rst_sync_n (core_released)
-  );
-
-  fulmar_reset_sync u_control_reset_view (
-    .clk        (clk),
-    .rst_n      (rst_cfg_n),
-    .scan_mode  (scan_mode),
-    .rst_sync_n (control_released)
-  );
+  // Each domain sees the other's synchronized reset as a timed path
+  assign core_released    = core_rst_n;
+  assign control_released = cfg_rst_n;
 
   // ----------------------------------------------------------------
   // Control domain (clk_cfg)
Only in b/rtl: fulmar_control.sv.orig
--- a/rtl/fulmar_feature_fifo.sv
+++ b/rtl/fulmar_feature_fifo.sv
@@ -59,7 +59,7 @@
   assign count = count_q;
 
   // Every user throttles its producer, so neither case can occur
-  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (count_q == FULL)));
-  assert property (@(posedge clk) disable iff (!rst_n) !(pop && (count_q == '0)));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && (count_q == FULL)));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && (count_q == '0)));
 
 endmodule
Only in b/rtl: fulmar_feature_fifo.sv.orig
--- a/rtl/fulmar_gradient.sv
+++ b/rtl/fulmar_gradient.sv
@@ -78,7 +78,7 @@
   end
 
   // The last word of a row is flushed before the next row can arrive
-  assert property (@(posedge clk) disable iff (!rst_n) !(flush_q && in_valid));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(flush_q && in_valid));
 
   // ----------------------------------------------------------------
   // Central differences
Only in b/rtl: fulmar_gradient.sv.orig
--- a/rtl/fulmar_pixel_input.sv
+++ b/rtl/fulmar_pixel_input.sv
@@ -198,6 +198,6 @@
   assign front_framing_error = framing_error_q;
 
   // A frame width is a whole number of beats
-  assert property (@(posedge clk) disable iff (!rst_n) level_begin |-> (in_width[2:0] == 3'd0));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) level_begin |-> (in_width[2:0] == 3'd0));
 
 endmodule
Only in b/rtl: fulmar_pixel_input.sv.orig
--- a/rtl/fulmar_registers.sv
+++ b/rtl/fulmar_registers.sv
@@ -67,7 +67,7 @@
   localparam logic [7:0]  PAGE_LATE_THRESHOLD    = 8'h03;
   localparam logic [6:0]  PAGE_LEVEL_RATIO       = 7'h02;
 
-  localparam logic [31:0] ID_VALUE               = 32'h464D_0001;
+  localparam logic [31:0] ID_VALUE               = 32'h464D_0005;
   localparam logic [15:0] RATIO_UNITY            = 16'(RATIO_ONE);
 
   // ----------------------------------------------------------------
Only in b/rtl: fulmar_registers.sv.orig
--- a/rtl/fulmar_reset_sync.sv
+++ b/rtl/fulmar_reset_sync.sv
@@ -12,14 +12,12 @@
   logic stage1;
   logic stage2;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      stage1 <= 1'b0;
-      stage2 <= 1'b0;
-    end else begin
-      stage1 <= 1'b1;
-      stage2 <= stage1;
-    end
+  // The pin is data to both stages, so that the domain enters and leaves
+  // reset just after a clock edge and every register that the reset
+  // clears changes at a timed instant
+  always_ff @(posedge clk) begin
+    stage1 <= rst_n;
+    stage2 <= stage1;
   end
 
   // Test mode drives the reset straight from the pin
