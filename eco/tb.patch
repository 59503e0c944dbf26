diff -ruN a/tb/vsu_ref_pkg.sv b/tb/vsu_ref_pkg.sv
--- a/tb/vsu_ref_pkg.sv
+++ b/tb/vsu_ref_pkg.sv
@@ -37,7 +37,7 @@
   localparam logic [31:0] ADDR_CREDIT_COUNT = 32'h10;
   localparam logic [31:0] ADDR_SCRATCH      = 32'h14;
   localparam logic [31:0] ADDR_ERR_INFO     = 32'h18;
-  localparam logic [31:0] ID_VALUE          = 32'h5653_5520;
+  localparam logic [31:0] ID_VALUE          = 32'h5653_5521;
 
   // ERR_INFO fields
   localparam logic [31:0] ERR_INFO_VALID    = 32'h8000_0000;
