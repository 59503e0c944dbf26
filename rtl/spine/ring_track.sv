// ===========================================================================
// ring_track.sv : ring booking, WCB reservations and slide slots
// ===========================================================================
module ring_track #(
  parameter int WCB_DEPTH     = 12,
  parameter int SLIDE_RESERVE = 4,
  parameter int LAST_READ     = 22,
  parameter int LAST_LOAD     = 28
) (
  input  logic                 clk,
  input  logic                 core_rst_n,

  input  logic [LAST_READ:0]   slide_read_cycles,
  input  logic [LAST_LOAD:0]   slide_load_one,
  input  logic [LAST_LOAD-1:1] slide_load_two,
  input  logic                 slide_start,
  input  logic [4:0]           slide_source,

  input  logic [7:0]           lane_slide_done,
  input  logic [7:0][1:0]      lane_slide_done_sid,

  output logic                 ring_room,
  output logic                 wcb_room,
  output logic                 slot_free,
  output logic [1:0]           slot_next,
  output logic [3:0]           slot_open,
  output logic [3:0][4:0]      slot_source,
  output logic                 busy
);

  localparam int ReserveUnits = WCB_DEPTH / SLIDE_RESERVE;
  localparam int UnitBits     = $clog2(ReserveUnits + 1);

  logic [LAST_READ-1:0]     booked_reads;
  logic [LAST_LOAD-1:1]     booked_one;
  logic [LAST_LOAD-2:0]     booked_two;
  logic [LAST_READ:0]       own_reads;
  logic [LAST_LOAD:0]       own_one;
  logic [LAST_LOAD-1:1]     own_two;
  logic [LAST_LOAD-1:1]     next_two;
  logic [LAST_READ-1:0]     read_clear;
  logic [LAST_LOAD-1:0]     load_clear;
  logic [7:0][UnitBits-1:0] free_units;
  logic [7:0]               lane_has_room;
  logic [3:0][7:0]          slot_done;
  logic [3:0]               slot_complete;

  // ---------------------------------------------------------------------------
  // Ring schedule, indexed by the slide cycle of a slide started now
  // ---------------------------------------------------------------------------

  // The last read of any slide is at 3 x 7 + 1 = 22 and its word stays in
  // the ring until cycle 28. Later cycles are always free, so the table stops
  // there. A slide has one word at most in cycle 0, so only a booked second
  // word can block it there.
  assign own_reads = slide_read_cycles;
  assign own_one   = slide_load_one;
  assign own_two   = slide_load_two;

  // Admission: no shared read cycle, and at most two words in any cycle
  for (genvar t = 0; t < LAST_READ; t++) begin : g_read_check
    assign read_clear[t] = ~(booked_reads[t] & own_reads[t]);
  end

  for (genvar t = 0; t < LAST_LOAD; t++) begin : g_load_check
    if (t == 0) begin : g_first
      assign load_clear[t] = ~(booked_two[t] & own_one[t]);
    end else if (t < LAST_LOAD - 1) begin : g_middle
      assign load_clear[t] = ~(booked_one[t] & own_two[t]) & ~(booked_two[t] & own_one[t]);
    end else begin : g_last
      assign load_clear[t] = ~(booked_one[t] & own_two[t]);
    end
  end

  assign ring_room = (&read_clear) & (&load_clear);

  // Second word in a cycle after a start, the sum staying two or less
  for (genvar t = 1; t < LAST_LOAD; t++) begin : g_next_two
    assign next_two[t] = own_two[t] | (booked_one[t] & own_one[t]);
  end

  // Shift by one cycle and add a started slide
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      booked_reads <= '0;
      booked_one   <= '0;
      booked_two   <= '0;
    end else begin
      for (int t = 0; t < LAST_READ - 1; t++) begin
        booked_reads[t] <= booked_reads[t + 1] | (slide_start & own_reads[t + 1]);
      end
      booked_reads[LAST_READ-1] <= slide_start & own_reads[LAST_READ];
      for (int t = 1; t < LAST_LOAD - 1; t++) begin
        booked_one[t] <= booked_one[t + 1] | (slide_start & own_one[t + 1]);
      end
      booked_one[LAST_LOAD-1] <= slide_start & own_one[LAST_LOAD];
      for (int t = 0; t < LAST_LOAD - 2; t++) begin
        booked_two[t] <= booked_two[t + 1] | (slide_start & next_two[t + 1]);
      end
      booked_two[LAST_LOAD-2] <= slide_start & next_two[LAST_LOAD-1];
    end
  end

  // ---------------------------------------------------------------------------
  // WCB reservations, counted in slide reservations per lane
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        free_units[lane] <= UnitBits'(ReserveUnits);
      end
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        free_units[lane] <= free_units[lane] - UnitBits'(slide_start) + UnitBits'(lane_slide_done[lane]);
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_room
    assign lane_has_room[lane] = (free_units[lane] != '0);
  end

  assign wcb_room = &lane_has_room;

  // ---------------------------------------------------------------------------
  // Slide slots
  // ---------------------------------------------------------------------------

  // Lowest free slot
  always_comb begin
    slot_next = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!slot_open[slot]) begin
        slot_next = 2'(slot);
      end
    end
  end

  assign slot_free = ~&slot_open;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic       slot_load;
    logic [7:0] done_now;
    logic [4:0] source;

    assign slot_load = slide_start & (slot_next == 2'(slot));

    for (genvar lane = 0; lane < 8; lane++) begin : g_done
      assign done_now[lane] = lane_slide_done[lane] & (lane_slide_done_sid[lane] == 2'(slot));
    end

    assign slot_complete[slot] = slot_open[slot] & (&slot_done[slot]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_open[slot] <= 1'b0;
        slot_done[slot] <= '0;
      end else if (slot_load) begin
        slot_open[slot] <= 1'b1;
        slot_done[slot] <= '0;
      end else if (slot_complete[slot]) begin
        slot_open[slot] <= 1'b0;
        slot_done[slot] <= '0;
      end else begin
        slot_done[slot] <= slot_done[slot] | done_now;
      end
    end

    // Source register, kept for the write-after-read check
    always_ff @(posedge clk) begin
      if (slot_load) begin
        source <= slide_source;
      end
    end

    assign slot_source[slot] = source;
  end

  assign busy = |slot_open;

endmodule
