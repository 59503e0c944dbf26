// ===========================================================================
// vsu_ref_pkg.sv : reference model of the register file and micro-ops
// ===========================================================================
package vsu_ref_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int REGISTERS    = 32;
  localparam int REG_BYTES    = 1024;
  localparam int LANES        = 8;
  localparam int ROWS         = 8;
  localparam int CHUNK_BYTES  = 16;
  localparam int OPND_CREDITS = 4;
  localparam int WRITER_SLOTS = 4;

  localparam int KIND_VECTOR     = 0;
  localparam int KIND_SLIDE_UP   = 1;
  localparam int KIND_SLIDE_DOWN = 2;
  localparam int KIND_ILLEGAL    = 3;

  // STATUS bits
  localparam int STATUS_ILLEGAL    = 32'h001;
  localparam int STATUS_OVERLAP    = 32'h002;
  localparam int STATUS_RESULT_ERR = 32'h004;
  localparam int STATUS_BUSY       = 32'h100;

  // Edges from the event at the ports to its error bit, without contention
  localparam int REJECT_SET_EDGES  = 3;
  localparam int RESULT_SET_EDGES  = 4;

  // Register offsets
  localparam logic [31:0] ADDR_ID           = 32'h00;
  localparam logic [31:0] ADDR_CTRL         = 32'h04;
  localparam logic [31:0] ADDR_STATUS       = 32'h08;
  localparam logic [31:0] ADDR_UOP_COUNT    = 32'h0C;
  localparam logic [31:0] ADDR_CREDIT_COUNT = 32'h10;
  localparam logic [31:0] ADDR_SCRATCH      = 32'h14;
  localparam logic [31:0] ADDR_ERR_INFO     = 32'h18;
  localparam logic [31:0] ID_VALUE          = 32'h5653_5530;

  // ERR_INFO fields
  localparam logic [31:0] ERR_INFO_VALID    = 32'h8000_0000;
  localparam logic [31:0] ERR_INFO_FIELDS   = 32'h80FF_71F7;

  // -------------------------------------------------------------------------
  // Micro-op
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [47:0] reserved;
    logic [6:0]  tag;
    logic [10:0] vl;
    logic [9:0]  amount;
    logic [4:0]  vs2;
    logic [4:0]  vs1;
    logic [4:0]  vd;
    logic        wr;
    logic        rd2;
    logic        rd1;
    logic [1:0]  kind;
  } uop_t;

  // Own generator so that every simulator draws the same sequence
  int unsigned random_state = 32'h1234_5678;

  // SRAM contents are not reset, so every byte starts unknown
  byte unsigned regfile [REGISTERS][REG_BYTES];
  bit           known   [REGISTERS][REG_BYTES];

  // -------------------------------------------------------------------------
  // Model functions
  // -------------------------------------------------------------------------
  // Static methods stay out of line in the simulator's generated code
  class vsu_library;

    static function uop_t vector_uop(bit rd1, bit rd2, bit wr, int vd, int vs1, int vs2, int vl, int tag);
      uop_t u;
      u          = '0;
      u.kind     = 2'(KIND_VECTOR);
      u.rd1      = rd1;
      u.rd2      = rd2;
      u.wr       = wr;
      u.vd       = 5'(vd);
      u.vs1      = 5'(vs1);
      u.vs2      = 5'(vs2);
      u.vl       = 11'(vl);
      u.tag      = 7'(tag);
      return u;
    endfunction

    static function uop_t slide_uop(bit down, int amount, int vd, int vs1, int tag);
      uop_t u;
      u          = '0;
      u.kind     = down ? 2'(KIND_SLIDE_DOWN) : 2'(KIND_SLIDE_UP);
      u.vd       = 5'(vd);
      u.vs1      = 5'(vs1);
      u.amount   = 10'(amount);
      u.tag      = 7'(tag);
      return u;
    endfunction

    // Rejection rules; a slide in place with another fault counts as illegal
    static function int uop_error(uop_t u);
      if (u.kind == 2'(KIND_ILLEGAL))
        return STATUS_ILLEGAL;
      if (u.reserved != '0)
        return STATUS_ILLEGAL;
      if (u.vl > 11'd1024)
        return STATUS_ILLEGAL;
      if (u.kind == 2'(KIND_VECTOR) && !u.rd1 && !u.rd2 && !u.wr)
        return STATUS_ILLEGAL;
      if (u.kind != 2'(KIND_VECTOR) && u.vs1 == u.vd)
        return STATUS_OVERLAP;
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Pseudo-random numbers
    // -------------------------------------------------------------------------

    static function void random_seed(int unsigned seed);
      random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
      if (random_state == 0)
        random_state = 32'h1;
      void'(random_word());
      void'(random_word());
    endfunction

    static function int unsigned random_word();
      int unsigned x;
      x = random_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state = x;
      return x;
    endfunction

    static function int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random_word() % int'(limit));
    endfunction

    static function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    static function bit random_chance(int percent);
      return random_below(100) < percent;
    endfunction

    static function logic [127:0] random_data();
      return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // -------------------------------------------------------------------------
    // Register layout
    // -------------------------------------------------------------------------
    static function int byte_index(int lane, int row, int position);
      return CHUNK_BYTES * (LANES * row + lane) + position;
    endfunction

    // -------------------------------------------------------------------------
    // Slide decomposition
    // -------------------------------------------------------------------------
    static function int slide_hops(bit down, int amount);
      int q;
      int r;
      int d;
      int hops;
      q = amount / CHUNK_BYTES;
      r = amount % CHUNK_BYTES;
      d = q % LANES;
      if (!down) begin
        hops = d;
        if (r != 0 && q <= 62 && ((d + 1) % LANES) > hops)
          hops = (d + 1) % LANES;
      end else begin
        hops = (LANES - d) % LANES;
        if (r != 0 && q <= 62 && ((7 - d) % LANES) > hops)
          hops = (7 - d) % LANES;
      end
      return hops;
    endfunction

    // Chunk that holds the slide's lowest destination byte
    static function int slide_first_chunk(bit down, int amount);
      return down ? 0 : amount / CHUNK_BYTES;
    endfunction

    // A slide-up row below byte s keeps its contents and gets no write
    static function bit slide_row_unchanged(bit down, int amount, int lane, int row);
      if (down)
        return 1'b0;
      return byte_index(lane, row, CHUNK_BYTES - 1) < amount;
    endfunction

    // -------------------------------------------------------------------------
    // Error report
    // -------------------------------------------------------------------------
    // ERR_INFO as loaded from a result word taken by a lane
    static function logic [31:0] err_info_value(int lane, logic [159:0] word);
      logic [31:0] value;
      value        = ERR_INFO_VALID;
      value[23:16] = word[159:152];
      value[14:12] = word[151:149];
      value[8:4]   = word[148:144];
      value[2:0]   = 3'(lane);
      return value;
    endfunction

    // -------------------------------------------------------------------------
    // Register state
    // -------------------------------------------------------------------------

    static function void model_reset();
      for (int v = 0; v < REGISTERS; v++)
        for (int i = 0; i < REG_BYTES; i++) begin
          regfile[v][i] = 8'h00;
          known[v][i]   = 1'b0;
        end
    endfunction

    static function void forget_register(int v);
      for (int i = 0; i < REG_BYTES; i++)
        known[v][i] = 1'b0;
    endfunction

    static function void apply_slide(bit down, int amount, int vs, int vd);
      byte unsigned source [REG_BYTES];
      bit           source_known [REG_BYTES];
      for (int i = 0; i < REG_BYTES; i++) begin
        source[i]       = regfile[vs][i];
        source_known[i] = known[vs][i];
      end
      for (int i = 0; i < REG_BYTES; i++) begin
        if (!down) begin
          if (i >= amount) begin
            regfile[vd][i] = source[i - amount];
            known[vd][i]   = source_known[i - amount];
          end
        end else begin
          if (i + amount < REG_BYTES) begin
            regfile[vd][i] = source[i + amount];
            known[vd][i]   = source_known[i + amount];
          end else begin
            regfile[vd][i] = 8'h00;
            known[vd][i]   = 1'b1;
          end
        end
      end
    endfunction

    static function void write_result(int v, int lane, int row, logic [127:0] data, logic [15:0] enables);
      for (int b = 0; b < CHUNK_BYTES; b++)
        if (enables[b]) begin
          regfile[v][byte_index(lane, row, b)] = data[8 * b +: 8];
          known[v][byte_index(lane, row, b)]   = 1'b1;
        end
    endfunction

    // Operand word of one row, with the bytes whose value the model knows
    static function void operand_word(int v, int lane, int row, int vl,
                                         output logic [127:0] data,
                                         output logic [15:0]  data_known,
                                         output logic [15:0]  valid);
      for (int b = 0; b < CHUNK_BYTES; b++) begin
        data[8 * b +: 8] = regfile[v][byte_index(lane, row, b)];
        data_known[b]    = known[v][byte_index(lane, row, b)];
        valid[b]         = byte_index(lane, row, b) < vl;
      end
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Package functions
  // -------------------------------------------------------------------------
  function automatic uop_t vector_uop(bit rd1, bit rd2, bit wr, int vd, int vs1, int vs2, int vl, int tag);
    return vsu_library::vector_uop(rd1, rd2, wr, vd, vs1, vs2, vl, tag);
  endfunction

  function automatic uop_t slide_uop(bit down, int amount, int vd, int vs1, int tag);
    return vsu_library::slide_uop(down, amount, vd, vs1, tag);
  endfunction

  function automatic int uop_error(uop_t u);
    return vsu_library::uop_error(u);
  endfunction

  function automatic void random_seed(int unsigned seed);
    vsu_library::random_seed(seed);
  endfunction

  function automatic int unsigned random_word();
    return vsu_library::random_word();
  endfunction

  function automatic int random_below(int limit);
    return vsu_library::random_below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return vsu_library::random_range(low, high);
  endfunction

  function automatic bit random_chance(int percent);
    return vsu_library::random_chance(percent);
  endfunction

  function automatic logic [127:0] random_data();
    return vsu_library::random_data();
  endfunction

  function automatic int byte_index(int lane, int row, int position);
    return vsu_library::byte_index(lane, row, position);
  endfunction

  function automatic int slide_hops(bit down, int amount);
    return vsu_library::slide_hops(down, amount);
  endfunction

  function automatic int slide_first_chunk(bit down, int amount);
    return vsu_library::slide_first_chunk(down, amount);
  endfunction

  function automatic bit slide_row_unchanged(bit down, int amount, int lane, int row);
    return vsu_library::slide_row_unchanged(down, amount, lane, row);
  endfunction

  function automatic logic [31:0] err_info_value(int lane, logic [159:0] word);
    return vsu_library::err_info_value(lane, word);
  endfunction

  function automatic void model_reset();
    vsu_library::model_reset();
  endfunction

  function automatic void forget_register(int v);
    vsu_library::forget_register(v);
  endfunction

  function automatic void apply_slide(bit down, int amount, int vs, int vd);
    vsu_library::apply_slide(down, amount, vs, vd);
  endfunction

  function automatic void write_result(int v, int lane, int row, logic [127:0] data, logic [15:0] enables);
    vsu_library::write_result(v, lane, row, data, enables);
  endfunction

  function automatic void operand_word(int v, int lane, int row, int vl,
                                       output logic [127:0] data,
                                       output logic [15:0]  data_known,
                                       output logic [15:0]  valid);
    vsu_library::operand_word(v, lane, row, vl, data, data_known, valid);
  endfunction

  // -------------------------------------------------------------------------
  // Micro-op record
  // -------------------------------------------------------------------------
  class vsu_op;
    int           id;
    uop_t         uop;
    int           error;
    bit           slide;
    bit           down;
    int           amount;
    int           hops;
    bit           writes;
    bit           write_only;
    int           vd;
    int           vs1;
    int           vs2;
    int           tag;
    int           accept_edge;
    bit           lost;

    // operand words, or the marker of a write-only op
    int           opnd_per_lane;
    int           opnd_seen [LANES];
    int           opnd_edge [LANES][2 * ROWS];

    // results
    bit           hold_results;
    int           results_pending;
    int           result_edge [LANES][ROWS];

    // credits and writes
    int           credits;
    bit           credited [ROWS];
    bit           closed;
    int           close_edge;
    int           row_writes [LANES][ROWS];
    int           row_write_edge [LANES][ROWS];
    int           writes_expected [LANES][ROWS];
    int           first_chunk_edge;
    int           first_write_edge;
    int           last_write_edge;

    // destination after this micro-op
    byte unsigned expect_bytes [REG_BYTES];
    bit           expect_known [REG_BYTES];

    function new(int id_value, uop_t u, int edge_value);
      id          = id_value;
      uop         = u;
      error       = uop_error(u);
      slide       = (u.kind == 2'(KIND_SLIDE_UP)) || (u.kind == 2'(KIND_SLIDE_DOWN));
      down        = (u.kind == 2'(KIND_SLIDE_DOWN));
      amount      = int'(u.amount);
      hops        = slide ? slide_hops(down, amount) : 0;
      vd          = int'(u.vd);
      vs1         = int'(u.vs1);
      vs2         = int'(u.vs2);
      tag         = int'(u.tag);
      accept_edge = edge_value;
      lost        = 1'b0;
      writes      = (error == 0) && (slide || u.wr);
      write_only  = (error == 0) && !slide && u.wr && !u.rd1 && !u.rd2;
      opnd_per_lane = 0;
      if (error == 0 && !slide)
        opnd_per_lane = write_only ? 1 : (u.rd1 ? ROWS : 0) + (u.rd2 ? ROWS : 0);
      for (int l = 0; l < LANES; l++) begin
        opnd_seen[l] = 0;
        for (int k = 0; k < 2 * ROWS; k++)
          opnd_edge[l][k] = -1;
        for (int r = 0; r < ROWS; r++)
          result_edge[l][r] = -1;
      end
      hold_results     = 1'b0;
      results_pending  = 0;
      credits          = 0;
      closed           = !writes;
      close_edge       = -1;
      first_chunk_edge = -1;
      first_write_edge = -1;
      last_write_edge  = -1;
      for (int r = 0; r < ROWS; r++) begin
        credited[r] = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          row_writes[l][r]      = 0;
          row_write_edge[l][r]  = -1;
          writes_expected[l][r] = 0;
        end
      end
    endfunction

    function bit reads_register(int v);
      if (error != 0)
        return 1'b0;
      if (slide)
        return vs1 == v;
      return (uop.rd1 && vs1 == v) || (uop.rd2 && vs2 == v);
    endfunction

    // Words that a lane must have sent before the result of a row
    function int words_before_result(int row);
      if (write_only)
        return 1;
      if (uop.rd1 && uop.rd2)
        return ROWS + row + 1;
      return row + 1;
    endfunction

    function bit marker_seen();
      for (int l = 0; l < LANES; l++)
        if (opnd_seen[l] < 1)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit reads_done();
      if (error != 0)
        return 1'b1;
      if (slide)
        return closed;
      for (int l = 0; l < LANES; l++)
        if (opnd_seen[l] < opnd_per_lane)
          return 1'b0;
      return 1'b1;
    endfunction

    function void snapshot_destination();
      for (int i = 0; i < REG_BYTES; i++) begin
        expect_bytes[i] = regfile[vd][i];
        expect_known[i] = known[vd][i];
      end
    endfunction
  endclass

endpackage
