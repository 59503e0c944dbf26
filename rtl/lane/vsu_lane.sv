// ===========================================================================
// vsu_lane.sv : lane partition of the vector register file
// ===========================================================================
module vsu_lane #(
  parameter int WCB_DEPTH = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    lane_id,

  // arithmetic partition
  output logic          opnd_valid,
  output logic [143:0]  opnd_data,
  input  logic          opnd_credit,
  input  logic          rslt_valid,
  output logic          rslt_ready,
  input  logic [159:0]  rslt_data,

  // ring
  input  logic [1:0]    ring_in_valid,
  input  logic [255:0]  ring_in_data,
  input  logic [31:0]   ring_in_be,
  input  logic [21:0]   ring_in_tag,
  output logic [1:0]    ring_out_valid,
  output logic [255:0]  ring_out_data,
  output logic [31:0]   ring_out_be,
  output logic [21:0]   ring_out_tag,

  // control from the spine
  input  logic          ctl_slide_valid,
  input  logic          ctl_slide_down,
  input  logic [1:0]    ctl_slide_sid,
  input  logic [9:0]    ctl_slide_amount,
  input  logic [2:0]    ctl_slide_h,
  input  logic [4:0]    ctl_slide_vs,
  input  logic [4:0]    ctl_slide_vd,
  input  logic          ctl_read_valid,
  input  logic          ctl_read_rd1,
  input  logic          ctl_read_rd2,
  input  logic [4:0]    ctl_read_vs1,
  input  logic [4:0]    ctl_read_vs2,
  input  logic [10:0]   ctl_read_vl,

  // status to the spine
  output logic [1:0]    sts_wr_valid,
  output logic [9:0]    sts_wr_reg,
  output logic [5:0]    sts_wr_row,
  output logic [15:0]   sts_wr_tag,
  output logic [1:0]    sts_wr_slide,
  output logic          sts_read_done,
  output logic          sts_slide_done,
  output logic [1:0]    sts_slide_done_sid,

  // scan
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]    scan_out
);

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // A slide reserves four entries, so depths that are not a multiple of
  // four leave the remainder unbuilt
  if (WCB_DEPTH < 4 || WCB_DEPTH > 12) begin : gen_depth_check
    $error("vsu_lane: WCB_DEPTH %0d outside 4 to 12", WCB_DEPTH);
  end

  // ---------------------------------------------------------------------------
  // Lane reset register
  // ---------------------------------------------------------------------------
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Internal buses
  // ---------------------------------------------------------------------------
  logic [1:0]            bank_rd_en;
  logic [1:0][6:0]       bank_rd_addr;
  logic [1:0][127:0]     bank_rd_data;
  logic [1:0]            bank_wr_en;
  logic [1:0][6:0]       bank_wr_addr;
  logic [1:0][127:0]     bank_wr_data;
  logic [1:0][15:0]      bank_wr_byte_en;

  logic                  slide_read_valid;
  logic                  slide_read_bank;
  logic                  opnd_read_valid;
  logic                  opnd_read_marker;
  logic                  opnd_read_bank;
  logic [2:0]            opnd_read_row;
  logic [10:0]           opnd_read_vl;
  logic [2:0]            lane_number;
  logic [127:0]          slide_row_data;
  logic                  opnd_word_valid;
  logic [143:0]          opnd_word_data;

  logic                  rotate_valid;
  logic [1:0]            rotate_sid;
  logic [2:0]            rotate_row;
  logic                  rotate_down;
  logic [3:0]            rotate_amount;
  logic                  rotate_part_b;
  logic                  rotate_own_a;
  logic                  rotate_own_b;
  logic                  rotate_inject_a;
  logic                  rotate_inject_b;
  logic [2:0]            rotate_hop_flags;
  logic [127:0]          word_data;
  logic [15:0]           part_a_bytes;
  logic [15:0]           part_b_bytes;

  logic [3:0][7:0]       next_take_a;
  logic [3:0][7:0]       next_take_b;
  logic [3:0][7:0]       next_end;
  logic [3:0][2:0]       slide_hops;
  logic [3:0][2:0]       slide_dist_a;
  logic [3:0][2:0]       slide_dist_b;
  logic [3:0]            slide_part_b;
  logic                  inject_valid;
  logic [15:0]           inject_be;
  logic [10:0]           inject_tag;
  logic [1:0]            take_valid;
  logic [1:0]            take_part_b;
  logic [1:0][1:0]       take_sid;
  logic [1:0][2:0]       take_row;
  logic [1:0][15:0]      take_bytes;
  logic [1:0][127:0]     take_data;

  logic                  wcb_start_valid;
  logic [1:0]            wcb_start_sid;
  logic                  wcb_start_bank;
  logic [3:0]            wcb_start_vd_high;
  logic                  wcb_start_down;
  logic [15:0]           wcb_start_mask_a;
  logic [7:0]            wcb_start_need_b;
  logic                  wcb_release_valid;
  logic [1:0]            wcb_release_sid;
  logic [3:0][2:0]       wcb_offset_a;
  logic [3:0][2:0]       wcb_offset_b;
  logic [3:0][15:0]      wcb_part_a_mask;
  logic [2:0]            del_valid;
  logic [2:0]            del_part_b;
  logic [2:0][1:0]       del_sid;
  logic [2:0][2:0]       del_row;
  logic [2:0][15:0]      del_bytes;
  logic [2:0][127:0]     del_data;
  logic [1:0]            wcb_wr_valid;
  logic [1:0][2:0]       wcb_wr_row;
  logic [1:0][3:0]       wcb_wr_vd_high;
  logic [1:0][1:0]       wcb_wr_sid;
  logic [1:0][127:0]     wcb_wr_data;
  logic [1:0][15:0]      wcb_wr_byte_en;

  logic                  opnd_credit_available;
  logic                  opnd_credit_spend;
  logic                  rslt_head_valid;
  logic [159:0]          rslt_head_data;
  logic                  rslt_pop;

  logic [1:0]            status_wr_valid;
  logic [1:0][4:0]       status_wr_reg;
  logic [1:0][2:0]       status_wr_row;
  logic [1:0][7:0]       status_wr_tag;
  logic [1:0]            status_wr_slide;
  logic                  status_read_done;
  logic                  status_slide_done;
  logic [1:0]            status_slide_done_sid;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  lane_ctrl u_ctrl (
    .clk                   (clk),
    .rst_n                 (lane_rst_n),
    .lane_id               (lane_id),
    .ctl_slide_valid       (ctl_slide_valid),
    .ctl_slide_down        (ctl_slide_down),
    .ctl_slide_sid         (ctl_slide_sid),
    .ctl_slide_amount      (ctl_slide_amount),
    .ctl_slide_h           (ctl_slide_h),
    .ctl_slide_vs          (ctl_slide_vs),
    .ctl_slide_vd          (ctl_slide_vd),
    .ctl_read_valid        (ctl_read_valid),
    .ctl_read_rd1          (ctl_read_rd1),
    .ctl_read_rd2          (ctl_read_rd2),
    .ctl_read_vs1          (ctl_read_vs1),
    .ctl_read_vs2          (ctl_read_vs2),
    .ctl_read_vl           (ctl_read_vl),
    .bank_rd_en            (bank_rd_en),
    .bank_rd_addr          (bank_rd_addr),
    .bank_wr_en            (bank_wr_en),
    .bank_wr_addr          (bank_wr_addr),
    .bank_wr_data          (bank_wr_data),
    .bank_wr_byte_en       (bank_wr_byte_en),
    .slide_read_valid      (slide_read_valid),
    .slide_read_bank       (slide_read_bank),
    .opnd_read_valid       (opnd_read_valid),
    .opnd_read_marker      (opnd_read_marker),
    .opnd_read_bank        (opnd_read_bank),
    .opnd_read_row         (opnd_read_row),
    .opnd_read_vl          (opnd_read_vl),
    .lane_number           (lane_number),
    .rotate_valid          (rotate_valid),
    .rotate_sid            (rotate_sid),
    .rotate_row            (rotate_row),
    .rotate_down           (rotate_down),
    .rotate_amount         (rotate_amount),
    .rotate_part_b         (rotate_part_b),
    .rotate_own_a          (rotate_own_a),
    .rotate_own_b          (rotate_own_b),
    .rotate_inject_a       (rotate_inject_a),
    .rotate_inject_b       (rotate_inject_b),
    .rotate_hop_flags      (rotate_hop_flags),
    .next_take_a           (next_take_a),
    .next_take_b           (next_take_b),
    .next_end              (next_end),
    .slide_hops            (slide_hops),
    .slide_dist_a          (slide_dist_a),
    .slide_dist_b          (slide_dist_b),
    .slide_part_b          (slide_part_b),
    .wcb_start_valid       (wcb_start_valid),
    .wcb_start_sid         (wcb_start_sid),
    .wcb_start_bank        (wcb_start_bank),
    .wcb_start_vd_high     (wcb_start_vd_high),
    .wcb_start_down        (wcb_start_down),
    .wcb_start_mask_a      (wcb_start_mask_a),
    .wcb_start_need_b      (wcb_start_need_b),
    .wcb_release_valid     (wcb_release_valid),
    .wcb_release_sid       (wcb_release_sid),
    .wcb_offset_a          (wcb_offset_a),
    .wcb_offset_b          (wcb_offset_b),
    .wcb_part_a_mask       (wcb_part_a_mask),
    .wcb_wr_valid          (wcb_wr_valid),
    .wcb_wr_row            (wcb_wr_row),
    .wcb_wr_vd_high        (wcb_wr_vd_high),
    .wcb_wr_sid            (wcb_wr_sid),
    .wcb_wr_data           (wcb_wr_data),
    .wcb_wr_byte_en        (wcb_wr_byte_en),
    .opnd_credit_available (opnd_credit_available),
    .opnd_credit_spend     (opnd_credit_spend),
    .rslt_head_valid       (rslt_head_valid),
    .rslt_head_data        (rslt_head_data),
    .rslt_pop              (rslt_pop),
    .status_wr_valid       (status_wr_valid),
    .status_wr_reg         (status_wr_reg),
    .status_wr_row         (status_wr_row),
    .status_wr_tag         (status_wr_tag),
    .status_wr_slide       (status_wr_slide),
    .status_read_done      (status_read_done),
    .status_slide_done     (status_slide_done),
    .status_slide_done_sid (status_slide_done_sid)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  lane_bank u_bank0 (
    .clk        (clk),
    .rd_en      (bank_rd_en[0]),
    .rd_addr    (bank_rd_addr[0]),
    .rd_data    (bank_rd_data[0]),
    .wr_en      (bank_wr_en[0]),
    .wr_addr    (bank_wr_addr[0]),
    .wr_data    (bank_wr_data[0]),
    .wr_byte_en (bank_wr_byte_en[0])
  );

  lane_bank u_bank1 (
    .clk        (clk),
    .rd_en      (bank_rd_en[1]),
    .rd_addr    (bank_rd_addr[1]),
    .rd_data    (bank_rd_data[1]),
    .wr_en      (bank_wr_en[1]),
    .wr_addr    (bank_wr_addr[1]),
    .wr_data    (bank_wr_data[1]),
    .wr_byte_en (bank_wr_byte_en[1])
  );

  read_stage u_read (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .lane_number      (lane_number),
    .bank_rd_data     (bank_rd_data),
    .slide_read_valid (slide_read_valid),
    .slide_read_bank  (slide_read_bank),
    .opnd_read_valid  (opnd_read_valid),
    .opnd_read_marker (opnd_read_marker),
    .opnd_read_bank   (opnd_read_bank),
    .opnd_read_row    (opnd_read_row),
    .opnd_read_vl     (opnd_read_vl),
    .slide_row_data   (slide_row_data),
    .opnd_word_valid  (opnd_word_valid),
    .opnd_word_data   (opnd_word_data)
  );

  // ---------------------------------------------------------------------------
  // Slide data path
  // ---------------------------------------------------------------------------
  slide_rotate u_rotate (
    .row_data      (slide_row_data),
    .down          (rotate_down),
    .rotation      (rotate_amount),
    .part_a_exists (rotate_valid),
    .part_b_exists (rotate_part_b),
    .word_data     (word_data),
    .part_a_bytes  (part_a_bytes),
    .part_b_bytes  (part_b_bytes)
  );

  // parts at a nonzero distance go on the ring
  assign inject_valid = rotate_valid & (rotate_inject_a | rotate_inject_b);
  assign inject_be    = ({16{rotate_inject_a}} & part_a_bytes) | ({16{rotate_inject_b}} & part_b_bytes);
  assign inject_tag   = {rotate_hop_flags, rotate_sid, lane_number, rotate_row};

  ring_stop u_ring (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .next_take_a    (next_take_a),
    .next_take_b    (next_take_b),
    .next_end       (next_end),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_be     (ring_in_be),
    .ring_in_tag    (ring_in_tag),
    .inject_valid   (inject_valid),
    .inject_data    (word_data),
    .inject_be      (inject_be),
    .inject_tag     (inject_tag),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_be    (ring_out_be),
    .ring_out_tag   (ring_out_tag),
    .take_valid     (take_valid),
    .take_part_b    (take_part_b),
    .take_sid       (take_sid),
    .take_row       (take_row),
    .take_bytes     (take_bytes),
    .take_data      (take_data),
    .lane_number    (lane_number),
    .slide_hops     (slide_hops),
    .slide_dist_a   (slide_dist_a),
    .slide_dist_b   (slide_dist_b),
    .slide_part_b   (slide_part_b)
  );

  // deliveries: ring slots 0 and 1, then the own part, all through the
  // WCB's landing register
  assign del_valid  = {rotate_valid & (rotate_own_a | rotate_own_b), take_valid};
  assign del_part_b = {rotate_own_b, take_part_b};
  assign del_sid    = {rotate_sid, take_sid};
  assign del_row    = {rotate_row, take_row};
  assign del_bytes  = {rotate_own_b ? part_b_bytes : part_a_bytes, take_bytes};
  assign del_data   = {word_data, take_data};

  wcb #(
    .DEPTH (WCB_DEPTH)
  ) u_wcb (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .start_valid    (wcb_start_valid),
    .start_sid      (wcb_start_sid),
    .start_bank     (wcb_start_bank),
    .start_vd_high  (wcb_start_vd_high),
    .start_down     (wcb_start_down),
    .start_mask_a   (wcb_start_mask_a),
    .start_need_b   (wcb_start_need_b),
    .release_valid  (wcb_release_valid),
    .release_sid    (wcb_release_sid),
    .offset_a       (wcb_offset_a),
    .offset_b       (wcb_offset_b),
    .part_a_mask    (wcb_part_a_mask),
    .del_valid      (del_valid),
    .del_part_b     (del_part_b),
    .del_sid        (del_sid),
    .del_row        (del_row),
    .del_bytes      (del_bytes),
    .del_data       (del_data),
    .wr_valid       (wcb_wr_valid),
    .wr_row         (wcb_wr_row),
    .wr_vd_high     (wcb_wr_vd_high),
    .wr_sid         (wcb_wr_sid),
    .wr_data        (wcb_wr_data),
    .wr_byte_en     (wcb_wr_byte_en)
  );

  // ---------------------------------------------------------------------------
  // Ports to the arithmetic partition and the spine
  // ---------------------------------------------------------------------------
  opnd_port u_opnd (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .word_valid       (opnd_word_valid),
    .word_data        (opnd_word_data),
    .credit_spend     (opnd_credit_spend),
    .credit_available (opnd_credit_available),
    .opnd_valid       (opnd_valid),
    .opnd_data        (opnd_data),
    .opnd_credit      (opnd_credit)
  );

  rslt_port u_rslt (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .rslt_valid (rslt_valid),
    .rslt_ready (rslt_ready),
    .rslt_data  (rslt_data),
    .head_valid (rslt_head_valid),
    .head_data  (rslt_head_data),
    .head_pop   (rslt_pop)
  );

  lane_status u_status (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .wr_valid           (status_wr_valid),
    .wr_reg             (status_wr_reg),
    .wr_row             (status_wr_row),
    .wr_tag             (status_wr_tag),
    .wr_slide           (status_wr_slide),
    .read_done          (status_read_done),
    .slide_done         (status_slide_done),
    .slide_done_sid     (status_slide_done_sid),
    .sts_wr_valid       (sts_wr_valid),
    .sts_wr_reg         (sts_wr_reg),
    .sts_wr_row         (sts_wr_row),
    .sts_wr_tag         (sts_wr_tag),
    .sts_wr_slide       (sts_wr_slide),
    .sts_read_done      (sts_read_done),
    .sts_slide_done     (sts_slide_done),
    .sts_slide_done_sid (sts_slide_done_sid)
  );

endmodule
