diff -ruN a/tb/noyon_vsu_tb.sv b/tb/noyon_vsu_tb.sv
--- a/tb/noyon_vsu_tb.sv
+++ b/tb/noyon_vsu_tb.sv
@@ -201,6 +201,7 @@
     int lane;
     int register_index;
     int row;
+    int transfer_edge;
   } stray_write_t;
 
   localparam int STRAY_NONE      = 0;
@@ -245,6 +246,8 @@
   int           stream_last_edge  = -1;
   int           last_illegal_accept = -1;
   int           last_stray_edge = -1;
+  int           stray_transfer_edge [LANES];
+  int           stray_write_delay [LANES];
   bit           ready_watch     = 1'b0;
   int           ready_low_edge  = -1;
   bit           expect_issue_blocked = 1'b0;
@@ -288,6 +291,8 @@
       opnd_owed[l]     = 0;
       opnd_owed_max[l] = 0;
       ready_wait[l]    = 0;
+      stray_transfer_edge[l] = -1;
+      stray_write_delay[l]   = -1;
       result_current[l].op    = -1;
       result_current[l].row   = 0;
       result_current[l].word  = '0;
@@ -590,8 +595,10 @@
       stray.lane     = l;
       stray.register_index = int'(result.word[148:144]);
       stray.row      = int'(result.word[151:149]);
+      stray.transfer_edge = edge_count;
       stray_writes.push_back(stray);
       last_stray_edge = edge_count;
+      stray_transfer_edge[l] = edge_count;
     end else if (result.op >= 0) begin
       ops[result.op].results_pending--;
       if (result.stray == STRAY_NONE)
@@ -765,6 +772,7 @@
     matched = 1'b0;
     for (int i = 0; i < stray_writes.size(); i++)
       if (stray_writes[i].lane == lane && stray_writes[i].register_index == register_index && stray_writes[i].row == row) begin
+        stray_write_delay[lane] = write_edge - stray_writes[i].transfer_edge;
         stray_writes.delete(i);
         matched = 1'b1;
         break;
@@ -1069,11 +1077,8 @@
     end
   end
 
-  task automatic ahb_access(bit write, logic [31:0] address, logic [2:0] size, logic [31:0] write_data,
-                            output logic [31:0] read_data, output int response, input int foreign_waits = 0);
-    while (ahb_lock)
-      @(posedge hclk);
-    ahb_lock            = 1'b1;
+  task automatic ahb_transfer(bit write, logic [31:0] address, logic [2:0] size, logic [31:0] write_data,
+                              output logic [31:0] read_data, output int response, input int foreign_waits = 0);
     ahb_request_foreign_waits = foreign_waits;
     ahb_request_write   = write;
     ahb_request_address = address;
@@ -1084,7 +1089,65 @@
       @(negedge hclk);
     read_data = ahb_reply_data;
     response  = ahb_reply;
-    ahb_lock  = 1'b0;
+  endtask
+
+  // RESULT_ERR against ERR_INFO.VALID
+  int core_resets         = 0;
+  int fabric_resets       = 0;
+  int error_valid_checks  = 0;
+  int error_valid_skipped = 0;
+
+  // No access reads both bits, so ERR_INFO is read before and after STATUS
+  // while the bus is held. Only the bench clears the bits and they set
+  // together, so neither can fall during the three reads. VALID in the first
+  // read therefore implies RESULT_ERR, which implies VALID in the last, and
+  // ERR_INFO must not change once VALID is 1. A reset during the reads voids
+  // the check.
+  task automatic check_error_valid();
+    logic [31:0] first_info;
+    logic [31:0] status;
+    logic [31:0] last_info;
+    int          responses [3];
+    int          resets;
+    resets = core_resets + fabric_resets;
+    if (rst_n !== 1'b1 || hresetn !== 1'b1 || reset_window) begin
+      error_valid_skipped++;
+      return;
+    end
+    ahb_transfer(1'b0, ADDR_ERR_INFO, 3'd2, 32'h0, first_info, responses[0]);
+    ahb_transfer(1'b0, ADDR_STATUS, 3'd2, 32'h0, status, responses[1]);
+    ahb_transfer(1'b0, ADDR_ERR_INFO, 3'd2, 32'h0, last_info, responses[2]);
+    if (core_resets + fabric_resets != resets || rst_n !== 1'b1 || hresetn !== 1'b1 || reset_window) begin
+      error_valid_skipped++;
+      return;
+    end
+    error_valid_checks++;
+    if (responses[0] != RESP_OKAY || responses[1] != RESP_OKAY || responses[2] != RESP_OKAY) begin
+      fail($sformatf("RESULT_ERR against VALID: reads of ERR_INFO, STATUS, ERR_INFO ended with responses %0d %0d %0d",
+                     responses[0], responses[1], responses[2]));
+      return;
+    end
+    if (first_info[31] && !status[2])
+      fail($sformatf("ERR_INFO %08h has VALID 1, then STATUS %08h has RESULT_ERR 0", first_info, status));
+    if (status[2] && !last_info[31])
+      fail($sformatf("STATUS %08h has RESULT_ERR 1, then ERR_INFO %08h has VALID 0", status, last_info));
+    if (first_info[31] && last_info !== first_info)
+      fail($sformatf("ERR_INFO changed from %08h to %08h with VALID 1 and no clear", first_info, last_info));
+    if (!first_info[31] && first_info !== 32'h0)
+      fail($sformatf("ERR_INFO %08h has VALID 0 and other bits set", first_info));
+    if (((first_info | last_info) & ~ERR_INFO_FIELDS) != 32'h0)
+      fail($sformatf("ERR_INFO %08h then %08h has unused bits set", first_info, last_info));
+  endtask
+
+  task automatic ahb_access(bit write, logic [31:0] address, logic [2:0] size, logic [31:0] write_data,
+                            output logic [31:0] read_data, output int response, input int foreign_waits = 0);
+    while (ahb_lock)
+      @(posedge hclk);
+    ahb_lock = 1'b1;
+    ahb_transfer(write, address, size, write_data, read_data, response, foreign_waits);
+    if (response == RESP_OKAY)
+      check_error_valid();
+    ahb_lock = 1'b0;
   endtask
 
   task automatic ahb_read(logic [31:0] address, output logic [31:0] data, output int response);
@@ -1184,6 +1247,10 @@
       fail($sformatf("%0d stray results were never written", stray_writes.size()));
     if (u_ahb.protocol_errors != 0)
       fail($sformatf("%0d AHB protocol errors", u_ahb.protocol_errors));
+    $display("run %s: RESULT_ERR checked against VALID after %0d accesses, %0d skipped in a reset", test_name,
+             error_valid_checks, error_valid_skipped);
+    if (error_valid_checks == 0)
+      fail("RESULT_ERR was never checked against VALID");
     $display("run %s: %0d micro-ops, %0d credits, %0d cycles with rslt_valid and rslt_ready low, %0d errors",
              test_name, ops.size(), credit_count, backpressure_cycles, error_count);
     if (error_count == 0)
@@ -1741,6 +1808,7 @@
     expect_read(ADDR_UOP_COUNT, 32'h0, 32'hFFFF_FFFF, "UOP_COUNT reset value");
     expect_read(ADDR_CREDIT_COUNT, 32'h0, 32'hFFFF_FFFF, "CREDIT_COUNT reset value");
     expect_read(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH reset value");
+    expect_read(ADDR_ERR_INFO, 32'h0, 32'hFFFF_FFFF, "ERR_INFO reset value");
 
     // read and write
     expect_write(ADDR_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
@@ -1754,8 +1822,8 @@
     expect_read(ADDR_UOP_COUNT, 32'h0, 32'hFFFF_FFFF, "UOP_COUNT after write");
 
     // errors
-    expect_error(1'b0, 32'h18, 3'd2, "unmapped address");
-    expect_error(1'b1, 32'h18, 3'd2, "unmapped address");
+    expect_error(1'b0, 32'h1C, 3'd2, "unmapped address");
+    expect_error(1'b1, 32'h1C, 3'd2, "unmapped address");
     expect_error(1'b0, 32'hFC, 3'd2, "unmapped address");
     expect_error(1'b1, 32'h40, 3'd2, "unmapped address");
     expect_error(1'b0, 32'h16, 3'd2, "unaligned word");
@@ -1779,7 +1847,7 @@
         fail($sformatf("read behind %0d foreign wait states: response %0d SCRATCH %08h, expected %08h", waits,
                        response, data, 32'h3C00_0000 | waits));
     end
-    expect_error(1'b0, 32'h18, 3'd2, "unmapped address after foreign wait states");
+    expect_error(1'b0, 32'h1C, 3'd2, "unmapped address after foreign wait states");
     expect_write(ADDR_SCRATCH, 32'h0F1E_2D3C, "SCRATCH");
 
     init_registers();
@@ -2049,6 +2117,337 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // err_info
+  // -------------------------------------------------------------------------
+  // Stray results with no open writer, transferred together at target_edge
+  task automatic strays_at(int target_edge, logic [LANES-1:0] lanes, input logic [159:0] words [LANES]);
+    result_t result;
+    #0.05;
+    while (edge_count < target_edge - 1) begin
+      @(posedge clk);
+      #0.05;
+    end
+    if (edge_count != target_edge - 1 || (rslt_valid & lanes) != '0)
+      abort_run($sformatf("bench: stray results for edge %0d prepared at edge %0d", target_edge, edge_count));
+    for (int l = 0; l < LANES; l++)
+      if (lanes[l]) begin
+        stray_write_delay[l] = -1;
+        result.op    = -1;
+        result.row   = int'(words[l][151:149]);
+        result.word  = words[l];
+        result.stray = STRAY_NO_WRITER;
+        result_direct[l].push_back(result);
+      end
+    while (edge_count < target_edge) begin
+      @(posedge clk);
+      #0.05;
+    end
+    for (int l = 0; l < LANES; l++)
+      if (lanes[l] && stray_transfer_edge[l] != target_edge)
+        fail($sformatf("bench: lane %0d stray result transferred at edge %0d, planned %0d", l,
+                       stray_transfer_edge[l], target_edge));
+    status_expect |= STATUS_RESULT_ERR;
+  endtask
+
+  task automatic stray_at(int target_edge, int lane, logic [159:0] word);
+    logic [159:0] words [LANES];
+    for (int l = 0; l < LANES; l++)
+      words[l] = '0;
+    words[lane] = word;
+    strays_at(target_edge, LANES'(1) << lane, words);
+  endtask
+
+  function automatic logic [159:0] stray_word(int register_index, int row, int tag);
+    return {8'(tag), 3'(row), 5'(register_index), 16'hFFFF, random_data()};
+  endfunction
+
+  task automatic expect_err_info(logic [31:0] expected, string what);
+    expect_read(ADDR_ERR_INFO, expected, 32'hFFFF_FFFF, what);
+    expect_read(ADDR_STATUS, expected[31] ? STATUS_RESULT_ERR : 32'h0, STATUS_RESULT_ERR, what);
+  endtask
+
+  task automatic clear_err_info(string what);
+    expect_write(ADDR_STATUS, STATUS_RESULT_ERR, what);
+    status_expect &= ~STATUS_RESULT_ERR;
+    expect_err_info(32'h0, what);
+  endtask
+
+  // Slide up of one chunk, alone, and the last edge after acceptance at which
+  // it writes the given lane
+  task automatic slide_last_write(int vd, int vs, int lane, output int last_edge);
+    vsu_op op;
+    int    base;
+    base = ops.size();
+    issue_slide(1'b0, 16, vd, vs);
+    wait_accepted(base + 1);
+    wait_idle();
+    op = ops[base];
+    last_edge = -1;
+    for (int m = 0; m < ROWS; m++)
+      if (op.row_write_edge[lane][m] - op.accept_edge > last_edge)
+        last_edge = op.row_write_edge[lane][m] - op.accept_edge;
+  endtask
+
+  task automatic test_err_info();
+    logic [7:0]   tags [LANES];
+    int           rows [LANES];
+    int           registers [LANES];
+    logic [159:0] words [LANES];
+    logic [159:0] first_word;
+    logic [31:0]  expected;
+    logic [31:0]  data;
+    int           target;
+    int           winner;
+    int           offset;
+    int           start_edge;
+    int           response;
+    int           trial;
+    int           last_edge;
+    int           accept_edge;
+    int           delay [LANES];
+    vsu_op        op;
+    result_t      result;
+    string        line;
+
+    // The cases may follow another test in one run, so they get a watchdog
+    // allowance of their own
+    watchdog_edges = edge_count + 40000;
+
+    // decode and access
+    expect_err_info(32'h0, "ERR_INFO before any error");
+    expect_write(ADDR_ERR_INFO, 32'hFFFF_FFFF, "write to ERR_INFO");
+    expect_err_info(32'h0, "ERR_INFO after a write of ones");
+    expect_error(1'b0, 32'h1C, 3'd2, "first offset past ERR_INFO");
+    expect_error(1'b1, 32'h1C, 3'd2, "first offset past ERR_INFO");
+    expect_error(1'b0, 32'h38, 3'd2, "unmapped address");
+    expect_error(1'b0, 32'h58, 3'd2, "unmapped address");
+    expect_error(1'b0, 32'h98, 3'd2, "unmapped address");
+    expect_error(1'b0, 32'h1A, 3'd2, "unaligned word");
+    expect_error(1'b0, ADDR_ERR_INFO, 3'd0, "byte read of ERR_INFO");
+    expect_error(1'b0, ADDR_ERR_INFO, 3'd1, "halfword read of ERR_INFO");
+
+    // one error per lane, then later errors on every lane leave it
+    tags      = '{8'hA5, 8'h5A, 8'h3C, 8'hC3, 8'h0F, 8'hF0, 8'h96, 8'h69};
+    rows      = '{5, 2, 7, 0, 1, 6, 3, 4};
+    registers = '{21, 10, 25, 6, 19, 12, 30, 1};
+    for (int l = 0; l < LANES; l++) begin
+      target     = edge_count + 3;
+      first_word = stray_word(registers[l], rows[l], tags[l]);
+      stray_at(target, l, first_word);
+      for (int j = 0; j < LANES; j++)
+        words[j] = stray_word(16 + j, (l + j) % ROWS, 8'h40 | j);
+      strays_at(target + 1, ~(LANES'(1) << l), words);
+      stray_at(target + 2, l, stray_word(registers[l] ^ 1, rows[l] ^ 7, ~tags[l]));
+      cycles(12);
+      expected = err_info_value(l, first_word);
+      expect_err_info(expected, $sformatf("lane %0d error", l));
+      if (l == 3)
+        expect_read(32'h0000_0100 | ADDR_ERR_INFO, expected, 32'hFFFF_FFFF, "decode of haddr[7:0] at ERR_INFO");
+      expect_write(ADDR_ERR_INFO, 32'h0, "write of zero to ERR_INFO");
+      expect_write(ADDR_STATUS, STATUS_ILLEGAL | STATUS_OVERLAP | STATUS_BUSY, "clear of the other STATUS bits");
+      expect_err_info(expected, $sformatf("lane %0d error after writes to ERR_INFO and STATUS", l));
+      clear_err_info($sformatf("clear after the lane %0d error", l));
+    end
+
+    // errors on lanes k to 7 at one edge: lane k wins
+    for (int k = 0; k < LANES; k++) begin
+      for (int l = 0; l < LANES; l++)
+        words[l] = stray_word(16 + (5 * k + 3 * l) % 16, (3 * k + l) % ROWS, 8'(37 * k + 11 * l + 2));
+      strays_at(edge_count + 3, 8'hFF << k, words);
+      cycles(12);
+      expect_err_info(err_info_value(k, words[k]), $sformatf("errors on lanes %0d to 7 at one edge", k));
+      clear_err_info("clear after errors at one edge");
+    end
+
+    // an error among good results of lower and higher lanes, at that edge and
+    // the edges on either side
+    for (int round = 0; round < 2; round++) begin
+      winner = round ? 1 : 4;
+      hold_new_results = 1'b1;
+      trial = ops.size();
+      issue_vector(1'b0, 1'b0, 1'b1, 14, 0, 0, REG_BYTES);
+      hold_new_results = 1'b0;
+      wait_accepted(trial + 1);
+      op = ops[trial];
+      wait_marker(op);
+      @(posedge clk);
+      #0.05;
+      target = edge_count + 2;
+      first_word = stray_word(round ? 16 : 15, 6 - round, 8'hD2 - round);
+      for (int l = 0; l < LANES; l++) begin
+        result_direct[l].push_back(take_result(l, op.id, 0));
+        if (l == winner) begin
+          result.op    = -1;
+          result.row   = int'(first_word[151:149]);
+          result.word  = first_word;
+          result.stray = STRAY_NO_WRITER;
+          result_direct[l].push_back(result);
+        end else begin
+          result_direct[l].push_back(take_result(l, op.id, 1));
+        end
+        result_direct[l].push_back(take_result(l, op.id, 2));
+      end
+      status_expect |= STATUS_RESULT_ERR;
+      cycles(4);
+      if (stray_transfer_edge[winner] != target)
+        fail($sformatf("bench: lane %0d stray result transferred at edge %0d, planned %0d", winner,
+                       stray_transfer_edge[winner], target));
+      for (int l = 0; l < LANES; l++)
+        if (op.result_edge[l][0] != target - 1 || op.result_edge[l][2] != target + 1 ||
+            (l != winner && op.result_edge[l][1] != target))
+          fail($sformatf("bench: lane %0d good results at edges %0d %0d %0d, planned %0d to %0d", l,
+                         op.result_edge[l][0], op.result_edge[l][1], op.result_edge[l][2], target - 1, target + 1));
+      release_results();
+      wait_idle();
+      expect_err_info(err_info_value(winner, first_word), $sformatf("lane %0d error among good results", winner));
+      clear_err_info("clear after an error among good results");
+    end
+
+    // a result with the wrong tag for an open writer
+    hold_new_results = 1'b1;
+    trial = ops.size();
+    issue_vector(1'b0, 1'b0, 1'b1, 13, 0, 0, REG_BYTES);
+    hold_new_results = 1'b0;
+    wait_accepted(trial + 1);
+    op = ops[trial];
+    wait_marker(op);
+    result = take_result(6, op.id, 3);
+    result_direct[6].push_back(result);
+    result_direct[6][0].word[159:152] = {1'b0, 7'((op.tag + 5) % 128)};
+    result_direct[6][0].word[127:0]   = ~result.word[127:0];
+    result_direct[6][0].stray         = STRAY_TO_WRITER;
+    first_word = result_direct[6][0].word;
+    result_direct[6].push_back(result);
+    op.writes_expected[6][3]++;
+    op.results_pending++;
+    status_expect |= STATUS_RESULT_ERR;
+    while (result_direct[6].size() != 0)
+      @(posedge clk);
+    cycles(12);
+    release_results();
+    wait_idle();
+    expect_err_info(err_info_value(6, first_word), "lane 6 result with a wrong tag");
+    clear_err_info("clear after a wrong tag");
+    issue_read_back(13);
+    wait_idle();
+
+    // lanes 2 and 5 at one edge, then with lane 2's result held one edge in
+    // its skid buffer behind a slide write to the same bank
+    for (int bank = 0; bank < 2; bank++) begin
+      slide_last_write(4 + bank, 9 - bank, 2, last_edge);
+      for (int variant = 0; variant < 3; variant++) begin
+        for (int l = 0; l < LANES; l++)
+          words[l] = '0;
+        words[2] = stray_word(26 + bank, 3 + variant, 8'h21 + 8'(16 * variant + 64 * bank));
+        words[5] = stray_word(29 - bank, 6 - variant, 8'h8E - 8'(16 * variant + 64 * bank));
+        if (variant == 0) begin
+          strays_at(edge_count + 3, 8'b0010_0100, words);
+          cycles(12);
+          delay[2] = stray_write_delay[2];
+          delay[5] = stray_write_delay[5];
+          if (delay[2] < 0 || delay[5] < 0)
+            abort_run("bench: stray results of lanes 2 and 5 never written");
+          winner = 2;
+        end else begin
+          accept_edge = edge_count + 4;
+          issue_at_edge(slide_uop(1'b0, 16, 4 + bank, 9 - bank, take_tag()), accept_edge);
+          target = accept_edge + last_edge - delay[2];
+          if (variant == 1) begin
+            strays_at(target, 8'b0010_0100, words);
+            winner = 5;
+          end else begin
+            stray_at(target, 2, words[2]);
+            stray_at(target + 1, 5, words[5]);
+            winner = 2;
+          end
+          wait_idle();
+          if (last_op().accept_edge != accept_edge)
+            fail($sformatf("bench: slide accepted at edge %0d, planned %0d", last_op().accept_edge, accept_edge));
+          if (stray_write_delay[2] != delay[2] + 1 || stray_write_delay[5] != delay[5])
+            fail($sformatf("bank %0d: lane 2 result written %0d edges after transfer beside the slide, %0d alone; lane 5 %0d, %0d alone",
+                           bank, stray_write_delay[2], delay[2], stray_write_delay[5], delay[5]));
+        end
+        expect_err_info(err_info_value(winner, words[winner]),
+                        $sformatf("bank %0d lanes 2 and 5, case %0d", bank, variant));
+        clear_err_info("clear after lanes 2 and 5");
+      end
+    end
+    issue_read_back(4);
+    issue_read_back(5);
+    wait_idle();
+
+    // a clear that meets an error at the edge of its write
+    calibrate_write_edge(offset);
+    trial = 0;
+    for (int prior = 1; prior >= 0; prior--) begin
+      line = "";
+      for (int lead = RESULT_SET_EDGES - 2; lead <= RESULT_SET_EDGES + 2; lead++) begin
+        if (prior) begin
+          first_word = stray_word(16 + trial, trial % ROWS, 8'h55 ^ 8'(trial));
+          stray_at(edge_count + 3, trial % LANES, first_word);
+          cycles(12);
+          expect_err_info(err_info_value(trial % LANES, first_word), "error before a clear race");
+        end
+        words[0] = stray_word(31 - trial, 7 - trial % ROWS, 8'hAA ^ 8'(3 * trial));
+        winner   = (trial + 3) % LANES;
+        wait_hclk_phase(start_edge);
+        if (start_edge + offset - lead <= edge_count + 1)
+          abort_run($sformatf("bench: access edge %0d leaves no room for a lead of %0d", start_edge + offset, lead));
+        fork
+          stray_at(start_edge + offset - lead, winner, words[0]);
+          ahb_write(ADDR_STATUS, STATUS_RESULT_ERR, response);
+        join
+        if (response != RESP_OKAY)
+          fail($sformatf("clear race: write ended with response %0d", response));
+        cycles(12);
+        ahb_read(ADDR_ERR_INFO, data, response);
+        line = {line, $sformatf(" %0d:%08h", lead, data)};
+        if (lead > RESULT_SET_EDGES) begin
+          expected = 32'h0;
+          status_expect &= ~STATUS_RESULT_ERR;
+        end else begin
+          expected = err_info_value(winner, words[0]);
+        end
+        if (response != RESP_OKAY || data !== expected)
+          fail($sformatf("RESULT_ERR set %0d edges before a clear, VALID %0d before: ERR_INFO %08h, expected %08h",
+                         lead, prior, data, expected));
+        expect_err_info(expected, "after a clear race");
+        if (expected[31])
+          clear_err_info("clear after a clear race");
+        trial++;
+      end
+      $display("err_info: clear at %0d edges after the access starts, VALID %0d before, lead:ERR_INFO%s", offset,
+               prior, line);
+    end
+
+    // a fabric reset keeps it, a core reset clears it
+    first_word = stray_word(11, 3, 8'hB7);
+    stray_at(edge_count + 3, 7, first_word);
+    cycles(12);
+    expected = err_info_value(7, first_word);
+    expect_err_info(expected, "lane 7 error before a fabric reset");
+    fabric_reset();
+    expect_err_info(expected, "ERR_INFO after a fabric reset");
+    wait_idle();
+    core_reset_fall();
+    cycles(14);
+    core_reset_rise();
+    while (edge_count < reset_r1 + 4)
+      @(posedge clk);
+    expect_err_info(32'h0, "ERR_INFO after a core reset");
+
+    // the first error after the core reset
+    first_word = stray_word(18, 5, 8'h3D);
+    stray_at(edge_count + 3, 0, first_word);
+    cycles(12);
+    expect_err_info(err_info_value(0, first_word), "lane 0 error after a core reset");
+    clear_err_info("clear at the end");
+    for (int v = 16; v < REGISTERS; v++)
+      issue_read_back(v);
+    wait_idle();
+  endtask
+
+  // -------------------------------------------------------------------------
   // reset_core
   // -------------------------------------------------------------------------
   int mid_response = -1;
@@ -2136,6 +2535,7 @@
     @(negedge clk);
     #0.17;
     rst_n          = 1'b0;
+    core_resets++;
     reset_e1       = edge_count + 1;
     reset_r1       = 0;
     reset_released = 1'b0;
@@ -2171,6 +2571,7 @@
     @(negedge hclk);
     #0.3;
     hresetn      = 1'b0;
+    fabric_resets++;
     fabric_edges = 0;
     fabric_check = 1'b1;
     repeat (6) @(posedge hclk);
@@ -2598,8 +2999,14 @@
       "back_to_back": test_back_to_back();
       "workload":     test_workload();
       "random":       test_random();
+      "err_info":     test_err_info();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
+    // +err_info adds the ERR_INFO cases to another run
+    if ($test$plusargs("err_info") && test_name != "err_info") begin
+      wait_idle();
+      test_err_info();
+    end
   endtask
 
   // =========================================================================
diff -ruN a/tb/vsu_ref_pkg.sv b/tb/vsu_ref_pkg.sv
--- a/tb/vsu_ref_pkg.sv
+++ b/tb/vsu_ref_pkg.sv
@@ -36,7 +36,12 @@
   localparam logic [31:0] ADDR_UOP_COUNT    = 32'h0C;
   localparam logic [31:0] ADDR_CREDIT_COUNT = 32'h10;
   localparam logic [31:0] ADDR_SCRATCH      = 32'h14;
-  localparam logic [31:0] ID_VALUE          = 32'h5653_5501;
+  localparam logic [31:0] ADDR_ERR_INFO     = 32'h18;
+  localparam logic [31:0] ID_VALUE          = 32'h5653_5502;
+
+  // ERR_INFO fields
+  localparam logic [31:0] ERR_INFO_VALID    = 32'h8000_0000;
+  localparam logic [31:0] ERR_INFO_FIELDS   = 32'h80FF_71F7;
 
   // -------------------------------------------------------------------------
   // Micro-op
@@ -192,6 +197,20 @@
     endfunction
 
     // -------------------------------------------------------------------------
+    // Error report
+    // -------------------------------------------------------------------------
+    // ERR_INFO as loaded from a result word taken by a lane
+    static function logic [31:0] err_info_value(int lane, logic [159:0] word);
+      logic [31:0] value;
+      value        = ERR_INFO_VALID;
+      value[23:16] = word[159:152];
+      value[14:12] = word[151:149];
+      value[8:4]   = word[148:144];
+      value[2:0]   = 3'(lane);
+      return value;
+    endfunction
+
+    // -------------------------------------------------------------------------
     // Register state
     // -------------------------------------------------------------------------
 
@@ -310,6 +329,10 @@
     return vsu_library::slide_row_unchanged(down, amount, lane, row);
   endfunction
 
+  function automatic logic [31:0] err_info_value(int lane, logic [159:0] word);
+    return vsu_library::err_info_value(lane, word);
+  endfunction
+
   function automatic void model_reset();
     vsu_library::model_reset();
   endfunction
