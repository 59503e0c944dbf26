// ===========================================================================
// wcb.sv : write-combining buffer for slide destination rows
// ===========================================================================
module wcb #(
  parameter int DEPTH = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // slide start and release
  input  logic                  start_valid,
  input  logic [1:0]            start_sid,
  input  logic                  start_bank,
  input  logic [3:0]            start_vd_high,
  input  logic                  start_down,
  input  logic [15:0]           start_mask_a,
  input  logic [7:0]            start_need_b,
  input  logic                  release_valid,
  input  logic [1:0]            release_sid,

  // source row to destination row offsets, per slide slot
  input  logic [3:0][2:0]       offset_a,
  input  logic [3:0][2:0]       offset_b,
  input  logic [3:0][15:0]      part_a_mask,

  // part deliveries: two ring slots and the own lane, bytes not yet masked
  input  logic [2:0]            del_valid,
  input  logic [2:0]            del_part_b,
  input  logic [2:0][1:0]       del_sid,
  input  logic [2:0][2:0]       del_row,
  input  logic [2:0][15:0]      del_bytes,
  input  logic [2:0][127:0]     del_data,

  // row writes, one request per bank
  output logic [1:0]            wr_valid,
  output logic [1:0][2:0]       wr_row,
  output logic [1:0][3:0]       wr_vd_high,
  output logic [1:0][1:0]       wr_sid,
  output logic [1:0][127:0]     wr_data,
  output logic [1:0][15:0]      wr_byte_en
);

  // A slide takes a group of four entries at its start, and a destination
  // row takes the entry of its group at index row mod 4 on its first part.
  // The ring schedule never holds two rows of one slide with equal row mod 4
  // open in a lane, and the lookup needs no search on the ring input path.
  localparam int GROUPS  = DEPTH / 4;
  localparam int ENTRIES = GROUPS * 4;

  // ---------------------------------------------------------------------------
  // Group state
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0]                  group_active;
  logic [GROUPS-1:0][1:0]             group_sid;
  logic [GROUPS-1:0]                  group_bank;
  logic [GROUPS-1:0][3:0]             group_vd_high;
  logic [GROUPS-1:0]                  group_down;
  logic [GROUPS-1:0][15:0]            group_mask_a;
  logic [GROUPS-1:0][7:0]             group_need_b;
  logic [GROUPS-1:0][GROUPS-1:0]      group_older;
  logic [3:0][GROUPS-1:0]             sid_group;

  logic [GROUPS-1:0]                  group_free;
  logic [GROUPS-1:0]                  group_take;
  logic [GROUPS-1:0]                  group_release;

  // first free group
  always_comb begin
    group_take = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = ~group_active[g];
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (start_valid && group_free[g]) begin
        group_take    = '0;
        group_take[g] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_release[g] = release_valid & group_active[g] & (group_sid[g] == release_sid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_active <= '0;
      group_older  <= '0;
      sid_group    <= '0;
    end else begin
      if (release_valid)
        sid_group[release_sid] <= '0;
      if (start_valid)
        sid_group[start_sid] <= group_take;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_take[g]) begin
          group_active[g] <= 1'b1;
          for (int o = 0; o < GROUPS; o++) begin
            group_older[o][g] <= group_active[o] & ~group_release[o];
            group_older[g][o] <= 1'b0;
          end
        end else if (group_release[g]) begin
          group_active[g] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (group_take[g]) begin
        group_sid[g]     <= start_sid;
        group_bank[g]    <= start_bank;
        group_vd_high[g] <= start_vd_high;
        group_down[g]    <= start_down;
        group_mask_a[g]  <= start_mask_a;
        group_need_b[g]  <= start_need_b;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Landing register
  // ---------------------------------------------------------------------------
  // Parts are merged one cycle after they arrive, so the ring input sees only
  // the landing register's enable and no lookup.
  logic [2:0]           land_valid;
  logic [2:0]           land_part_b;
  logic [2:0][1:0]      land_sid;
  logic [2:0][2:0]      land_row;
  logic [2:0][15:0]     land_be;
  logic [2:0][127:0]    land_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      land_valid <= '0;
    else
      land_valid <= del_valid;
  end

  always_ff @(posedge clk) begin
    land_part_b <= del_part_b;
    land_sid    <= del_sid;
    land_row    <= del_row;
  end

  for (genvar i = 0; i < 3; i++) begin : gen_land
    logic         land_clk;
    logic [15:0]  be_q;
    logic [127:0] data_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (del_valid[i]),
      .scan_en (scan_en),
      .gclk    (land_clk)
    );

    always_ff @(posedge land_clk) begin
      be_q   <= del_bytes[i];
      data_q <= del_data[i];
    end

    assign land_be[i]   = be_q;
    assign land_data[i] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0]          entry_got_a;
  logic [ENTRIES-1:0]          entry_got_b;
  logic [ENTRIES-1:0]          entry_row_high;
  logic [ENTRIES-1:0][127:0]   entry_data;

  logic [2:0][2:0]             del_dest_row;
  logic [2:0][GROUPS-1:0]      del_group;
  logic [2:0][15:0]            del_part_mask;
  logic [2:0][15:0]            del_part_bytes;
  logic [2:0]                  del_exists;
  logic [2:0][ENTRIES-1:0]     del_hit;
  logic [ENTRIES-1:0]          entry_load;
  logic [ENTRIES-1:0]          entry_keep;
  logic [ENTRIES-1:0]          entry_written;
  logic [ENTRIES-1:0][127:0]   entry_next_data;
  logic [ENTRIES-1:0]          entry_next_row_high;
  logic [ENTRIES-1:0]          entry_load_a;
  logic [ENTRIES-1:0]          entry_load_b;

  // Bytes of the landed part and its destination entry. Part B of the source
  // boundary chunk has a flag but no bytes, and is dropped here.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      del_dest_row[i]   = land_row[i] + (land_part_b[i] ? offset_b[land_sid[i]] : offset_a[land_sid[i]]);
      del_group[i]      = sid_group[land_sid[i]];
      del_part_mask[i]  = land_part_b[i] ? ~part_a_mask[land_sid[i]] : part_a_mask[land_sid[i]];
      del_part_bytes[i] = land_be[i] & del_part_mask[i];
      del_exists[i]     = land_valid[i] & (del_part_bytes[i] != 16'h0000);
      for (int e = 0; e < ENTRIES; e++) begin
        del_hit[i][e] = del_exists[i] & del_group[i][e / 4] & (del_dest_row[i][1:0] == 2'(e % 4));
      end
    end
  end

  // next entry contents
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_keep[e]          = entry_valid[e] & ~entry_written[e];
      entry_load[e]          = del_hit[0][e] | del_hit[1][e] | del_hit[2][e];
      entry_load_a[e]        = (del_hit[0][e] & ~land_part_b[0]) | (del_hit[1][e] & ~land_part_b[1]) | (del_hit[2][e] & ~land_part_b[2]);
      entry_load_b[e]        = (del_hit[0][e] & land_part_b[0]) | (del_hit[1][e] & land_part_b[1]) | (del_hit[2][e] & land_part_b[2]);
      entry_next_row_high[e] = entry_row_high[e];
      for (int i = 2; i >= 0; i--) begin
        if (del_hit[i][e])
          entry_next_row_high[e] = del_dest_row[i][2];
      end
      for (int b = 0; b < 16; b++) begin
        if (del_hit[0][e] && del_part_bytes[0][b])
          entry_next_data[e][8 * b +: 8] = land_data[0][8 * b +: 8];
        else if (del_hit[1][e] && del_part_bytes[1][b])
          entry_next_data[e][8 * b +: 8] = land_data[1][8 * b +: 8];
        else if (del_hit[2][e] && del_part_bytes[2][b])
          entry_next_data[e][8 * b +: 8] = land_data[2][8 * b +: 8];
        else if (entry_keep[e])
          entry_next_data[e][8 * b +: 8] = entry_data[e][8 * b +: 8];
        else
          entry_next_data[e][8 * b +: 8] = 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_got_a <= '0;
      entry_got_b <= '0;
    end else begin
      entry_valid <= entry_keep | entry_load;
      entry_got_a <= (entry_got_a & entry_keep) | entry_load_a;
      entry_got_b <= (entry_got_b & entry_keep) | entry_load_b;
    end
  end

  always_ff @(posedge clk) begin
    entry_row_high <= entry_next_row_high;
  end

  // data registers, clocked only when a part arrives
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] data_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= entry_next_data[e];
    end

    assign entry_data[e] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Row write selection: oldest slide first, then lowest row
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]             entry_complete;
  logic [ENTRIES-1:0][15:0]       entry_byte_en;
  logic [1:0][ENTRIES-1:0]        candidate;
  logic [1:0][ENTRIES-1:0]        in_group_first;
  logic [1:0][GROUPS-1:0]         group_has;
  logic [1:0][GROUPS-1:0]         group_first;
  logic [1:0][ENTRIES-1:0]        select;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic need_b;
      need_b            = group_need_b[e / 4][{entry_row_high[e], 2'(e % 4)}];
      entry_complete[e] = entry_valid[e] & entry_got_a[e] & (entry_got_b[e] | ~need_b);
      if (group_down[e / 4])
        entry_byte_en[e] = 16'hffff;
      else
        entry_byte_en[e] = ({16{entry_got_a[e]}} & group_mask_a[e / 4]) | ({16{entry_got_b[e]}} & ~group_mask_a[e / 4]);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        candidate[b][e] = entry_complete[e] & (group_bank[e / 4] == 1'(b));
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_has[b][g] = |candidate[b][4 * g +: 4];
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_first[b][g] = group_has[b][g];
        for (int o = 0; o < GROUPS; o++) begin
          if (group_has[b][o] && group_older[o][g])
            group_first[b][g] = 1'b0;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        in_group_first[b][e] = candidate[b][e];
        for (int f = 4 * (e / 4); f < 4 * (e / 4) + 4; f++) begin
          if (candidate[b][f] && ({entry_row_high[f], 2'(f % 4)} < {entry_row_high[e], 2'(e % 4)}))
            in_group_first[b][e] = 1'b0;
        end
        select[b][e] = in_group_first[b][e] & group_first[b][e / 4];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_written[e] = select[0][e] | select[1][e];
    end
  end

  // write word of each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wr_valid[b]   = |group_has[b];
      wr_row[b]     = '0;
      wr_vd_high[b] = '0;
      wr_sid[b]     = '0;
      wr_data[b]    = '0;
      wr_byte_en[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        wr_row[b]     = wr_row[b] | ({3{select[b][e]}} & {entry_row_high[e], 2'(e % 4)});
        wr_data[b]    = wr_data[b] | ({128{select[b][e]}} & entry_data[e]);
        wr_byte_en[b] = wr_byte_en[b] | ({16{select[b][e]}} & entry_byte_en[e]);
      end
      for (int g = 0; g < GROUPS; g++) begin
        wr_vd_high[b] = wr_vd_high[b] | ({4{group_first[b][g]}} & group_vd_high[g]);
        wr_sid[b]     = wr_sid[b] | ({2{group_first[b][g]}} & group_sid[g]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int occupancy;
  int slide_entries [4];

  always_comb begin
    occupancy = 0;
    for (int s = 0; s < 4; s++) begin
      slide_entries[s] = 0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e]) begin
        occupancy = occupancy + 1;
        slide_entries[group_sid[e / 4]] = slide_entries[group_sid[e / 4]] + 1;
      end
    end
  end

  // Armed by a low reset once the five flops of the reset pipeline have
  // flushed their power-up values. Before that a random low is no reset of
  // the other lanes and the spine.
  // verilator lint_off PROCASSINIT
  logic [2:0] power_up_edges = '0;
  logic       reset_seen     = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    power_up_edges <= power_up_edges + 3'(power_up_edges != 3'd5);
    reset_seen     <= reset_seen | (~rst_n & (power_up_edges == 3'd5));
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (occupancy <= DEPTH)
        else $error("wcb: occupancy %0d over the depth", occupancy);
      for (int s = 0; s < 4; s++) begin
        assert (slide_entries[s] <= 4)
          else $error("wcb: slide %0d holds %0d entries", s, slide_entries[s]);
      end
      assert (!start_valid || (group_free != '0))
        else $error("wcb: slide started without four free entries");
      for (int i = 0; i < 3; i++) begin
        assert (!del_exists[i] || (del_group[i] != '0))
          else $error("wcb: part delivered for a slide without entries");
      end
      for (int e = 0; e < ENTRIES; e++) begin
        for (int i = 0; i < 3; i++) begin
          assert (!(del_hit[i][e] && entry_keep[e] && (del_dest_row[i][2] != entry_row_high[e])))
            else $error("wcb: entry %0d holds another row of the slide", e);
          assert (!(del_hit[i][e] && entry_keep[e] && (land_part_b[i] ? entry_got_b[e] : entry_got_a[e])))
            else $error("wcb: entry %0d got a part twice", e);
        end
      end
    end
  end

endmodule
