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
 
@@ -48,6 +49,15 @@
   logic [15:0]                       credit_q;
   logic [7:0][1:0]                   result_matched;
   logic [7:0][1:0]                   result_unmatched;
+  logic [7:0]                        lane_stray;
+  logic [7:0][18:0]                  lane_info;
+  // The last pair is the last choice, so its flag is unread
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [3:0]                        pair_stray;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [3:0][18:0]                  pair_info;
+  logic                              lower_stray;
+  logic [1:0][18:0]                  half_info;
 
   // ---------------------------------------------------------------------------
   // Slot allocation
@@ -177,6 +187,40 @@
     end
   end
 
+  // Fields of each lane's result, from the bank that holds it; a lane
+  // reports at most one result an edge
+  for (genvar lane = 0; lane < 8; lane++) begin : g_info
+    logic result_bank;
+
+    assign result_bank     = ~(lane_write_valid[lane][0] & ~lane_write_slide[lane][0]);
+    assign lane_stray[lane] = |result_unmatched[lane];
+    assign lane_info[lane]  = {lane_write_tag[lane][result_bank],
+                               lane_write_row[lane][result_bank],
+                               lane_write_register[lane][result_bank],
+                               3'(lane)};
+  end
+
+  // Lowest stray lane, as a tree of two-way choices so that the late match
+  // flags pass few gates
+  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
+    assign pair_stray[pair] = lane_stray[2 * pair] | lane_stray[2 * pair + 1];
+    assign pair_info[pair]  = lane_stray[2 * pair] ? lane_info[2 * pair] : lane_info[2 * pair + 1];
+  end
+
+  for (genvar half = 0; half < 2; half++) begin : g_half
+    assign half_info[half] = pair_stray[2 * half] ? pair_info[2 * half] : pair_info[2 * half + 1];
+  end
+
+  assign lower_stray = pair_stray[0] | pair_stray[1];
+
+  // Tag, row, register and lane of the result, kept for the edge at which
+  // the error bit sets, since the lane's report is gone by then. It loads
+  // at every edge, as the error flop does, to keep the enable off the late
+  // match flags; only a load with a stray result is ever read.
+  always_ff @(posedge clk) begin
+    result_info <= lower_stray ? half_info[0] : half_info[1];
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
