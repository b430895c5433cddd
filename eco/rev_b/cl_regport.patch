--- a/rtl/cluster/cl_regport.sv
+++ b/rtl/cluster/cl_regport.sv
@@ -23,7 +23,7 @@
 
   localparam logic [7:0]  ADDR_ID     = 8'h00;
   localparam logic [7:0]  ADDR_STATUS = 8'h04;
-  localparam logic [31:0] ID_VALUE    = 32'h4B43_0001;
+  localparam logic [31:0] ID_VALUE    = 32'h4B43_0002;
 
   typedef enum logic [1:0] {
     IDLE,
