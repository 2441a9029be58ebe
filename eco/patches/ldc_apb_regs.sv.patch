--- a/rtl/ldc_apb_regs.sv
+++ b/rtl/ldc_apb_regs.sv
@@ -71,7 +71,9 @@
   localparam logic [9:0] TABLE_DATA2_WORD = 10'h01A;
   localparam logic [9:0] TABLE_DATA3_WORD = 10'h01B;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C44_4301;
+  // ID: bits 31:8 name the block ("LDC"), bits 7:0 give the layout's revision
+  // (0x01 for the first layout, 0x02 from ECO 1 on)
+  localparam logic [31:0] BLOCK_ID = 32'h4C44_4302;
 
   logic [9:0]   word;
   logic         responding;
@@ -451,14 +453,24 @@
   end
 
   // Raise the interrupt on new counts
-  // A core reset clears both counts, and the change reaches this side no
-  // earlier than the reset itself, so it never sets a status bit.
+  // A core reset clears both counts, and the events are masked while this
+  // side holds the core in reset (apb_core_reset_n low). The core side
+  // leaves reset up to four clk_apb edges before the mask lifts, so a count
+  // can already have left zero by then: a beat dropped after the release is
+  // counted at once. The seen copies are therefore held at zero, the count
+  // of a reset core, while the mask is on, and the first comparison after it
+  // lifts raises the event for any count that has changed since the reset.
   assign irq_event[0] = solve_count_synced != solve_count_seen;
   assign irq_event[1] = drop_count_synced != drop_count_seen;
 
   always_ff @(posedge clk_apb) begin
-    solve_count_seen <= solve_count_synced;
-    drop_count_seen <= drop_count_synced;
+    if (!apb_core_reset_n) begin
+      solve_count_seen <= 8'd0;
+      drop_count_seen <= 16'd0;
+    end else begin
+      solve_count_seen <= solve_count_synced;
+      drop_count_seen <= drop_count_synced;
+    end
   end
 
   always_ff @(posedge clk_apb) begin
