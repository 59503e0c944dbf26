// ===========================================================================
// credit_track.sv : writer slots, row completion and credit return
// ===========================================================================
module credit_track #(
  parameter int WRITER_SLOTS = 4
) (
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         port_rst_n,

  input  logic                         writer_start,
  input  logic [4:0]                   writer_register,
  input  logic [6:0]                   writer_tag,
  input  logic                         writer_slide,

  input  logic [7:0][1:0]              lane_write_valid,
  input  logic [7:0][1:0][4:0]         lane_write_register,
  input  logic [7:0][1:0][2:0]         lane_write_row,
  input  logic [7:0][1:0][7:0]         lane_write_tag,
  input  logic [7:0][1:0]              lane_write_slide,

  output logic                         slot_free,
  output logic [WRITER_SLOTS-1:0]      slot_open,
  output logic [WRITER_SLOTS-1:0][4:0] slot_register,

  output logic [15:0]                  credit_return,
  output logic                         credit_sent,
  output logic                         result_error,
  output logic [18:0]                  result_info,
  output logic                         busy
);

  localparam int SlotBits = $clog2(WRITER_SLOTS);

  logic [WRITER_SLOTS-1:0][6:0]      slot_tag;
  logic [WRITER_SLOTS-1:0]           slot_slide;
  logic [WRITER_SLOTS-1:0][7:0][7:0] slot_written;
  logic [WRITER_SLOTS-1:0][7:0]      slot_row_complete;
  logic [WRITER_SLOTS-1:0][7:0]      slot_row_sent;
  logic [WRITER_SLOTS-1:0][7:0]      slot_row_pending;
  logic [WRITER_SLOTS-1:0]           slot_has_pending;
  logic [WRITER_SLOTS-1:0][2:0]      slot_first_row;
  logic [WRITER_SLOTS-1:0]           slot_closing;
  logic [SlotBits-1:0]               free_index;
  logic [SlotBits-1:0]               priority_slot;
  logic [SlotBits-1:0]               grant_slot;
  logic                              grant_valid;
  logic [2:0]                        grant_row;
  logic [15:0]                       credit_q;
  logic [7:0][1:0]                   result_matched;
  logic [7:0][1:0]                   result_unmatched;
  logic [7:0]                        lane_stray;
  logic [7:0][18:0]                  lane_info;
  // The last pair is the last choice, so its flag is unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                        pair_stray;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][18:0]                  pair_info;
  logic                              lower_stray;
  logic [1:0][18:0]                  half_info;

  // ---------------------------------------------------------------------------
  // Slot allocation
  // ---------------------------------------------------------------------------

  always_comb begin
    free_index = '0;
    for (int slot = WRITER_SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_open[slot]) begin
        free_index = SlotBits'(slot);
      end
    end
  end

  assign slot_free = ~&slot_open;

  // ---------------------------------------------------------------------------
  // Written rows from the lane reports
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < WRITER_SLOTS; slot++) begin : g_slot
    logic               slot_load;
    logic [7:0][7:0]    written_now;
    logic [7:0][1:0]    report_hit;

    assign slot_load = writer_start & (free_index == SlotBits'(slot));

    // Report match: slides by register, results by register and tag
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic register_match;
        logic kind_match;

        assign register_match = lane_write_register[lane][bank] == slot_register[slot];
        assign kind_match     = slot_slide[slot] ? lane_write_slide[lane][bank]
                                                 : (~lane_write_slide[lane][bank] & (lane_write_tag[lane][bank] == {1'b0, slot_tag[slot]}));
        assign report_hit[lane][bank] = slot_open[slot] & lane_write_valid[lane][bank] & register_match & kind_match;
      end

      for (genvar row = 0; row < 8; row++) begin : g_row
        assign written_now[row][lane] = (report_hit[lane][0] & (lane_write_row[lane][0] == 3'(row)))
                                      | (report_hit[lane][1] & (lane_write_row[lane][1] == 3'(row)));
      end
    end

    // Row flags
    for (genvar row = 0; row < 8; row++) begin : g_flag
      assign slot_row_pending[slot][row] = slot_row_complete[slot][row] & ~slot_row_sent[slot][row];
    end

    assign slot_has_pending[slot] = |slot_row_pending[slot];
    assign slot_closing[slot]     = slot_open[slot] & (&slot_row_sent[slot]);

    // Lowest pending row
    always_comb begin
      slot_first_row[slot] = 3'd0;
      for (int row = 7; row >= 0; row--) begin
        if (slot_row_pending[slot][row]) begin
          slot_first_row[slot] = 3'(row);
        end
      end
    end

    // Slot state, cleared as the slot closes to keep dispatch off the
    // row flags
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_open[slot] <= 1'b0;
      end else if (slot_load) begin
        slot_open[slot] <= 1'b1;
      end else if (slot_closing[slot]) begin
        slot_open[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n || slot_closing[slot]) begin
        slot_written[slot]      <= '0;
        slot_row_complete[slot] <= '0;
        slot_row_sent[slot]     <= '0;
      end else begin
        slot_written[slot] <= slot_written[slot] | written_now;
        for (int row = 0; row < 8; row++) begin
          slot_row_complete[slot][row] <= &slot_written[slot][row];
          if (grant_valid && (grant_slot == SlotBits'(slot)) && (grant_row == 3'(row))) begin
            slot_row_sent[slot][row] <= 1'b1;
          end
        end
      end
    end

    // Register, tag and kind, loaded at dispatch
    always_ff @(posedge clk) begin
      if (slot_load) begin
        slot_register[slot] <= writer_register;
        slot_tag[slot]      <= writer_tag;
        slot_slide[slot]    <= writer_slide;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Results that match no open vector-op writer
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        result_matched[lane][bank] = 1'b0;
        for (int slot = 0; slot < WRITER_SLOTS; slot++) begin
          if (slot_open[slot] && !slot_slide[slot]
              && (lane_write_register[lane][bank] == slot_register[slot])
              && (lane_write_tag[lane][bank] == {1'b0, slot_tag[slot]})) begin
            result_matched[lane][bank] = 1'b1;
          end
        end
        result_unmatched[lane][bank] = lane_write_valid[lane][bank] & ~lane_write_slide[lane][bank] & ~result_matched[lane][bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_error <= 1'b0;
    end else begin
      result_error <= |result_unmatched;
    end
  end

  // Fields of each lane's result, from the bank that holds it; a lane
  // reports at most one result an edge
  for (genvar lane = 0; lane < 8; lane++) begin : g_info
    logic result_bank;

    assign result_bank     = ~(lane_write_valid[lane][0] & ~lane_write_slide[lane][0]);
    assign lane_stray[lane] = |result_unmatched[lane];
    assign lane_info[lane]  = {lane_write_tag[lane][result_bank],
                               lane_write_row[lane][result_bank],
                               lane_write_register[lane][result_bank],
                               3'(lane)};
  end

  // Lowest stray lane, as a tree of two-way choices so that the late match
  // flags pass few gates
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_stray[pair] = lane_stray[2 * pair] | lane_stray[2 * pair + 1];
    assign pair_info[pair]  = lane_stray[2 * pair] ? lane_info[2 * pair] : lane_info[2 * pair + 1];
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_info[half] = pair_stray[2 * half] ? pair_info[2 * half] : pair_info[2 * half + 1];
  end

  assign lower_stray = pair_stray[0] | pair_stray[1];

  // Tag, row, register and lane of the result, kept for the edge at which
  // the error bit sets, since the lane's report is gone by then. It loads
  // at every edge, as the error flop does, to keep the enable off the late
  // match flags; only a load with a stray result is ever read.
  always_ff @(posedge clk) begin
    result_info <= lower_stray ? half_info[0] : half_info[1];
  end

  // ---------------------------------------------------------------------------
  // Credit arbiter, round robin over slots
  // ---------------------------------------------------------------------------

  // Lowest pending slot at or above the pointer, else the lowest
  always_comb begin
    grant_slot = '0;
    for (int slot = WRITER_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_has_pending[slot]) begin
        grant_slot = SlotBits'(slot);
      end
    end
    for (int slot = WRITER_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_has_pending[slot] && (SlotBits'(slot) >= priority_slot)) begin
        grant_slot = SlotBits'(slot);
      end
    end
  end

  assign grant_valid = |slot_has_pending;
  assign grant_row = slot_first_row[grant_slot];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      priority_slot <= '0;
      credit_q      <= '0;
    end else begin
      if (grant_valid) begin
        priority_slot <= grant_slot + SlotBits'(1);
        credit_q      <= {slot_tag[grant_slot], grant_row, slot_register[grant_slot], 1'b1};
      end else begin
        credit_q      <= '0;
      end
    end
  end

  // Credit port, cleared while the core is in reset
  assign credit_return = credit_q & {16{port_rst_n}};
  assign credit_sent   = credit_q[0] & port_rst_n;

  assign busy = |slot_open;

endmodule
