--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -185,7 +185,7 @@
     logic [31:0] value;
     logic error;
     apb_read(12'h000, value, error);
-    if (value !== 32'h4C44_4301 || error !== 1'b0) begin
+    if (value !== 32'h4C44_4302 || error !== 1'b0) begin
       misses++;
       $display("reset_x: MISS ID reads %h with error %b (%s)", value, error, phase);
     end
