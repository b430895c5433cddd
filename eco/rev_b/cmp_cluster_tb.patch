--- a/tb/cmp_cluster_tb.sv
+++ b/tb/cmp_cluster_tb.sv
@@ -58,7 +58,7 @@
   localparam logic [7:0] ADDR_LIMIT = 8'h18;
   localparam logic [7:0] ADDR_LOW_SAVINGS = 8'h44;
   localparam int COUNTERS = 10;
-  localparam logic [31:0] ID_VALUE = 32'h4B43_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4B43_0002;
 
   // Output ready modes
   localparam int READY_HIGH = 0;
