--- a/tb/fulmar_tb.sv
+++ b/tb/fulmar_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [12:0] REG_DECISION_LATENCY = 13'h08C;
   localparam logic [12:0] REG_WEIGHT           = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h464D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h464D_0002;
 
   localparam int STATUS_ARMED         = 0;
   localparam int STATUS_BUSY          = 1;
@@ -36,6 +36,11 @@
 
   localparam logic [31:0] STICKY_BITS = 32'h0000_003C;
 
+  localparam logic [31:0] DONE_BIT          = 32'h0000_0004;
+  localparam logic [31:0] START_ERROR_BIT   = 32'h0000_0008;
+  localparam logic [31:0] FRAMING_ERROR_BIT = 32'h0000_0010;
+  localparam logic [31:0] ABORTED_BIT       = 32'h0000_0020;
+
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -742,11 +747,16 @@
   bit     pixel_extra_user;
   longint beats_accepted;
   longint last_beat_cycle;
+  longint marked_beat;
+  longint marked_beat_cycle;
 
   always @(posedge clk) begin
     if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
       beats_accepted  <= beats_accepted + 1;
       last_beat_cycle <= clk_cycle;
+      if (beats_accepted == marked_beat) begin
+        marked_beat_cycle <= clk_cycle;
+      end
     end
   end
 
@@ -1123,6 +1133,87 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Interrupt
+  // ----------------------------------------------------------------
+
+  // Write handshakes and irq edges by clk cycle. irq as seen at a clk_cfg
+  // edge was registered at the one before, so its edges are dated back.
+  logic   irq_last;
+  int     irq_rises;
+  int     irq_falls;
+  longint irq_rise_cycle;
+  longint irq_fall_cycle;
+  longint core_reset_cycle;
+  longint aw_taken_cycle;
+  longint w_taken_cycle;
+
+  always @(posedge clk_cfg) begin
+    if (cfg_awvalid === 1'b1 && cfg_awready === 1'b1) begin
+      aw_taken_cycle = clk_cycle;
+    end
+    if (cfg_wvalid === 1'b1 && cfg_wready === 1'b1) begin
+      w_taken_cycle = clk_cycle;
+    end
+    if (irq === 1'b1 && irq_last !== 1'b1) begin
+      irq_rises      = irq_rises + 1;
+      irq_rise_cycle = clk_cycle - 2;
+    end
+    if (irq !== 1'b1 && irq_last === 1'b1) begin
+      irq_falls      = irq_falls + 1;
+      irq_fall_cycle = clk_cycle - 2;
+    end
+    irq_last = irq;
+  end
+
+  function automatic longint next_cfg_edge(input longint cycle);
+    return cycle + (cycle % 2);
+  endfunction
+
+  // A register write acts at the end of the clk_cfg cycle after its
+  // handshake
+  function automatic longint write_effect_cycle();
+    return ((aw_taken_cycle > w_taken_cycle) ? aw_taken_cycle : w_taken_cycle) + 4;
+  endfunction
+
+  // A pixel error pulse is stretched to two clk cycles from the cycle
+  // after its beat, and sets its sticky bit at the first clk_cfg edge
+  function automatic longint error_set_cycle(input longint beat_cycle);
+    return next_cfg_edge(beat_cycle + 2);
+  endfunction
+
+  task automatic check_irq_rise(input int rises, input longint expected, input string where);
+    `CHECK(irq === 1'b1 && irq_rises == rises + 1 && irq_rise_cycle == expected,
+           ("%s: irq %b, %0d rise(s), last at clk cycle %0d, expected one at %0d", where, irq,
+            irq_rises - rises, irq_rise_cycle, expected))
+  endtask
+
+  task automatic check_irq_quiet(input int rises, input string where);
+    `CHECK(irq === 1'b0 && irq_rises == rises, ("%s: irq %b, %0d rise(s) with IRQ_ENABLE clear", where, irq,
+                                                irq_rises - rises))
+  endtask
+
+  // A W1C of some STATUS bits while others still hold irq high
+  task automatic clear_irq_held(input logic [31:0] bits, input string where);
+    int falls;
+    falls = irq_falls;
+    write_expect(REG_STATUS, bits, OKAY);
+    check_status(32'd0, bits, where);
+    `CHECK(irq === 1'b1 && irq_falls == falls, ("%s: irq %b, %0d fall(s) while other STATUS bits hold it",
+                                                where, irq, irq_falls - falls))
+  endtask
+
+  // A W1C of the last bits: irq falls in the cycle after the write
+  task automatic clear_irq_last(input logic [31:0] bits, input string where);
+    int falls;
+    falls = irq_falls;
+    write_expect(REG_STATUS, bits, OKAY);
+    check_status(32'd0, STICKY_BITS, where);
+    `CHECK(irq === 1'b0 && irq_falls == falls + 1 && irq_fall_cycle == write_effect_cycle(),
+           ("%s: irq %b, %0d fall(s), last at clk cycle %0d, expected one at %0d", where, irq,
+            irq_falls - falls, irq_fall_cycle, write_effect_cycle()))
+  endtask
+
+  // ----------------------------------------------------------------
   // Resets
   // ----------------------------------------------------------------
 
@@ -1143,9 +1234,10 @@
   task automatic reset_pulse(input bit core, input bit control, input real delay_ns, input int length_cycles);
     #(delay_ns);
     if (core) begin
-      rst_n       = 1'b0;
-      pixel_abort = 1'b1;
-      core_frames = 0;
+      rst_n            = 1'b0;
+      pixel_abort      = 1'b1;
+      core_frames      = 0;
+      core_reset_cycle = clk_cycle;
     end
     if (control) begin
       rst_cfg_n = 1'b0;
@@ -1636,20 +1728,25 @@
   // ----------------------------------------------------------------
 
   task automatic test_illegal(input string small_case);
+    int rises;
+
     load_case(small_case);
     write_case(1'b1, 1'b1);
     sink_mode = READY_HIGH;
 
     // beats without pix_tuser while a level waits for its first beat
+    rises = irq_rises;
     pixel_stray_beats = 2;
     run_frame(1'b0, "stray beats");
     pixel_stray_beats = 0;
     wait_status(32'h0000_0004, 32'h0000_0006, 50, "frame with stray beats done");
     check_status(32'h0000_0008, 32'h0000_0018, "stray beats");
+    check_irq_quiet(rises, "stray beats");
     clear_status();
     check_status(32'd0, STICKY_BITS, "sticky bits cleared");
 
     // a missing and an extra pix_tlast, and a late pix_tuser
+    rises = irq_rises;
     pixel_break_last = 1'b1;
     pixel_extra_user = 1'b1;
     run_frame(1'b0, "broken pix_tlast");
@@ -1657,6 +1754,7 @@
     pixel_extra_user = 1'b0;
     wait_status(32'h0000_0004, 32'h0000_0006, 50, "frame with broken pix_tlast done");
     check_status(32'h0000_0010, 32'h0000_0018, "broken pix_tlast");
+    check_irq_quiet(rises, "broken pix_tlast");
     clear_status();
 
     // a clean frame afterwards sets neither error
@@ -1664,6 +1762,103 @@
     wait_status(32'h0000_0004, 32'h0000_0006, 50, "clean frame done");
     check_status(32'd0, 32'h0000_0018, "clean frame");
     clear_status();
+
+    error_interrupts();
+  endtask
+
+  // Pixel errors and resets with IRQ_ENABLE set. Each pixel error is
+  // cleared last once, to time the fall of irq against its own term.
+  task automatic error_interrupts();
+    int     rises;
+    int     falls;
+    longint start;
+
+    // start error, then DONE
+    rises       = irq_rises;
+    marked_beat = beats_accepted;
+    pixel_stray_beats = 2;
+    run_frame(1'b1, "stray beats, irq enabled");
+    pixel_stray_beats = 0;
+    wait_status(DONE_BIT, 32'h0000_0006, 50, "frame with stray beats done");
+    check_status(DONE_BIT | START_ERROR_BIT, STICKY_BITS, "stray beats, irq enabled");
+    check_irq_rise(rises, error_set_cycle(marked_beat_cycle) + 2, "START_ERROR");
+    clear_irq_held(DONE_BIT, "DONE cleared, START_ERROR set");
+
+    // IRQ_ENABLE masks a held error
+    falls = irq_falls;
+    write_expect(REG_CTRL, 32'h0000_0000, OKAY);
+    check_status(START_ERROR_BIT, STICKY_BITS, "IRQ_ENABLE cleared");
+    `CHECK(irq === 1'b0 && irq_falls == falls + 1 && irq_fall_cycle == write_effect_cycle(),
+           ("irq %b, fell at clk cycle %0d after IRQ_ENABLE was cleared, expected %0d", irq, irq_fall_cycle,
+            write_effect_cycle()))
+    rises = irq_rises;
+    write_expect(REG_CTRL, 32'h0000_0002, OKAY);
+    check_status(START_ERROR_BIT, STICKY_BITS, "IRQ_ENABLE set");
+    check_irq_rise(rises, write_effect_cycle(), "IRQ_ENABLE set with START_ERROR held");
+    clear_irq_last(START_ERROR_BIT, "START_ERROR cleared last");
+
+    // framing error, then DONE
+    rises       = irq_rises;
+    marked_beat = beats_accepted + case_row_beats - 1;
+    pixel_break_last = 1'b1;
+    run_frame(1'b1, "broken pix_tlast, irq enabled");
+    pixel_break_last = 1'b0;
+    wait_status(DONE_BIT, 32'h0000_0006, 50, "frame with broken pix_tlast done");
+    check_status(DONE_BIT | FRAMING_ERROR_BIT, STICKY_BITS, "broken pix_tlast, irq enabled");
+    check_irq_rise(rises, error_set_cycle(marked_beat_cycle) + 2, "FRAMING_ERROR");
+    clear_irq_held(DONE_BIT, "DONE cleared, FRAMING_ERROR set");
+    clear_irq_last(FRAMING_ERROR_BIT, "FRAMING_ERROR cleared last");
+
+    // both errors in one frame, cleared one at a time
+    rises       = irq_rises;
+    marked_beat = beats_accepted;
+    pixel_stray_beats = 2;
+    pixel_break_last  = 1'b1;
+    run_frame(1'b1, "both pixel errors");
+    pixel_stray_beats = 0;
+    pixel_break_last  = 1'b0;
+    wait_status(DONE_BIT, 32'h0000_0006, 50, "frame with both pixel errors done");
+    check_status(DONE_BIT | START_ERROR_BIT | FRAMING_ERROR_BIT, STICKY_BITS, "both pixel errors");
+    check_irq_rise(rises, error_set_cycle(marked_beat_cycle) + 2, "both pixel errors");
+    clear_irq_held(FRAMING_ERROR_BIT, "FRAMING_ERROR cleared first");
+    clear_irq_held(START_ERROR_BIT, "START_ERROR cleared second");
+    clear_irq_last(DONE_BIT, "DONE cleared last");
+
+    // rst_n during a start error and a frame, then while idle
+    rises = irq_rises;
+    start = beats_accepted;
+    pixel_stray_beats = 2;
+    arm_set(1'b1);
+    start_pixels(1);
+    wait_mid_frame(start);
+    check_status(START_ERROR_BIT | 32'h0000_0002, STICKY_BITS | 32'h0000_0002, "start error in mid-frame");
+    `CHECK(irq === 1'b1 && irq_rises == rises + 1, ("irq %b with a start error in mid-frame", irq))
+    falls = irq_falls;
+    reset_now(1'b1, 1'b0, 8);
+    stop_pixels();
+    pixel_stray_beats = 0;
+    settle();
+    check_partial_frame("start error, then rst_n");
+    check_status(START_ERROR_BIT | ABORTED_BIT, STICKY_BITS | 32'h0000_0003, "rst_n after a start error");
+    reset_now(1'b1, 1'b0, 8);
+    settle();
+    check_status(START_ERROR_BIT | ABORTED_BIT, STICKY_BITS | 32'h0000_0003, "idle rst_n with errors held");
+    `CHECK(irq === 1'b1 && irq_rises == rises + 1 && irq_falls == falls,
+           ("irq %b, %0d fall(s) across rst_n with errors held", irq, irq_falls - falls))
+    clear_irq_held(START_ERROR_BIT, "START_ERROR cleared, ABORTED set");
+
+    // rst_cfg_n while ABORTED holds irq
+    rises = irq_rises;
+    reset_now(1'b0, 1'b1, 8);
+    settle();
+    check_status(32'd0, STICKY_BITS, "rst_cfg_n with ABORTED held");
+    `CHECK(irq === 1'b0 && irq_rises == rises, ("irq %b after rst_cfg_n with ABORTED held", irq))
+
+    // a clean frame afterwards
+    write_case(1'b1, 1'b0);
+    run_frame(1'b1, "after the error resets");
+    check_frame_done(1'b1, 1);
+    clear_irq_last(DONE_BIT, "DONE after the error resets");
   endtask
 
   // ----------------------------------------------------------------
@@ -1675,6 +1870,7 @@
     logic [1:0]  response;
     bit          completed;
     longint      start;
+    int          rises;
 
     load_case(small_case);
     write_case(1'b1, 1'b1);
@@ -1688,11 +1884,13 @@
     wait_status(32'h0000_0002, 32'h0000_0003, 400, "frame started");
     arm_set(1'b1);
     wait_mid_frame(start);
+    rises = irq_rises;
     fork
       reset_now(1'b1, 1'b0, 120);
       begin
         clk_wait(12);
         wait_status(32'h0000_0061, 32'h0000_0063, 10, "during rst_n");
+        check_irq_rise(rises, next_cfg_edge(core_reset_cycle) + 2, "ABORTED");
         cfg_read(weight_address(2), data, response, completed);
         `CHECK(completed && response === SLVERR && data === 32'd0,
                ("weight read in core reset: response %b, data %h", response, data))
@@ -1708,10 +1906,12 @@
     wait_pixels_done();
     check_frame_done(1'b1, -1);
     check_status(32'h0000_0024, 32'h0000_0067, "after the aborted frame");
-    clear_status();
+    clear_irq_held(DONE_BIT, "DONE cleared, ABORTED set");
+    clear_irq_last(ABORTED_BIT, "ABORTED cleared last");
     check_case_weights("weights after rst_n");
 
     // minimum rst_n in mid-frame with no set armed
+    rises = irq_rises;
     start = beats_accepted;
     arm_set(1'b0);
     start_pixels(1);
@@ -1726,6 +1926,7 @@
            ("weight read right after rst_n: response %b, data %h", response, data))
     check_partial_frame("aborted by a minimum rst_n");
     check_status(32'h0000_0020, 32'h0000_0023, "after the minimum rst_n");
+    check_irq_quiet(rises, "ABORTED");
     clk_wait(300);
     `CHECK(beats_accepted == start, ("pixels taken after rst_n with no set armed"))
     clear_status();
@@ -2216,6 +2417,16 @@
     control_quiet      = 0;
     core_frames        = 0;
     arm_latency        = 0;
+    marked_beat        = -1;
+    marked_beat_cycle  = 0;
+    core_reset_cycle   = 0;
+    irq_last           = 1'b0;
+    irq_rises          = 0;
+    irq_falls          = 0;
+    irq_rise_cycle     = 0;
+    irq_fall_cycle     = 0;
+    aw_taken_cycle     = 0;
+    w_taken_cycle      = 0;
     rst_n              = 1'b1;
     rst_cfg_n          = 1'b1;
 
