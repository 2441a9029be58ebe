--- a/tb/kanawha_ldc_tb.sv
+++ b/tb/kanawha_ldc_tb.sv
@@ -30,6 +30,9 @@
   localparam logic [11:0] ADDR_TABLE_DATA2 = 12'h068;
   localparam logic [11:0] ADDR_TABLE_DATA3 = 12'h06C;
 
+  // Block identifier, with the layout's revision in bits 7:0
+  localparam logic [31:0] BLOCK_ID = 32'h4C44_4302;
+
   // Status and interrupt bits
   localparam int COMMIT_PENDING = 0;
   localparam int BUSY = 1;
@@ -692,6 +695,15 @@
   localparam int COMMIT_PHASES = 20;
   localparam real COMMIT_PHASE_NS = 2.7;
 
+  // Core reset swept over two clk_apb periods, with stray beats around its release
+  // One beat waits at the port from 20 ns into the reset, and none, one or two
+  // more follow 2 ns after the release. The count then moves while the APB side
+  // may still see the core in reset.
+  localparam int IRQ_PHASES = 24;
+  localparam real IRQ_PHASE_NS = 0.83;
+  localparam real IRQ_HELD_BEAT_NS = 20.0;
+  localparam real IRQ_LATE_BEATS_NS = 2.0;
+
   // Resets swept over a table write; no other word may change
   // The command's access phase starts 20 ns after the request; the core writes a few
   // core cycles later, so the sweep covers 19.5 to 24.3 ns in steps of 0.3 ns.
@@ -1379,7 +1391,7 @@
       watchdog_us = 400.0;
 
       // Reset values
-      reg_expect(ADDR_ID, 32'h4C44_4301, "ID");
+      reg_expect(ADDR_ID, BLOCK_ID, "ID");
       reg_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
       reg_expect(ADDR_PANEL, 32'h0000_3660, "PANEL reset value");
       reg_expect(ADDR_SOLVE, 32'h1000_0008, "SOLVE reset value");
@@ -1415,7 +1427,7 @@
       reg_write_refused(ADDR_ID, 32'h0, "ID is read-only");
       reg_write_refused(ADDR_SOLVE_COUNT, 32'hFF, "SOLVE_COUNT is read-only");
       reg_write_refused(ADDR_DROP_COUNT, 32'hFF, "DROP_COUNT is read-only");
-      reg_expect(ADDR_ID, 32'h4C44_4301, "ID after a refused write");
+      reg_expect(ADDR_ID, BLOCK_ID, "ID after a refused write");
       reg_expect(ADDR_SOLVE_COUNT, 32'h0, "SOLVE_COUNT after a refused write");
       reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a refused write");
 
@@ -1796,6 +1808,9 @@
       apb_result_t result;
       int accepted_after;
       bit core;
+      string what;
+      int dropped_followed;
+      int solved_followed;
       watchdog_us = 1000.0;
       c = make_config(16, 4, 1, 32'h1000, 32'hFFFF, 32'h80);
       load_tables_for(c);
@@ -1852,6 +1867,60 @@
           wait_outputs(30.0, $sformatf("%s reset at %0.1f ns into a commit", reset_name(core, 1'b0, !core), 3.0 + phase * COMMIT_PHASE_NS));
         end
       end
+
+      // Interrupts across a core reset with stray beats
+      // Every beat after a core reset is dropped and counted until zone (0, 0)
+      // comes, and DROPPED must follow the count. The reset finishes no solve,
+      // and SOLVE_DONE must stay clear until the next frame's solve ends.
+      commit_config(c);
+      reg_write(ADDR_IRQ_ENABLE, 32'h3);
+      reg_write(ADDR_IRQ_STATUS, 32'h3);
+      dropped_followed = 0;
+      solved_followed = 0;
+      for (int phase = 0; phase < IRQ_PHASES; phase++) begin
+        what = $sformatf("core reset %0.2f ns after a clk_apb edge", 0.1 + phase * IRQ_PHASE_NS);
+        @(posedge clk_apb);
+        #(0.1 + phase * IRQ_PHASE_NS);
+        fork
+          pulse_resets(1'b1, 1'b0, 1'b0);
+          begin
+            #(IRQ_HELD_BEAT_NS);
+            stats_queue.push_back(stats_beat(1, 3, 100, 200));
+            #(CORE_RESET_NS - IRQ_HELD_BEAT_NS + IRQ_LATE_BEATS_NS);
+            for (int i = 0; i < phase % 3; i++) stats_queue.push_back(stats_beat(3 - i, 15 - i, 100, 200));
+          end
+        join
+        recover_core(what);
+        wait_source_idle(5.0, "stray beats");
+        accepted_after = int'(stats_accepted - stats_accepted_at_reset);
+
+        // Check DROPPED and irq once the count has crossed
+        expect_counts(0, accepted_after, what);
+        reg_read(ADDR_IRQ_STATUS, value);
+        if (value !== 32'h1 << DROPPED || irq !== 1'b1)
+          fail($sformatf("%s: DROP_COUNT went from 0 to %0d after the reset, but IRQ_STATUS reads %08h and irq is %0d (expected %08h and 1)",
+                         what, accepted_after, value, irq, 32'h1 << DROPPED));
+        else
+          dropped_followed++;
+        reg_write(ADDR_IRQ_STATUS, 32'h3);
+
+        // Check SOLVE_DONE and irq after the next frame's solve
+        send_frame(make_frame(c, $sformatf("after a %s", what)), 1'b1);
+        wait_outputs(20.0, what);
+        expect_counts(1, accepted_after, what);
+        reg_read(ADDR_IRQ_STATUS, value);
+        if (value !== 32'h1 << SOLVE_DONE || irq !== 1'b1)
+          fail($sformatf("%s: SOLVE_COUNT went from 0 to 1, but IRQ_STATUS reads %08h and irq is %0d (expected %08h and 1)",
+                         what, value, irq, 32'h1 << SOLVE_DONE));
+        else
+          solved_followed++;
+        reg_write(ADDR_IRQ_STATUS, 32'h3);
+        wait_apb(1);
+        if (irq) fail($sformatf("%s: irq stays high after IRQ_STATUS is cleared", what));
+      end
+      reg_write(ADDR_IRQ_ENABLE, 32'h0);
+      note($sformatf("interrupts across a core reset: DROPPED and irq followed DROP_COUNT in %0d of %0d phases, SOLVE_DONE and irq followed SOLVE_COUNT in %0d of %0d",
+                     dropped_followed, IRQ_PHASES, solved_followed, IRQ_PHASES));
     endtask
 
     task check_weight_table(input string what);
