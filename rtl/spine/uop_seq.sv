// ===========================================================================
// uop_seq.sv : micro-op decode, scoreboard and in-order dispatch
// ===========================================================================
module uop_seq #(
  parameter int WRITER_SLOTS = 4,
  parameter int READER_SLOTS = 4,
  parameter int LAST_READ    = 22,
  parameter int LAST_LOAD    = 28
) (
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  input  logic                         head_valid,
  input  logic [47:0]                  head_uop,
  input  logic                         head_reserved,
  input  logic [2:0]                   head_hops,
  output logic                         head_pop,
  input  logic                         queue_busy,

  input  logic                         writer_free,
  input  logic [WRITER_SLOTS-1:0]      writer_open,
  input  logic [WRITER_SLOTS-1:0][4:0] writer_register,
  input  logic                         writers_busy,
  output logic                         writer_start,
  output logic [4:0]                   writer_register_new,
  output logic [6:0]                   writer_tag_new,
  output logic                         writer_slide_new,

  input  logic                         ring_room,
  input  logic                         wcb_room,
  input  logic                         slide_slot_free,
  input  logic [1:0]                   slide_slot_next,
  input  logic [3:0]                   slide_open,
  input  logic [3:0][4:0]              slide_source,
  input  logic                         slides_busy,
  output logic                         slide_start,
  output logic [4:0]                   slide_source_new,
  output logic [LAST_READ:0]           slide_read_cycles,
  output logic [LAST_LOAD:0]           slide_load_one,
  output logic [LAST_LOAD-1:1]         slide_load_two,

  input  logic [7:0]                   lane_read_done,

  output logic                         dispatch_slide_valid,
  output logic                         dispatch_slide_down,
  output logic [1:0]                   dispatch_slide_sid,
  output logic [9:0]                   dispatch_slide_amount,
  output logic [2:0]                   dispatch_slide_hops,
  output logic [4:0]                   dispatch_slide_destination,
  output logic                         dispatch_read_valid,
  output logic                         dispatch_read_rd1,
  output logic                         dispatch_read_rd2,
  output logic [4:0]                   dispatch_read_vs1,
  output logic [4:0]                   dispatch_read_vs2,
  output logic [10:0]                  dispatch_read_vl,

  output logic                         error_illegal,
  output logic                         error_overlap,
  output logic                         busy
);

  localparam int ReaderBits = $clog2(READER_SLOTS);

  // Slide cycle t holds a read for some hop count
  function automatic logic read_cycle_used(int t);
    logic used;
    used = (t < 8);
    for (int hops = 3; hops < 8; hops++) begin
      for (int k = 0; k < 8; k++) begin
        if (((k / 2) * hops + (k % 2)) == t) begin
          used = 1'b1;
        end
      end
    end
    return used;
  endfunction

  // ---------------------------------------------------------------------------
  // Decode of the queue head
  // ---------------------------------------------------------------------------

  logic [1:0]           head_kind;
  logic                 head_rd1;
  logic                 head_rd2;
  logic                 head_wr;
  logic [4:0]           head_vd;
  logic [4:0]           head_vs1;
  logic [4:0]           head_vs2;
  logic [9:0]           head_amount;
  logic [10:0]          head_vl;
  logic [6:0]           head_tag;
  logic                 head_vector;
  logic                 head_slide;
  logic                 head_illegal;
  logic                 head_overlap;
  // verilator lint_off UNUSEDSIGNAL
  logic [LAST_READ:0]   head_read_cycles;
  // verilator lint_on UNUSEDSIGNAL
  logic [LAST_LOAD:0]   head_load_one;
  logic [LAST_LOAD-1:1] head_load_two;

  assign head_kind   = head_uop[1:0];
  assign head_rd1    = head_uop[2];
  assign head_rd2    = head_uop[3];
  assign head_wr     = head_uop[4];
  assign head_vd     = head_uop[9:5];
  assign head_vs1    = head_uop[14:10];
  assign head_vs2    = head_uop[19:15];
  assign head_amount = head_uop[29:20];
  assign head_vl     = head_uop[40:30];
  assign head_tag    = head_uop[47:41];

  assign head_vector = (head_kind == 2'd0);
  assign head_slide  = (head_kind == 2'd1) | (head_kind == 2'd2);

  // Rejection, with a slide in place reported as an overlap
  assign head_illegal = (head_kind == 2'd3)
                      | head_reserved
                      | (head_vl > 11'd1024)
                      | (head_vector & ~head_rd1 & ~head_rd2 & ~head_wr);
  assign head_overlap = ~head_illegal & head_slide & (head_vs1 == head_vd);

  ring_pattern #(
    .LAST_READ (LAST_READ),
    .LAST_LOAD (LAST_LOAD)
  ) u_ring_pattern (
    .hops             (head_hops),
    .chunk_shift_high (head_amount[9:7]),
    .read_cycles      (head_read_cycles),
    .load_one         (head_load_one),
    .load_two         (head_load_two)
  );

  // ---------------------------------------------------------------------------
  // Decode register
  // ---------------------------------------------------------------------------

  logic                 decode_valid;
  logic                 decode_load;
  logic                 decode_reject;
  logic                 decode_illegal;
  logic                 decode_overlap;
  logic                 decode_slide;
  logic                 decode_down;
  logic                 decode_reads_vs1;
  logic                 decode_reads_vs2;
  logic                 decode_vector;
  logic                 decode_writes;
  logic                 decode_rd1;
  logic                 decode_rd2;
  logic [4:0]           decode_vd;
  logic [4:0]           decode_vs1;
  logic [4:0]           decode_vs2;
  logic [9:0]           decode_amount;
  logic [10:0]          decode_vl;
  logic [6:0]           decode_tag;
  logic [2:0]           decode_hops;
  logic [LAST_READ:0]   decode_read_cycles;
  logic [LAST_LOAD:0]   decode_load_one;
  logic [LAST_LOAD-1:1] decode_load_two;
  logic                 fire;

  assign decode_load = ~decode_valid | fire;
  assign head_pop    = decode_load & head_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_load) begin
      decode_illegal      <= head_illegal;
      decode_overlap      <= head_overlap;
      decode_reject       <= head_illegal | head_overlap;
      decode_slide        <= head_slide;
      decode_down         <= head_kind[1];
      decode_reads_vs1    <= head_slide | (head_vector & head_rd1);
      decode_reads_vs2    <= head_vector & head_rd2;
      decode_vector       <= head_vector;
      decode_writes       <= head_slide | (head_vector & head_wr);
      decode_rd1          <= head_rd1;
      decode_rd2          <= head_rd2;
      decode_vd           <= head_vd;
      decode_vs1          <= head_vs1;
      decode_vs2          <= head_vs2;
      decode_amount       <= head_amount;
      decode_vl           <= head_vl;
      decode_tag          <= head_tag;
      decode_hops         <= head_hops;
      decode_load_one     <= head_load_one;
      decode_load_two     <= head_load_two;
    end
  end

  // Every slide reads in cycle 0, and no schedule reads in cycles 17 and 20
  // (the pairs of h from 3 to 7 miss them), so those bits hold no register.
  for (genvar t = 0; t <= LAST_READ; t++) begin : g_read_cycle
    if (t == 0) begin : g_first
      assign decode_read_cycles[t] = 1'b1;
    end else if (read_cycle_used(t)) begin : g_used
      logic used;

      always_ff @(posedge clk) begin
        if (decode_load) begin
          used <= head_read_cycles[t];
        end
      end

      assign decode_read_cycles[t] = used;
    end else begin : g_unused
      assign decode_read_cycles[t] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reader slots of vector ops, retired in order
  // ---------------------------------------------------------------------------
  // An op without reads takes a slot too, for its marker word. Its read flags
  // are clear, so it blocks no writer.

  logic [READER_SLOTS-1:0]      reader_open;
  logic [READER_SLOTS-1:0]      reader_rd1;
  logic [READER_SLOTS-1:0]      reader_rd2;
  logic [READER_SLOTS-1:0][4:0] reader_vs1;
  logic [READER_SLOTS-1:0][4:0] reader_vs2;
  logic [ReaderBits-1:0]        reader_write_pointer;
  logic [ReaderBits-1:0]        reader_read_pointer;
  logic [7:0][ReaderBits:0]     lane_done_count;
  logic [7:0]                   lane_done_ahead;
  logic                         reader_free;
  logic                         reader_start;
  logic                         reader_retire;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_ahead
    assign lane_done_ahead[lane] = (lane_done_count[lane] != '0);
  end

  assign reader_free   = ~reader_open[reader_write_pointer];
  assign reader_retire = reader_open[reader_read_pointer] & (&lane_done_ahead);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reader_write_pointer <= '0;
      reader_read_pointer  <= '0;
      lane_done_count      <= '0;
    end else begin
      reader_write_pointer <= reader_write_pointer + ReaderBits'(reader_start);
      reader_read_pointer  <= reader_read_pointer + ReaderBits'(reader_retire);
      for (int lane = 0; lane < 8; lane++) begin
        lane_done_count[lane] <= lane_done_count[lane] + (ReaderBits+1)'(lane_read_done[lane]) - (ReaderBits+1)'(reader_retire);
      end
    end
  end

  for (genvar slot = 0; slot < READER_SLOTS; slot++) begin : g_reader
    logic slot_start;
    logic slot_retire;

    assign slot_start  = reader_start & (reader_write_pointer == ReaderBits'(slot));
    assign slot_retire = reader_retire & (reader_read_pointer == ReaderBits'(slot));

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        reader_open[slot] <= 1'b0;
      end else if (slot_start) begin
        reader_open[slot] <= 1'b1;
      end else if (slot_retire) begin
        reader_open[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_start) begin
        reader_rd1[slot] <= decode_rd1;
        reader_rd2[slot] <= decode_rd2;
        reader_vs1[slot] <= decode_vs1;
        reader_vs2[slot] <= decode_vs2;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hazard checks
  // ---------------------------------------------------------------------------

  logic [WRITER_SLOTS-1:0] read_after_write;
  logic [WRITER_SLOTS-1:0] write_after_write;
  logic [READER_SLOTS-1:0] write_after_vector_read;
  logic [3:0]              write_after_slide_read;
  logic                    hazard;
  logic                    resources;

  for (genvar slot = 0; slot < WRITER_SLOTS; slot++) begin : g_writer_check
    assign read_after_write[slot]  = writer_open[slot]
                                   & ((decode_reads_vs1 & (writer_register[slot] == decode_vs1))
                                   |  (decode_reads_vs2 & (writer_register[slot] == decode_vs2)));
    assign write_after_write[slot] = writer_open[slot] & (writer_register[slot] == decode_vd);
  end

  for (genvar slot = 0; slot < READER_SLOTS; slot++) begin : g_reader_check
    assign write_after_vector_read[slot] = reader_open[slot]
                                         & ((reader_rd1[slot] & (reader_vs1[slot] == decode_vd))
                                         |  (reader_rd2[slot] & (reader_vs2[slot] == decode_vd)));
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slide_check
    assign write_after_slide_read[slot] = slide_open[slot] & (slide_source[slot] == decode_vd);
  end

  assign hazard = (|read_after_write)
                | (decode_writes & ((|write_after_write) | (|write_after_vector_read) | (|write_after_slide_read)));

  assign resources = (~decode_writes | writer_free)
                   & (~decode_vector | reader_free)
                   & (~decode_slide | (ring_room & wcb_room & slide_slot_free));

  // A rejected micro-op leaves at once and opens nothing
  assign fire = decode_valid & (decode_reject | (~hazard & resources));

  // ---------------------------------------------------------------------------
  // Slot openings
  // ---------------------------------------------------------------------------

  assign reader_start = fire & ~decode_reject & decode_vector;

  assign writer_start        = fire & ~decode_reject & decode_writes;
  assign writer_register_new = decode_vd;
  assign writer_tag_new      = decode_tag;
  assign writer_slide_new    = decode_slide;

  assign slide_start       = fire & ~decode_reject & decode_slide;
  assign slide_source_new  = decode_vs1;
  assign slide_read_cycles = decode_read_cycles;
  assign slide_load_one    = decode_load_one;
  assign slide_load_two    = decode_load_two;

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------

  logic dispatch_clk;

  clock_gate u_dispatch_gate (
    .clk     (clk),
    .enable  (decode_valid),
    .scan_en (scan_en),
    .gclk    (dispatch_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dispatch_slide_valid <= 1'b0;
      dispatch_read_valid  <= 1'b0;
    end else begin
      dispatch_slide_valid <= slide_start;
      dispatch_read_valid  <= reader_start;
    end
  end

  always_ff @(posedge dispatch_clk) begin
    dispatch_slide_down        <= decode_down;
    dispatch_slide_sid         <= slide_slot_next;
    dispatch_slide_amount      <= decode_amount;
    dispatch_slide_hops        <= decode_hops;
    dispatch_slide_destination <= decode_vd;
    dispatch_read_rd1          <= decode_rd1;
    dispatch_read_rd2          <= decode_rd2;
    dispatch_read_vs1          <= decode_vs1;
    dispatch_read_vs2          <= decode_vs2;
    dispatch_read_vl           <= decode_vl;
  end

  // ---------------------------------------------------------------------------
  // Error pulses and busy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_illegal <= 1'b0;
      error_overlap <= 1'b0;
      busy          <= 1'b0;
    end else begin
      error_illegal <= fire & decode_illegal;
      error_overlap <= fire & decode_overlap;
      busy          <= queue_busy | decode_valid | (|reader_open) | writers_busy | slides_busy;
    end
  end

endmodule
