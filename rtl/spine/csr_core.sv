// ===========================================================================
// csr_core.sv : control and status registers in the core domain
// ===========================================================================
module csr_core (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        request,
  input  logic        held_write,
  input  logic [2:0]  held_index,
  input  logic [31:0] held_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        issue_en,
  input  logic        err_illegal_set,
  input  logic        err_overlap_set,
  input  logic        err_result_set,
  input  logic [18:0] err_result_info,
  input  logic        busy,
  input  logic        uop_accepted,
  input  logic        credit_sent
);

  localparam logic [23:0] DesignId     = 24'h56_53_55;
  localparam logic [7:0]  Revision     = 8'h30;
  localparam logic [2:0]  IdIndex      = 3'd0;
  localparam logic [2:0]  CtrlIndex    = 3'd1;
  localparam logic [2:0]  StatusIndex  = 3'd2;
  localparam logic [2:0]  UopIndex     = 3'd3;
  localparam logic [2:0]  CreditIndex  = 3'd4;
  localparam logic [2:0]  ScratchIndex = 3'd5;
  localparam logic [2:0]  ErrInfoIndex = 3'd6;

  // ---------------------------------------------------------------------------
  // Request synchronizer and settling time
  // ---------------------------------------------------------------------------
  logic       request_sync;
  logic [2:0] settle_count;
  logic       settled;
  logic       access;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The request synchronizer has no reset. After a core reset the request
  // level is cleared on hclk and needs up to one hclk period and two clk
  // edges to pass the synchronizer, so requests are ignored for 7 cycles.
  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign access = settled & (request_sync != acknowledge);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= ~acknowledge;
    end
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------
  logic       write_ctrl;
  logic       write_status;
  logic       write_scratch;
  logic [2:0] status_clear;
  logic [2:0] status_set;
  logic [2:0] status_q;
  logic       issue_enable_q;
  logic [31:0] uop_count;
  logic [31:0] credit_count;
  logic [31:0] scratch;

  assign write_ctrl    = access & held_write & (held_index == CtrlIndex);
  assign write_status  = access & held_write & (held_index == StatusIndex);
  assign write_scratch = access & held_write & (held_index == ScratchIndex);

  assign status_clear = write_status ? held_data[2:0] : 3'b000;
  assign status_set   = {err_result_set, err_overlap_set, err_illegal_set};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_enable_q <= 1'b1;
    end else if (write_ctrl) begin
      issue_enable_q <= held_data[0];
    end
  end

  // Set wins over a write of 1 in the same cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Error information, loaded at the edge at which RESULT_ERR sets from 0,
  // and also at a clear of RESULT_ERR that meets a new error; VALID is
  // RESULT_ERR itself
  logic        clear_result;
  logic        info_load;
  logic [18:0] info_fields;

  assign clear_result = status_clear[2];
  assign info_load    = err_result_set & (~status_q[2] | clear_result);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      info_fields <= '0;
    end else if (info_load) begin
      info_fields <= err_result_info;
    end else if (clear_result) begin
      info_fields <= '0;
    end
  end

  // Both counters stop at all ones. The detect gates the increment only, so
  // a core reset still clears a stopped counter.
  logic uop_full;
  logic credit_full;

  assign uop_full    = &uop_count;
  assign credit_full = &credit_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      uop_count <= '0;
    end else if (uop_accepted & ~uop_full) begin
      uop_count <= uop_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_count <= '0;
    end else if (credit_sent & ~credit_full) begin
      credit_count <= credit_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scratch <= '0;
    end else if (write_scratch) begin
      scratch <= held_data;
    end
  end

  assign issue_en = issue_enable_q;

  // ---------------------------------------------------------------------------
  // Revision
  // ---------------------------------------------------------------------------
  logic [7:0] revision;
  // Idle ties are kept for a metal fix and read by nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] revision_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_cell #(
      .VALUE (Revision[bit_index])
    ) u_cell (
      .value (revision[bit_index]),
      .idle  (revision_idle[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (held_index)
      IdIndex:      read_value = {DesignId, revision};
      CtrlIndex:    read_value = {31'd0, issue_enable_q};
      StatusIndex:  read_value = {23'd0, busy, 5'd0, status_q};
      UopIndex:     read_value = uop_count;
      CreditIndex:  read_value = credit_count;
      ScratchIndex: read_value = scratch;
      ErrInfoIndex: read_value = {status_q[2], 7'd0, info_fields[18:11], 1'b0, info_fields[10:8],
                                  3'd0, info_fields[7:3], 1'b0, info_fields[2:0]};
      default:      read_value = '0;
    endcase
  end

  // Held until the fabric side has seen the acknowledge
  always_ff @(posedge clk) begin
    if (access & ~held_write) begin
      read_data <= read_value;
    end
  end

endmodule
