--- a/tb/osorno_teq_tb.sv
+++ b/tb/osorno_teq_tb.sv
@@ -27,7 +27,7 @@
 
   // Metal revision of the design under test. From revision 1 a misframed
   // a-priori beat sets STATUS bit 1.
-  localparam logic [7:0] REVISION = 8'd0;
+  localparam logic [7:0] REVISION = 8'd1;
 
   // Clocks, resets and ports
   logic clk = 1'b0;
