// ===========================================================================
// noyon_vsu_tb.sv : self-checking top-level testbench of noyon_vsu
// ===========================================================================
`timescale 1ns/1ps

module noyon_vsu_tb;

  import vsu_ref_pkg::*;

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  real  period_ns   = 0.937;
  real  clk_high_ns = 0.469;
  real  clk_low_ns  = 0.468;
  logic clk         = 1'b0;
  logic hclk        = 1'b0;
  logic rst_n       = 1'b0;
  logic hresetn     = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.1)
        period_ns = 0.937;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // Fabric clock starts out of phase with the core clock
  initial begin
    #0.311;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  // =========================================================================
  // Device under test
  // =========================================================================
  logic               issue_valid = 1'b0;
  logic               issue_ready;
  logic [95:0]        issue_uop   = '0;
  logic [15:0]        credit_return;

  logic               ahb_hsel;
  logic [31:0]        ahb_haddr;
  logic [1:0]         ahb_htrans;
  logic               ahb_hwrite;
  logic [2:0]         ahb_hsize;
  logic [2:0]         ahb_hburst;
  logic [3:0]         ahb_hprot;
  logic               ahb_hmastlock;
  logic [31:0]        ahb_hwdata;
  logic               ahb_hready;
  logic               ahb_hreadyout;
  logic [31:0]        ahb_hrdata;
  logic               ahb_hresp;

  logic [LANES-1:0]   opnd_valid;
  logic [143:0]       opnd_data [LANES];
  logic [LANES-1:0]   opnd_credit = '0;
  logic [LANES-1:0]   rslt_valid  = '0;
  logic [LANES-1:0]   rslt_ready;
  logic [159:0]       rslt_data [LANES];

  logic               scan_en     = 1'b0;
  logic               scan_mode   = 1'b0;
  logic [32:0]        scan_in     = '0;
  logic [32:0]        scan_out;

  initial begin
    for (int l = 0; l < LANES; l++)
      rslt_data[l] = '0;
  end

  noyon_vsu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .issue_valid       (issue_valid),
    .issue_ready       (issue_ready),
    .issue_uop         (issue_uop),
    .credit_return     (credit_return),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hmastlock     (ahb_hmastlock),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .lane0_opnd_valid  (opnd_valid[0]),
    .lane0_opnd_data   (opnd_data[0]),
    .lane0_opnd_credit (opnd_credit[0]),
    .lane0_rslt_valid  (rslt_valid[0]),
    .lane0_rslt_ready  (rslt_ready[0]),
    .lane0_rslt_data   (rslt_data[0]),
    .lane1_opnd_valid  (opnd_valid[1]),
    .lane1_opnd_data   (opnd_data[1]),
    .lane1_opnd_credit (opnd_credit[1]),
    .lane1_rslt_valid  (rslt_valid[1]),
    .lane1_rslt_ready  (rslt_ready[1]),
    .lane1_rslt_data   (rslt_data[1]),
    .lane2_opnd_valid  (opnd_valid[2]),
    .lane2_opnd_data   (opnd_data[2]),
    .lane2_opnd_credit (opnd_credit[2]),
    .lane2_rslt_valid  (rslt_valid[2]),
    .lane2_rslt_ready  (rslt_ready[2]),
    .lane2_rslt_data   (rslt_data[2]),
    .lane3_opnd_valid  (opnd_valid[3]),
    .lane3_opnd_data   (opnd_data[3]),
    .lane3_opnd_credit (opnd_credit[3]),
    .lane3_rslt_valid  (rslt_valid[3]),
    .lane3_rslt_ready  (rslt_ready[3]),
    .lane3_rslt_data   (rslt_data[3]),
    .lane4_opnd_valid  (opnd_valid[4]),
    .lane4_opnd_data   (opnd_data[4]),
    .lane4_opnd_credit (opnd_credit[4]),
    .lane4_rslt_valid  (rslt_valid[4]),
    .lane4_rslt_ready  (rslt_ready[4]),
    .lane4_rslt_data   (rslt_data[4]),
    .lane5_opnd_valid  (opnd_valid[5]),
    .lane5_opnd_data   (opnd_data[5]),
    .lane5_opnd_credit (opnd_credit[5]),
    .lane5_rslt_valid  (rslt_valid[5]),
    .lane5_rslt_ready  (rslt_ready[5]),
    .lane5_rslt_data   (rslt_data[5]),
    .lane6_opnd_valid  (opnd_valid[6]),
    .lane6_opnd_data   (opnd_data[6]),
    .lane6_opnd_credit (opnd_credit[6]),
    .lane6_rslt_valid  (rslt_valid[6]),
    .lane6_rslt_ready  (rslt_ready[6]),
    .lane6_rslt_data   (rslt_data[6]),
    .lane7_opnd_valid  (opnd_valid[7]),
    .lane7_opnd_data   (opnd_data[7]),
    .lane7_opnd_credit (opnd_credit[7]),
    .lane7_rslt_valid  (rslt_valid[7]),
    .lane7_rslt_ready  (rslt_ready[7]),
    .lane7_rslt_data   (rslt_data[7]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  vsu_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  // =========================================================================
  // Bench state
  // =========================================================================
  typedef struct {
    int           op;
    int           row;
    logic [159:0] word;
    int           stray;
  } result_t;

  typedef struct {
    int           op;
    bit           marker;
    logic [127:0] data;
    logic [15:0]  data_known;
    logic [15:0]  valid;
  } operand_t;

  typedef struct {
    int lane;
    int register_index;
    int row;
    int transfer_edge;
  } stray_write_t;

  localparam int STRAY_NONE      = 0;
  localparam int STRAY_TO_WRITER = 1;
  localparam int STRAY_NO_WRITER = 2;

  string        test_name = "random";
  int unsigned  seed      = 1;
  int           error_count = 0;
  int           edge_count  = 0;
  int           watchdog_edges = 30000;

  vsu_op        ops [$];
  int           active [$];
  int           pending_writer [REGISTERS][$];
  operand_t     operand_queue [LANES][$];
  result_t      result_pool [LANES][$];
  result_t      result_direct [LANES][$];
  result_t      result_current [LANES];
  stray_write_t stray_writes [$];
  logic [95:0]  issue_queue [$];
  bit           issue_hold_queue [$];

  // Registers as written into the SRAMs, rebuilt from the write trace
  byte unsigned mirror       [REGISTERS][REG_BYTES];
  bit           mirror_known [REGISTERS][REG_BYTES];

  bit           monitor_on      = 1'b0;
  bit           issue_fire      = 1'b0;
  bit [LANES-1:0] rslt_fire     = '0;
  int           issue_rate      = 100;
  int           result_rate [LANES];
  int           credit_rate [LANES];
  bit [LANES-1:0] credit_hold   = '0;
  int           opnd_owed [LANES];
  int           opnd_owed_max [LANES];
  int           full_enable_percent = 90;
  int           next_tag        = 0;
  bit           hold_new_results = 1'b0;
  bit           results_in_order = 1'b0;
  int           stream_first_edge = -1;
  int           stream_last_edge  = -1;
  int           last_illegal_accept = -1;
  int           last_stray_edge = -1;
  int           stray_transfer_edge [LANES];
  int           stray_write_delay [LANES];
  bit           ready_watch     = 1'b0;
  int           ready_low_edge  = -1;
  bit           expect_issue_blocked = 1'b0;

  // Counters for the control registers
  int           accepted_count  = 0;
  int           credit_count    = 0;
  int           status_expect   = 0;

  // Coverage of interesting conditions
  int           backpressure_cycles = 0;
  int           ready_wait [LANES];
  int           ready_wait_limit = 0;

  // Slide figures
  bit           measure_slides  = 1'b0;
  bit           check_stream    = 1'b0;
  int           worst_first  [2][8];
  int           worst_stream [2][8];
  int           slides_per_hop [2][8];
  int           loaded_stream [8];

  // Core reset window
  bit           reset_window    = 1'b0;
  int           reset_e1        = 0;
  int           reset_r1        = 0;
  int           reset_flush_edge = -1;
  bit           reset_released  = 1'b0;
  int           first_accept_after_reset = -1;
  int           release_check_edge = -1;

  // Trace bookkeeping
  int           trace_index     = 0;
  bit           trace_on        = 1'b0;
  realtime      edge_time [64];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      result_rate[l]   = 100;
      credit_rate[l]   = 100;
      opnd_owed[l]     = 0;
      opnd_owed_max[l] = 0;
      ready_wait[l]    = 0;
      stray_transfer_edge[l] = -1;
      stray_write_delay[l]   = -1;
      result_current[l].op    = -1;
      result_current[l].row   = 0;
      result_current[l].word  = '0;
      result_current[l].stray = 0;
    end
    for (int h = 0; h < 8; h++) begin
      for (int d = 0; d < 2; d++) begin
        worst_first[d][h]    = -1;
        worst_stream[d][h]   = -1;
        slides_per_hop[d][h] = 0;
      end
      loaded_stream[h]  = -1;
    end
    for (int v = 0; v < REGISTERS; v++)
      for (int i = 0; i < REG_BYTES; i++) begin
        mirror[v][i]       = 8'h00;
        mirror_known[v][i] = 1'b0;
      end
    for (int e = 0; e < 64; e++)
      edge_time[e] = 0;
  end

  // =========================================================================
  // Reporting
  // =========================================================================
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("ERROR %0t edge %0d: %s", $time, edge_count, message);
  endfunction

  function automatic string uop_text(vsu_op op);
    if (op.slide)
      return $sformatf("op %0d slide %s %0d v%0d<-v%0d tag %0d (h %0d)", op.id, op.down ? "down" : "up",
                       op.amount, op.vd, op.vs1, op.tag, op.hops);
    return $sformatf("op %0d vector rd1 %0d rd2 %0d wr %0d vd v%0d vs1 v%0d vs2 v%0d vl %0d tag %0d",
                     op.id, op.uop.rd1, op.uop.rd2, op.uop.wr, op.vd, op.vs1, op.vs2, op.uop.vl, op.tag);
  endfunction

  // =========================================================================
  // Acceptance of a micro-op
  // =========================================================================
  function automatic void accept_uop(logic [95:0] bits, bit hold);
    uop_t    u;
    vsu_op   op;
    operand_t word;
    result_t result;
    logic [127:0] data;
    logic [15:0]  enables;
    u  = uop_t'(bits);
    op = new(ops.size(), u, edge_count);
    op.hold_results = hold;
    ops.push_back(op);
    accepted_count++;
    if (op.error != 0) begin
      status_expect |= op.error;
      last_illegal_accept = edge_count;
      return;
    end
    active.push_back(op.id);

    // operand words in row order, vs1 before vs2, or one marker word
    if (!op.slide) begin
      word.marker = 1'b0;
      if (op.write_only)
        for (int l = 0; l < LANES; l++) begin
          word.op         = op.id;
          word.marker     = 1'b1;
          word.data       = '0;
          word.data_known = '1;
          word.valid      = '0;
          operand_queue[l].push_back(word);
        end
      if (u.rd1)
        for (int l = 0; l < LANES; l++)
          for (int m = 0; m < ROWS; m++) begin
            word.op = op.id;
            operand_word(op.vs1, l, m, int'(u.vl), word.data, word.data_known, word.valid);
            operand_queue[l].push_back(word);
          end
      if (u.rd2)
        for (int l = 0; l < LANES; l++)
          for (int m = 0; m < ROWS; m++) begin
            word.op = op.id;
            operand_word(op.vs2, l, m, int'(u.vl), word.data, word.data_known, word.valid);
            operand_queue[l].push_back(word);
          end
    end

    if (op.writes)
      pending_writer[op.vd].push_back(op.id);

    // destination contents after this micro-op
    if (op.slide) begin
      apply_slide(op.down, op.amount, op.vs1, op.vd);
      for (int l = 0; l < LANES; l++)
        for (int m = 0; m < ROWS; m++)
          op.writes_expected[l][m] = slide_row_unchanged(op.down, op.amount, l, m) ? 0 : 1;
    end else if (u.wr) begin
      for (int l = 0; l < LANES; l++)
        for (int m = 0; m < ROWS; m++) begin
          data    = random_data();
          enables = 16'hFFFF;
          if (!random_chance(full_enable_percent)) begin
            enables = 16'(random_word());
            if (enables == 16'h0)
              enables = 16'h0001;
          end
          write_result(op.vd, l, m, data, enables);
          result.op    = op.id;
          result.row   = m;
          result.word  = {1'b0, 7'(op.tag), 3'(m), 5'(op.vd), enables, data};
          result.stray = STRAY_NONE;
          result_pool[l].push_back(result);
          op.writes_expected[l][m] = 1;
          op.results_pending++;
        end
    end
    if (op.writes)
      op.snapshot_destination();
  endfunction

  function automatic bit op_finished(vsu_op op);
    return op.closed && op.reads_done() && op.results_pending == 0;
  endfunction

  function automatic void prune_active();
    int keep [$];
    foreach (active[i])
      if (!op_finished(ops[active[i]]))
        keep.push_back(active[i]);
    active = keep;
  endfunction

  // =========================================================================
  // Register comparison
  // =========================================================================
  function automatic int compare_register(int v, string where);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < REG_BYTES; i++)
      if (known[v][i]) begin
        if (!mirror_known[v][i] || mirror[v][i] != regfile[v][i]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("%s: v%0d byte %0d (lane %0d row %0d) is %s, expected %02h", where, v, i,
                           (i / CHUNK_BYTES) % LANES, i / (CHUNK_BYTES * LANES),
                           mirror_known[v][i] ? $sformatf("%02h", mirror[v][i]) : "never written", regfile[v][i]));
        end
      end
    return mismatches;
  endfunction

  function automatic void compare_destination(vsu_op op);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < REG_BYTES; i++)
      if (op.expect_known[i]) begin
        if (!mirror_known[op.vd][i] || mirror[op.vd][i] != op.expect_bytes[i]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("%s: v%0d byte %0d (lane %0d row %0d) is %s, expected %02h", uop_text(op), op.vd, i,
                           (i / CHUNK_BYTES) % LANES, i / (CHUNK_BYTES * LANES),
                           mirror_known[op.vd][i] ? $sformatf("%02h", mirror[op.vd][i]) : "never written",
                           op.expect_bytes[i]));
        end
      end
    if (mismatches > 3)
      fail($sformatf("%s: %0d bytes of v%0d wrong in all", uop_text(op), mismatches, op.vd));
  endfunction

  // =========================================================================
  // Writer completion
  // =========================================================================
  function automatic void close_writer(vsu_op op);
    int first;
    int stream;
    int limit;
    op.closed     = 1'b1;
    op.close_edge = edge_count;
    void'(pending_writer[op.vd].pop_front());
    compare_destination(op);

    // every destination row handled exactly once
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < ROWS; m++)
        if (op.row_writes[l][m] != op.writes_expected[l][m])
          fail($sformatf("%s: lane %0d row %0d written %0d times, expected %0d", uop_text(op), l, m,
                         op.row_writes[l][m], op.writes_expected[l][m]));

    if (!op.slide)
      return;
    if (op.first_chunk_edge < 0) begin
      fail($sformatf("%s: lowest destination chunk never written", uop_text(op)));
      return;
    end
    first  = op.first_chunk_edge - op.accept_edge;
    stream = op.last_write_edge - op.first_chunk_edge;
    limit  = (op.hops <= 2) ? 8 : 4 * op.hops;
    if (measure_slides) begin
      $display("slide %s %0d (h %0d): first write %0d, stream %0d", op.down ? "down" : "up", op.amount, op.hops,
               first, stream);
      slides_per_hop[op.down][op.hops]++;
      if (first > worst_first[op.down][op.hops])
        worst_first[op.down][op.hops] = first;
      if (stream > worst_stream[op.down][op.hops])
        worst_stream[op.down][op.hops] = stream;
      if (first > op.hops + 10)
        fail($sformatf("%s: first element written %0d edges after acceptance, goal %0d", uop_text(op), first,
                       op.hops + 10));
      // the latency budget puts the first write at edge 9 + h at the latest
      if (first > op.hops + 9)
        fail($sformatf("%s: first element written at edge %0d, budget edge %0d", uop_text(op), first,
                       op.hops + 9));
    end
    if (check_stream) begin
      if (stream > limit)
        fail($sformatf("%s: stream took %0d edges, goal %0d", uop_text(op), stream, limit));
      if (stream > loaded_stream[op.hops])
        loaded_stream[op.hops] = stream;
    end
  endfunction

  // =========================================================================
  // Port sampling at the rising edge
  // =========================================================================
  function automatic void sample_credit();
    int    register_index;
    int    row;
    int    tag;
    vsu_op op;
    if (credit_return[0] !== 1'b1)
      return;
    credit_count++;
    register_index = int'(credit_return[5:1]);
    row      = int'(credit_return[8:6]);
    tag      = int'(credit_return[15:9]);
    if (pending_writer[register_index].size() == 0) begin
      fail($sformatf("credit for v%0d row %0d tag %0d with no open writer", register_index, row, tag));
      return;
    end
    op = ops[pending_writer[register_index][0]];
    if (tag != op.tag)
      fail($sformatf("%s: credit for row %0d carries tag %0d", uop_text(op), row, tag));
    if (op.credited[row]) begin
      fail($sformatf("%s: row %0d credited twice", uop_text(op), row));
      return;
    end
    for (int l = 0; l < LANES; l++)
      if (op.row_writes[l][row] == 0 && op.writes_expected[l][row] != 0)
        fail($sformatf("%s: row %0d credited before lane %0d wrote it", uop_text(op), row, l));
    op.credited[row] = 1'b1;
    op.credits++;
    if (op.credits == ROWS)
      close_writer(op);
  endfunction

  function automatic void sample_operand(int l);
    operand_t expected;
    vsu_op    op;
    logic [127:0] data;
    logic [15:0]  valid;
    if (opnd_valid[l] !== 1'b1)
      return;
    data  = opnd_data[l][127:0];
    valid = opnd_data[l][143:128];
    opnd_owed[l]++;
    if (opnd_owed[l] > opnd_owed_max[l])
      opnd_owed_max[l] = opnd_owed[l];
    if (opnd_owed[l] > OPND_CREDITS)
      fail($sformatf("lane %0d sent an operand word with no credit left", l));
    if (operand_queue[l].size() == 0) begin
      fail($sformatf("lane %0d sent an unexpected operand word", l));
      return;
    end
    expected = operand_queue[l].pop_front();
    op = ops[expected.op];
    op.opnd_edge[l][op.opnd_seen[l]] = edge_count;
    if (expected.marker && (valid !== 16'h0 || data !== 128'h0))
      fail($sformatf("%s: lane %0d marker word is %036h, expected all zero", uop_text(op), l, opnd_data[l]));
    if (valid !== expected.valid)
      fail($sformatf("%s: lane %0d operand word %0d byte valid %04h, expected %04h", uop_text(op), l,
                     op.opnd_seen[l], valid, expected.valid));
    for (int b = 0; b < CHUNK_BYTES; b++)
      if (expected.valid[b] && expected.data_known[b] && data[8 * b +: 8] !== expected.data[8 * b +: 8]) begin
        fail($sformatf("%s: lane %0d operand word %0d byte %0d is %02h, expected %02h", uop_text(op), l,
                       op.opnd_seen[l], b, data[8 * b +: 8], expected.data[8 * b +: 8]));
        break;
      end
    op.opnd_seen[l]++;
  endfunction

  function automatic void result_accepted(int l);
    result_t result;
    stray_write_t stray;
    result = result_current[l];
    if (result.stray == STRAY_NO_WRITER) begin
      write_result(int'(result.word[148:144]), l, int'(result.word[151:149]), result.word[127:0],
                   result.word[143:128]);
      stray.lane     = l;
      stray.register_index = int'(result.word[148:144]);
      stray.row      = int'(result.word[151:149]);
      stray.transfer_edge = edge_count;
      stray_writes.push_back(stray);
      last_stray_edge = edge_count;
      stray_transfer_edge[l] = edge_count;
    end else if (result.op >= 0) begin
      ops[result.op].results_pending--;
      if (result.stray == STRAY_NONE)
        ops[result.op].result_edge[l][result.row] = edge_count;
    end
    result_current[l].op = -1;
  endfunction

  function automatic void sample_ports();
    if (!monitor_on)
      return;
    if ($isunknown({issue_ready, credit_return, opnd_valid, rslt_ready}))
      fail($sformatf("handshake output unknown: issue_ready %b credit %h opnd_valid %b rslt_ready %b",
                     issue_ready, credit_return, opnd_valid, rslt_ready));

    if (expect_issue_blocked && issue_ready === 1'b1)
      fail("issue_ready is high while ISSUE_EN is 0");
    if (ready_watch && ready_low_edge < 0 && issue_ready === 1'b0)
      ready_low_edge = edge_count;

    if (issue_valid && issue_ready === 1'b1) begin
      accept_uop(issue_queue.pop_front(), issue_hold_queue.pop_front());
      issue_fire = 1'b1;
      if (reset_released && first_accept_after_reset < 0)
        first_accept_after_reset = edge_count;
    end

    for (int l = 0; l < LANES; l++) begin
      sample_operand(l);
      if (rslt_valid[l]) begin
        if (rslt_ready[l] === 1'b1) begin
          result_accepted(l);
          rslt_fire[l]  = 1'b1;
          ready_wait[l] = 0;
        end else begin
          backpressure_cycles++;
          ready_wait[l]++;
          if (ready_wait_limit > 0 && ready_wait[l] == ready_wait_limit)
            fail($sformatf("lane %0d held a result for %0d cycles with rslt_ready low", l, ready_wait_limit));
        end
      end
    end

    sample_credit();
    prune_active();
  endfunction

  // Handshake outputs are gated from E3 until R5 of a core reset
  function automatic void check_reset_window();
    int first_gated;
    int last_gated;

    // every port can take a transfer at R6
    if (edge_count == release_check_edge) begin
      if (issue_ready !== 1'b1)
        fail($sformatf("issue_ready is %b at R6 of a core reset", issue_ready));
      if (rslt_ready !== '1)
        fail($sformatf("rslt_ready is %b at R6 of a core reset", rslt_ready));
    end
    if (!reset_window)
      return;
    first_gated = reset_e1 + 3;
    last_gated  = (reset_r1 > 0) ? reset_r1 + 4 : 32'h7FFF_FFFF;
    if (edge_count >= first_gated && edge_count <= last_gated) begin
      if (issue_ready !== 1'b0)
        fail($sformatf("issue_ready is %b at core reset edge E%0d", issue_ready, edge_count - reset_e1 + 1));
      if (credit_return !== 16'h0)
        fail($sformatf("credit_return is %h during core reset", credit_return));
      if (opnd_valid !== '0)
        fail($sformatf("opnd_valid is %b during core reset", opnd_valid));
      if (rslt_ready !== '0)
        fail($sformatf("rslt_ready is %b during core reset", rslt_ready));
    end
    if (edge_count == first_gated - 1)
      reset_flush_edge = edge_count + 1;
    if (edge_count == first_gated)
      monitor_on = 1'b0;
    if (reset_r1 > 0 && edge_count == last_gated) begin
      release_check_edge = edge_count + 1;
      monitor_on     = 1'b1;
      reset_window   = 1'b0;
      reset_released = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    edge_time[edge_count % 64] = $realtime;
    check_reset_window();
    sample_ports();
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run passed %0d core clock edges", watchdog_edges));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

  // =========================================================================
  // SRAM write trace
  // =========================================================================
  function automatic int edge_of_time(realtime t, output realtime best_distance);
    int best;
    realtime distance;
    best          = edge_count;
    best_distance = 1.0e9;
    for (int k = 0; k < 64 && k < edge_count; k++) begin
      distance = edge_time[(edge_count - k) % 64] - t;
      if (distance < 0)
        distance = -distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best          = edge_count - k;
      end
    end
    return best;
  endfunction

  function automatic void bank_write(int lane, int bank, int address, logic [15:0] byte_mask, logic [127:0] data,
                                     int write_edge);
    int    register_index;
    int    row;
    int    chunk;
    int    index;
    vsu_op op;
    logic [15:0] expected_mask;
    stray_write_t stray;
    bit    matched;
    if (byte_mask == 16'h0)
      return;
    if (address >= REGISTERS / 2 * ROWS) begin
      fail($sformatf("lane %0d bank %0d write to address %0d", lane, bank, address));
      return;
    end
    register_index = (address / ROWS) * 2 + bank;
    row      = address % ROWS;
    for (int b = 0; b < CHUNK_BYTES; b++)
      if (byte_mask[b]) begin
        index = byte_index(lane, row, b);
        mirror[register_index][index]       = data[8 * b +: 8];
        mirror_known[register_index][index] = !$isunknown(data[8 * b +: 8]);
      end

    if (pending_writer[register_index].size() > 0) begin
      op = ops[pending_writer[register_index][0]];
      op.row_writes[lane][row]++;
      op.row_write_edge[lane][row] = write_edge;
      if (op.first_write_edge < 0)
        op.first_write_edge = write_edge;
      op.last_write_edge = write_edge;
      if (op.slide) begin
        chunk = slide_first_chunk(op.down, op.amount);
        if (lane == chunk % LANES && row == chunk / LANES && op.first_chunk_edge < 0)
          op.first_chunk_edge = write_edge;
        for (int b = 0; b < CHUNK_BYTES; b++)
          expected_mask[b] = op.down || byte_index(lane, row, b) >= op.amount;
        if (byte_mask != expected_mask)
          fail($sformatf("%s: lane %0d row %0d written with mask %04h, expected %04h", uop_text(op), lane, row,
                         byte_mask, expected_mask));
        for (int b = 0; b < CHUNK_BYTES; b++) begin
          index = byte_index(lane, row, b);
          if (byte_mask[b] && op.expect_known[index] && data[8 * b +: 8] !== op.expect_bytes[index]) begin
            fail($sformatf("%s: lane %0d row %0d byte %0d written %02h, expected %02h", uop_text(op), lane, row, b,
                           data[8 * b +: 8], op.expect_bytes[index]));
            break;
          end
        end
      end
      return;
    end

    matched = 1'b0;
    for (int i = 0; i < stray_writes.size(); i++)
      if (stray_writes[i].lane == lane && stray_writes[i].register_index == register_index && stray_writes[i].row == row) begin
        stray_write_delay[lane] = write_edge - stray_writes[i].transfer_edge;
        stray_writes.delete(i);
        matched = 1'b1;
        break;
      end
    if (!matched)
      fail($sformatf("lane %0d wrote v%0d row %0d with no open writer", lane, register_index, row));
  endfunction

  // Both halves of a bank take one write, so the records of one edge merge
  function automatic void poll_trace();
    logic [127:0] data [LANES][2];
    logic [15:0]  mask [LANES][2];
    int           address [LANES][2];
    bit           seen [LANES][2];
    int           write_edge [LANES][2];
    int           lane;
    int           bank;
    int           half;
    realtime      distance;
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 2; b++) begin
        data[l][b]       = '0;
        mask[l][b]       = '0;
        address[l][b]    = -1;
        seen[l][b]       = 1'b0;
        write_edge[l][b] = edge_count;
      end
    while (trace_index < sram_trace_pkg::writes.size()) begin
      lane = sram_trace_pkg::writes[trace_index].lane;
      bank = sram_trace_pkg::writes[trace_index].bank;
      half = sram_trace_pkg::writes[trace_index].half;
      // writes before the first reset has acted come from the random start state
      if (!trace_on) begin
        trace_index++;
        continue;
      end
      if (lane < 0 || lane >= LANES || bank < 0 || bank > 1 || half < 0 || half > 1) begin
        fail($sformatf("write trace record %0d has lane %0d bank %0d half %0d", trace_index, lane, bank, half));
      end else begin
        if (seen[lane][bank] && address[lane][bank] != int'(sram_trace_pkg::writes[trace_index].addr))
          fail($sformatf("lane %0d bank %0d halves written at addresses %0d and %0d", lane, bank,
                         address[lane][bank], sram_trace_pkg::writes[trace_index].addr));
        seen[lane][bank]       = 1'b1;
        address[lane][bank]    = int'(sram_trace_pkg::writes[trace_index].addr);
        write_edge[lane][bank] = edge_of_time(real'(sram_trace_pkg::writes[trace_index].time_ps) / 1000.0,
                                              distance);
        // every bank write belongs to a rising edge of clk
        if (distance > 0.01)
          fail($sformatf("lane %0d bank %0d half %0d written at %0t, %0.3f ns from the nearest clk edge", lane, bank,
                         half, sram_trace_pkg::writes[trace_index].time_ps, distance));
        for (int b = 0; b < 8; b++) begin
          logic [7:0] bits;
          bits = sram_trace_pkg::writes[trace_index].mask[8 * b +: 8];
          if (bits != 8'h00 && bits != 8'hFF)
            fail($sformatf("lane %0d bank %0d half %0d bit mask %016h splits a byte", lane, bank, half,
                           sram_trace_pkg::writes[trace_index].mask));
          mask[lane][bank][8 * half + b] = bits != 8'h00;
          data[lane][bank][64 * half + 8 * b +: 8] = sram_trace_pkg::writes[trace_index].data[8 * b +: 8];
        end
      end
      trace_index++;
    end
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 2; b++)
        if (seen[l][b])
          bank_write(l, b, address[l][b], mask[l][b], data[l][b], write_edge[l][b]);
  endfunction

  // =========================================================================
  // Core reset flush
  // =========================================================================
  // In-flight micro-ops are lost, so their destinations become unknown
  function automatic void flush_core_state();
    vsu_op op;
    foreach (active[i]) begin
      op = ops[active[i]];
      op.lost = 1'b1;
      if (op.writes && !op.closed) begin
        forget_register(op.vd);
        op.closed = 1'b1;
      end
      for (int l = 0; l < LANES; l++)
        op.opnd_seen[l] = op.opnd_per_lane;
      op.results_pending = 0;
    end
    active.delete();
    for (int v = 0; v < REGISTERS; v++)
      pending_writer[v].delete();
    for (int l = 0; l < LANES; l++) begin
      operand_queue[l].delete();
      result_pool[l].delete();
      result_direct[l].delete();
      result_current[l].op = -1;
      opnd_owed[l]  = 0;
      ready_wait[l] = 0;
    end
    stray_writes.delete();
    accepted_count = 0;
    credit_count   = 0;
    status_expect  = 0;
  endfunction

  // =========================================================================
  // Input drivers at the falling edge
  // =========================================================================
  // A row's result follows that lane's operand words of the row, or its marker
  function automatic bit result_allowed(int l, result_t result);
    vsu_op op;
    if (result.op < 0)
      return 1'b1;
    op = ops[result.op];
    return op.opnd_seen[l] >= op.words_before_result(result.row);
  endfunction

  function automatic bit result_eligible(int l, result_t result);
    if (ops[result.op].hold_results)
      return 1'b0;
    return result_allowed(l, result);
  endfunction

  function automatic void drive_results();
    int candidates [$];
    int pick;
    // results held through a core reset were lost, so they end before release
    if (reset_window && reset_r1 > 0 && edge_count >= reset_r1 + 2)
      rslt_valid = '0;
    for (int l = 0; l < LANES; l++) begin
      if (rslt_fire[l]) begin
        rslt_fire[l]  = 1'b0;
        rslt_valid[l] = 1'b0;
      end
      if (!rslt_valid[l] && (monitor_on || !reset_window)) begin
        if (result_direct[l].size() > 0) begin
          result_current[l] = result_direct[l].pop_front();
          rslt_data[l]      = result_current[l].word;
          rslt_valid[l]     = 1'b1;
          if (!result_allowed(l, result_current[l]))
            fail($sformatf("bench: lane %0d result for op %0d row %0d sent before its operand words", l,
                           result_current[l].op, result_current[l].row));
        end else if (result_pool[l].size() > 0 && random_chance(result_rate[l])) begin
          candidates.delete();
          for (int i = 0; i < result_pool[l].size(); i++)
            if (result_eligible(l, result_pool[l][i]))
              candidates.push_back(i);
          if (candidates.size() > 0) begin
            pick              = results_in_order ? candidates[0] : candidates[random_below(candidates.size())];
            result_current[l] = result_pool[l][pick];
            result_pool[l].delete(pick);
            rslt_data[l]      = result_current[l].word;
            rslt_valid[l]     = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic void drive_credits();
    for (int l = 0; l < LANES; l++) begin
      opnd_credit[l] = 1'b0;
      if (monitor_on && opnd_owed[l] > 0 && !credit_hold[l] && random_chance(credit_rate[l])) begin
        opnd_credit[l] = 1'b1;
        opnd_owed[l]--;
      end
    end
  endfunction

  function automatic void drive_issue();
    uop_t u;
    if (issue_fire) begin
      issue_fire  = 1'b0;
      issue_valid = 1'b0;
    end
    // one illegal micro-op for every edge of the stream window
    if (edge_count + 1 >= stream_first_edge && edge_count + 1 <= stream_last_edge && !issue_valid &&
        issue_queue.size() == 0) begin
      u      = vector_uop(1'b1, 1'b0, 1'b1, 1, 2, 3, 64, 0);
      u.kind = 2'(KIND_ILLEGAL);
      issue(u);
    end
    if (!issue_valid && issue_queue.size() > 0 && (monitor_on || !reset_window) &&
        random_chance(issue_rate)) begin
      issue_valid = 1'b1;
      issue_uop   = issue_queue[0];
    end
  endfunction

  always @(negedge clk) begin
    poll_trace();
    if (reset_flush_edge > 0 && edge_count >= reset_flush_edge) begin
      reset_flush_edge = -1;
      flush_core_state();
    end
    drive_issue();
    drive_results();
    drive_credits();
  end

  // =========================================================================
  // Test helpers
  // =========================================================================
  function automatic int take_tag();
    int tag;
    tag      = next_tag;
    next_tag = (next_tag + 1) % 128;
    return tag;
  endfunction

  function automatic void issue(uop_t u);
    issue_queue.push_back(96'(u));
    issue_hold_queue.push_back(hold_new_results);
  endfunction

  function automatic void issue_vector(bit rd1, bit rd2, bit wr, int vd, int vs1, int vs2, int vl);
    issue(vector_uop(rd1, rd2, wr, vd, vs1, vs2, vl, take_tag()));
  endfunction

  function automatic void issue_slide(bit down, int amount, int vd, int vs1);
    issue(slide_uop(down, amount, vd, vs1, take_tag()));
  endfunction

  function automatic void issue_read_back(int v);
    issue_vector(1'b1, 1'b0, 1'b0, 0, v, 0, REG_BYTES);
  endfunction

  function automatic bit bench_idle();
    if (issue_queue.size() != 0 || issue_valid || active.size() != 0)
      return 1'b0;
    for (int l = 0; l < LANES; l++)
      if (operand_queue[l].size() != 0 || result_pool[l].size() != 0 || result_direct[l].size() != 0 ||
          rslt_valid[l])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void dump_state();
    vsu_op op;
    $display("state: %0d queued, issue_valid %b, %0d active", issue_queue.size(), issue_valid, active.size());
    foreach (active[i]) begin
      op = ops[active[i]];
      $display("  %s: credits %0d closed %0d results pending %0d opnd seen %0d/%0d", uop_text(op), op.credits,
               op.closed, op.results_pending, op.opnd_seen[0], op.opnd_per_lane);
      if (i >= 12)
        break;
    end
    for (int l = 0; l < LANES; l++)
      $display("  lane %0d: %0d operands expected, %0d owed, %0d results pooled, rslt_valid %b ready %b", l,
               operand_queue[l].size(), opnd_owed[l], result_pool[l].size(), rslt_valid[l], rslt_ready[l]);
  endfunction

  // A stuck sequence ends the run here, so that its caller stays small
  bit    abort_request = 1'b0;
  string abort_reason  = "";

  task automatic abort_run(string reason);
    abort_reason  = reason;
    abort_request = 1'b1;
    forever @(posedge clk);
  endtask

  always @(negedge clk) begin
    if (abort_request) begin
      fail(abort_reason);
      dump_state();
      $display("BENCH FAIL %s: %s", test_name, abort_reason);
      $finish;
    end
  end

  task automatic wait_idle(int limit = 8000);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        abort_run($sformatf("traffic did not drain within %0d cycles", limit));
    end
    cycles(4);
  endtask

  // One process drives the bus; callers queue behind a lock
  bit          ahb_lock          = 1'b0;
  bit          ahb_request       = 1'b0;
  bit          ahb_request_write = 1'b0;
  logic [31:0] ahb_request_address = '0;
  logic [2:0]  ahb_request_size  = 3'd2;
  logic [31:0] ahb_request_data  = '0;
  logic [31:0] ahb_reply_data    = '0;
  int          ahb_reply         = 0;
  int          ahb_request_foreign_waits = 0;

  initial begin
    forever begin
      wait (ahb_request);
      u_ahb.transfer(ahb_request_write, ahb_request_address, ahb_request_size, ahb_request_data, ahb_reply_data,
                     ahb_reply, ahb_request_foreign_waits);
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_transfer(bit write, logic [31:0] address, logic [2:0] size, logic [31:0] write_data,
                              output logic [31:0] read_data, output int response, input int foreign_waits = 0);
    ahb_request_foreign_waits = foreign_waits;
    ahb_request_write   = write;
    ahb_request_address = address;
    ahb_request_size    = size;
    ahb_request_data    = write_data;
    ahb_request         = 1'b1;
    while (ahb_request)
      @(negedge hclk);
    read_data = ahb_reply_data;
    response  = ahb_reply;
  endtask

  // RESULT_ERR against ERR_INFO.VALID
  int core_resets         = 0;
  int fabric_resets       = 0;
  int error_valid_checks  = 0;
  int error_valid_skipped = 0;

  // No access reads both bits, so ERR_INFO is read before and after STATUS
  // while the bus is held. Only the bench clears the bits and they set
  // together, so neither can fall during the three reads. VALID in the first
  // read therefore implies RESULT_ERR, which implies VALID in the last, and
  // ERR_INFO must not change once VALID is 1. A reset during the reads voids
  // the check.
  task automatic check_error_valid();
    logic [31:0] first_info;
    logic [31:0] status;
    logic [31:0] last_info;
    int          responses [3];
    int          resets;
    resets = core_resets + fabric_resets;
    if (rst_n !== 1'b1 || hresetn !== 1'b1 || reset_window) begin
      error_valid_skipped++;
      return;
    end
    ahb_transfer(1'b0, ADDR_ERR_INFO, 3'd2, 32'h0, first_info, responses[0]);
    ahb_transfer(1'b0, ADDR_STATUS, 3'd2, 32'h0, status, responses[1]);
    ahb_transfer(1'b0, ADDR_ERR_INFO, 3'd2, 32'h0, last_info, responses[2]);
    if (core_resets + fabric_resets != resets || rst_n !== 1'b1 || hresetn !== 1'b1 || reset_window) begin
      error_valid_skipped++;
      return;
    end
    error_valid_checks++;
    if (responses[0] != RESP_OKAY || responses[1] != RESP_OKAY || responses[2] != RESP_OKAY) begin
      fail($sformatf("RESULT_ERR against VALID: reads of ERR_INFO, STATUS, ERR_INFO ended with responses %0d %0d %0d",
                     responses[0], responses[1], responses[2]));
      return;
    end
    if (first_info[31] && !status[2])
      fail($sformatf("ERR_INFO %08h has VALID 1, then STATUS %08h has RESULT_ERR 0", first_info, status));
    if (status[2] && !last_info[31])
      fail($sformatf("STATUS %08h has RESULT_ERR 1, then ERR_INFO %08h has VALID 0", status, last_info));
    if (first_info[31] && last_info !== first_info)
      fail($sformatf("ERR_INFO changed from %08h to %08h with VALID 1 and no clear", first_info, last_info));
    if (!first_info[31] && first_info !== 32'h0)
      fail($sformatf("ERR_INFO %08h has VALID 0 and other bits set", first_info));
    if (((first_info | last_info) & ~ERR_INFO_FIELDS) != 32'h0)
      fail($sformatf("ERR_INFO %08h then %08h has unused bits set", first_info, last_info));
  endtask

  task automatic ahb_access(bit write, logic [31:0] address, logic [2:0] size, logic [31:0] write_data,
                            output logic [31:0] read_data, output int response, input int foreign_waits = 0);
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1'b1;
    ahb_transfer(write, address, size, write_data, read_data, response, foreign_waits);
    if (response == RESP_OKAY)
      check_error_valid();
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data, output int response);
    ahb_access(1'b0, address, 3'd2, 32'h0, data, response);
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data, output int response);
    logic [31:0] unused;
    ahb_access(1'b1, address, 3'd2, data, unused, response);
  endtask

  task automatic expect_read(logic [31:0] address, logic [31:0] expected, logic [31:0] care, string what);
    logic [31:0] data;
    int          response;
    ahb_read(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("%s: read of %02h ended with response %0d", what, address, response));
    else if ((data & care) !== (expected & care))
      fail($sformatf("%s: read of %02h gave %08h, expected %08h", what, address, data, expected & care));
  endtask

  task automatic expect_write(logic [31:0] address, logic [31:0] data, string what);
    int response;
    ahb_write(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("%s: write of %02h ended with response %0d", what, address, response));
  endtask

  task automatic expect_error(bit write, logic [31:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    int          response;
    ahb_access(write, address, size, 32'hDEAD_BEEF, data, response);
    if (response != RESP_ERROR)
      fail($sformatf("%s: access to %08h size %0d ended with response %0d, expected ERROR", what, address, size,
                     response));
  endtask

  // Counters and status against the bench's own count
  task automatic check_control_registers(string what);
    expect_read(ADDR_STATUS, status_expect, 32'h0000_0107, what);
    expect_read(ADDR_UOP_COUNT, accepted_count, 32'hFFFF_FFFF, what);
    expect_read(ADDR_CREDIT_COUNT, credit_count, 32'hFFFF_FFFF, what);
  endtask

  // =========================================================================
  // Reset sequences
  // =========================================================================
  task automatic initial_reset();
    rst_n         = 1'b0;
    hresetn       = 1'b0;
    reset_window  = 1'b1;
    // a random start state may hold the synchronizer until the first edge
    reset_e1      = 3;
    reset_r1      = 0;
    monitor_on    = 1'b0;
    cycles(12);
    @(negedge clk);
    #0.2;
    hresetn  = 1'b1;
    rst_n    = 1'b1;
    reset_r1 = edge_count + 1;
    // the gated window ends at R5; monitoring starts at R6
    wait (reset_window == 1'b0);
    trace_on = 1'b1;
    cycles(2);
  endtask

  // =========================================================================
  // Register initialization
  // =========================================================================
  // Each register is read to the operand port and rewritten by results
  task automatic init_registers();
    for (int v = 0; v < REGISTERS; v++)
      issue_vector(1'b1, 1'b0, 1'b1, v, v, 0, REG_BYTES);
    wait_idle();
  endtask

  task automatic read_back_all();
    for (int v = 0; v < REGISTERS; v++)
      issue_read_back(v);
    wait_idle();
  endtask

  // =========================================================================
  // Run end
  // =========================================================================
  task automatic finish_run();
    int bad;
    if (bench_idle()) begin
      check_control_registers("end of run");
      expect_read(ADDR_STATUS, 32'h0, STATUS_BUSY, "BUSY at end of run");
    end
    bad = 0;
    for (int v = 0; v < REGISTERS; v++)
      bad += compare_register(v, "end of run");
    if (stray_writes.size() != 0)
      fail($sformatf("%0d stray results were never written", stray_writes.size()));
    if (u_ahb.protocol_errors != 0)
      fail($sformatf("%0d AHB protocol errors", u_ahb.protocol_errors));
    $display("run %s: RESULT_ERR checked against VALID after %0d accesses, %0d skipped in a reset", test_name,
             error_valid_checks, error_valid_skipped);
    if (error_valid_checks == 0)
      fail("RESULT_ERR was never checked against VALID");
    $display("run %s: %0d micro-ops, %0d credits, %0d cycles with rslt_valid and rslt_ready low, %0d errors",
             test_name, ops.size(), credit_count, backpressure_cycles, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // Worst case of each direction, then of both
  task automatic print_slide_figures();
    string direction [2];
    int    limit;
    int    first;
    int    stream;
    direction = '{"up", "down"};
    for (int h = 0; h < 8; h++) begin
      limit  = (h <= 2) ? 8 : 4 * h;
      first  = -1;
      stream = -1;
      for (int d = 0; d < 2; d++) begin
        if (slides_per_hop[d][h] == 0) begin
          fail($sformatf("no slide %s with h %0d was measured", direction[d], h));
          continue;
        end
        $display("FIGURE slide_first_%s_h%0d %0d", direction[d], h, worst_first[d][h]);
        $display("FIGURE slide_stream_%s_h%0d %0d", direction[d], h, worst_stream[d][h]);
        if (worst_first[d][h] > first)
          first = worst_first[d][h];
        if (worst_stream[d][h] > stream)
          stream = worst_stream[d][h];
      end
      if (first < 0)
        continue;
      $display("FIGURE slide_first_h%0d %0d", h, first);
      $display("FIGURE slide_stream_h%0d %0d", h, stream);
      if (first > h + 10)
        fail($sformatf("slide_first_h%0d is %0d, goal %0d", h, first, h + 10));
      if (stream > limit)
        fail($sformatf("slide_stream_h%0d is %0d, goal %0d", h, stream, limit));
    end
  endtask

  // =========================================================================
  // Tests
  // =========================================================================
  // -------------------------------------------------------------------------
  // Shared traffic
  // -------------------------------------------------------------------------
  function automatic int random_register();
    return random_below(REGISTERS);
  endfunction

  function automatic int random_vl();
    case (random_below(6))
      0:       return 0;
      1:       return REG_BYTES;
      2:       return 128 * random_range(1, 7) + random_range(-1, 1);
      default: return random_range(0, REG_BYTES);
    endcase
  endfunction

  function automatic void issue_random_vector();
    bit rd1;
    bit rd2;
    bit wr;
    int choice;
    choice = random_range(1, 7);
    rd1    = choice[0];
    rd2    = choice[1];
    wr     = choice[2];
    issue_vector(rd1, rd2, wr, random_register(), random_register(), random_register(), random_vl());
  endfunction

  function automatic void issue_random_slide();
    int vd;
    int vs;
    vd = random_register();
    vs = random_register();
    if (vs == vd)
      vs = (vd + 1 + random_below(REGISTERS - 1)) % REGISTERS;
    issue_slide(random_chance(50), random_below(REG_BYTES), vd, vs);
  endfunction

  function automatic void issue_random_illegal();
    uop_t u;
    u = vector_uop(1'b1, 1'b0, 1'b1, random_register(), random_register(), random_register(), 64, take_tag());
    case (random_below(5))
      0: u.kind = 2'(KIND_ILLEGAL);
      1: u.reserved[random_below(48)] = 1'b1;
      2: u.vl = 11'(random_range(1025, 2047));
      3: begin
        u.rd1 = 1'b0;
        u.wr  = 1'b0;
      end
      default: begin
        u.kind = random_chance(50) ? 2'(KIND_SLIDE_UP) : 2'(KIND_SLIDE_DOWN);
        u.vs1  = u.vd;
        u.amount = 10'(random_below(REG_BYTES));
      end
    endcase
    issue(u);
  endfunction

  task automatic credit_stalls(int stretches, int low, int high);
    repeat (stretches) begin
      cycles(random_range(40, 160));
      credit_hold = random_chance(50) ? '1 : LANES'(random_word());
      cycles(random_range(low, high));
      credit_hold = '0;
    end
  endtask

  function automatic vsu_op last_op();
    return ops[ops.size() - 1];
  endfunction

  task automatic wait_accepted(int count);
    int waited;
    waited = 0;
    while (ops.size() < count) begin
      @(posedge clk);
      waited++;
      if (waited > 5000)
        abort_run("micro-op never accepted");
    end
  endtask

  task automatic wait_marker(vsu_op op);
    int waited;
    waited = 0;
    while (!op.marker_seen()) begin
      @(posedge clk);
      waited++;
      if (waited > 5000)
        abort_run($sformatf("%s never sent its marker words", uop_text(op)));
    end
  endtask

  function automatic void release_results();
    foreach (ops[i])
      ops[i].hold_results = 1'b0;
  endfunction

  // Takes an op's pooled result of one lane and row out of the pool
  function automatic result_t take_result(int lane, int op_id, int row);
    result_t result;
    result.op = -1;
    for (int i = 0; i < result_pool[lane].size(); i++)
      if (result_pool[lane][i].op == op_id && result_pool[lane][i].row == row) begin
        result = result_pool[lane][i];
        result_pool[lane].delete(i);
        break;
      end
    if (result.op < 0)
      fail($sformatf("bench: no pooled result for op %0d lane %0d row %0d", op_id, lane, row));
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // latency
  // -------------------------------------------------------------------------
  task automatic test_latency();
    int up_amounts [$];
    int down_amounts [$];
    int k;
    int vd;
    int vs;
    up_amounts   = '{0, 1, 16, 17, 31, 32, 33, 48, 64, 65, 80, 96, 97, 112, 113, 128, 500, 520, 1023};
    down_amounts = '{0, 1, 16, 17, 32, 48, 64, 80, 96, 97, 112, 113, 128, 150, 200, 512, 896, 1023};
    init_registers();
    measure_slides = 1'b1;
    check_stream   = 1'b1;
    k = 0;
    foreach (up_amounts[i]) begin
      vd = (3 * k + 2) % REGISTERS;
      vs = (5 * k + 7) % REGISTERS;
      if (vs == vd)
        vs = (vs + 1) % REGISTERS;
      issue_slide(1'b0, up_amounts[i], vd, vs);
      wait_idle();
      issue_read_back(vd);
      wait_idle();
      k++;
    end
    foreach (down_amounts[i]) begin
      vd = (3 * k + 2) % REGISTERS;
      vs = (5 * k + 7) % REGISTERS;
      if (vs == vd)
        vs = (vs + 1) % REGISTERS;
      issue_slide(1'b1, down_amounts[i], vd, vs);
      wait_idle();
      issue_read_back(vd);
      wait_idle();
      k++;
    end
    measure_slides = 1'b0;
    print_slide_figures();
  endtask

  // -------------------------------------------------------------------------
  // operands
  // -------------------------------------------------------------------------
  task automatic test_operands();
    init_registers();
    full_enable_percent = 70;
    for (int l = 0; l < LANES; l++) begin
      result_rate[l] = 100;
      credit_rate[l] = 60;
    end

    // results into bank 0 while slides write bank 0
    issue_vector(1'b0, 1'b0, 1'b1, 22, 0, 0, REG_BYTES);
    issue_vector(1'b1, 1'b0, 1'b1, 30, 9, 0, REG_BYTES);
    issue_slide(1'b0, 16, 20, 1);
    issue_slide(1'b1, 100, 24, 3);
    issue_slide(1'b0, 8, 26, 5);
    issue_slide(1'b1, 20, 28, 7);
    wait_idle();
    if (backpressure_cycles == 0)
      fail("results never met rslt_ready low beside slides");

    fork
      credit_stalls(6, 150, 300);
    join_none
    for (int l = 0; l < LANES; l++)
      result_rate[l] = random_range(30, 100);
    for (int i = 0; i < 70; i++) begin
      if (i % 7 == 3)
        issue_random_slide();
      else
        issue_random_vector();
      if (i % 10 == 9)
        cycles(random_range(20, 200));
    end
    wait_idle(15000);
    for (int l = 0; l < LANES; l++)
      if (opnd_owed_max[l] != OPND_CREDITS)
        fail($sformatf("lane %0d held at most %0d operand words unreturned, expected %0d with credits withheld", l,
                       opnd_owed_max[l], OPND_CREDITS));
    read_back_all();
  endtask

  // -------------------------------------------------------------------------
  // hazard
  // -------------------------------------------------------------------------
  // Results that follow their row's last operand word by one edge
  function automatic void check_early_results(vsu_op op);
    int prompt;
    int gap;
    prompt = 0;
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < ROWS; m++) begin
        gap = op.result_edge[l][m] - op.opnd_edge[l][op.words_before_result(m) - 1];
        if (gap <= 0)
          fail($sformatf("%s: lane %0d row %0d result accepted %0d edges after its operand word", uop_text(op), l,
                         m, gap));
        if (gap == 1)
          prompt++;
      end
    $display("hazard: %s: %0d of 64 results one edge after their operand words", uop_text(op), prompt);
    if (prompt < LANES * ROWS / 2)
      fail($sformatf("%s: only %0d results followed their operand words at once", uop_text(op), prompt));
  endfunction

  task automatic test_hazard();
    int base;
    init_registers();

    // destination equal to a source, each result as soon as its row is read
    results_in_order = 1'b1;
    base = ops.size();
    issue_vector(1, 0, 1, 21, 21, 0, REG_BYTES);
    issue_vector(1, 1, 1, 23, 22, 23, REG_BYTES);
    issue_vector(1, 1, 1, 24, 24, 25, REG_BYTES);
    issue_vector(0, 1, 1, 26, 0, 26, 700);
    wait_idle();
    results_in_order = 1'b0;
    for (int i = 0; i < 4; i++)
      check_early_results(ops[base + i]);
    issue_read_back(21);
    issue_read_back(23);
    issue_read_back(24);
    issue_read_back(26);
    wait_idle();

    // write after read: slide into a register that an earlier op still reads
    credit_hold = '1;
    issue_vector(1'b1, 1'b1, 1'b0, 0, 2, 8, REG_BYTES);
    issue_slide(1'b0, 16, 2, 4);
    cycles(300);
    credit_hold = '0;
    wait_idle();
    issue_read_back(2);
    wait_idle();

    // the same with a slide down and only the second operand
    credit_hold = '1;
    issue_vector(1'b0, 1'b1, 1'b0, 0, 0, 6, 900);
    issue_slide(1'b1, 48, 6, 9);
    cycles(250);
    credit_hold = '0;
    wait_idle();
    issue_read_back(6);
    wait_idle();

    // a writer of a slide's source waits for the slide's reads
    issue_slide(1'b0, 113, 10, 12);
    issue_vector(0, 0, 1, 12, 0, 0, REG_BYTES);
    issue_vector(1, 0, 1, 12, 13, 0, REG_BYTES);
    wait_idle();
    issue_read_back(10);
    issue_read_back(12);
    wait_idle();

    // read after write: a slide reads a register whose results are late
    hold_new_results = 1'b1;
    issue_vector(0, 0, 1, 14, 0, 0, REG_BYTES);
    hold_new_results = 1'b0;
    issue_slide(1'b1, 5, 16, 14);
    issue_vector(1, 1, 0, 0, 14, 16, REG_BYTES);
    cycles(200);
    release_results();
    wait_idle();

    // read after write on a slide's destination, credits withheld
    credit_hold = '1;
    issue_slide(1'b0, 200, 18, 19);
    issue_vector(1, 0, 1, 19, 18, 0, 513);
    cycles(200);
    credit_hold = '0;
    wait_idle();
    issue_read_back(19);
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // credit_pair
  // -------------------------------------------------------------------------
  task automatic test_credit_pair();
    vsu_op   op;
    vsu_op   second;
    result_t held [LANES];
    result_t held_second [LANES];
    int      base;
    int      together;
    int      complete_edge [ROWS];
    int      first_close;
    init_registers();

    // four or more writing vector ops in flight, results always accepted
    ready_wait_limit = 4;
    for (int i = 0; i < 6; i++)
      issue_vector(0, 0, 1, 20 + i, 0, 0, REG_BYTES);
    issue_vector(1, 0, 1, 26, 1, 0, REG_BYTES);
    issue_vector(1, 1, 1, 27, 3, 5, REG_BYTES);
    wait_idle();
    ready_wait_limit = 0;

    // slide into v2 beside a result stream into v3
    for (int i = 0; i < 8; i++) begin
      issue_slide(1'(i % 2), 40 + 16 * i, 2, 10 + 2 * (i % 3));
      issue_vector(1, 0, 1, 3, 11 + 2 * (i % 3), 0, REG_BYTES);
    end
    wait_idle();
    issue_read_back(2);
    issue_read_back(3);
    wait_idle();

    // lanes finish at different times
    for (int l = 0; l < LANES; l++)
      result_rate[l] = (l < 4) ? 100 : 15;
    for (int i = 0; i < 4; i++)
      issue_vector(1, 0, 1, 4 + i, 12 + i, 0, REG_BYTES);
    wait_idle();
    for (int l = 0; l < LANES; l++)
      result_rate[l] = 100;

    // eight rows of v5 and eight of v6 complete in the same cycle
    hold_new_results = 1'b1;
    base = ops.size();
    issue_vector(0, 0, 1, 5, 0, 0, REG_BYTES);
    issue_vector(0, 0, 1, 6, 0, 0, REG_BYTES);
    hold_new_results = 1'b0;
    wait_accepted(base + 2);
    op     = ops[base];
    second = ops[base + 1];
    wait_marker(op);
    wait_marker(second);
    for (int l = 0; l < LANES; l++) begin
      held[l]        = take_result(l, op.id, l);
      held_second[l] = take_result(l, second.id, (l + 3) % ROWS);
    end
    release_results();
    while (op.results_pending > LANES || second.results_pending > LANES)
      @(posedge clk);
    cycles(30);
    if (op.credits != 0 || second.credits != 0)
      fail("credits returned for rows that some lane has not written");
    @(posedge clk);
    for (int l = 0; l < LANES; l++) begin
      result_direct[l].push_back(held[l]);
      result_direct[l].push_back(held_second[l]);
    end
    wait_idle();
    together = 0;
    for (int m = 0; m < ROWS; m++) begin
      complete_edge[m] = -1;
      for (int l = 0; l < LANES; l++)
        if (op.row_write_edge[l][m] > complete_edge[m])
          complete_edge[m] = op.row_write_edge[l][m];
    end
    for (int m = 0; m < ROWS; m++)
      if (complete_edge[m] == complete_edge[0])
        together++;
    $display("credit_pair: %0d rows of v5 completed at edge %0d", together, complete_edge[0]);
    if (together < 2)
      fail("no two rows of v5 completed in the same cycle");
    issue_read_back(5);
    issue_read_back(6);
    wait_idle();

    // a write-only op behind four open writers sends its marker only when a
    // writer slot frees, and its results follow the marker
    hold_new_results = 1'b1;
    base = ops.size();
    for (int i = 0; i < WRITER_SLOTS; i++)
      issue_vector(0, 0, 1, 8 + i, 0, 0, REG_BYTES);
    hold_new_results = 1'b0;
    issue_vector(0, 0, 1, 12, 0, 0, REG_BYTES);
    wait_accepted(base + WRITER_SLOTS + 1);
    for (int i = 0; i < WRITER_SLOTS; i++)
      wait_marker(ops[base + i]);
    op = ops[base + WRITER_SLOTS];
    cycles(100);
    for (int l = 0; l < LANES; l++)
      if (op.opnd_seen[l] != 0)
        fail($sformatf("%s: lane %0d sent a marker with every writer slot taken", uop_text(op), l));
    release_results();
    wait_idle();
    first_close = -1;
    for (int i = 0; i < WRITER_SLOTS; i++)
      if (first_close < 0 || ops[base + i].close_edge < first_close)
        first_close = ops[base + i].close_edge;
    for (int l = 0; l < LANES; l++)
      if (op.opnd_edge[l][0] <= first_close)
        fail($sformatf("%s: lane %0d marker at edge %0d, before the first writer closed at %0d", uop_text(op), l,
                       op.opnd_edge[l][0], first_close));
    if (op.credits != ROWS)
      fail($sformatf("%s: %0d credits returned, expected %0d", uop_text(op), op.credits, ROWS));
    for (int v = 8; v <= 12; v++)
      issue_read_back(v);
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // ahb
  // -------------------------------------------------------------------------
  task automatic expect_status(int expected, string what);
    cycles(30);
    expect_read(ADDR_STATUS, expected, 32'h0000_0107, what);
  endtask

  // Write accesses started at one phase of hclk against clk take effect a
  // fixed number of core edges after they start. The phase keeps every hclk
  // edge of the access at least 0.1 ns from a core edge.
  localparam real SWEEP_PHASE_NS = 0.47;

  task automatic wait_hclk_phase(output int next_edge);
    real phase;
    forever begin
      @(posedge hclk);
      phase = $realtime - edge_time[edge_count % 64];
      if (phase > SWEEP_PHASE_NS - 0.04 && phase < SWEEP_PHASE_NS + 0.04)
        break;
    end
    next_edge = edge_count + int'($ceil((phase + 1.25) / period_ns));
  endtask

  // The write of 0 to ISSUE_EN shows its edge at issue_ready, two edges later
  task automatic calibrate_write_edge(output int offset);
    int start_edge;
    int response;
    ready_low_edge = -1;
    ready_watch    = 1'b1;
    wait_hclk_phase(start_edge);
    ahb_write(ADDR_CTRL, 32'h0, response);
    cycles(4);
    ready_watch = 1'b0;
    expect_write(ADDR_CTRL, 32'h1, "ISSUE_EN on after calibration");
    if (response != RESP_OKAY || ready_low_edge < 0)
      abort_run($sformatf("write of ISSUE_EN 0 gave response %0d and no low issue_ready", response));
    offset = ready_low_edge - 2 - start_edge;
  endtask

  // Trial j accepts its last illegal micro-op j edges before the write of 1
  // to ILLEGAL takes effect, so one trial sets the bit in the edge of the
  // clear. This sweep requires only that ILLEGAL stays set down from some
  // trial and clear above it; test status_race checks the edges themselves.
  task automatic sweep_same_cycle_set();
    int          offset;
    int          start_edge;
    int          response;
    int          step;
    logic [31:0] data;
    int          outcome [$];
    string       line;
    wait_idle();
    expect_write(ADDR_STATUS, 32'h7, "clear STATUS before the sweep");
    calibrate_write_edge(offset);
    for (int j = -2; j <= offset - 3; j++) begin
      wait_hclk_phase(start_edge);
      stream_first_edge   = start_edge + offset - j - 2;
      stream_last_edge    = start_edge + offset - j;
      last_illegal_accept = -1;
      ahb_write(ADDR_STATUS, STATUS_ILLEGAL, response);
      while (edge_count <= stream_last_edge + 1)
        @(posedge clk);
      if (last_illegal_accept != stream_last_edge)
        fail($sformatf("sweep trial %0d: last illegal micro-op accepted at edge %0d, planned %0d", j,
                       last_illegal_accept, stream_last_edge));
      cycles(10);
      ahb_read(ADDR_STATUS, data, response);
      outcome.push_back(data[0]);
      expect_write(ADDR_STATUS, STATUS_ILLEGAL, "clear ILLEGAL after a sweep trial");
    end
    stream_first_edge = -1;
    stream_last_edge  = -1;
    status_expect     = 0;

    step = -1;
    line = "";
    foreach (outcome[i]) begin
      line = {line, $sformatf(" %0d:%0d", i - 2, outcome[i])};
      if (i > 0 && outcome[i] != outcome[i - 1]) begin
        if (step >= 0)
          fail("ILLEGAL changes more than once over the sweep of illegal micro-ops against a write of 1");
        step = i;
      end
    end
    $display("ahb: write edge %0d edges after the access starts, ILLEGAL after each trial:%s", offset, line);
    if (outcome[0] != 1 || step < 0)
      fail("the sweep of illegal micro-ops never crossed the write of 1");
  endtask

  task automatic test_ahb();
    vsu_op   op;
    result_t result;
    int      base;

    // reset values
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID reset value");
    expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset value");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    expect_read(ADDR_UOP_COUNT, 32'h0, 32'hFFFF_FFFF, "UOP_COUNT reset value");
    expect_read(ADDR_CREDIT_COUNT, 32'h0, 32'hFFFF_FFFF, "CREDIT_COUNT reset value");
    expect_read(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH reset value");
    expect_read(ADDR_ERR_INFO, 32'h0, 32'hFFFF_FFFF, "ERR_INFO reset value");

    // read and write
    expect_write(ADDR_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    expect_read(ADDR_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "SCRATCH");
    expect_read(32'h0000_0100 | ADDR_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "decode of haddr[7:0]");
    expect_write(32'h1234_5600 | ADDR_SCRATCH, 32'h0F1E_2D3C, "decode of haddr[7:0]");
    expect_read(ADDR_SCRATCH, 32'h0F1E_2D3C, 32'hFFFF_FFFF, "decode of haddr[7:0]");
    expect_write(ADDR_ID, 32'h0, "write to ID");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    expect_write(ADDR_UOP_COUNT, 32'h55, "write to UOP_COUNT");
    expect_read(ADDR_UOP_COUNT, 32'h0, 32'hFFFF_FFFF, "UOP_COUNT after write");

    // errors
    expect_error(1'b0, 32'h1C, 3'd2, "unmapped address");
    expect_error(1'b1, 32'h1C, 3'd2, "unmapped address");
    expect_error(1'b0, 32'hFC, 3'd2, "unmapped address");
    expect_error(1'b1, 32'h40, 3'd2, "unmapped address");
    expect_error(1'b0, 32'h16, 3'd2, "unaligned word");
    expect_error(1'b1, 32'h15, 3'd2, "unaligned word");
    expect_error(1'b0, ADDR_ID, 3'd0, "byte read");
    expect_error(1'b1, ADDR_SCRATCH, 3'd1, "halfword write");
    expect_error(1'b1, ADDR_SCRATCH, 3'd0, "byte write");
    expect_error(1'b0, ADDR_SCRATCH, 3'd3, "doubleword read");
    expect_read(ADDR_SCRATCH, 32'h0F1E_2D3C, 32'hFFFF_FFFF, "SCRATCH after failed writes");
    expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after errors");

    // address phases held while another slave inserts wait states
    for (int waits = 1; waits <= 4; waits++) begin
      logic [31:0] data;
      int          response;
      ahb_access(1'b1, ADDR_SCRATCH, 3'd2, 32'h3C00_0000 | waits, data, response, waits);
      if (response != RESP_OKAY)
        fail($sformatf("write behind %0d foreign wait states ended with response %0d", waits, response));
      ahb_access(1'b0, ADDR_SCRATCH, 3'd2, 32'h0, data, response, waits);
      if (response != RESP_OKAY || data !== (32'h3C00_0000 | waits))
        fail($sformatf("read behind %0d foreign wait states: response %0d SCRATCH %08h, expected %08h", waits,
                       response, data, 32'h3C00_0000 | waits));
    end
    expect_error(1'b0, 32'h1C, 3'd2, "unmapped address after foreign wait states");
    expect_write(ADDR_SCRATCH, 32'h0F1E_2D3C, "SCRATCH");

    init_registers();

    // ISSUE_EN
    expect_write(ADDR_CTRL, 32'h0, "ISSUE_EN off");
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "ISSUE_EN off");
    expect_issue_blocked = 1'b1;
    base = ops.size();
    issue_read_back(3);
    cycles(150);
    if (ops.size() != base)
      fail("micro-op accepted while ISSUE_EN is 0");
    expect_issue_blocked = 1'b0;
    expect_write(ADDR_CTRL, 32'h1, "ISSUE_EN on");
    wait_idle();

    // illegal micro-ops, one at a time, each cleared
    begin
      uop_t u;
      u = vector_uop(1, 0, 1, 3, 4, 5, 64, take_tag());
      u.kind = 2'(KIND_ILLEGAL);
      issue(u);
      expect_status(STATUS_ILLEGAL, "kind 3");
      expect_write(ADDR_STATUS, STATUS_ILLEGAL, "clear ILLEGAL");
      expect_status(0, "ILLEGAL cleared");
      status_expect = 0;

      u = vector_uop(1, 0, 1, 3, 4, 5, 64, take_tag());
      u.reserved[47] = 1'b1;
      issue(u);
      expect_status(STATUS_ILLEGAL, "reserved bit 95");
      expect_write(ADDR_STATUS, STATUS_ILLEGAL, "clear ILLEGAL");
      status_expect = 0;

      u = slide_uop(1'b0, 16, 3, 4, take_tag());
      u.reserved[0] = 1'b1;
      issue(u);
      expect_status(STATUS_ILLEGAL, "slide with reserved bit 48");
      expect_write(ADDR_STATUS, STATUS_ILLEGAL, "clear ILLEGAL");
      status_expect = 0;

      issue_vector(1, 0, 1, 3, 4, 5, 1025);
      expect_status(STATUS_ILLEGAL, "vl 1025");
      expect_write(ADDR_STATUS, STATUS_ILLEGAL, "clear ILLEGAL");
      status_expect = 0;

      issue_vector(0, 0, 0, 3, 4, 5, 64);
      expect_status(STATUS_ILLEGAL, "vector op with no read or write");
      expect_write(ADDR_STATUS, STATUS_ILLEGAL, "clear ILLEGAL");
      status_expect = 0;

      issue_slide(1'b0, 16, 7, 7);
      expect_status(STATUS_OVERLAP, "slide up in place");
      expect_write(ADDR_STATUS, STATUS_OVERLAP, "clear OVERLAP");
      status_expect = 0;

      issue_slide(1'b1, 300, 8, 8);
      expect_status(STATUS_OVERLAP, "slide down in place");
      expect_write(ADDR_STATUS, STATUS_OVERLAP, "clear OVERLAP");
      expect_status(0, "OVERLAP cleared");
      status_expect = 0;
      issue_read_back(7);
      issue_read_back(8);
      issue_read_back(3);
      wait_idle();
    end

    // result with a wrong tag, then the right one
    hold_new_results = 1'b1;
    base = ops.size();
    issue_vector(0, 0, 1, 9, 0, 0, REG_BYTES);
    hold_new_results = 1'b0;
    wait_accepted(base + 1);
    op = ops[base];
    wait_marker(op);
    result = take_result(0, op.id, 0);
    result_direct[0].push_back(result);
    result_direct[0][0].word[159:152] = {1'b0, 7'((op.tag + 1) % 128)};
    result_direct[0][0].word[127:0]   = ~result.word[127:0];
    result_direct[0][0].stray         = STRAY_TO_WRITER;
    result_direct[0].push_back(result);
    op.writes_expected[0][0]++;
    op.results_pending++;

    // a second result for a row already written
    result = take_result(2, op.id, 1);
    result_direct[2].push_back(result);
    result_direct[2][0].word[127:0] = result.word[127:0] ^ 128'h5555;
    result_direct[2][0].stray       = STRAY_TO_WRITER;
    result_direct[2].push_back(result);
    op.writes_expected[2][1]++;
    op.results_pending++;
    status_expect |= STATUS_RESULT_ERR;
    while (result_direct[0].size() != 0 || result_direct[2].size() != 0)
      @(posedge clk);
    cycles(20);
    release_results();
    wait_idle();
    expect_status(STATUS_RESULT_ERR, "result with a wrong tag");

    // result for a register with no open writer
    expect_write(ADDR_STATUS, STATUS_RESULT_ERR, "clear RESULT_ERR");
    status_expect = 0;
    expect_status(0, "RESULT_ERR cleared");
    result.op    = -1;
    result.row   = 5;
    result.word  = {8'h00, 3'd5, 5'd20, 16'hF0F0, random_data()};
    result.stray = STRAY_NO_WRITER;
    result_direct[3].push_back(result);
    status_expect |= STATUS_RESULT_ERR;
    wait_idle();
    expect_status(STATUS_RESULT_ERR, "result with no open writer");
    issue_read_back(9);
    issue_read_back(20);
    wait_idle();

    // write one to clear, bit by bit
    issue_vector(0, 0, 0, 1, 2, 3, 0);
    issue_slide(1'b0, 5, 11, 11);
    expect_status(STATUS_ILLEGAL | STATUS_OVERLAP | STATUS_RESULT_ERR, "three error bits");
    expect_write(ADDR_STATUS, STATUS_OVERLAP, "clear OVERLAP alone");
    status_expect = STATUS_ILLEGAL | STATUS_RESULT_ERR;
    expect_status(status_expect, "OVERLAP cleared alone");
    expect_write(ADDR_STATUS, 32'h0, "write of zero");
    expect_status(status_expect, "write of zero leaves STATUS");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF & ~STATUS_RESULT_ERR, "clear ILLEGAL and BUSY write");
    status_expect = STATUS_RESULT_ERR;
    expect_status(status_expect, "ILLEGAL cleared");
    expect_write(ADDR_STATUS, STATUS_RESULT_ERR, "clear RESULT_ERR");
    status_expect = 0;
    expect_status(0, "STATUS clear");

    // ILLEGAL set in the edge at which a write of 1 clears it
    sweep_same_cycle_set();

    // BUSY while a writer waits for results
    hold_new_results = 1'b1;
    issue_vector(0, 0, 1, 13, 0, 0, REG_BYTES);
    hold_new_results = 1'b0;
    cycles(40);
    expect_read(ADDR_STATUS, STATUS_BUSY, 32'h0000_0107, "BUSY with an open writer");
    release_results();
    wait_idle();
    expect_read(ADDR_STATUS, 32'h0, 32'h0000_0107, "BUSY after drain");
    issue_read_back(13);
    wait_idle();
    check_control_registers("counters");
  endtask

  // -------------------------------------------------------------------------
  // status_race
  // -------------------------------------------------------------------------
  // With +clear_wins the coincident trial expects the bit cleared, which the
  // interface contradicts, so that run must fail.
  bit clear_wins = 1'b0;

  // One event that sets STATUS bit index, with its transfer at target_edge
  task automatic error_event_at(int index, int target_edge, int trial);
    uop_t    u;
    result_t result;
    int      accepted;
    #0.05;
    while (edge_count < target_edge - 1) begin
      @(posedge clk);
      #0.05;
    end
    if (edge_count != target_edge - 1 || issue_queue.size() != 0 || issue_valid || rslt_valid != '0)
      abort_run($sformatf("bench: error event for edge %0d prepared at edge %0d", target_edge, edge_count));
    accepted = ops.size();
    case (index)
      0: begin
        u      = vector_uop(1'b1, 1'b0, 1'b1, 1, 2, 3, 64, take_tag());
        u.kind = 2'(KIND_ILLEGAL);
        issue(u);
      end
      1: issue(slide_uop(1'b0, 16, 6, 6, take_tag()));
      default: begin
        result.op    = -1;
        result.row   = trial % ROWS;
        result.word  = {8'h00, 3'(trial % ROWS), 5'd20, 16'hFFFF, random_data()};
        result.stray = STRAY_NO_WRITER;
        result_direct[trial % LANES].push_back(result);
      end
    endcase
    while (edge_count < target_edge) begin
      @(posedge clk);
      #0.05;
    end
    if (index < 2 && (ops.size() != accepted + 1 || last_op().accept_edge != target_edge))
      fail($sformatf("race trial %0d: micro-op not accepted at the planned edge %0d", trial, target_edge));
    if (index == 2 && last_stray_edge != target_edge)
      fail($sformatf("race trial %0d: result transferred at edge %0d, planned %0d", trial, last_stray_edge,
                     target_edge));
  endtask

  // The event lands lead edges before the access edge of a write of 1 to the
  // bit, or of a read of STATUS, and the bit is read back afterwards
  task automatic race_trial(int index, bit clear, int lead, int offset, int trial, output bit seen);
    logic [31:0] mask;
    logic [31:0] data;
    int          start_edge;
    int          response;
    mask = 32'h1 << index;
    expect_write(ADDR_STATUS, mask, "clear before a race trial");
    wait_hclk_phase(start_edge);
    if (start_edge + offset - lead <= edge_count + 1)
      abort_run($sformatf("bench: access edge %0d leaves no room for a lead of %0d", start_edge + offset, lead));
    fork
      error_event_at(index, start_edge + offset - lead, trial);
      if (clear)
        ahb_write(ADDR_STATUS, mask, response);
      else
        ahb_read(ADDR_STATUS, data, response);
    join
    if (response != RESP_OKAY)
      fail($sformatf("race trial %0d: access ended with response %0d", trial, response));
    if (clear) begin
      cycles(10);
      ahb_read(ADDR_STATUS, data, response);
    end
    seen = data[index];
  endtask

  // Sweeps the event over the edges around the clear, and around a read, for
  // every error bit. A bit set at edge E is cleared by a write at an access
  // edge after E, survives one at E or before, and is read from edge E + 1.
  task automatic test_status_race();
    string names [3];
    string access;
    int    set_edges [3];
    int    offset;
    int    trial;
    int    expected;
    bit    seen;
    string line;
    names     = '{"ILLEGAL", "OVERLAP", "RESULT_ERR"};
    set_edges = '{REJECT_SET_EDGES, REJECT_SET_EDGES, RESULT_SET_EDGES};
    clear_wins = $test$plusargs("clear_wins");
    trial = 0;
    for (int index = 0; index < 3; index++) begin
      calibrate_write_edge(offset);
      for (int clear = 1; clear >= 0; clear--) begin
        access = clear ? "write of 1" : "read";
        line   = "";
        for (int lead = set_edges[index] - 2; lead <= set_edges[index] + 2; lead++) begin
          race_trial(index, 1'(clear), lead, offset, trial, seen);
          trial++;
          if (clear)
            expected = (lead < set_edges[index]) || (lead == set_edges[index] && !clear_wins);
          else
            expected = (lead > set_edges[index]);
          line = {line, $sformatf(" %0d:%0d", lead, seen)};
          if (seen != 1'(expected))
            fail($sformatf("%s set %0d edges before the access edge of a %s: read %0d, expected %0d", names[index],
                           lead, access, seen, expected));
        end
        $display("status_race: %s against a %s at %0d edges after the access starts, lead:bit%s", names[index],
                 access, offset, line);
      end
    end
    expect_write(ADDR_STATUS, STATUS_ILLEGAL | STATUS_OVERLAP | STATUS_RESULT_ERR, "clear STATUS after the sweeps");
    status_expect = 0;
    wait_idle();
    issue_read_back(20);
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // err_info
  // -------------------------------------------------------------------------
  // Stray results with no open writer, transferred together at target_edge
  task automatic strays_at(int target_edge, logic [LANES-1:0] lanes, input logic [159:0] words [LANES]);
    result_t result;
    #0.05;
    while (edge_count < target_edge - 1) begin
      @(posedge clk);
      #0.05;
    end
    if (edge_count != target_edge - 1 || (rslt_valid & lanes) != '0)
      abort_run($sformatf("bench: stray results for edge %0d prepared at edge %0d", target_edge, edge_count));
    for (int l = 0; l < LANES; l++)
      if (lanes[l]) begin
        stray_write_delay[l] = -1;
        result.op    = -1;
        result.row   = int'(words[l][151:149]);
        result.word  = words[l];
        result.stray = STRAY_NO_WRITER;
        result_direct[l].push_back(result);
      end
    while (edge_count < target_edge) begin
      @(posedge clk);
      #0.05;
    end
    for (int l = 0; l < LANES; l++)
      if (lanes[l] && stray_transfer_edge[l] != target_edge)
        fail($sformatf("bench: lane %0d stray result transferred at edge %0d, planned %0d", l,
                       stray_transfer_edge[l], target_edge));
    status_expect |= STATUS_RESULT_ERR;
  endtask

  task automatic stray_at(int target_edge, int lane, logic [159:0] word);
    logic [159:0] words [LANES];
    for (int l = 0; l < LANES; l++)
      words[l] = '0;
    words[lane] = word;
    strays_at(target_edge, LANES'(1) << lane, words);
  endtask

  function automatic logic [159:0] stray_word(int register_index, int row, int tag);
    return {8'(tag), 3'(row), 5'(register_index), 16'hFFFF, random_data()};
  endfunction

  task automatic expect_err_info(logic [31:0] expected, string what);
    expect_read(ADDR_ERR_INFO, expected, 32'hFFFF_FFFF, what);
    expect_read(ADDR_STATUS, expected[31] ? STATUS_RESULT_ERR : 32'h0, STATUS_RESULT_ERR, what);
  endtask

  task automatic clear_err_info(string what);
    expect_write(ADDR_STATUS, STATUS_RESULT_ERR, what);
    status_expect &= ~STATUS_RESULT_ERR;
    expect_err_info(32'h0, what);
  endtask

  // Slide up of one chunk, alone, and the last edge after acceptance at which
  // it writes the given lane
  task automatic slide_last_write(int vd, int vs, int lane, output int last_edge);
    vsu_op op;
    int    base;
    base = ops.size();
    issue_slide(1'b0, 16, vd, vs);
    wait_accepted(base + 1);
    wait_idle();
    op = ops[base];
    last_edge = -1;
    for (int m = 0; m < ROWS; m++)
      if (op.row_write_edge[lane][m] - op.accept_edge > last_edge)
        last_edge = op.row_write_edge[lane][m] - op.accept_edge;
  endtask

  task automatic test_err_info();
    logic [7:0]   tags [LANES];
    int           rows [LANES];
    int           registers [LANES];
    logic [159:0] words [LANES];
    logic [159:0] first_word;
    logic [31:0]  expected;
    logic [31:0]  data;
    int           target;
    int           winner;
    int           offset;
    int           start_edge;
    int           response;
    int           trial;
    int           last_edge;
    int           accept_edge;
    int           delay [LANES];
    vsu_op        op;
    result_t      result;
    string        line;

    // The cases may follow another test in one run, so they get a watchdog
    // allowance of their own
    watchdog_edges = edge_count + 40000;

    // decode and access
    expect_err_info(32'h0, "ERR_INFO before any error");
    expect_write(ADDR_ERR_INFO, 32'hFFFF_FFFF, "write to ERR_INFO");
    expect_err_info(32'h0, "ERR_INFO after a write of ones");
    expect_error(1'b0, 32'h1C, 3'd2, "first offset past ERR_INFO");
    expect_error(1'b1, 32'h1C, 3'd2, "first offset past ERR_INFO");
    expect_error(1'b0, 32'h38, 3'd2, "unmapped address");
    expect_error(1'b0, 32'h58, 3'd2, "unmapped address");
    expect_error(1'b0, 32'h98, 3'd2, "unmapped address");
    expect_error(1'b0, 32'h1A, 3'd2, "unaligned word");
    expect_error(1'b0, ADDR_ERR_INFO, 3'd0, "byte read of ERR_INFO");
    expect_error(1'b0, ADDR_ERR_INFO, 3'd1, "halfword read of ERR_INFO");

    // one error per lane, then later errors on every lane leave it
    tags      = '{8'hA5, 8'h5A, 8'h3C, 8'hC3, 8'h0F, 8'hF0, 8'h96, 8'h69};
    rows      = '{5, 2, 7, 0, 1, 6, 3, 4};
    registers = '{21, 10, 25, 6, 19, 12, 30, 1};
    for (int l = 0; l < LANES; l++) begin
      target     = edge_count + 3;
      first_word = stray_word(registers[l], rows[l], tags[l]);
      stray_at(target, l, first_word);
      for (int j = 0; j < LANES; j++)
        words[j] = stray_word(16 + j, (l + j) % ROWS, 8'h40 | j);
      strays_at(target + 1, ~(LANES'(1) << l), words);
      stray_at(target + 2, l, stray_word(registers[l] ^ 1, rows[l] ^ 7, ~tags[l]));
      cycles(12);
      expected = err_info_value(l, first_word);
      expect_err_info(expected, $sformatf("lane %0d error", l));
      if (l == 3)
        expect_read(32'h0000_0100 | ADDR_ERR_INFO, expected, 32'hFFFF_FFFF, "decode of haddr[7:0] at ERR_INFO");
      expect_write(ADDR_ERR_INFO, 32'h0, "write of zero to ERR_INFO");
      expect_write(ADDR_STATUS, STATUS_ILLEGAL | STATUS_OVERLAP | STATUS_BUSY, "clear of the other STATUS bits");
      expect_err_info(expected, $sformatf("lane %0d error after writes to ERR_INFO and STATUS", l));
      clear_err_info($sformatf("clear after the lane %0d error", l));
    end

    // errors on lanes k to 7 at one edge: lane k wins
    for (int k = 0; k < LANES; k++) begin
      for (int l = 0; l < LANES; l++)
        words[l] = stray_word(16 + (5 * k + 3 * l) % 16, (3 * k + l) % ROWS, 8'(37 * k + 11 * l + 2));
      strays_at(edge_count + 3, 8'hFF << k, words);
      cycles(12);
      expect_err_info(err_info_value(k, words[k]), $sformatf("errors on lanes %0d to 7 at one edge", k));
      clear_err_info("clear after errors at one edge");
    end

    // an error among good results of lower and higher lanes, at that edge and
    // the edges on either side
    for (int round = 0; round < 2; round++) begin
      winner = round ? 1 : 4;
      hold_new_results = 1'b1;
      trial = ops.size();
      issue_vector(1'b0, 1'b0, 1'b1, 14, 0, 0, REG_BYTES);
      hold_new_results = 1'b0;
      wait_accepted(trial + 1);
      op = ops[trial];
      wait_marker(op);
      @(posedge clk);
      #0.05;
      target = edge_count + 2;
      first_word = stray_word(round ? 16 : 15, 6 - round, 8'hD2 - round);
      for (int l = 0; l < LANES; l++) begin
        result_direct[l].push_back(take_result(l, op.id, 0));
        if (l == winner) begin
          result.op    = -1;
          result.row   = int'(first_word[151:149]);
          result.word  = first_word;
          result.stray = STRAY_NO_WRITER;
          result_direct[l].push_back(result);
        end else begin
          result_direct[l].push_back(take_result(l, op.id, 1));
        end
        result_direct[l].push_back(take_result(l, op.id, 2));
      end
      status_expect |= STATUS_RESULT_ERR;
      cycles(4);
      if (stray_transfer_edge[winner] != target)
        fail($sformatf("bench: lane %0d stray result transferred at edge %0d, planned %0d", winner,
                       stray_transfer_edge[winner], target));
      for (int l = 0; l < LANES; l++)
        if (op.result_edge[l][0] != target - 1 || op.result_edge[l][2] != target + 1 ||
            (l != winner && op.result_edge[l][1] != target))
          fail($sformatf("bench: lane %0d good results at edges %0d %0d %0d, planned %0d to %0d", l,
                         op.result_edge[l][0], op.result_edge[l][1], op.result_edge[l][2], target - 1, target + 1));
      release_results();
      wait_idle();
      expect_err_info(err_info_value(winner, first_word), $sformatf("lane %0d error among good results", winner));
      clear_err_info("clear after an error among good results");
    end

    // a result with the wrong tag for an open writer
    hold_new_results = 1'b1;
    trial = ops.size();
    issue_vector(1'b0, 1'b0, 1'b1, 13, 0, 0, REG_BYTES);
    hold_new_results = 1'b0;
    wait_accepted(trial + 1);
    op = ops[trial];
    wait_marker(op);
    result = take_result(6, op.id, 3);
    result_direct[6].push_back(result);
    result_direct[6][0].word[159:152] = {1'b0, 7'((op.tag + 5) % 128)};
    result_direct[6][0].word[127:0]   = ~result.word[127:0];
    result_direct[6][0].stray         = STRAY_TO_WRITER;
    first_word = result_direct[6][0].word;
    result_direct[6].push_back(result);
    op.writes_expected[6][3]++;
    op.results_pending++;
    status_expect |= STATUS_RESULT_ERR;
    while (result_direct[6].size() != 0)
      @(posedge clk);
    cycles(12);
    release_results();
    wait_idle();
    expect_err_info(err_info_value(6, first_word), "lane 6 result with a wrong tag");
    clear_err_info("clear after a wrong tag");
    issue_read_back(13);
    wait_idle();

    // lanes 2 and 5 at one edge, then with lane 2's result held one edge in
    // its skid buffer behind a slide write to the same bank
    for (int bank = 0; bank < 2; bank++) begin
      slide_last_write(4 + bank, 9 - bank, 2, last_edge);
      for (int variant = 0; variant < 3; variant++) begin
        for (int l = 0; l < LANES; l++)
          words[l] = '0;
        words[2] = stray_word(26 + bank, 3 + variant, 8'h21 + 8'(16 * variant + 64 * bank));
        words[5] = stray_word(29 - bank, 6 - variant, 8'h8E - 8'(16 * variant + 64 * bank));
        if (variant == 0) begin
          strays_at(edge_count + 3, 8'b0010_0100, words);
          cycles(12);
          delay[2] = stray_write_delay[2];
          delay[5] = stray_write_delay[5];
          if (delay[2] < 0 || delay[5] < 0)
            abort_run("bench: stray results of lanes 2 and 5 never written");
          winner = 2;
        end else begin
          accept_edge = edge_count + 4;
          issue_at_edge(slide_uop(1'b0, 16, 4 + bank, 9 - bank, take_tag()), accept_edge);
          target = accept_edge + last_edge - delay[2];
          if (variant == 1) begin
            strays_at(target, 8'b0010_0100, words);
            winner = 5;
          end else begin
            stray_at(target, 2, words[2]);
            stray_at(target + 1, 5, words[5]);
            winner = 2;
          end
          wait_idle();
          if (last_op().accept_edge != accept_edge)
            fail($sformatf("bench: slide accepted at edge %0d, planned %0d", last_op().accept_edge, accept_edge));
          if (stray_write_delay[2] != delay[2] + 1 || stray_write_delay[5] != delay[5])
            fail($sformatf("bank %0d: lane 2 result written %0d edges after transfer beside the slide, %0d alone; lane 5 %0d, %0d alone",
                           bank, stray_write_delay[2], delay[2], stray_write_delay[5], delay[5]));
        end
        expect_err_info(err_info_value(winner, words[winner]),
                        $sformatf("bank %0d lanes 2 and 5, case %0d", bank, variant));
        clear_err_info("clear after lanes 2 and 5");
      end
    end
    issue_read_back(4);
    issue_read_back(5);
    wait_idle();

    // a clear that meets an error at the edge of its write
    calibrate_write_edge(offset);
    trial = 0;
    for (int prior = 1; prior >= 0; prior--) begin
      line = "";
      for (int lead = RESULT_SET_EDGES - 2; lead <= RESULT_SET_EDGES + 2; lead++) begin
        if (prior) begin
          first_word = stray_word(16 + trial, trial % ROWS, 8'h55 ^ 8'(trial));
          stray_at(edge_count + 3, trial % LANES, first_word);
          cycles(12);
          expect_err_info(err_info_value(trial % LANES, first_word), "error before a clear race");
        end
        words[0] = stray_word(31 - trial, 7 - trial % ROWS, 8'hAA ^ 8'(3 * trial));
        winner   = (trial + 3) % LANES;
        wait_hclk_phase(start_edge);
        if (start_edge + offset - lead <= edge_count + 1)
          abort_run($sformatf("bench: access edge %0d leaves no room for a lead of %0d", start_edge + offset, lead));
        fork
          stray_at(start_edge + offset - lead, winner, words[0]);
          ahb_write(ADDR_STATUS, STATUS_RESULT_ERR, response);
        join
        if (response != RESP_OKAY)
          fail($sformatf("clear race: write ended with response %0d", response));
        cycles(12);
        ahb_read(ADDR_ERR_INFO, data, response);
        line = {line, $sformatf(" %0d:%08h", lead, data)};
        if (lead > RESULT_SET_EDGES) begin
          expected = 32'h0;
          status_expect &= ~STATUS_RESULT_ERR;
        end else begin
          expected = err_info_value(winner, words[0]);
        end
        if (response != RESP_OKAY || data !== expected)
          fail($sformatf("RESULT_ERR set %0d edges before a clear, VALID %0d before: ERR_INFO %08h, expected %08h",
                         lead, prior, data, expected));
        expect_err_info(expected, "after a clear race");
        if (expected[31])
          clear_err_info("clear after a clear race");
        trial++;
      end
      $display("err_info: clear at %0d edges after the access starts, VALID %0d before, lead:ERR_INFO%s", offset,
               prior, line);
    end

    // a fabric reset keeps it, a core reset clears it
    first_word = stray_word(11, 3, 8'hB7);
    stray_at(edge_count + 3, 7, first_word);
    cycles(12);
    expected = err_info_value(7, first_word);
    expect_err_info(expected, "lane 7 error before a fabric reset");
    fabric_reset();
    expect_err_info(expected, "ERR_INFO after a fabric reset");
    wait_idle();
    core_reset_fall();
    cycles(14);
    core_reset_rise();
    while (edge_count < reset_r1 + 4)
      @(posedge clk);
    expect_err_info(32'h0, "ERR_INFO after a core reset");

    // the first error after the core reset
    first_word = stray_word(18, 5, 8'h3D);
    stray_at(edge_count + 3, 0, first_word);
    cycles(12);
    expect_err_info(err_info_value(0, first_word), "lane 0 error after a core reset");
    clear_err_info("clear at the end");
    for (int v = 16; v < REGISTERS; v++)
      issue_read_back(v);
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // reset_core
  // -------------------------------------------------------------------------
  int mid_response = -1;

  task automatic test_reset_core();
    logic [31:0] data;
    int          response;
    int          base;
    int          release_edge;
    int          waited;
    int          open_slides;
    init_registers();
    expect_write(ADDR_SCRATCH, 32'h7777_0001, "SCRATCH before reset");

    // traffic in flight: slides on the ring, results held beside slides, reads
    base = ops.size();
    issue_vector(0, 0, 1, 22, 0, 0, REG_BYTES);
    issue_slide(1'b0, 16, 20, 1);
    issue_slide(1'b1, 100, 24, 3);
    issue_slide(1'b0, 113, 2, 5);
    issue_slide(1'b0, 8, 26, 7);
    issue_slide(1'b1, 32, 28, 9);
    issue_vector(1, 1, 0, 0, 9, 11, 700);
    issue_vector(1, 0, 1, 10, 13, 0, REG_BYTES);
    for (int i = 0; i < 6; i++)
      issue_vector(1, 0, 1, 12 + 2 * i, 15 + 2 * i, 0, REG_BYTES);
    waited = 0;
    while ((rslt_valid & ~rslt_ready) == '0) begin
      @(posedge clk);
      waited++;
      if (waited > 600)
        abort_run("no result was held back beside the slides");
    end

    // AHB write open when the core reset falls
    mid_response = -1;
    fork
      begin
        ahb_write(ADDR_SCRATCH, 32'h1111_2222, mid_response);
      end
    join_none
    repeat (2) @(posedge hclk);
    open_slides = 0;
    foreach (active[i])
      if (ops[active[i]].slide && !ops[active[i]].closed)
        open_slides++;
    $display("core reset with %0d slides open, results held in lanes %b, %0d micro-ops queued", open_slides,
             rslt_valid & ~rslt_ready, issue_queue.size());
    core_reset_fall();
    cycles(14);
    expect_error(1'b0, ADDR_ID, 3'd2, "read during core reset");
    expect_error(1'b1, ADDR_SCRATCH, 3'd2, "write during core reset");
    if (mid_response != RESP_ERROR)
      fail($sformatf("AHB write open at the core reset ended with response %0d, expected ERROR", mid_response));
    core_reset_rise();
    release_edge = reset_r1 + 4;
    while (edge_count < release_edge)
      @(posedge clk);

    // first AHB access after the core reset ends
    ahb_read(ADDR_CTRL, data, response);
    if (response != RESP_OKAY || data !== 32'h1)
      fail($sformatf("first AHB access after core reset: response %0d data %08h, expected OKAY 00000001",
                     response, data));
    while (first_accept_after_reset < 0 && edge_count < release_edge + 50)
      @(posedge clk);
    if (first_accept_after_reset != reset_r1 + 5)
      fail($sformatf("first micro-op after core reset accepted at R%0d, expected R6",
                     first_accept_after_reset - reset_r1 + 1));
    expect_read(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after core reset");
    wait_idle();
    read_back_all();

    // traffic after the reset
    for (int i = 0; i < 30; i++)
      if (i % 4 == 0)
        issue_random_slide();
      else
        issue_random_vector();
    wait_idle();
    read_back_all();
  endtask

  task automatic core_reset_fall();
    @(negedge clk);
    #0.17;
    rst_n          = 1'b0;
    core_resets++;
    reset_e1       = edge_count + 1;
    reset_r1       = 0;
    reset_released = 1'b0;
    first_accept_after_reset = -1;
    reset_window   = 1'b1;
    $display("core reset falls before edge %0d (E1)", reset_e1);
  endtask

  task automatic core_reset_rise();
    @(negedge clk);
    #0.23;
    rst_n    = 1'b1;
    reset_r1 = edge_count + 1;
    $display("core reset rises before edge %0d (R1)", reset_r1);
  endtask

  // -------------------------------------------------------------------------
  // reset_fabric
  // -------------------------------------------------------------------------
  bit fabric_check  = 1'b0;
  int fabric_edges  = 0;

  // Slave idle while its synchronized reset is low, from the second edge on
  always @(posedge hclk) begin
    if (fabric_check) begin
      fabric_edges++;
      if (fabric_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB slave not idle in fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic fabric_reset();
    @(negedge hclk);
    #0.3;
    hresetn      = 1'b0;
    fabric_resets++;
    fabric_edges = 0;
    fabric_check = 1'b1;
    repeat (6) @(posedge hclk);
    #0.4;
    hresetn = 1'b1;
    // synchronizer output rises at the second edge
    repeat (2) @(posedge hclk);
    fabric_check = 1'b0;
  endtask

  bit background_done = 1'b0;

  task automatic background_traffic(int count);
    background_done = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (i % 3 == 0)
        issue_random_slide();
      else
        issue_random_vector();
      cycles(random_range(5, 40));
    end
    background_done = 1'b1;
  endtask

  task automatic test_reset_fabric();
    logic [31:0] data;
    int          response;
    init_registers();
    fork
      background_traffic(40);
    join_none

    expect_write(ADDR_SCRATCH, 32'h0000_00A1, "SCRATCH");
    expect_read(ADDR_SCRATCH, 32'h0000_00A1, 32'hFFFF_FFFF, "SCRATCH");

    // fabric reset in the middle of a write
    mid_response = -1;
    fork
      begin
        ahb_write(ADDR_SCRATCH, 32'h0000_00B2, mid_response);
      end
    join_none
    // address phase, then two data-phase edges, so that the request is open
    repeat (4) @(posedge hclk);
    fabric_reset();
    ahb_read(ADDR_SCRATCH, data, response);
    if (response != RESP_OKAY || data !== 32'h0000_00B2)
      fail($sformatf("first access after fabric reset: response %0d SCRATCH %08h, expected the open write 000000b2",
                     response, data));
    if (mid_response != RESP_ABORTED)
      fail($sformatf("AHB write open at the fabric reset ended with response %0d", mid_response));
    expect_write(ADDR_SCRATCH, 32'h0000_00C3, "SCRATCH after fabric reset");
    repeat (60) @(posedge hclk);
    expect_read(ADDR_SCRATCH, 32'h0000_00C3, 32'hFFFF_FFFF, "open write taken once");

    // fabric reset in the middle of a read
    fork
      begin
        logic [31:0] dropped;
        int          dropped_response;
        ahb_read(ADDR_ID, dropped, dropped_response);
      end
    join_none
    // address phase, then two data-phase edges, so that the request is open
    repeat (4) @(posedge hclk);
    fabric_reset();
    ahb_write(ADDR_SCRATCH, 32'h0000_00D4, response);
    if (response != RESP_OKAY)
      fail($sformatf("first access after fabric reset in a read: response %0d", response));
    expect_read(ADDR_SCRATCH, 32'h0000_00D4, 32'hFFFF_FFFF, "SCRATCH after read reset");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after read reset");
    expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after fabric reset");

    // fabric reset while idle, then a read in the first cycle
    fabric_reset();
    expect_read(ADDR_SCRATCH, 32'h0000_00D4, 32'hFFFF_FFFF, "SCRATCH after idle fabric reset");

    while (!background_done)
      @(posedge clk);
    wait_idle();
    read_back_all();
  endtask

  // -------------------------------------------------------------------------
  // back_to_back
  // -------------------------------------------------------------------------
  // Issues a micro-op so that it is accepted at the given edge
  task automatic issue_at_edge(uop_t u, int target_edge);
    #0.05;
    while (edge_count < target_edge - 1) begin
      @(posedge clk);
      #0.05;
    end
    if (edge_count != target_edge - 1 || issue_queue.size() != 0 || issue_valid)
      fail($sformatf("bench: micro-op for edge %0d queued at edge %0d", target_edge, edge_count));
    issue(u);
  endtask

  // Writes of the oldest slide never wait for a younger slide, so a slide
  // without hops started beside it leaves its write edges unchanged
  vsu_op slide_alone [int];

  task automatic check_oldest_first(int amount, bit younger_down, int younger_amount, int delay, bit lead);
    vsu_op alone;
    vsu_op older;
    vsu_op younger;
    int    base;
    int    moved;
    if (!slide_alone.exists(amount)) begin
      base = ops.size();
      issue_slide(1'b0, amount, 2, 3);
      wait_accepted(base + 1);
      slide_alone[amount] = ops[base];
      wait_idle();
    end
    alone = slide_alone[amount];

    // a leading slide of one row holds the first entries for a while
    base = ops.size();
    if (lead)
      issue_slide(1'b1, 896, 7, 9);
    issue_slide(1'b0, amount, 2, 3);
    wait_accepted(base + (lead ? 2 : 1));
    older = ops[base + (lead ? 1 : 0)];
    issue_at_edge(slide_uop(younger_down, younger_amount, 4, 5, take_tag()), older.accept_edge + delay);
    wait_accepted(older.id + 2);
    younger = ops[older.id + 1];
    wait_idle();

    moved = 0;
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < ROWS; m++) begin
        if (alone.row_write_edge[l][m] < 0 && older.row_write_edge[l][m] < 0)
          continue;
        if (older.row_write_edge[l][m] - older.accept_edge != alone.row_write_edge[l][m] - alone.accept_edge) begin
          moved++;
          if (moved <= 3)
            fail($sformatf("%s: lane %0d row %0d written %0d edges after acceptance beside %s, %0d alone",
                           uop_text(older), l, m, older.row_write_edge[l][m] - older.accept_edge,
                           uop_text(younger), alone.row_write_edge[l][m] - alone.accept_edge));
        end
      end
  endtask

  // Rows with source bytes go through the WCB. Zero rows and unchanged rows
  // take the bank in cycles that the WCB leaves free.
  function automatic bit row_has_source(vsu_op op, int lane, int row);
    if (op.down)
      return byte_index(lane, row, 0) + op.amount < REG_BYTES;
    return byte_index(lane, row, CHUNK_BYTES - 1) >= op.amount;
  endfunction

  // First and last WCB write of a slide in one lane
  function automatic int lane_first_write(vsu_op op, int lane);
    int first;
    first = -1;
    for (int m = 0; m < ROWS; m++)
      if (row_has_source(op, lane, m) && op.row_write_edge[lane][m] >= 0 &&
          (first < 0 || op.row_write_edge[lane][m] < first))
        first = op.row_write_edge[lane][m];
    return first;
  endfunction

  function automatic int lane_last_write(vsu_op op, int lane);
    int last;
    last = -1;
    for (int m = 0; m < ROWS; m++)
      if (row_has_source(op, lane, m) && op.row_write_edge[lane][m] > last)
        last = op.row_write_edge[lane][m];
    return last;
  endfunction

  // Complete rows are written oldest slide first, then lowest row. The rows
  // of these younger slides complete in row order, so in each lane they are
  // written in row order, and after the given older slide's last WCB write.
  function automatic void check_row_order(vsu_op op, vsu_op older);
    int previous;
    for (int l = 0; l < LANES; l++) begin
      previous = (older == null) ? -1 : lane_last_write(older, l);
      for (int m = 0; m < ROWS; m++) begin
        if (!row_has_source(op, l, m))
          continue;
        if (op.row_write_edge[l][m] <= previous)
          fail($sformatf("%s: lane %0d row %0d written at edge %0d, not after edge %0d", uop_text(op), l, m,
                         op.row_write_edge[l][m], previous));
        previous = op.row_write_edge[l][m];
      end
    end
  endfunction

  // A slide without hops starts after the eight read cycles of a slide with
  // h of 2 on the same bank, so its rows complete while the older rows are
  // still written, and several of them wait for the bank together. Without
  // the wait its first row would be written 8 + 9 edges after the older
  // slide's acceptance.
  task automatic check_waiting_rows(bit older_down, int older_amount, bit younger_down, int bank);
    vsu_op older;
    vsu_op younger;
    int    base;
    int    waited;
    base = ops.size();
    issue_slide(older_down, older_amount, 16 + bank, 1);
    issue_slide(younger_down, 0, 18 + bank, 3);
    wait_idle();
    older   = ops[base];
    younger = ops[base + 1];
    check_row_order(younger, older);
    waited = 0;
    for (int l = 0; l < LANES; l++)
      if (lane_first_write(younger, l) > older.accept_edge + ROWS + 9)
        waited++;
    if (waited == 0)
      fail($sformatf("%s: no row waited behind %s", uop_text(younger), uop_text(older)));
  endtask

  // Three slides on one bank: one with h of 5 or more, one without hops
  // started after its reads, and one with one part a row started after that.
  // The youngest slide's rows wait behind the second one's, after its own
  // lane has read its last source row.
  task automatic check_three_waiting(bit first_down, int first_amount, bit third_down, int third_amount, int bank);
    vsu_op second;
    vsu_op third;
    int    base;
    base = ops.size();
    issue_slide(first_down, first_amount, 16 + bank, 1);
    issue_slide(1'b0, 0, 18 + bank, 3);
    issue_slide(third_down, third_amount, 20 + bank, 5);
    wait_idle();
    second = ops[base + 1];
    third  = ops[base + 2];
    check_row_order(second, null);
    check_row_order(third, null);
  endtask

  // Three slides of one source row hold all 12 WCB entries of every lane, so
  // a fourth starts only after one of them is complete in every lane. It takes
  // the fourth slide slot, and its stream keeps the figure of a slide alone.
  task automatic check_fourth_slide(bit down, int amount, int bank);
    vsu_op fourth;
    int    base;
    int    first_done;
    int    stream;
    int    limit;
    base = ops.size();
    issue_slide(1'b1, 896, 16 + bank, 1);
    issue_slide(1'b0, 896, 18 + bank, 3);
    issue_slide(1'b1, 896, 20 + bank, 5);
    issue_slide(down, amount, 22 + bank, 7);
    wait_idle();
    fourth     = ops[base + 3];
    first_done = -1;
    for (int i = 0; i < 3; i++)
      if (first_done < 0 || ops[base + i].last_write_edge < first_done)
        first_done = ops[base + i].last_write_edge;
    if (fourth.first_write_edge <= first_done)
      fail($sformatf("%s: first write at edge %0d, before any of the three older slides was complete",
                     uop_text(fourth), fourth.first_write_edge));
    stream = fourth.last_write_edge - fourth.first_chunk_edge;
    limit  = (fourth.hops <= 2) ? 8 : 3 * fourth.hops + 2;
    if (stream > limit)
      fail($sformatf("%s: stream took %0d edges behind three slides, %0d alone", uop_text(fourth), stream, limit));
  endtask

  task automatic test_back_to_back();
    int amounts [$];
    int ring_amounts [$];
    int older_amounts [$];
    int younger_amounts [$];
    int wait_amounts [$];
    int first_amounts [$];
    int third_amounts [$];
    int fourth_amounts [$];
    init_registers();

    // two slides on the same bank with no register hazard
    issue_slide(1'b0, 17, 2, 5);
    issue_slide(1'b1, 33, 4, 7);
    wait_idle();
    issue_read_back(2);
    issue_read_back(4);
    wait_idle();

    // sixteen slides back to back, sources 0 to 15, destinations 16 to 31
    amounts = '{1, 900, 17, 64, 113, 33, 0, 512, 16, 97, 1023, 48, 200, 80, 31, 128};
    for (int i = 0; i < 16; i++)
      issue_slide(i % 3 == 1, amounts[i], 16 + i, (7 * i + 3) % 16);
    wait_idle();
    for (int v = 16; v < 32; v++)
      issue_read_back(v);
    wait_idle();

    // three slides hold WCB entries at once: two slides of one source row
    // and no hop run beside a slide on the ring, in turns
    ring_amounts = '{1, 17, 33, 47, 113, 200, 333, 700, 21, 66, 95, 130, 411, 519, 900, 1000,
                     1, 17, 50, 113, 250, 600, 75, 5, 31, 44, 90, 161, 300, 777, 946, 1009};
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 3; k++)
        case ((i + k) % 3)
          0: issue_slide(1'b1, 896, 20 + i % 2, 4 + i % 3);
          1: issue_slide(1'b0, 896, 22 + i % 2, 8 + i % 3);
          default: issue_slide(i >= 16, ring_amounts[i], 24 + i % 4, 12 + i % 4);
        endcase
      wait_idle();
    end
    for (int v = 20; v < 28; v++)
      issue_read_back(v);
    wait_idle();

    // younger slides issued at every delay over the oldest slide's reads, so
    // that some of their rows meet its writes and wait together in a group
    older_amounts   = '{48, 112};
    younger_amounts = '{896, 640, 384};
    foreach (older_amounts[a])
      for (int lead = 1; lead >= 0; lead--)
        for (int step = 0; step < 8; step++)
          for (int k = 0; k < 3; k++)
            check_oldest_first(older_amounts[a], k == 1, younger_amounts[k], 2 + step * (2 + 2 * a), 1'(lead));
    issue_read_back(2);
    issue_read_back(4);
    issue_read_back(7);
    wait_idle();

    // rows of younger slides that wait for the bank, on both banks
    wait_amounts   = '{32, 17, 96, 100};
    first_amounts  = '{112, 17, 80};
    third_amounts  = '{16, 272, 128};
    fourth_amounts = '{48, 64, 80, 96, 112, 80, 32, 17};
    for (int bank = 0; bank < 2; bank++) begin
      foreach (wait_amounts[i])
        for (int younger_down = 0; younger_down < 2; younger_down++)
          check_waiting_rows(i >= 2, wait_amounts[i], 1'(younger_down), bank);
      foreach (first_amounts[i])
        foreach (third_amounts[j])
          check_three_waiting(i == 1, first_amounts[i], j == 2, third_amounts[j], bank);
      foreach (fourth_amounts[i])
        check_fourth_slide(i >= 5, fourth_amounts[i], bank);
    end
    for (int v = 16; v < 24; v++)
      issue_read_back(v);
    wait_idle();

    // back to back on one bank, with vector traffic beside them
    for (int l = 0; l < LANES; l++)
      result_rate[l] = 80;
    for (int i = 0; i < 12; i++) begin
      issue_slide(i % 2 == 1, amounts[i], 16 + 2 * (i % 8), 1 + 2 * (i % 7));
      issue_vector(1, 1, 1, 17 + 2 * (i % 7), 2 * (i % 8), 2 * ((i + 3) % 8), random_vl());
    end
    wait_idle();
    read_back_all();
  endtask

  // -------------------------------------------------------------------------
  // workload
  // -------------------------------------------------------------------------
  task automatic test_workload();
    int amounts [$];
    int start_edge;
    int slides;
    int vectors;
    // even entries slide up and odd ones down, h from 0 to 7 both ways
    amounts = '{16, 128, 17, 112, 33, 96, 64, 80, 80, 64, 96, 48, 113, 32, 0, 17};
    init_registers();
    check_stream = 1'b1;
    slides  = 0;
    vectors = 0;
    start_edge = edge_count;
    for (int i = 0; i < 180; i++) begin
      if (i % 3 == 0) begin
        issue_slide(slides % 2 == 1, amounts[slides % amounts.size()], 16 + slides % 8, slides % 8);
        slides++;
      end else begin
        issue_vector(1, 1, 1, 24 + vectors % 8, 8 + vectors % 4, 12 + vectors % 4, REG_BYTES);
        vectors++;
      end
    end
    wait_idle();
    $display("FIGURE cycles %0d", edge_count - 4 - start_edge);
    $display("workload: %0d slides and %0d vector ops in %0d cycles", slides, vectors, edge_count - 4 - start_edge);
    for (int h = 0; h < 8; h++)
      if (loaded_stream[h] >= 0)
        $display("workload: worst stream at h %0d is %0d edges, goal %0d", h, loaded_stream[h],
                 (h <= 2) ? 8 : 4 * h);
    read_back_all();
  endtask

  // -------------------------------------------------------------------------
  // random
  // -------------------------------------------------------------------------
  task automatic test_random();
    init_registers();
    issue_rate          = random_range(40, 100);
    full_enable_percent = 75;
    for (int l = 0; l < LANES; l++) begin
      result_rate[l] = random_range(25, 100);
      credit_rate[l] = random_range(20, 100);
    end
    fork
      credit_stalls(4, 30, 200);
    join_none
    for (int i = 0; i < 220; i++) begin
      if (random_chance(6))
        issue_random_illegal();
      else if (random_chance(35))
        issue_random_slide();
      else
        issue_random_vector();
      if (random_chance(5))
        cycles(random_range(10, 100));
    end
    wait_idle(15000);
    read_back_all();
  endtask

  task automatic run_test();
    case (test_name)
      "latency":      test_latency();
      "operands":     test_operands();
      "hazard":       test_hazard();
      "credit_pair":  test_credit_pair();
      "ahb":          test_ahb();
      "status_race":  test_status_race();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "back_to_back": test_back_to_back();
      "workload":     test_workload();
      "random":       test_random();
      "err_info":     test_err_info();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    // +err_info adds the ERR_INFO cases to another run
    if ($test$plusargs("err_info") && test_name != "err_info") begin
      wait_idle();
      test_err_info();
    end
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    model_reset();
    initial_reset();
    run_test();
    finish_run();
  end

endmodule
