// ===========================================================================
// lane_ctrl.sv : lane control, row schedules and bank arbitration
// ===========================================================================
module lane_ctrl (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            lane_id,

  // control from the spine
  input  logic                  ctl_slide_valid,
  input  logic                  ctl_slide_down,
  input  logic [1:0]            ctl_slide_sid,
  input  logic [9:0]            ctl_slide_amount,
  input  logic [2:0]            ctl_slide_h,
  input  logic [4:0]            ctl_slide_vs,
  input  logic [4:0]            ctl_slide_vd,
  input  logic                  ctl_read_valid,
  input  logic                  ctl_read_rd1,
  input  logic                  ctl_read_rd2,
  input  logic [4:0]            ctl_read_vs1,
  input  logic [4:0]            ctl_read_vs2,
  input  logic [10:0]           ctl_read_vl,

  // bank read ports
  output logic [1:0]            bank_rd_en,
  output logic [1:0][6:0]       bank_rd_addr,

  // bank write ports
  output logic [1:0]            bank_wr_en,
  output logic [1:0][6:0]       bank_wr_addr,
  output logic [1:0][127:0]     bank_wr_data,
  output logic [1:0][15:0]      bank_wr_byte_en,

  // read data stage
  output logic                  slide_read_valid,
  output logic                  slide_read_bank,
  output logic                  opnd_read_valid,
  output logic                  opnd_read_marker,
  output logic                  opnd_read_bank,
  output logic [2:0]            opnd_read_row,
  output logic [10:0]           opnd_read_vl,
  output logic [2:0]            lane_number,

  // rotate stage
  output logic                  rotate_valid,
  output logic [1:0]            rotate_sid,
  output logic [2:0]            rotate_row,
  output logic                  rotate_down,
  output logic [3:0]            rotate_amount,
  output logic                  rotate_part_b,
  output logic                  rotate_own_a,
  output logic                  rotate_own_b,
  output logic                  rotate_inject_a,
  output logic                  rotate_inject_b,
  output logic [2:0]            rotate_hop_flags,

  // hop flag tables of the next lane, by slide slot and source lane
  output logic [3:0][7:0]       next_take_a,
  output logic [3:0][7:0]       next_take_b,
  output logic [3:0][7:0]       next_end,

  // slide distances, for the ring checks
  output logic [3:0][2:0]       slide_hops,
  output logic [3:0][2:0]       slide_dist_a,
  output logic [3:0][2:0]       slide_dist_b,
  output logic [3:0]            slide_part_b,

  // write-combining buffer
  output logic                  wcb_start_valid,
  output logic [1:0]            wcb_start_sid,
  output logic                  wcb_start_bank,
  output logic [3:0]            wcb_start_vd_high,
  output logic                  wcb_start_down,
  output logic [15:0]           wcb_start_mask_a,
  output logic [7:0]            wcb_start_need_b,
  output logic                  wcb_release_valid,
  output logic [1:0]            wcb_release_sid,
  output logic [3:0][2:0]       wcb_offset_a,
  output logic [3:0][2:0]       wcb_offset_b,
  output logic [3:0][15:0]      wcb_part_a_mask,
  input  logic [1:0]            wcb_wr_valid,
  input  logic [1:0][2:0]       wcb_wr_row,
  input  logic [1:0][3:0]       wcb_wr_vd_high,
  input  logic [1:0][1:0]       wcb_wr_sid,
  input  logic [1:0][127:0]     wcb_wr_data,
  input  logic [1:0][15:0]      wcb_wr_byte_en,

  // operand credits
  input  logic                  opnd_credit_available,
  output logic                  opnd_credit_spend,

  // result head
  input  logic                  rslt_head_valid,
  input  logic [159:0]          rslt_head_data,
  output logic                  rslt_pop,

  // status, loaded into the status registers
  output logic [1:0]            status_wr_valid,
  output logic [1:0][4:0]       status_wr_reg,
  output logic [1:0][2:0]       status_wr_row,
  output logic [1:0][7:0]       status_wr_tag,
  output logic [1:0]            status_wr_slide,
  output logic                  status_read_done,
  output logic                  status_slide_done,
  output logic [1:0]            status_slide_done_sid
);

  // ===========================================================================
  // Lane control register
  // ===========================================================================
  logic        slide_valid_q;
  logic        slide_down_q;
  logic [1:0]  slide_sid_q;
  logic [9:0]  slide_amount_q;
  logic [2:0]  slide_h_q;
  logic [4:0]  slide_vs_q;
  logic [4:0]  slide_vd_q;
  logic        read_valid_q;
  logic        read_rd1_q;
  logic        read_rd2_q;
  logic [4:0]  read_vs1_q;
  logic [4:0]  read_vs2_q;
  logic [10:0] read_vl_q;
  logic [2:0]  lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slide_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      slide_valid_q <= ctl_slide_valid;
      read_valid_q  <= ctl_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    slide_down_q   <= ctl_slide_down;
    slide_sid_q    <= ctl_slide_sid;
    slide_amount_q <= ctl_slide_amount;
    slide_h_q      <= ctl_slide_h;
    slide_vs_q     <= ctl_slide_vs;
    slide_vd_q     <= ctl_slide_vd;
    read_rd1_q     <= ctl_read_rd1;
    read_rd2_q     <= ctl_read_rd2;
    read_vs1_q     <= ctl_read_vs1;
    read_vs2_q     <= ctl_read_vs2;
    read_vl_q      <= ctl_read_vl;
    lane_q         <= lane_id;
  end

  assign lane_number = lane_q;

  // ===========================================================================
  // Slide decode, slide cycle 0
  // ===========================================================================
  logic [5:0]  start_q;
  logic [3:0]  start_r;
  logic [2:0]  start_d;
  logic [2:0]  start_dist_a;
  logic [2:0]  start_dist_b;
  logic [2:0]  start_source_a;
  logic [2:0]  start_source_b;
  logic [15:0] start_mask_a;
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  start_sum_a;
  logic [6:0]  start_sum_b;
  logic [6:0]  start_low_sum;
  logic [6:0]  start_high_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  start_rows_low;
  logic [3:0]  start_rows_high;
  logic [2:0]  start_read_first;
  logic [3:0]  start_read_count;
  logic [3:0]  start_quiet_first;
  logic [3:0]  start_quiet_end;
  logic [5:0]  start_bound_source;
  logic [5:0]  start_bound_dest;
  logic [7:0]  start_need_b;
  logic [2:0]  start_next_lane;
  logic [2:0]  start_next_a;
  logic [2:0]  start_next_b;
  logic [2:0]  start_next_end;
  logic [7:0]  start_take_a;
  logic [7:0]  start_take_b;
  logic [7:0]  start_end;

  assign start_q = slide_amount_q[9:4];
  assign start_r = slide_amount_q[3:0];
  assign start_d = start_q[2:0];

  // lane distances of the two parts
  assign start_dist_a   = slide_down_q ? 3'd0 - start_d : start_d;
  assign start_dist_b   = slide_down_q ? 3'd7 - start_d : start_d + 3'd1;
  assign start_source_a = lane_q - start_dist_a;
  assign start_source_b = lane_q - start_dist_b;

  // destination row = source row + offset, from the source lane of each part
  assign start_sum_a = slide_down_q ? {4'd0, start_source_a} - {1'b0, start_q} : {4'd0, start_source_a} + {1'b0, start_q};
  assign start_sum_b = slide_down_q ? {4'd0, start_source_b} - {1'b0, start_q} - 7'd1 : {4'd0, start_source_b} + {1'b0, start_q} + 7'd1;

  assign start_mask_a = slide_down_q ? 16'hffff >> start_r : 16'hffff << start_r;

  // rows below the first chunk at or above q, and rows up to chunk 63 - q
  assign start_low_sum   = {1'b0, start_q} + 7'd7 - {4'd0, lane_q};
  assign start_high_sum  = 7'd71 - {1'b0, start_q} - {4'd0, lane_q};
  assign start_rows_low  = start_low_sum[6:3];
  assign start_rows_high = start_high_sum[6:3];

  // source rows read, and destination rows without source bytes
  assign start_read_first  = slide_down_q ? start_rows_low[2:0] : 3'd0;
  assign start_read_count  = slide_down_q ? 4'd8 - start_rows_low : start_rows_high;
  assign start_quiet_first = slide_down_q ? start_rows_high : 4'd0;
  assign start_quiet_end   = slide_down_q ? 4'd8 : start_rows_low;

  // chunks that take or give one part only
  assign start_bound_source = slide_down_q ? start_q : ~start_q;
  assign start_bound_dest   = slide_down_q ? ~start_q : start_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      start_need_b[j] = (start_r != 4'd0) & ({3'(j), lane_q} != start_bound_dest);
    end
  end

  // hop flags that the next lane gets, by source lane
  assign start_next_lane = lane_q + 3'd1;
  assign start_next_a    = start_next_lane - start_dist_a;
  assign start_next_b    = start_next_lane - start_dist_b;
  assign start_next_end  = start_next_lane - slide_h_q;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      start_take_a[l] = (start_dist_a != 3'd0) & (start_next_a == 3'(l));
      start_take_b[l] = (start_r != 4'd0) & (start_dist_b != 3'd0) & (start_next_b == 3'(l));
      start_end[l]    = (slide_h_q != 3'd0) & (start_next_end == 3'(l));
    end
  end

  // ===========================================================================
  // Slide slots
  // ===========================================================================
  logic [3:0]           slot_active;
  logic [3:0]           slot_down;
  logic [3:0][3:0]      slot_r;
  logic [3:0][2:0]      slot_h;
  logic [3:0][4:0]      slot_vs;
  logic [3:0][4:0]      slot_vd;
  logic [3:0][2:0]      slot_dist_a;
  logic [3:0][2:0]      slot_dist_b;
  logic [3:0][3:0]      slot_older;
  logic [3:0][5:0]      slot_bound;

  logic [3:0]           slot_read_active;
  logic [3:0][2:0]      slot_read_row;
  logic [3:0][3:0]      slot_read_left;
  logic [3:0]           slot_read_odd;
  logic [3:0][2:0]      slot_read_gap;
  logic [3:0]           slot_read_done;

  logic [3:0][3:0]      slot_quiet_row;
  logic [3:0][3:0]      slot_quiet_end;
  logic [3:0][3:0]      slot_quiet_wait;
  logic [3:0][3:0]      slot_reported;

  logic [3:0]           slot_start;
  logic [3:0]           slot_read_now;
  logic [3:0]           slot_quiet_event;
  logic [3:0]           slot_report;
  logic [3:0]           slot_finished;
  logic [3:0]           slot_release;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_start[s]    = slide_valid_q & (slide_sid_q == 2'(s));
      slot_read_now[s] = slot_read_active[s] & (slot_read_gap[s] == 3'd0);
      slot_finished[s] = slot_active[s] & slot_read_done[s] & (slot_reported[s] == 4'd8);
    end
  end

  // parameters kept for the life of the slide
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (slot_start[s]) begin
        slot_down[s]         <= slide_down_q;
        slot_r[s]            <= start_r;
        slot_h[s]            <= slide_h_q;
        slot_vs[s]           <= slide_vs_q;
        slot_vd[s]           <= slide_vd_q;
        slot_dist_a[s]       <= start_dist_a;
        slot_dist_b[s]       <= start_dist_b;
        wcb_offset_a[s]      <= start_sum_a[5:3];
        wcb_offset_b[s]      <= start_sum_b[5:3];
        next_take_a[s]       <= start_take_a;
        next_take_b[s]       <= start_take_b;
        next_end[s]          <= start_end;
        slot_bound[s]        <= start_bound_source;
        wcb_part_a_mask[s]   <= start_mask_a;
        slot_quiet_end[s]    <= start_quiet_end;
      end
    end
  end

  // ===========================================================================
  // Slide read schedule
  // ===========================================================================
  // The first read goes out from the control register and the slot takes
  // the rest: every cycle for h up to 2, else in pairs h cycles apart.
  logic       first_read;
  logic       slide_read;
  logic [1:0] slide_read_sid;
  logic [2:0] slide_read_row;
  logic [4:0] slide_read_vs;

  assign first_read = slide_valid_q & (start_read_count != 4'd0);

  always_comb begin
    slide_read     = first_read;
    slide_read_sid = slide_sid_q;
    slide_read_row = start_read_first;
    slide_read_vs  = slide_vs_q;
    for (int s = 0; s < 4; s++) begin
      if (slot_read_now[s]) begin
        slide_read     = 1'b1;
        slide_read_sid = 2'(s);
        slide_read_row = slot_read_row[s];
        slide_read_vs  = slot_vs[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read_active <= '0;
      slot_read_done   <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_start[s]) begin
          slot_read_active[s] <= start_read_count > 4'd1;
          slot_read_done[s]   <= start_read_count <= 4'd1;
          slot_read_row[s]    <= start_read_first + 3'd1;
          slot_read_left[s]   <= start_read_count - 4'd1;
          slot_read_odd[s]    <= 1'b1;
          slot_read_gap[s]    <= 3'd0;
        end else if (slot_read_now[s]) begin
          slot_read_row[s]  <= slot_read_row[s] + 3'd1;
          slot_read_left[s] <= slot_read_left[s] - 4'd1;
          slot_read_odd[s]  <= ~slot_read_odd[s];
          if (slot_read_left[s] == 4'd1) begin
            slot_read_active[s] <= 1'b0;
            slot_read_done[s]   <= 1'b1;
          end
          if (slot_read_odd[s] && slot_h[s] > 3'd2)
            slot_read_gap[s] <= slot_h[s] - 3'd2;
        end else if (slot_read_gap[s] != 3'd0) begin
          slot_read_gap[s] <= slot_read_gap[s] - 3'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Operand read queue
  // ===========================================================================
  logic [3:0]        queue_rd1;
  logic [3:0]        queue_rd2;
  logic [3:0][4:0]   queue_vs1;
  logic [3:0][4:0]   queue_vs2;
  logic [3:0][10:0]  queue_vl;
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic [2:0]        queue_count;
  logic              head_vs1_done;
  logic [2:0]        head_row;

  logic              head_valid;
  logic              head_marker;
  logic              head_on_vs1;
  logic              head_last;
  logic [4:0]        head_reg;
  logic              opnd_issue;
  logic              opnd_bank_read;
  logic              queue_push;
  logic              queue_pop;
  logic              read_done_next;
  logic              read_done_q;

  assign head_valid  = queue_count != 3'd0;
  assign head_marker = ~queue_rd1[queue_head] & ~queue_rd2[queue_head];
  assign head_on_vs1 = queue_rd1[queue_head] & ~head_vs1_done;
  assign head_last   = head_marker | ((head_row == 3'd7) & ~(head_on_vs1 & queue_rd2[queue_head]));
  assign head_reg    = head_on_vs1 ? queue_vs1[queue_head] : queue_vs2[queue_head];

  // An op without reads sends one marker word, which spends a credit like an
  // operand word but reads no bank. Slide reads take the bank first.
  assign opnd_issue        = head_valid & opnd_credit_available & (head_marker | ~(slide_read & (slide_read_vs[0] == head_reg[0])));
  assign opnd_bank_read    = opnd_issue & ~head_marker;
  assign opnd_credit_spend = opnd_issue;

  assign queue_push     = read_valid_q;
  assign queue_pop      = opnd_issue & head_last;
  assign read_done_next = queue_pop;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_rd1[queue_tail] <= read_rd1_q;
      queue_rd2[queue_tail] <= read_rd2_q;
      queue_vs1[queue_tail] <= read_vs1_q;
      queue_vs2[queue_tail] <= read_vs2_q;
      queue_vl[queue_tail]  <= read_vl_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head    <= 2'd0;
      queue_tail    <= 2'd0;
      queue_count   <= 3'd0;
      head_vs1_done <= 1'b0;
      head_row      <= 3'd0;
      read_done_q   <= 1'b0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_pop) begin
        head_vs1_done <= 1'b0;
        head_row      <= 3'd0;
      end else if (opnd_issue) begin
        head_row <= head_row + 3'd1;
        if (head_row == 3'd7)
          head_vs1_done <= 1'b1;
      end
      read_done_q <= read_done_next;
    end
  end

  // ===========================================================================
  // Bank read ports
  // ===========================================================================
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (slide_read && slide_read_vs[0] == 1'(b)) begin
        bank_rd_en[b]   = 1'b1;
        bank_rd_addr[b] = {slide_read_vs[4:1], slide_read_row};
      end else begin
        bank_rd_en[b]   = opnd_bank_read & (head_reg[0] == 1'(b));
        bank_rd_addr[b] = {head_reg[4:1], head_row};
      end
    end
  end

  // ===========================================================================
  // Read pipeline: issue, data register, rotate
  // ===========================================================================
  logic        slide_issue_q;
  logic [1:0]  slide_issue_sid_q;
  logic [2:0]  slide_issue_row_q;
  logic        slide_issue_bank_q;
  logic        opnd_issue_q;
  logic        opnd_issue_marker_q;
  logic        opnd_issue_bank_q;
  logic [2:0]  opnd_issue_row_q;
  logic [10:0] opnd_issue_vl_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slide_issue_q <= 1'b0;
      opnd_issue_q  <= 1'b0;
    end else begin
      slide_issue_q <= slide_read;
      opnd_issue_q  <= opnd_issue;
    end
  end

  always_ff @(posedge clk) begin
    slide_issue_sid_q   <= slide_read_sid;
    slide_issue_row_q   <= slide_read_row;
    slide_issue_bank_q  <= slide_read_vs[0];
    opnd_issue_marker_q <= head_marker;
    opnd_issue_bank_q   <= head_reg[0];
    opnd_issue_row_q    <= head_row;
    opnd_issue_vl_q     <= queue_vl[queue_head];
  end

  assign slide_read_valid = slide_issue_q;
  assign slide_read_bank  = slide_issue_bank_q;
  assign opnd_read_valid  = opnd_issue_q;
  assign opnd_read_marker = opnd_issue_marker_q;
  assign opnd_read_bank   = opnd_issue_bank_q;
  assign opnd_read_row    = opnd_issue_row_q;
  assign opnd_read_vl     = opnd_issue_vl_q;

  // Parts of the row, known before its data arrive, and the hop flags that
  // the next lane gets with the injected word. Part B's flag is set even for
  // the boundary chunk, whose word carries no part B bytes.
  logic       issue_part_b;
  logic [1:0] issue_sid;

  assign issue_sid    = slide_issue_sid_q;
  assign issue_part_b = (slot_r[issue_sid] != 4'd0) & ({slide_issue_row_q, lane_q} != slot_bound[issue_sid]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      rotate_valid <= 1'b0;
    else
      rotate_valid <= slide_issue_q;
  end

  always_ff @(posedge clk) begin
    rotate_sid          <= issue_sid;
    rotate_row          <= slide_issue_row_q;
    rotate_down         <= slot_down[issue_sid];
    rotate_amount       <= slot_r[issue_sid];
    rotate_part_b       <= issue_part_b;
    rotate_own_a        <= slot_dist_a[issue_sid] == 3'd0;
    rotate_own_b        <= issue_part_b & (slot_dist_b[issue_sid] == 3'd0);
    rotate_inject_a     <= slot_dist_a[issue_sid] != 3'd0;
    rotate_inject_b     <= issue_part_b & (slot_dist_b[issue_sid] != 3'd0);
    rotate_hop_flags[0] <= slot_dist_a[issue_sid] == 3'd1;
    rotate_hop_flags[1] <= (slot_r[issue_sid] != 4'd0) & (slot_dist_b[issue_sid] == 3'd1);
    rotate_hop_flags[2] <= slot_h[issue_sid] == 3'd1;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slide_hops[s]   = slot_h[s];
      slide_dist_a[s] = slot_dist_a[s];
      slide_dist_b[s] = slot_dist_b[s];
      slide_part_b[s] = slot_r[s] != 4'd0;
    end
  end

  // ===========================================================================
  // Write-combining buffer slide start and release
  // ===========================================================================
  logic [1:0] release_sid;

  always_comb begin
    slot_release = '0;
    release_sid  = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_finished[s]) begin
        slot_release    = '0;
        slot_release[s] = 1'b1;
        release_sid     = 2'(s);
      end
    end
  end

  assign wcb_start_valid   = slide_valid_q;
  assign wcb_start_sid     = slide_sid_q;
  assign wcb_start_bank    = slide_vd_q[0];
  assign wcb_start_vd_high = slide_vd_q[4:1];
  assign wcb_start_down    = slide_down_q;
  assign wcb_start_mask_a  = start_mask_a;
  assign wcb_start_need_b  = start_need_b;
  assign wcb_release_valid = |slot_release;
  assign wcb_release_sid   = release_sid;

  // ===========================================================================
  // Rows without source bytes
  // ===========================================================================
  // Zero rows of a slide down are written, unchanged rows of a slide up are
  // only reported. Both start at slide edge h + 4 and yield to WCB writes.
  logic [3:0]      quiet_ready;
  logic [1:0][3:0] quiet_grant;
  logic [1:0]      quiet_any;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      quiet_ready[s] = slot_active[s] & (slot_quiet_row[s] < slot_quiet_end[s]) & (slot_quiet_wait[s] == 4'd0);
    end
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 4; s++) begin
        quiet_grant[b][s] = quiet_ready[s] & (slot_vd[s][0] == 1'(b)) & ~wcb_wr_valid[b];
        for (int o = 0; o < 4; o++) begin
          if (quiet_ready[o] && slot_vd[o][0] == 1'(b) && slot_older[o][s])
            quiet_grant[b][s] = 1'b0;
        end
      end
      quiet_any[b] = |quiet_grant[b];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_quiet_event[s] = quiet_grant[0][s] | quiet_grant[1][s];
    end
  end

  // ===========================================================================
  // Bank write ports: WCB rows, then quiet rows, then results
  // ===========================================================================
  logic [4:0]   result_reg;
  logic [2:0]   result_row;
  logic [7:0]   result_tag;
  logic [1:0]   result_grant;

  assign result_reg = rslt_head_data[148:144];
  assign result_row = rslt_head_data[151:149];
  assign result_tag = rslt_head_data[159:152];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      result_grant[b] = rslt_head_valid & (result_reg[0] == 1'(b)) & ~wcb_wr_valid[b] & ~quiet_any[b];
    end
  end

  assign rslt_pop = |result_grant;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [4:0] quiet_vd;
      logic [2:0] quiet_row;
      logic       quiet_down;
      quiet_vd   = '0;
      quiet_row  = '0;
      quiet_down = 1'b0;
      for (int s = 0; s < 4; s++) begin
        quiet_vd   = quiet_vd | ({5{quiet_grant[b][s]}} & slot_vd[s]);
        quiet_row  = quiet_row | ({3{quiet_grant[b][s]}} & slot_quiet_row[s][2:0]);
        quiet_down = quiet_down | (quiet_grant[b][s] & slot_down[s]);
      end

      if (wcb_wr_valid[b]) begin
        bank_wr_en[b]      = 1'b1;
        bank_wr_addr[b]    = {wcb_wr_vd_high[b], wcb_wr_row[b]};
        bank_wr_data[b]    = wcb_wr_data[b];
        bank_wr_byte_en[b] = wcb_wr_byte_en[b];
        status_wr_reg[b]   = {wcb_wr_vd_high[b], 1'(b)};
        status_wr_row[b]   = wcb_wr_row[b];
        status_wr_tag[b]   = 8'd0;
        status_wr_slide[b] = 1'b1;
      end else if (quiet_any[b]) begin
        bank_wr_en[b]      = quiet_down;
        bank_wr_addr[b]    = {quiet_vd[4:1], quiet_row};
        bank_wr_data[b]    = '0;
        bank_wr_byte_en[b] = 16'hffff;
        status_wr_reg[b]   = quiet_vd;
        status_wr_row[b]   = quiet_row;
        status_wr_tag[b]   = 8'd0;
        status_wr_slide[b] = 1'b1;
      end else begin
        bank_wr_en[b]      = result_grant[b];
        bank_wr_addr[b]    = {result_reg[4:1], result_row};
        bank_wr_data[b]    = rslt_head_data[127:0];
        bank_wr_byte_en[b] = rslt_head_data[143:128];
        status_wr_reg[b]   = result_reg;
        status_wr_row[b]   = result_row;
        status_wr_tag[b]   = result_tag;
        status_wr_slide[b] = 1'b0;
      end
      status_wr_valid[b] = wcb_wr_valid[b] | quiet_any[b] | result_grant[b];
    end
  end

  // ===========================================================================
  // Slide progress and completion
  // ===========================================================================
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_report[s] = slot_quiet_event[s];
      for (int b = 0; b < 2; b++) begin
        if (wcb_wr_valid[b] && wcb_wr_sid[b] == 2'(s))
          slot_report[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_older  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_start[s]) begin
          slot_active[s] <= 1'b1;
          for (int o = 0; o < 4; o++) begin
            slot_older[o][s] <= slot_active[o] & ~slot_release[o];
            slot_older[s][o] <= 1'b0;
          end
        end else if (slot_release[s]) begin
          slot_active[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (slot_start[s]) begin
        slot_quiet_row[s]  <= start_quiet_first;
        slot_quiet_wait[s] <= {1'b0, slide_h_q} + 4'd2;
        slot_reported[s]   <= 4'd0;
      end else begin
        if (slot_quiet_event[s])
          slot_quiet_row[s] <= slot_quiet_row[s] + 4'd1;
        if (slot_quiet_wait[s] != 4'd0)
          slot_quiet_wait[s] <= slot_quiet_wait[s] - 4'd1;
        if (slot_report[s])
          slot_reported[s] <= slot_reported[s] + 4'd1;
      end
    end
  end

  assign status_read_done      = read_done_q;
  assign status_slide_done     = |slot_release;
  assign status_slide_done_sid = release_sid;

  // ===========================================================================
  // Checks
  // ===========================================================================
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
      assert ($countones({first_read, slot_read_now}) <= 1)
        else $error("lane_ctrl: two slide reads in one cycle");
      assert (!(slide_valid_q && slot_active[slide_sid_q]))
        else $error("lane_ctrl: slide slot %0d started while active", slide_sid_q);
      assert (!(queue_push && queue_count == 3'd4 && !queue_pop))
        else $error("lane_ctrl: operand read queue overflow");
      for (int s = 0; s < 4; s++) begin
        assert (!(slot_report[s] && !slot_active[s]))
          else $error("lane_ctrl: row reported for idle slide slot %0d", s);
      end
    end
  end

endmodule
