diff -ruN a/rtl/spine/csr_core.sv b/rtl/spine/csr_core.sv
--- a/rtl/spine/csr_core.sv
+++ b/rtl/spine/csr_core.sv
@@ -23,7 +23,7 @@
 );
 
   localparam logic [23:0] DesignId     = 24'h56_53_55;
-  localparam logic [7:0]  Revision     = 8'h20;
+  localparam logic [7:0]  Revision     = 8'h21;
   localparam logic [2:0]  IdIndex      = 3'd0;
   localparam logic [2:0]  CtrlIndex    = 3'd1;
   localparam logic [2:0]  StatusIndex  = 3'd2;
@@ -127,10 +127,18 @@
     end
   end
 
+  // Both counters stop at all ones. The detect gates the increment only, so
+  // a core reset still clears a stopped counter.
+  logic uop_full;
+  logic credit_full;
+
+  assign uop_full    = &uop_count;
+  assign credit_full = &credit_count;
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       uop_count <= '0;
-    end else if (uop_accepted) begin
+    end else if (uop_accepted & ~uop_full) begin
       uop_count <= uop_count + 32'd1;
     end
   end
@@ -138,7 +146,7 @@
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       credit_count <= '0;
-    end else if (credit_sent) begin
+    end else if (credit_sent & ~credit_full) begin
       credit_count <= credit_count + 32'd1;
     end
   end
