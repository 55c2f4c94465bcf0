--- a/tb/fulmar_tb.sv
+++ b/tb/fulmar_tb.sv
@@ -27,15 +27,21 @@
   localparam logic [12:0] REG_DECISION_LATENCY = 13'h08C;
   localparam logic [12:0] REG_WEIGHT           = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h464D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h464D_0005;
 
   localparam int STATUS_ARMED         = 0;
   localparam int STATUS_BUSY          = 1;
   localparam int STATUS_DONE          = 2;
   localparam int STATUS_ABORTED       = 5;
+  localparam int STATUS_CORE_IN_RESET = 6;
 
   localparam logic [31:0] STICKY_BITS = 32'h0000_003C;
 
+  localparam logic [31:0] DONE_BIT          = 32'h0000_0004;
+  localparam logic [31:0] START_ERROR_BIT   = 32'h0000_0008;
+  localparam logic [31:0] FRAMING_ERROR_BIT = 32'h0000_0010;
+  localparam logic [31:0] ABORTED_BIT       = 32'h0000_0020;
+
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -278,6 +284,46 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Reset edges
+  // ----------------------------------------------------------------
+
+  // A pin change is dated by the clk cycle that follows it, which is the
+  // number of the first clk edge to take the new level. The bench moves
+  // the reset pins between clock edges, never inside a synchronizer's
+  // setup and hold window, so every count below is exact.
+  longint core_fall_cycle;
+  longint core_rise_cycle;
+  longint control_fall_cycle;
+  longint control_rise_cycle;
+
+  // First clk_cfg edge after clk edge 2 of a change of rst_n
+  function automatic longint core_seen_edge(input longint change_cycle);
+    return next_cfg_edge(change_cycle + 2);
+  endfunction
+
+  // clk_cfg edge 2 of a change of rst_cfg_n
+  function automatic longint control_edge2(input longint change_cycle);
+    return next_cfg_edge(change_cycle) + 2;
+  endfunction
+
+  // First clk edge after clk_cfg edge 2 of a change of rst_cfg_n
+  function automatic longint control_seen_edge(input longint change_cycle);
+    return control_edge2(change_cycle) + 1;
+  endfunction
+
+  // Sample edges at which a domain's ports must be idle: from the edge
+  // after its entry to the edge after its exit
+  function automatic bit core_held(input longint cycle);
+    return core_fall_cycle >= 0 && cycle >= core_fall_cycle + 2 &&
+           (core_rise_cycle < core_fall_cycle || cycle <= core_rise_cycle + 2);
+  endfunction
+
+  function automatic bit control_held(input longint cycle);
+    return control_fall_cycle >= 0 && cycle >= control_edge2(control_fall_cycle) + 2 &&
+           (control_rise_cycle < control_fall_cycle || cycle <= control_edge2(control_rise_cycle) + 2);
+  endfunction
+
+  // ----------------------------------------------------------------
   // Test case data
   // ----------------------------------------------------------------
 
@@ -397,6 +443,11 @@
   logic [31:0] read_value;
   logic [31:0] read_mask;
 
+  // Until the control domain has entered reset, handshakes still count
+  function automatic bit control_cut(input int resets);
+    return cfg_reset_count != resets && clk_cycle >= control_edge2(control_fall_cycle) + 2;
+  endfunction
+
   // Completed is 0 when a control reset cut the access short
   task automatic cfg_write(input logic [12:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response,
@@ -491,7 +542,7 @@
     // address and data
     while (!(address_done && data_done)) begin
       @(posedge clk_cfg);
-      if (cfg_reset_count != resets || rst_cfg_n !== 1'b1) begin
+      if (control_cut(resets)) begin
         cfg_awvalid <= #(DRIVE_DELAY) 1'b0;
         cfg_wvalid  <= #(DRIVE_DELAY) 1'b0;
         return;
@@ -518,7 +569,7 @@
     response_held = 1'b0;
     forever begin
       @(posedge clk_cfg);
-      if (cfg_reset_count != resets || rst_cfg_n !== 1'b1) begin
+      if (control_cut(resets)) begin
         cfg_bready <= #(DRIVE_DELAY) 1'b0;
         return;
       end
@@ -560,7 +611,7 @@
     cycles = 0;
     forever begin
       @(posedge clk_cfg);
-      if (cfg_reset_count != resets || rst_cfg_n !== 1'b1) begin
+      if (control_cut(resets)) begin
         cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
         return;
       end
@@ -581,7 +632,7 @@
     response_held = 1'b0;
     forever begin
       @(posedge clk_cfg);
-      if (cfg_reset_count != resets || rst_cfg_n !== 1'b1) begin
+      if (control_cut(resets)) begin
         cfg_rready <= #(DRIVE_DELAY) 1'b0;
         return;
       end
@@ -603,8 +654,21 @@
     completed = 1'b1;
     cfg_response_cycle = clk_cycle;
     cfg_rready <= #(DRIVE_DELAY) 1'b0;
+    if (address == REG_STATUS && data[STATUS_DONE] === 1'b1) begin
+      check_done_source(cfg_read_cycle + 2);
+    end
   endtask
 
+  // DONE read with data taken at a clk edge needs an end-of-frame record
+  // that left det_tdata after the last clear of DONE that acted before it
+  function automatic void check_done_source(input longint taken);
+    longint cleared;
+    cleared = (done_clear_cycle + 2 < taken) ? done_clear_cycle : done_clear_before;
+    `CHECK(last_frame_end_cycle >= 0 && last_frame_end_cycle < taken && last_frame_end_cycle + 8 > cleared,
+           ("DONE read at clk edge %0d, last end-of-frame record left at %0d, DONE last cleared at %0d",
+            taken, last_frame_end_cycle, cleared))
+  endfunction
+
   // Accesses that must complete, checked by the server
   task automatic write_strobe_expect(input logic [12:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe, input logic [1:0] expected_response);
@@ -889,31 +953,40 @@
   bit          record_held;
   logic [63:0] held_data;
   logic        held_last;
-  int          core_quiet;
-  int          control_quiet;
   int          core_frames;
+  longint      last_frame_end_cycle;
+  longint      done_clear_cycle;
+  longint      done_clear_before;
+  bit          write_response_banned;
+  bit          read_response_banned;
+  bit          offer_watch;
+  longint      ports_judged_from;
+  longint      offer_cycle;
 
   // The end-of-frame record can be held back to place an event against it
   assign det_tready = det_ready_q & ~(hold_frame_end & (det_tvalid === 1'b1) & (det_tlast === 1'b1));
 
+  // The core's ports are judged from the edge after its first entry into
+  // reset. A record taken at edge 1 or 2 of a fall of rst_n has left.
   always @(posedge clk) begin
-    if (rst_n !== 1'b1) begin
+    if (offer_watch && pix_tvalid === 1'b1) begin
+      offer_cycle = clk_cycle;
+      offer_watch = 1'b0;
+    end
+    if (!port_checks || clk_cycle < ports_judged_from) begin
       record_held = 1'b0;
-      core_quiet  = 2;
-      if (port_checks) begin
-        `CHECK(pix_tready === 1'b0, ("pix_tready %b while rst_n is asserted", pix_tready))
-        `CHECK(det_tvalid === 1'b0, ("det_tvalid %b while rst_n is asserted", det_tvalid))
-      end
-    end else if (port_checks) begin
+    end else if (core_held(clk_cycle)) begin
+      record_held = 1'b0;
+      `CHECK(pix_tready === 1'b0, ("pix_tready %b at clk edge %0d, due low from clk edge %0d",
+                                   pix_tready, clk_cycle, core_fall_cycle + 2))
+      `CHECK(det_tvalid === 1'b0, ("det_tvalid %b at clk edge %0d, due low from clk edge %0d",
+                                   det_tvalid, clk_cycle, core_fall_cycle + 2))
+    end else begin
       `CHECK(!$isunknown({pix_tready, det_tvalid}),
              ("unknown pix_tready %b or det_tvalid %b", pix_tready, det_tvalid))
       if (det_tvalid === 1'b1) begin
         `CHECK(!$isunknown({det_tdata, det_tlast}), ("unknown record %h, det_tlast %b", det_tdata, det_tlast))
       end
-      if (core_quiet > 0) begin
-        `CHECK(pix_tready === 1'b0, ("pix_tready %b before the core reset synchronizer released", pix_tready))
-        core_quiet = core_quiet - 1;
-      end
       if (record_held) begin
         `CHECK(det_tvalid === 1'b1 && det_tdata === held_data && det_tlast === held_last,
                ("record %h changed or withdrawn before det_tready", held_data))
@@ -925,7 +998,8 @@
                ("record %h with det_tlast %b", det_tdata, det_tlast))
         records.push_back({det_tlast, det_tdata});
         if (det_tlast === 1'b1) begin
-          frame_ends_queued = frame_ends_queued + 1;
+          frame_ends_queued    = frame_ends_queued + 1;
+          last_frame_end_cycle = clk_cycle;
         end
       end
       record_held = (det_tvalid === 1'b1) && (det_tready !== 1'b1);
@@ -950,16 +1024,19 @@
     endcase
   end
 
+  // An access in flight at the control domain's entry is never answered,
+  // so no response may come until a new address is taken.
   always @(posedge clk_cfg) begin
-    if (port_checks) begin
-      if (rst_cfg_n !== 1'b1) begin
-        control_quiet = 2;
+    if (port_checks && clk_cycle >= ports_judged_from + 2) begin
+      if (control_held(clk_cycle)) begin
+        write_response_banned = 1'b1;
+        read_response_banned  = 1'b1;
         `CHECK(cfg_awready === 1'b0 && cfg_wready === 1'b0 && cfg_arready === 1'b0,
-               ("AXI4-Lite ready while rst_cfg_n is asserted (aw %b, w %b, ar %b)",
-                cfg_awready, cfg_wready, cfg_arready))
+               ("AXI4-Lite ready at clk edge %0d, due low from clk edge %0d (aw %b, w %b, ar %b)",
+                clk_cycle, control_edge2(control_fall_cycle) + 2, cfg_awready, cfg_wready, cfg_arready))
         `CHECK(cfg_bvalid === 1'b0 && cfg_rvalid === 1'b0,
-               ("AXI4-Lite response valid while rst_cfg_n is asserted"))
-        `CHECK(irq === 1'b0, ("irq %b while rst_cfg_n is asserted", irq))
+               ("AXI4-Lite response valid at clk edge %0d in control reset", clk_cycle))
+        `CHECK(irq === 1'b0, ("irq %b at clk edge %0d in control reset", irq, clk_cycle))
       end else begin
         `CHECK(!$isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, irq}),
                ("unknown AXI4-Lite control output or irq"))
@@ -970,10 +1047,24 @@
           `CHECK(!$isunknown({cfg_rresp, cfg_rdata}), ("unknown read response %b, data %h", cfg_rresp, cfg_rdata))
         end
       end
-      if (rst_cfg_n === 1'b1 && control_quiet > 0) begin
-        `CHECK(cfg_awready === 1'b0 && cfg_wready === 1'b0 && cfg_arready === 1'b0,
-               ("AXI4-Lite ready before the control reset synchronizer released"))
-        control_quiet = control_quiet - 1;
+      if (write_response_banned) begin
+        `CHECK(cfg_bvalid === 1'b0, ("write response at clk edge %0d for an access that a control reset cut",
+                                     clk_cycle))
+      end
+      if (read_response_banned) begin
+        `CHECK(cfg_rvalid === 1'b0, ("read response at clk edge %0d for an access that a control reset cut",
+                                     clk_cycle))
+      end
+      if (cfg_awvalid === 1'b1 && cfg_awready === 1'b1) begin
+        write_response_banned = 1'b0;
+      end
+      if (cfg_arvalid === 1'b1 && cfg_arready === 1'b1) begin
+        read_response_banned = 1'b0;
+      end
+      if (cfg_wvalid === 1'b1 && cfg_wready === 1'b1 && cfg_awaddr === REG_STATUS &&
+          cfg_wstrb[0] === 1'b1 && cfg_wdata[STATUS_DONE] === 1'b1) begin
+        done_clear_before = done_clear_cycle;
+        done_clear_cycle  = clk_cycle;
       end
     end
   end
@@ -1123,45 +1214,97 @@
   endtask
 
   // ----------------------------------------------------------------
-  // Resets
+  // Interrupt
   // ----------------------------------------------------------------
 
-  task automatic check_ports_idle(input bit core, input bit control);
-    if (core) begin
-      `CHECK(pix_tready === 1'b0 && det_tvalid === 1'b0,
-             ("core ports not idle at rst_n assertion (pix_tready %b, det_tvalid %b)", pix_tready, det_tvalid))
+  // Write handshakes and irq edges by clk cycle. irq as seen at a clk_cfg
+  // edge was registered at the one before, so its edges are dated back.
+  logic   irq_last;
+  int     irq_rises;
+  int     irq_falls;
+  longint irq_rise_cycle;
+  longint irq_fall_cycle;
+  longint aw_taken_cycle;
+  longint w_taken_cycle;
+
+  always @(posedge clk_cfg) begin
+    if (cfg_awvalid === 1'b1 && cfg_awready === 1'b1) begin
+      aw_taken_cycle = clk_cycle;
     end
-    if (control) begin
-      `CHECK(cfg_awready === 1'b0 && cfg_wready === 1'b0 && cfg_arready === 1'b0 &&
-             cfg_bvalid === 1'b0 && cfg_rvalid === 1'b0 && irq === 1'b0,
-             ("control ports not idle at rst_cfg_n assertion"))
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
     end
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
+  task automatic check_irq_rise(input int rises, input longint expected, input string where);
+    `CHECK(irq === 1'b1 && irq_rises == rises + 1 && irq_rise_cycle == expected,
+           ("%s: irq %b, %0d rise(s), last at clk cycle %0d, expected one at %0d", where, irq,
+            irq_rises - rises, irq_rise_cycle, expected))
+  endtask
+
+  task automatic check_irq_quiet(input int rises, input string where);
+    `CHECK(irq === 1'b0 && irq_rises == rises, ("%s: irq %b, %0d rise(s) without DONE", where, irq,
+                                                irq_rises - rises))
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
   endtask
 
+  // ----------------------------------------------------------------
+  // Resets
+  // ----------------------------------------------------------------
+
   // Asserts the chosen resets delay_ns from now and releases them
   // length_cycles clk periods later; eight periods is the minimum.
   task automatic reset_pulse(input bit core, input bit control, input real delay_ns, input int length_cycles);
     #(delay_ns);
     if (core) begin
-      rst_n       = 1'b0;
-      pixel_abort = 1'b1;
-      core_frames = 0;
+      rst_n           = 1'b0;
+      pixel_abort     = 1'b1;
+      core_frames     = 0;
+      core_fall_cycle = clk_cycle;
     end
     if (control) begin
-      rst_cfg_n = 1'b0;
-    end
-    if (port_checks) begin
-      #(0.2);
-      check_ports_idle(core, control);
-      #(length_cycles * period_ns - 0.2);
-    end else begin
-      #(length_cycles * period_ns);
+      rst_cfg_n          = 1'b0;
+      control_fall_cycle = clk_cycle;
+      done_clear_before  = done_clear_cycle;
+      done_clear_cycle   = control_edge2(clk_cycle);
     end
+    #(length_cycles * period_ns);
     if (core) begin
-      rst_n = 1'b1;
+      rst_n           = 1'b1;
+      core_rise_cycle = clk_cycle;
     end
     if (control) begin
-      rst_cfg_n = 1'b1;
+      rst_cfg_n          = 1'b1;
+      control_rise_cycle = clk_cycle;
     end
   endtask
 
@@ -1171,12 +1314,15 @@
     reset_pulse(core, control, reset_phase_ns, length_cycles);
   endtask
 
-  // Both resets at their minimum length from the start, with random,
-  // X-free inputs until shortly before the release. The ports are judged
-  // from the second clock edge on, once the reset has acted.
-  // scan_en is held high meanwhile, so that the flops behind clock gates
-  // are clocked in reset. Verilator applies an asynchronous reset only on
-  // its falling edge, and a synchronized reset that starts low has none.
+  // Both resets from the start, with random, X-free inputs for the first
+  // five clk edges. scan_en is held high meanwhile, so that the flops
+  // behind clock gates are clocked in reset. Verilator applies an
+  // asynchronous reset only on its falling edge, and a synchronized reset
+  // that starts low has none. In the netlist scan_en also switches each
+  // synchronizer's first stage to its scan input, so both resets are
+  // dated from the fall of scan_en and held for their minimum length
+  // after it. The ports are judged from the edge after each domain's
+  // entry, once the reset has acted.
   task automatic start_bench();
     realtime reset_end;
 
@@ -1201,14 +1347,11 @@
 
     // Written out without a fork: the sign-off build splits long
     // generated functions and can separate a fork here from its join
-    reset_end   = $realtime + 8 * period_ns;
     rst_n       = 1'b0;
     rst_cfg_n   = 1'b0;
     pixel_abort = 1'b1;
     core_frames = 0;
-    clk_wait(2);
-    port_checks = 1'b1;
-    clk_wait(3);
+    clk_wait(5);
     #(DRIVE_DELAY);
     pix_tvalid  = 1'b0;
     cfg_awvalid = 1'b0;
@@ -1218,10 +1361,18 @@
     cfg_rready  = 1'b0;
     scan_en     = 1'b0;
     scan_in     = 8'd0;
+
+    reset_end          = $realtime + 8 * period_ns;
+    core_fall_cycle    = clk_cycle;
+    control_fall_cycle = clk_cycle;
+    ports_judged_from  = clk_cycle + 2;
+    port_checks        = 1'b1;
     #(reset_end - $realtime);
-    rst_n       = 1'b1;
-    rst_cfg_n   = 1'b1;
-    pixel_abort = 1'b0;
+    rst_n              = 1'b1;
+    rst_cfg_n          = 1'b1;
+    core_rise_cycle    = clk_cycle;
+    control_rise_cycle = clk_cycle;
+    pixel_abort        = 1'b0;
     clk_wait(8);
     records.delete();
     frame_ends_queued = 0;
@@ -1736,6 +1887,8 @@
     clear_status();
 
     check_core_reset_view();
+    reset_now(1'b1, 1'b0, 8);
+    check_first_access(1'b1, 1'b0, 5);
 
     load_case(short_case);
     write_case(1'b1, 1'b1);
@@ -1747,43 +1900,69 @@
     clear_status();
   endtask
 
-  // The read is handshaken at the last clk_cfg edge before rst_n rises,
-  // so its response comes at the edge where the control domain's view of
-  // the core reset releases, and it must still see the core in reset.
+  // A register or weight read takes its data, and a weight access its
+  // decision, at the clk_cfg edge two cycles after the handshake
+  function automatic longint read_taken_edge();
+    return cfg_read_cycle + 4;
+  endfunction
+
+  // rst_n in both clk cycles of a clk_cfg period, with a STATUS read or a
+  // weight read handshaken at each clk_cfg edge around the entry and exit
   task automatic check_core_reset_view();
     logic [31:0] data;
     logic [1:0]  response;
     bit          completed;
-    longint      start;
-    longint      handshake;
+    bit          weight;
+    bit          seen;
+    longint      taken;
+    longint      entry_seen;
+    longint      exit_seen;
 
-    for (int trial = 0; trial < 2; trial++) begin
-      @(posedge clk_cfg);
-      start = clk_cycle;
-      fork
-        reset_pulse(1'b1, 1'b0, reset_phase_ns, 8);
-        begin
-          clk_wait(5);
-          cfg_read((trial == 0) ? REG_STATUS : weight_address(3), data, response, completed);
-          handshake = cfg_read_cycle;
+    clean_traffic();
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = 0; offset <= 18; offset += 2) begin
+        for (int kind = 0; kind < 2; kind++) begin
+          weight = (kind == 1);
+          @(posedge clk_cfg);
+          fork
+            begin
+              clk_wait(6 + phase);
+              reset_pulse(1'b1, 1'b0, reset_phase_ns, 8);
+            end
+            begin
+              clk_wait(offset);
+              cfg_read(weight ? weight_address(3) : REG_STATUS, data, response, completed);
+            end
+          join
+          taken      = read_taken_edge();
+          entry_seen = core_seen_edge(core_fall_cycle);
+          exit_seen  = core_seen_edge(core_rise_cycle);
+          seen       = taken >= entry_seen && taken < exit_seen;
+          if (!weight) begin
+            `CHECK(completed && response === OKAY && data[STATUS_CORE_IN_RESET] === seen &&
+                   (data & 32'h0000_003F) === 32'd0,
+                   ("STATUS taken at clk edge %0d, core seen in reset from %0d to %0d: response %b, STATUS %h",
+                    taken, entry_seen, exit_seen, response, data))
+          end else if (seen) begin
+            `CHECK(completed && response === SLVERR && data === 32'd0,
+                   ("weight read decided at clk edge %0d, core seen in reset from %0d to %0d: response %b, data %h",
+                    taken, entry_seen, exit_seen, response, data))
+          end else if (taken < entry_seen && response === SLVERR) begin
+            // in flight at the entry: answered at the first edge that sees it
+            `CHECK(completed && data === 32'd0 && cfg_response_cycle == entry_seen + 2,
+                   ("weight read in flight at the core's entry (clk edge %0d): data %h, answered at %0d, expected %0d",
+                    entry_seen, data, cfg_response_cycle, entry_seen + 2))
+          end else begin
+            `CHECK(completed && response === OKAY && data === case_weight(3) &&
+                   (taken >= exit_seen || cfg_response_cycle <= entry_seen),
+                   ("weight read decided at clk edge %0d, core in reset from %0d to %0d: response %b at %0d, data %h",
+                    taken, entry_seen, exit_seen, response, cfg_response_cycle, data))
+          end
+          settle();
         end
-      join
-      if (handshake - start != 8) begin
-        fail_now($sformatf("read handshake %0d clk cycles after the reset start, 8 intended",
-                           handshake - start));
-      end
-      if (trial == 0) begin
-        `CHECK(completed && response === OKAY && data[6] === 1'b1 && data[1] === 1'b0,
-               ("STATUS read up to the release of the core reset view: response %b, STATUS %h",
-                response, data))
-      end else begin
-        `CHECK(completed && response === SLVERR && data === 32'd0,
-               ("weight read up to the release of the core reset view: response %b, data %h",
-                response, data))
       end
-      check_status(32'd0, 32'h0000_0042, "after the core reset view released");
-      read_expect(weight_address(3), case_weight(3), 32'hFFFF_FFFF, OKAY);
     end
+    check_status(32'd0, 32'h0000_007F, "after the core reset reads");
   endtask
 
   // ----------------------------------------------------------------
@@ -1833,7 +2012,9 @@
     check_frame_done(1'b1, -1);
     clear_done();
 
-    // idle control reset, write in the first cycle after it
+    // idle control reset, accesses in the first cycle after it
+    reset_now(1'b0, 1'b1, 8);
+    check_first_access(1'b0, 1'b1, 6);
     reset_now(1'b0, 1'b1, 8);
     write_expect(REG_LATE_THRESHOLD + 13'd12, 32'h1357_9BDF, OKAY);
     read_expect(REG_LATE_THRESHOLD + 13'd12, 32'h1357_9BDF, 32'hFFFF_FFFF, OKAY);
@@ -1842,6 +2023,7 @@
     check_case_weights("weights after rst_cfg_n");
 
     race_control_reset_frame_end();
+    race_control_reset_capture();
 
     write_case(1'b1, 1'b0);
     run_frame(1'b1, "after the control reset races");
@@ -1918,10 +2100,16 @@
       read_expect(weight_address(step), case_weight(step), 32'hFFFF_FFFF, OKAY);
     end
     check_case_weights("weights after both resets");
+    reset_now(1'b1, 1'b1, 8);
+    check_first_access(1'b1, 1'b1, 9);
     write_case(1'b1, 1'b0);
     run_frame(1'b1, "after idle resets");
     check_frame_done(1'b1, -1);
     clear_done();
+
+    load_case(short_case);
+    write_case(1'b1, 1'b1);
+    reset_from_random_traffic();
   endtask
 
   // ----------------------------------------------------------------
@@ -2052,6 +2240,11 @@
     bit          write;
     int          entry;
     int          duration;
+    longint      handshake_before;
+    longint      handshake;
+    longint      entry_seen;
+    longint      taken_edge;
+    bit [2:0]    outcomes;
 
     // length of one weight write
     original = case_weight(12);
@@ -2059,11 +2252,13 @@
     duration = int'(cfg_response_cycle - cfg_present_cycle);
     $display("weight write: %0d clk cycles", duration);
 
+    outcomes = '0;
     for (int offset = 0; offset <= duration + 8; offset++) begin
       entry    = 16 + 4 * (offset % 8) + (offset / 8) % 4;
       write    = (offset % 2) == 0;
       original = case_weight(entry);
       changed  = original ^ 32'h0055_AA55;
+      handshake_before = write ? cfg_write_cycle : cfg_read_cycle;
       fork
         begin
           if (write) begin
@@ -2078,10 +2273,24 @@
           reset_pulse(core, !core, reset_phase_ns, 8);
         end
       join
+      handshake = write ? cfg_write_cycle : cfg_read_cycle;
       if (core) begin
-        // the control side answers every access
+        // the control side answers every access: OKAY only if it saw the
+        // acknowledge before the core's entry, else SLVERR at that entry
+        entry_seen = core_seen_edge(core_fall_cycle);
+        taken_edge = handshake + 4;
         `CHECK(completed && (response === OKAY || response === SLVERR),
                ("weight access against rst_n at %0d did not complete", offset))
+        outcomes[(response === OKAY) ? 0 : (taken_edge < entry_seen) ? 1 : 2] = 1'b1;
+        if (response === OKAY) begin
+          `CHECK(cfg_response_cycle <= entry_seen,
+                 ("weight access answered OKAY at clk edge %0d, core seen in reset from %0d", cfg_response_cycle,
+                  entry_seen))
+        end else if (taken_edge < entry_seen) begin
+          `CHECK(cfg_response_cycle == entry_seen + 2,
+                 ("weight access in flight at the core's entry (seen at clk edge %0d) answered at %0d, expected %0d",
+                  entry_seen, cfg_response_cycle, entry_seen + 2))
+        end
         if (!write) begin
           `CHECK((response === OKAY && data === original) || (response === SLVERR && data === 32'd0),
                  ("weight read against rst_n at %0d: response %b, data %h", offset, response, data))
@@ -2091,6 +2300,17 @@
       read_register(weight_address(entry), data);
       if (core && write && response === OKAY) begin
         `CHECK(data === changed, ("weight %0d: %h after a write with OKAY, written %h", entry, data, changed))
+      end else if (!core && write && handshake != handshake_before) begin
+        // The core takes the request at clk edge W1, five after the
+        // handshake. F and W1 always differ by an odd count of clk edges,
+        // so F = W1 - 1 and F = W1 + 1 are the closest cases.
+        outcomes[(control_seen_edge(control_fall_cycle) > handshake + 5) ? 1 : 0] = 1'b1;
+        `CHECK(data === ((control_seen_edge(control_fall_cycle) > handshake + 5) ? changed : original),
+               ("weight %0d: %h after rst_cfg_n seen at clk edge %0d, write taken at %0d, was %h, written %h",
+                entry, data, control_seen_edge(control_fall_cycle), handshake + 5, original, changed))
+      end else if (!core && write && handshake == handshake_before) begin
+        outcomes[2] = 1'b1;
+        `CHECK(data === original, ("weight %0d: %h after a write that rst_cfg_n cut before its handshake", entry, data))
       end else if (write) begin
         `CHECK(data === original || data === changed,
                ("weight %0d: %h after a write cut by a reset, was %h, written %h", entry, data, original,
@@ -2104,20 +2324,63 @@
         write_expect(weight_address(entry), original, OKAY);
       end
     end
+    `CHECK(outcomes[1:0] == 2'b11 && (outcomes[2] || !core),
+           ("weight access against %s: outcomes reached %b", core ? "rst_n" : "rst_cfg_n", outcomes))
     check_case_weights("after the weight access races");
     clear_status();
   endtask
 
-  // rst_cfg_n at each clk offset around the end-of-frame record
+  // rst_cfg_n at each clk offset around the end-of-frame record. The
+  // frame-done toggle flips at D0 only if the core has not yet seen the
+  // control reset (F > D0), and the control domain records it, raising
+  // irq, only at a clk_cfg edge before its own entry. Either way the
+  // event is gone once the control domain has left reset.
   task automatic race_control_reset_frame_end();
-    for (int offset = 0; offset < 12; offset++) begin
+    longint flip_edge;
+    longint seen_edge;
+    longint entry_edge;
+    longint core_seen;
+    int     rises;
+    int     recorded;
+    int     flipped;
+    int     unflipped;
+
+    recorded  = 0;
+    flipped   = 0;
+    unflipped = 0;
+    for (int step = 0; step < 24; step++) begin
       write_case(1'b1, 1'b0);
       hold_frame_end <= #(DRIVE_DELAY) 1'b1;
-      run_frame_held(offset);
+      rises = irq_rises;
+      run_frame_held(step % 12, step / 12);
+      flip_edge  = last_frame_end_cycle + 1;
+      seen_edge  = next_cfg_edge(flip_edge + 1);
+      entry_edge = control_edge2(control_fall_cycle);
+      core_seen  = control_seen_edge(control_fall_cycle);
       wait_pixels_done();
       clk_wait(40);
-      check_status(32'd0, 32'h0000_0007, $sformatf("rst_cfg_n %0d cycles around the frame end", offset));
-    end
+      $display("rst_cfg_n seen by the core at clk edge %0d, frame-done toggle due at %0d", core_seen, flip_edge);
+      if (seen_edge < entry_edge) begin
+        recorded++;
+        `CHECK(irq_rises == rises + 1 && irq_rise_cycle == seen_edge && irq_fall_cycle == entry_edge,
+               ("frame-done toggle seen at clk edge %0d, control entry at %0d: %0d irq rise(s), last from %0d to %0d",
+                seen_edge, entry_edge, irq_rises - rises, irq_rise_cycle, irq_fall_cycle))
+      end else begin
+        if (core_seen > flip_edge) begin
+          flipped++;
+        end else begin
+          unflipped++;
+        end
+        `CHECK(irq_rises == rises, ("frame-done toggle due at clk edge %0d, control entry at %0d: %0d irq rise(s)",
+                                    flip_edge, entry_edge, irq_rises - rises))
+      end
+      check_status(32'd0, 32'h0000_007F, $sformatf("rst_cfg_n %0d cycles around the frame end", step % 12));
+      read_expect(REG_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, OKAY);
+      read_expect(REG_DETECTION_COUNT, 32'd0, 32'hFFFF_FFFF, OKAY);
+    end
+    `CHECK(recorded > 0 && flipped > 0 && unflipped > 0,
+           ("rst_cfg_n around the frame end: %0d recorded, %0d flipped and lost, %0d not flipped", recorded, flipped,
+            unflipped))
     write_case(1'b1, 1'b0);
     hold_frame_end <= #(DRIVE_DELAY) 1'b1;
     arm_set(1'b1);
@@ -2143,12 +2406,15 @@
   endtask
 
   // Releases the held end-of-frame record five cycles into the fork and
-  // resets the control domain offset cycles into it.
-  task automatic run_frame_held(input int offset);
+  // resets the control domain offset cycles into it. The fork starts lead
+  // cycles after a clk_cfg edge.
+  task automatic run_frame_held(input int offset, input int lead);
     arm_set(1'b1);
     start_pixels(1);
     wait_frame_offered();
     clk_wait(4);
+    @(posedge clk_cfg);
+    clk_wait(lead);
     fork
       begin
         clk_wait(5);
@@ -2162,6 +2428,315 @@
     check_frame($sformatf("rst_cfg_n %0d cycles around the frame end", offset));
   endtask
 
+  // A register read and a weight write presented together in the first
+  // clk_cfg cycle after a reset ends complete as usual
+  task automatic check_first_access(input bit core, input bit control, input int entry);
+    longint exit_edge;
+    logic [31:0] value;
+    exit_edge = control ? control_edge2(control_rise_cycle) : core_seen_edge(core_rise_cycle);
+    do begin
+      @(posedge clk);
+    end while (clk_cycle < exit_edge - 1);
+    `CHECK(clk_cycle == exit_edge - 1, ("first access after the reset is late: clk edge %0d, exit at %0d",
+                                        clk_cycle, exit_edge))
+    value = case_weight(entry) ^ 32'h0011_2233;
+    fork
+      read_expect(control ? REG_LEVEL_RATIO : REG_ID, control ? 32'h0000_1000 : ID_VALUE, 32'hFFFF_FFFF, OKAY);
+      write_expect(weight_address(entry), value, OKAY);
+    join
+    read_expect(weight_address(entry), value, 32'hFFFF_FFFF, OKAY);
+    write_expect(weight_address(entry), case_weight(entry), OKAY);
+  endtask
+
+  // rst_n against the capture of an armed set. The core's entry edge is
+  // placed at each clk edge from the one that takes the set (the first
+  // that sees the offered beat) to past the clk_cfg edge that sees the
+  // set-taken toggle, with the beat offered in both phases of clk_cfg.
+  // ABORTED raises no irq.
+  task automatic race_core_reset_capture();
+    logic [31:0] status;
+    longint      entry;
+    longint      taken_seen;
+    longint      mark;
+    bit          kept;
+    int          rises;
+    bit [2:0]    held_cycles;
+    int          aborted_runs;
+
+    held_cycles  = '0;
+    aborted_runs = 0;
+    clean_traffic();
+    write_case(1'b1, 1'b0);
+    for (int lead = 0; lead < 2; lead++) begin
+      for (int offset = 0; offset < 10; offset++) begin
+        arm_set(1'b1);
+        check_status(32'h0000_0001, 32'h0000_007F, "set armed before rst_n against the capture");
+        rises = irq_rises;
+        @(posedge clk_cfg);
+        clk_wait(lead);
+        offer_watch = 1'b1;
+        start_pixels(1);
+        clk_wait(offset);
+        reset_pulse(1'b1, 1'b0, reset_phase_ns, 8);
+        stop_pixels();
+        settle();
+        entry      = core_fall_cycle + 1;
+        taken_seen = next_cfg_edge(offer_cycle + 3);
+        kept       = entry < taken_seen;
+        `CHECK(offer_watch == 1'b0 && entry >= offer_cycle,
+               ("rst_n against the capture: beat offered at clk edge %0d, core entry at %0d", offer_cycle, entry))
+        read_status(status);
+        `CHECK((status & 32'h0000_007F) === (kept ? 32'h0000_0001 : ABORTED_BIT),
+               ("core entry at clk edge %0d, set taken at %0d and seen at %0d: STATUS %h, expected %h", entry,
+                offer_cycle, taken_seen, status, kept ? 32'h0000_0001 : ABORTED_BIT))
+        check_no_records($sformatf("rst_n %0d cycles after the capture", entry - offer_cycle));
+        if (kept && entry - offer_cycle < 3) begin
+          held_cycles[entry - offer_cycle] = 1'b1;
+        end
+        if (kept) begin
+          check_irq_quiet(rises, "set kept through rst_n");
+          start_pixels(1);
+          check_frame($sformatf("set kept through rst_n %0d cycles after the capture", entry - offer_cycle));
+          wait_pixels_done();
+          check_frame_done(1'b1, -1);
+          clear_irq_last(DONE_BIT, "DONE of the kept set");
+        end else begin
+          aborted_runs++;
+          mark = beats_accepted;
+          start_pixels(1);
+          clk_wait(200);
+          `CHECK(beats_accepted == mark, ("pixels taken after rst_n aborted a taken set"))
+          stop_pixels();
+          check_irq_quiet(rises, "ABORTED after the capture");
+          clear_status();
+          check_status(32'd0, 32'h0000_007F, "ABORTED cleared after the capture");
+          check_irq_quiet(rises, "ABORTED cleared after the capture");
+        end
+      end
+    end
+    `CHECK(held_cycles == 3'b111 && aborted_runs > 0,
+           ("rst_n against the capture: entries at C0 to C2 reached %b, %0d aborted", held_cycles, aborted_runs))
+  endtask
+
+  // rst_n around the end-of-frame record. The record is held and then
+  // leaves to a ready sink at clk edge D0 - 1, in both phases of clk_cfg,
+  // and the core's entry edge steps from D0 - 3 to D0 + 6.
+  task automatic race_core_reset_frame_end();
+    logic [64:0] record;
+    logic [31:0] status;
+    longint      entry;
+    longint      release_edge;
+    longint      done_seen;
+    bit          left;
+    bit          done;
+    int          frames_before;
+    int          rises;
+    bit [2:0]    outcomes;
+
+    outcomes = '0;
+    clean_traffic();
+    write_case(1'b1, 1'b0);
+    for (int lead = 0; lead < 2; lead++) begin
+      for (int offset = 0; offset < 10; offset++) begin
+        hold_frame_end <= #(DRIVE_DELAY) 1'b1;
+        arm_set(1'b1);
+        start_pixels(1);
+        wait_frame_offered();
+        clk_wait(2);
+        frames_before = core_frames;
+        rises         = irq_rises;
+        @(posedge clk_cfg);
+        clk_wait(lead);
+        fork
+          begin
+            clk_wait(3);
+            #(DRIVE_DELAY);
+            hold_frame_end = 1'b0;
+            release_edge   = clk_cycle;
+          end
+          reset_pulse(1'b1, 1'b0, reset_phase_ns + offset * period_ns, 8);
+        join
+        wait_pixels_done();
+        settle();
+        entry     = core_fall_cycle + 1;
+        done_seen = next_cfg_edge(release_edge + 2);
+        left      = entry >= release_edge;
+        done      = entry >= done_seen;
+
+        // records: every detection, then the end-of-frame record if it left
+        `CHECK(records.size() == case_detections() + int'(left),
+               ("core entry at clk edge %0d, record offered from %0d: %0d records, expected %0d", entry,
+                release_edge, records.size(), case_detections() + int'(left)))
+        for (int i = 0; i < case_detections() && records.size() > 0; i++) begin
+          record = records.pop_front();
+          `CHECK(record === {1'b0, case_expected[i]}, ("record %0d is %h before rst_n at the frame end", i, record))
+        end
+        if (left && records.size() > 0) begin
+          record = records.pop_front();
+          `CHECK(record === {1'b1, expected_frame_end(frames_before + 1)},
+                 ("end-of-frame record %h before rst_n, expected %h", record[63:0],
+                  expected_frame_end(frames_before + 1)))
+          `CHECK(last_frame_end_cycle == release_edge, ("end-of-frame record left at clk edge %0d, offered from %0d",
+                                                       last_frame_end_cycle, release_edge))
+        end
+        records.delete();
+        frame_ends_queued = 0;
+
+        read_status(status);
+        `CHECK((status & 32'h0000_007F) === (done ? DONE_BIT : ABORTED_BIT),
+               ("core entry at clk edge %0d, record left at %0d (%b), seen at %0d: STATUS %h, expected %h", entry,
+                release_edge, left, done_seen, status, done ? DONE_BIT : ABORTED_BIT))
+        outcomes[done ? 2 : int'(left)] = 1'b1;
+        if (done) begin
+          check_irq_rise(rises, done_seen, "DONE before rst_n");
+          clear_irq_last(STICKY_BITS, "rst_n at the frame end");
+        end else begin
+          check_irq_quiet(rises, "rst_n at the frame end");
+          clear_status();
+          check_status(32'd0, 32'h0000_007F, "ABORTED cleared after rst_n at the frame end");
+        end
+      end
+    end
+    `CHECK(outcomes == 3'b111, ("rst_n at the frame end: outcomes reached %b (DONE, record left, record lost)",
+                                outcomes))
+  endtask
+
+  // rst_cfg_n against the capture. The edge at which the core sees the
+  // control domain's entry steps from before the first offered beat (C0)
+  // to past the second confirmation edge, with the beat offered in both
+  // phases of clk_cfg. A discarded set opens no level, and the core then
+  // waits, with the beat still offered, for a new armed set.
+  task automatic race_control_reset_capture();
+    longint   seen;
+    longint   mark;
+    bit       runs;
+    bit [3:0] reached;
+
+    reached = '0;
+    clean_traffic();
+    for (int lead = 0; lead < 2; lead++) begin
+      for (int offset = 0; offset < 12; offset++) begin
+        write_case(1'b1, 1'b0);
+        arm_set(1'b1);
+        check_status(32'h0000_0001, 32'h0000_007F, "set armed before rst_cfg_n against the capture");
+        @(posedge clk_cfg);
+        fork
+          begin
+            clk_wait(offset);
+            reset_pulse(1'b0, 1'b1, reset_phase_ns, 8);
+          end
+          begin
+            clk_wait(6 + lead);
+            mark        = beats_accepted;
+            offer_watch = 1'b1;
+            start_pixels(1);
+          end
+        join
+        settle();
+        seen = control_seen_edge(control_fall_cycle);
+        runs = seen > offer_cycle + 2;
+        `CHECK(offer_watch == 1'b0, ("no beat offered after rst_cfg_n against the capture"))
+        reached[(seen <= offer_cycle) ? 0 : runs ? 3 : int'(seen - offer_cycle)] = 1'b1;
+        if (!runs) begin
+          check_status(32'd0, 32'h0000_007F, "set discarded by rst_cfg_n");
+        end
+        clk_wait(200);
+        if (runs) begin
+          `CHECK(beats_accepted != mark, ("no frame after rst_cfg_n seen at clk edge %0d, set taken at %0d", seen,
+                                          offer_cycle))
+          check_frame($sformatf("rst_cfg_n seen %0d cycles after the capture", seen - offer_cycle));
+          wait_pixels_done();
+          clk_wait(40);
+          check_status(32'd0, 32'h0000_007F, "after rst_cfg_n against the capture");
+          read_expect(REG_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, OKAY);
+        end else begin
+          `CHECK(beats_accepted == mark, ("frame started after rst_cfg_n seen at clk edge %0d, set taken at %0d",
+                                          seen, offer_cycle))
+          check_no_records($sformatf("rst_cfg_n seen %0d cycles after the capture", seen - offer_cycle));
+          check_status(32'd0, 32'h0000_007F, "200 cycles after a set discarded by rst_cfg_n");
+          write_case(1'b1, 1'b0);
+          arm_set(1'b1);
+          check_frame($sformatf("new set after rst_cfg_n seen %0d cycles after the capture", seen - offer_cycle));
+          wait_pixels_done();
+          check_frame_done(1'b1, -1);
+          clear_done();
+        end
+        `CHECK(irq === 1'b0, ("irq %b after rst_cfg_n against the capture", irq))
+      end
+    end
+    `CHECK(reached == 4'b1111,
+           ("rst_cfg_n against the capture: seen at or before C0, at C1, at C2 and later reached %b", reached))
+  endtask
+
+  // Both resets at their minimum length after a random stretch of random
+  // traffic, so that they meet an arbitrary state of both domains
+  bit random_traffic_stop;
+
+  task automatic reset_from_random_traffic();
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          completed;
+    real         phase;
+    int          delay;
+
+    for (int trial = 0; trial < 6; trial++) begin
+      write_case(1'b1, 1'b0);
+      pixel_gap_percent  = random_below(40);
+      sink_mode          = READY_RANDOM;
+      sink_ready_percent = 20 + random_below(80);
+      cfg_random_timing  = 1'b1;
+      pixel_stray_beats  = random_below(3);
+      pixel_break_last   = 1'(random_below(2));
+      arm_set(1'(random_below(2)));
+      start_pixels(1 + random_below(2));
+      random_traffic_stop = 1'b0;
+      delay = random_below(3000);
+      phase = (0.1 + 0.8 * random_below(100) / 100.0) * period_ns;
+      fork
+        while (!random_traffic_stop) begin
+          case (random_below(4))
+            0:       cfg_read(REG_STATUS, data, response, completed);
+            1:       cfg_read(config_address(random_below(CONFIG_REGS)), data, response, completed);
+            2:       cfg_read(weight_address(random_below(64)), data, response, completed);
+            default: cfg_read(REG_FRAME_COUNT, data, response, completed);
+          endcase
+        end
+        while (!random_traffic_stop) begin
+          if (random_below(2) == 0) begin
+            cfg_write(REG_STATUS, random_word() & STICKY_BITS, 4'hF, response, completed);
+          end else begin
+            cfg_write(REG_CTRL, random_word() & 32'h0000_0002, 4'hF, response, completed);
+          end
+          clk_wait(random_below(40));
+        end
+        begin
+          clk_wait(delay);
+          @(posedge clk);
+          #(phase);
+          random_traffic_stop = 1'b1;
+          reset_pulse(1'b1, 1'b1, 0.0, 8);
+        end
+      join
+      stop_pixels();
+      pixel_stray_beats = 0;
+      pixel_break_last  = 1'b0;
+      clean_traffic();
+      settle();
+      $display("both resets %0d cycles into random traffic, %0.2f ns after a clk edge", delay, phase);
+      read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
+      check_reset_values("both resets in random traffic");
+      check_status(32'd0, 32'h0000_007F, "both resets in random traffic");
+      `CHECK(irq === 1'b0, ("irq %b after both resets in random traffic", irq))
+      records.delete();
+      frame_ends_queued = 0;
+      check_case_weights("weights after both resets in random traffic");
+      write_case(1'b1, 1'b0);
+      run_frame(1'b1, "after both resets in random traffic");
+      check_frame_done(1'b1, 1);
+      clear_done();
+    end
+  endtask
+
   // ----------------------------------------------------------------
   // Test: control reset against the set copy and weight accesses
   // ----------------------------------------------------------------
@@ -2172,6 +2747,8 @@
     sink_mode = READY_HIGH;
     race_control_reset_set();
     race_reset_weight(1'b0);
+    race_core_reset_capture();
+    race_core_reset_frame_end();
     write_case(1'b1, 1'b0);
     run_frame(1'b1, "after the control reset races");
     check_frame_done(1'b1, -1);
@@ -2212,10 +2789,27 @@
     record_held        = 1'b0;
     held_data          = 64'd0;
     held_last          = 1'b0;
-    core_quiet         = 0;
-    control_quiet      = 0;
+    last_frame_end_cycle  = -1;
+    done_clear_cycle      = 0;
+    done_clear_before     = 0;
+    write_response_banned = 1'b0;
+    read_response_banned  = 1'b0;
+    offer_watch           = 1'b0;
+    ports_judged_from     = 0;
+    offer_cycle           = 0;
+    core_fall_cycle       = -1;
+    core_rise_cycle       = -1;
+    control_fall_cycle    = -1;
+    control_rise_cycle    = -1;
     core_frames        = 0;
     arm_latency        = 0;
+    irq_last           = 1'b0;
+    irq_rises          = 0;
+    irq_falls          = 0;
+    irq_rise_cycle     = 0;
+    irq_fall_cycle     = 0;
+    aw_taken_cycle     = 0;
+    w_taken_cycle      = 0;
     rst_n              = 1'b1;
     rst_cfg_n          = 1'b1;
 
