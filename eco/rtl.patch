diff -ruN a/rtl/noyon_vsu.sv b/rtl/noyon_vsu.sv
--- a/rtl/noyon_vsu.sv
+++ b/rtl/noyon_vsu.sv
@@ -167,6 +167,7 @@
   logic                        error_illegal;
   logic                        error_overlap;
   logic                        error_result;
+  logic [18:0]                 error_result_info;
   logic                        busy;
   logic                        credit_sent;
 
@@ -301,6 +302,7 @@
     .credit_return       (credit_return),
     .credit_sent         (credit_sent),
     .result_error        (error_result),
+    .result_info         (error_result_info),
     .busy                (writers_busy)
   );
 
@@ -329,6 +331,7 @@
     .err_illegal_set (error_illegal),
     .err_overlap_set (error_overlap),
     .err_result_set  (error_result),
+    .err_result_info (error_result_info),
     .busy            (busy),
     .uop_accepted    (uop_accepted),
     .credit_sent     (credit_sent)
diff -ruN a/rtl/spine/credit_track.sv b/rtl/spine/credit_track.sv
--- a/rtl/spine/credit_track.sv
+++ b/rtl/spine/credit_track.sv
@@ -26,6 +26,7 @@
   output logic [15:0]                  credit_return,
   output logic                         credit_sent,
   output logic                         result_error,
+  output logic [18:0]                  result_info,
   output logic                         busy
 );
 
@@ -48,6 +49,8 @@
   logic [15:0]                       credit_q;
   logic [7:0][1:0]                   result_matched;
   logic [7:0][1:0]                   result_unmatched;
+  logic [2:0]                        unmatched_lane;
+  logic                              unmatched_bank;
 
   // ---------------------------------------------------------------------------
   // Slot allocation
@@ -177,6 +180,29 @@
     end
   end
 
+  // Lowest lane first; a lane reports at most one result an edge
+  always_comb begin
+    unmatched_lane = 3'd0;
+    unmatched_bank = 1'b0;
+    for (int lane = 7; lane >= 0; lane--) begin
+      if (|result_unmatched[lane]) begin
+        unmatched_lane = 3'(lane);
+        unmatched_bank = ~result_unmatched[lane][0];
+      end
+    end
+  end
+
+  // Tag, row, register and lane of the result, kept for the edge at which
+  // the error bit sets, since the lane's report is gone by then
+  always_ff @(posedge clk) begin
+    if (|result_unmatched) begin
+      result_info <= {lane_write_tag[unmatched_lane][unmatched_bank],
+                      lane_write_row[unmatched_lane][unmatched_bank],
+                      lane_write_register[unmatched_lane][unmatched_bank],
+                      unmatched_lane};
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Credit arbiter, round robin over slots
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/spine/csr_ahb.sv b/rtl/spine/csr_ahb.sv
--- a/rtl/spine/csr_ahb.sv
+++ b/rtl/spine/csr_ahb.sv
@@ -41,6 +41,7 @@
   input  logic        err_illegal_set,
   input  logic        err_overlap_set,
   input  logic        err_result_set,
+  input  logic [18:0] err_result_info,
   input  logic        busy,
   input  logic        uop_accepted,
   input  logic        credit_sent
@@ -95,6 +96,7 @@
     .err_illegal_set (err_illegal_set),
     .err_overlap_set (err_overlap_set),
     .err_result_set  (err_result_set),
+    .err_result_info (err_result_info),
     .busy            (busy),
     .uop_accepted    (uop_accepted),
     .credit_sent     (credit_sent)
diff -ruN a/rtl/spine/csr_core.sv b/rtl/spine/csr_core.sv
--- a/rtl/spine/csr_core.sv
+++ b/rtl/spine/csr_core.sv
@@ -16,18 +16,20 @@
   input  logic        err_illegal_set,
   input  logic        err_overlap_set,
   input  logic        err_result_set,
+  input  logic [18:0] err_result_info,
   input  logic        busy,
   input  logic        uop_accepted,
   input  logic        credit_sent
 );
 
-  localparam logic [31:0] DesignId     = 32'h5653_5501;
+  localparam logic [31:0] DesignId     = 32'h5653_5502;
   localparam logic [2:0]  IdIndex      = 3'd0;
   localparam logic [2:0]  CtrlIndex    = 3'd1;
   localparam logic [2:0]  StatusIndex  = 3'd2;
   localparam logic [2:0]  UopIndex     = 3'd3;
   localparam logic [2:0]  CreditIndex  = 3'd4;
   localparam logic [2:0]  ScratchIndex = 3'd5;
+  localparam logic [2:0]  ErrInfoIndex = 3'd6;
 
   // ---------------------------------------------------------------------------
   // Request synchronizer and settling time
@@ -104,6 +106,26 @@
     end
   end
 
+  // Error information, loaded at the edge at which RESULT_ERR sets from 0,
+  // and also at a clear of RESULT_ERR that meets a new error; VALID is
+  // RESULT_ERR itself
+  logic        clear_result;
+  logic        info_load;
+  logic [18:0] info_fields;
+
+  assign clear_result = status_clear[2];
+  assign info_load    = err_result_set & (~status_q[2] | clear_result);
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      info_fields <= '0;
+    end else if (info_load) begin
+      info_fields <= err_result_info;
+    end else if (clear_result) begin
+      info_fields <= '0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       uop_count <= '0;
@@ -143,6 +165,8 @@
       UopIndex:     read_value = uop_count;
       CreditIndex:  read_value = credit_count;
       ScratchIndex: read_value = scratch;
+      ErrInfoIndex: read_value = {status_q[2], 7'd0, info_fields[18:11], 1'b0, info_fields[10:8],
+                                  3'd0, info_fields[7:3], 1'b0, info_fields[2:0]};
       default:      read_value = '0;
     endcase
   end
diff -ruN a/rtl/spine/csr_fabric.sv b/rtl/spine/csr_fabric.sv
--- a/rtl/spine/csr_fabric.sv
+++ b/rtl/spine/csr_fabric.sv
@@ -26,7 +26,7 @@
   input  logic [31:0] read_data
 );
 
-  localparam logic [2:0] LastIndex = 3'd5;
+  localparam logic [2:0] LastIndex = 3'd6;
   localparam logic [2:0] WordSize  = 3'b010;
 
   // ---------------------------------------------------------------------------
