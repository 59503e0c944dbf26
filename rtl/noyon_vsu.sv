// ===========================================================================
// noyon_vsu.sv : vector register file and slide ring, top level
// ===========================================================================
module noyon_vsu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [95:0]  issue_uop,
  output logic [15:0]  credit_return,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         lane0_opnd_valid,
  output logic [143:0] lane0_opnd_data,
  input  logic         lane0_opnd_credit,
  input  logic         lane0_rslt_valid,
  output logic         lane0_rslt_ready,
  input  logic [159:0] lane0_rslt_data,

  output logic         lane1_opnd_valid,
  output logic [143:0] lane1_opnd_data,
  input  logic         lane1_opnd_credit,
  input  logic         lane1_rslt_valid,
  output logic         lane1_rslt_ready,
  input  logic [159:0] lane1_rslt_data,

  output logic         lane2_opnd_valid,
  output logic [143:0] lane2_opnd_data,
  input  logic         lane2_opnd_credit,
  input  logic         lane2_rslt_valid,
  output logic         lane2_rslt_ready,
  input  logic [159:0] lane2_rslt_data,

  output logic         lane3_opnd_valid,
  output logic [143:0] lane3_opnd_data,
  input  logic         lane3_opnd_credit,
  input  logic         lane3_rslt_valid,
  output logic         lane3_rslt_ready,
  input  logic [159:0] lane3_rslt_data,

  output logic         lane4_opnd_valid,
  output logic [143:0] lane4_opnd_data,
  input  logic         lane4_opnd_credit,
  input  logic         lane4_rslt_valid,
  output logic         lane4_rslt_ready,
  input  logic [159:0] lane4_rslt_data,

  output logic         lane5_opnd_valid,
  output logic [143:0] lane5_opnd_data,
  input  logic         lane5_opnd_credit,
  input  logic         lane5_rslt_valid,
  output logic         lane5_rslt_ready,
  input  logic [159:0] lane5_rslt_data,

  output logic         lane6_opnd_valid,
  output logic [143:0] lane6_opnd_data,
  input  logic         lane6_opnd_credit,
  input  logic         lane6_rslt_valid,
  output logic         lane6_rslt_ready,
  input  logic [159:0] lane6_rslt_data,

  output logic         lane7_opnd_valid,
  output logic [143:0] lane7_opnd_data,
  input  logic         lane7_opnd_credit,
  input  logic         lane7_rslt_valid,
  output logic         lane7_rslt_ready,
  input  logic [159:0] lane7_rslt_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Chain 32 holds no flops until the fabric-domain flops are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [32:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [32:0]  scan_out
);

  localparam int WcbDepth     = 12;
  localparam int SlideReserve = 4;
  localparam int WriterSlots  = 4;
  localparam int ReaderSlots  = 4;
  localparam int IssueQueue   = 4;
  localparam int LastRead     = 22;
  localparam int LastLoad     = 28;

  // ===========================================================================
  // Core reset
  // ===========================================================================

  logic lane_rst_n;
  logic core_rst_n;
  logic port_rst_n;

  core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .lane_rst_n (lane_rst_n),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  // ===========================================================================
  // Spine
  // ===========================================================================

  logic                        issue_en;
  logic                        head_valid;
  logic [47:0]                 head_uop;
  logic                        head_reserved;
  logic [2:0]                  head_hops;
  logic                        head_pop;
  logic                        queue_busy;
  logic                        uop_accepted;

  logic                        writer_free;
  logic [WriterSlots-1:0]      writer_open;
  logic [WriterSlots-1:0][4:0] writer_register;
  logic                        writers_busy;
  logic                        writer_start;
  logic [4:0]                  writer_register_new;
  logic [6:0]                  writer_tag_new;
  logic                        writer_slide_new;

  logic                        ring_room;
  logic                        wcb_room;
  logic                        slide_slot_free;
  logic [1:0]                  slide_slot_next;
  logic [3:0]                  slide_open;
  logic [3:0][4:0]             slide_source;
  logic                        slides_busy;
  logic                        slide_start;
  logic [4:0]                  slide_source_new;
  logic [LastRead:0]           slide_read_cycles;
  logic [LastLoad:0]           slide_load_one;
  logic [LastLoad-1:1]         slide_load_two;

  logic                        dispatch_slide_valid;
  logic                        dispatch_slide_down;
  logic [1:0]                  dispatch_slide_sid;
  logic [9:0]                  dispatch_slide_amount;
  logic [2:0]                  dispatch_slide_hops;
  logic [4:0]                  dispatch_slide_destination;
  logic                        dispatch_read_valid;
  logic                        dispatch_read_rd1;
  logic                        dispatch_read_rd2;
  logic [4:0]                  dispatch_read_vs1;
  logic [4:0]                  dispatch_read_vs2;
  logic [10:0]                 dispatch_read_vl;

  logic                        error_illegal;
  logic                        error_overlap;
  logic                        error_result;
  logic [18:0]                 error_result_info;
  logic                        busy;
  logic                        credit_sent;

  logic [7:0][1:0]             lane_write_valid;
  logic [7:0][1:0][4:0]        lane_write_register;
  logic [7:0][1:0][2:0]        lane_write_row;
  logic [7:0][1:0][7:0]        lane_write_tag;
  logic [7:0][1:0]             lane_write_slide;
  logic [7:0]                  lane_read_done;
  logic [7:0]                  lane_slide_done;
  logic [7:0][1:0]             lane_slide_done_sid;

  // Issue port
  issue_port #(
    .ISSUE_QUEUE (IssueQueue)
  ) u_issue_port (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .issue_en      (issue_en),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue_uop     (issue_uop),
    .head_valid    (head_valid),
    .head_uop      (head_uop),
    .head_reserved (head_reserved),
    .head_hops     (head_hops),
    .head_pop      (head_pop),
    .queue_busy    (queue_busy),
    .uop_accepted  (uop_accepted)
  );

  // Sequencer
  uop_seq #(
    .WRITER_SLOTS (WriterSlots),
    .READER_SLOTS (ReaderSlots),
    .LAST_READ    (LastRead),
    .LAST_LOAD    (LastLoad)
  ) u_uop_seq (
    .clk                        (clk),
    .core_rst_n                 (core_rst_n),
    .scan_en                    (scan_en),
    .head_valid                 (head_valid),
    .head_uop                   (head_uop),
    .head_reserved              (head_reserved),
    .head_hops                  (head_hops),
    .head_pop                   (head_pop),
    .queue_busy                 (queue_busy),
    .writer_free                (writer_free),
    .writer_open                (writer_open),
    .writer_register            (writer_register),
    .writers_busy               (writers_busy),
    .writer_start               (writer_start),
    .writer_register_new        (writer_register_new),
    .writer_tag_new             (writer_tag_new),
    .writer_slide_new           (writer_slide_new),
    .ring_room                  (ring_room),
    .wcb_room                   (wcb_room),
    .slide_slot_free            (slide_slot_free),
    .slide_slot_next            (slide_slot_next),
    .slide_open                 (slide_open),
    .slide_source               (slide_source),
    .slides_busy                (slides_busy),
    .slide_start                (slide_start),
    .slide_source_new           (slide_source_new),
    .slide_read_cycles          (slide_read_cycles),
    .slide_load_one             (slide_load_one),
    .slide_load_two             (slide_load_two),
    .lane_read_done             (lane_read_done),
    .dispatch_slide_valid       (dispatch_slide_valid),
    .dispatch_slide_down        (dispatch_slide_down),
    .dispatch_slide_sid         (dispatch_slide_sid),
    .dispatch_slide_amount      (dispatch_slide_amount),
    .dispatch_slide_hops        (dispatch_slide_hops),
    .dispatch_slide_destination (dispatch_slide_destination),
    .dispatch_read_valid        (dispatch_read_valid),
    .dispatch_read_rd1          (dispatch_read_rd1),
    .dispatch_read_rd2          (dispatch_read_rd2),
    .dispatch_read_vs1          (dispatch_read_vs1),
    .dispatch_read_vs2          (dispatch_read_vs2),
    .dispatch_read_vl           (dispatch_read_vl),
    .error_illegal              (error_illegal),
    .error_overlap              (error_overlap),
    .busy                       (busy)
  );

  // Ring booking and slide slots
  ring_track #(
    .WCB_DEPTH     (WcbDepth),
    .SLIDE_RESERVE (SlideReserve),
    .LAST_READ     (LastRead),
    .LAST_LOAD     (LastLoad)
  ) u_ring_track (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .slide_read_cycles   (slide_read_cycles),
    .slide_load_one      (slide_load_one),
    .slide_load_two      (slide_load_two),
    .slide_start         (slide_start),
    .slide_source        (slide_source_new),
    .lane_slide_done     (lane_slide_done),
    .lane_slide_done_sid (lane_slide_done_sid),
    .ring_room           (ring_room),
    .wcb_room            (wcb_room),
    .slot_free           (slide_slot_free),
    .slot_next           (slide_slot_next),
    .slot_open           (slide_open),
    .slot_source         (slide_source),
    .busy                (slides_busy)
  );

  // Writer slots and chaining credits
  credit_track #(
    .WRITER_SLOTS (WriterSlots)
  ) u_credit_track (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .port_rst_n          (port_rst_n),
    .writer_start        (writer_start),
    .writer_register     (writer_register_new),
    .writer_tag          (writer_tag_new),
    .writer_slide        (writer_slide_new),
    .lane_write_valid    (lane_write_valid),
    .lane_write_register (lane_write_register),
    .lane_write_row      (lane_write_row),
    .lane_write_tag      (lane_write_tag),
    .lane_write_slide    (lane_write_slide),
    .slot_free           (writer_free),
    .slot_open           (writer_open),
    .slot_register       (writer_register),
    .credit_return       (credit_return),
    .credit_sent         (credit_sent),
    .result_error        (error_result),
    .result_info         (error_result_info),
    .busy                (writers_busy)
  );

  // Control and status registers
  csr_ahb u_csr_ahb (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .issue_en        (issue_en),
    .err_illegal_set (error_illegal),
    .err_overlap_set (error_overlap),
    .err_result_set  (error_result),
    .err_result_info (error_result_info),
    .busy            (busy),
    .uop_accepted    (uop_accepted),
    .credit_sent     (credit_sent)
  );

  // ===========================================================================
  // Lane broadcast and status collection
  // ===========================================================================

  logic [7:0]        ctl_slide_valid;
  logic [7:0]        ctl_slide_down;
  logic [7:0][1:0]   ctl_slide_sid;
  logic [7:0][9:0]   ctl_slide_amount;
  logic [7:0][2:0]   ctl_slide_h;
  logic [7:0][4:0]   ctl_slide_vs;
  logic [7:0][4:0]   ctl_slide_vd;
  logic [7:0]        ctl_read_valid;
  logic [7:0]        ctl_read_rd1;
  logic [7:0]        ctl_read_rd2;
  logic [7:0][4:0]   ctl_read_vs1;
  logic [7:0][4:0]   ctl_read_vs2;
  logic [7:0][10:0]  ctl_read_vl;
  logic [7:0][1:0]   sts_wr_valid;
  logic [7:0][9:0]   sts_wr_reg;
  logic [7:0][5:0]   sts_wr_row;
  logic [7:0][15:0]  sts_wr_tag;
  logic [7:0][1:0]   sts_wr_slide;
  logic [7:0]        sts_read_done;
  logic [7:0]        sts_slide_done;
  logic [7:0][1:0]   sts_slide_done_sid;

  lane_fanout u_lane_fanout (
    .clk                        (clk),
    .core_rst_n                 (core_rst_n),
    .scan_en                    (scan_en),
    .dispatch_slide_valid       (dispatch_slide_valid),
    .dispatch_slide_down        (dispatch_slide_down),
    .dispatch_slide_sid         (dispatch_slide_sid),
    .dispatch_slide_amount      (dispatch_slide_amount),
    .dispatch_slide_hops        (dispatch_slide_hops),
    .dispatch_slide_destination (dispatch_slide_destination),
    .dispatch_read_valid        (dispatch_read_valid),
    .dispatch_read_rd1          (dispatch_read_rd1),
    .dispatch_read_rd2          (dispatch_read_rd2),
    .dispatch_read_vs1          (dispatch_read_vs1),
    .dispatch_read_vs2          (dispatch_read_vs2),
    .dispatch_read_vl           (dispatch_read_vl),
    .ctl_slide_valid            (ctl_slide_valid),
    .ctl_slide_down             (ctl_slide_down),
    .ctl_slide_sid              (ctl_slide_sid),
    .ctl_slide_amount           (ctl_slide_amount),
    .ctl_slide_h                (ctl_slide_h),
    .ctl_slide_vs               (ctl_slide_vs),
    .ctl_slide_vd               (ctl_slide_vd),
    .ctl_read_valid             (ctl_read_valid),
    .ctl_read_rd1               (ctl_read_rd1),
    .ctl_read_rd2               (ctl_read_rd2),
    .ctl_read_vs1               (ctl_read_vs1),
    .ctl_read_vs2               (ctl_read_vs2),
    .ctl_read_vl                (ctl_read_vl),
    .sts_wr_valid               (sts_wr_valid),
    .sts_wr_reg                 (sts_wr_reg),
    .sts_wr_row                 (sts_wr_row),
    .sts_wr_tag                 (sts_wr_tag),
    .sts_wr_slide               (sts_wr_slide),
    .sts_read_done              (sts_read_done),
    .sts_slide_done             (sts_slide_done),
    .sts_slide_done_sid         (sts_slide_done_sid),
    .lane_write_valid           (lane_write_valid),
    .lane_write_register        (lane_write_register),
    .lane_write_row             (lane_write_row),
    .lane_write_tag             (lane_write_tag),
    .lane_write_slide           (lane_write_slide),
    .lane_read_done             (lane_read_done),
    .lane_slide_done            (lane_slide_done),
    .lane_slide_done_sid        (lane_slide_done_sid)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  // Ring links, lane i to lane (i + 1) mod 8
  logic [7:0][1:0]   ring_valid;
  logic [7:0][255:0] ring_data;
  logic [7:0][31:0]  ring_be;
  logic [7:0][21:0]  ring_tag;

  assign scan_out[32] = 1'b0;

  // Lane 0
  vsu_lane u_lane0 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .lane_id            (3'd0),
    .opnd_valid         (lane0_opnd_valid),
    .opnd_data          (lane0_opnd_data),
    .opnd_credit        (lane0_opnd_credit),
    .rslt_valid         (lane0_rslt_valid),
    .rslt_ready         (lane0_rslt_ready),
    .rslt_data          (lane0_rslt_data),
    .ring_in_valid      (ring_valid[7]),
    .ring_in_data       (ring_data[7]),
    .ring_in_be         (ring_be[7]),
    .ring_in_tag        (ring_tag[7]),
    .ring_out_valid     (ring_valid[0]),
    .ring_out_data      (ring_data[0]),
    .ring_out_be        (ring_be[0]),
    .ring_out_tag       (ring_tag[0]),
    .ctl_slide_valid    (ctl_slide_valid[0]),
    .ctl_slide_down     (ctl_slide_down[0]),
    .ctl_slide_sid      (ctl_slide_sid[0]),
    .ctl_slide_amount   (ctl_slide_amount[0]),
    .ctl_slide_h        (ctl_slide_h[0]),
    .ctl_slide_vs       (ctl_slide_vs[0]),
    .ctl_slide_vd       (ctl_slide_vd[0]),
    .ctl_read_valid     (ctl_read_valid[0]),
    .ctl_read_rd1       (ctl_read_rd1[0]),
    .ctl_read_rd2       (ctl_read_rd2[0]),
    .ctl_read_vs1       (ctl_read_vs1[0]),
    .ctl_read_vs2       (ctl_read_vs2[0]),
    .ctl_read_vl        (ctl_read_vl[0]),
    .sts_wr_valid       (sts_wr_valid[0]),
    .sts_wr_reg         (sts_wr_reg[0]),
    .sts_wr_row         (sts_wr_row[0]),
    .sts_wr_tag         (sts_wr_tag[0]),
    .sts_wr_slide       (sts_wr_slide[0]),
    .sts_read_done      (sts_read_done[0]),
    .sts_slide_done     (sts_slide_done[0]),
    .sts_slide_done_sid (sts_slide_done_sid[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  // Lane 1
  vsu_lane u_lane1 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .lane_id            (3'd1),
    .opnd_valid         (lane1_opnd_valid),
    .opnd_data          (lane1_opnd_data),
    .opnd_credit        (lane1_opnd_credit),
    .rslt_valid         (lane1_rslt_valid),
    .rslt_ready         (lane1_rslt_ready),
    .rslt_data          (lane1_rslt_data),
    .ring_in_valid      (ring_valid[0]),
    .ring_in_data       (ring_data[0]),
    .ring_in_be         (ring_be[0]),
    .ring_in_tag        (ring_tag[0]),
    .ring_out_valid     (ring_valid[1]),
    .ring_out_data      (ring_data[1]),
    .ring_out_be        (ring_be[1]),
    .ring_out_tag       (ring_tag[1]),
    .ctl_slide_valid    (ctl_slide_valid[1]),
    .ctl_slide_down     (ctl_slide_down[1]),
    .ctl_slide_sid      (ctl_slide_sid[1]),
    .ctl_slide_amount   (ctl_slide_amount[1]),
    .ctl_slide_h        (ctl_slide_h[1]),
    .ctl_slide_vs       (ctl_slide_vs[1]),
    .ctl_slide_vd       (ctl_slide_vd[1]),
    .ctl_read_valid     (ctl_read_valid[1]),
    .ctl_read_rd1       (ctl_read_rd1[1]),
    .ctl_read_rd2       (ctl_read_rd2[1]),
    .ctl_read_vs1       (ctl_read_vs1[1]),
    .ctl_read_vs2       (ctl_read_vs2[1]),
    .ctl_read_vl        (ctl_read_vl[1]),
    .sts_wr_valid       (sts_wr_valid[1]),
    .sts_wr_reg         (sts_wr_reg[1]),
    .sts_wr_row         (sts_wr_row[1]),
    .sts_wr_tag         (sts_wr_tag[1]),
    .sts_wr_slide       (sts_wr_slide[1]),
    .sts_read_done      (sts_read_done[1]),
    .sts_slide_done     (sts_slide_done[1]),
    .sts_slide_done_sid (sts_slide_done_sid[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  // Lane 2
  vsu_lane u_lane2 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .lane_id            (3'd2),
    .opnd_valid         (lane2_opnd_valid),
    .opnd_data          (lane2_opnd_data),
    .opnd_credit        (lane2_opnd_credit),
    .rslt_valid         (lane2_rslt_valid),
    .rslt_ready         (lane2_rslt_ready),
    .rslt_data          (lane2_rslt_data),
    .ring_in_valid      (ring_valid[1]),
    .ring_in_data       (ring_data[1]),
    .ring_in_be         (ring_be[1]),
    .ring_in_tag        (ring_tag[1]),
    .ring_out_valid     (ring_valid[2]),
    .ring_out_data      (ring_data[2]),
    .ring_out_be        (ring_be[2]),
    .ring_out_tag       (ring_tag[2]),
    .ctl_slide_valid    (ctl_slide_valid[2]),
    .ctl_slide_down     (ctl_slide_down[2]),
    .ctl_slide_sid      (ctl_slide_sid[2]),
    .ctl_slide_amount   (ctl_slide_amount[2]),
    .ctl_slide_h        (ctl_slide_h[2]),
    .ctl_slide_vs       (ctl_slide_vs[2]),
    .ctl_slide_vd       (ctl_slide_vd[2]),
    .ctl_read_valid     (ctl_read_valid[2]),
    .ctl_read_rd1       (ctl_read_rd1[2]),
    .ctl_read_rd2       (ctl_read_rd2[2]),
    .ctl_read_vs1       (ctl_read_vs1[2]),
    .ctl_read_vs2       (ctl_read_vs2[2]),
    .ctl_read_vl        (ctl_read_vl[2]),
    .sts_wr_valid       (sts_wr_valid[2]),
    .sts_wr_reg         (sts_wr_reg[2]),
    .sts_wr_row         (sts_wr_row[2]),
    .sts_wr_tag         (sts_wr_tag[2]),
    .sts_wr_slide       (sts_wr_slide[2]),
    .sts_read_done      (sts_read_done[2]),
    .sts_slide_done     (sts_slide_done[2]),
    .sts_slide_done_sid (sts_slide_done_sid[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  // Lane 3
  vsu_lane u_lane3 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .lane_id            (3'd3),
    .opnd_valid         (lane3_opnd_valid),
    .opnd_data          (lane3_opnd_data),
    .opnd_credit        (lane3_opnd_credit),
    .rslt_valid         (lane3_rslt_valid),
    .rslt_ready         (lane3_rslt_ready),
    .rslt_data          (lane3_rslt_data),
    .ring_in_valid      (ring_valid[2]),
    .ring_in_data       (ring_data[2]),
    .ring_in_be         (ring_be[2]),
    .ring_in_tag        (ring_tag[2]),
    .ring_out_valid     (ring_valid[3]),
    .ring_out_data      (ring_data[3]),
    .ring_out_be        (ring_be[3]),
    .ring_out_tag       (ring_tag[3]),
    .ctl_slide_valid    (ctl_slide_valid[3]),
    .ctl_slide_down     (ctl_slide_down[3]),
    .ctl_slide_sid      (ctl_slide_sid[3]),
    .ctl_slide_amount   (ctl_slide_amount[3]),
    .ctl_slide_h        (ctl_slide_h[3]),
    .ctl_slide_vs       (ctl_slide_vs[3]),
    .ctl_slide_vd       (ctl_slide_vd[3]),
    .ctl_read_valid     (ctl_read_valid[3]),
    .ctl_read_rd1       (ctl_read_rd1[3]),
    .ctl_read_rd2       (ctl_read_rd2[3]),
    .ctl_read_vs1       (ctl_read_vs1[3]),
    .ctl_read_vs2       (ctl_read_vs2[3]),
    .ctl_read_vl        (ctl_read_vl[3]),
    .sts_wr_valid       (sts_wr_valid[3]),
    .sts_wr_reg         (sts_wr_reg[3]),
    .sts_wr_row         (sts_wr_row[3]),
    .sts_wr_tag         (sts_wr_tag[3]),
    .sts_wr_slide       (sts_wr_slide[3]),
    .sts_read_done      (sts_read_done[3]),
    .sts_slide_done     (sts_slide_done[3]),
    .sts_slide_done_sid (sts_slide_done_sid[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // Lane 4
  vsu_lane u_lane4 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .lane_id            (3'd4),
    .opnd_valid         (lane4_opnd_valid),
    .opnd_data          (lane4_opnd_data),
    .opnd_credit        (lane4_opnd_credit),
    .rslt_valid         (lane4_rslt_valid),
    .rslt_ready         (lane4_rslt_ready),
    .rslt_data          (lane4_rslt_data),
    .ring_in_valid      (ring_valid[3]),
    .ring_in_data       (ring_data[3]),
    .ring_in_be         (ring_be[3]),
    .ring_in_tag        (ring_tag[3]),
    .ring_out_valid     (ring_valid[4]),
    .ring_out_data      (ring_data[4]),
    .ring_out_be        (ring_be[4]),
    .ring_out_tag       (ring_tag[4]),
    .ctl_slide_valid    (ctl_slide_valid[4]),
    .ctl_slide_down     (ctl_slide_down[4]),
    .ctl_slide_sid      (ctl_slide_sid[4]),
    .ctl_slide_amount   (ctl_slide_amount[4]),
    .ctl_slide_h        (ctl_slide_h[4]),
    .ctl_slide_vs       (ctl_slide_vs[4]),
    .ctl_slide_vd       (ctl_slide_vd[4]),
    .ctl_read_valid     (ctl_read_valid[4]),
    .ctl_read_rd1       (ctl_read_rd1[4]),
    .ctl_read_rd2       (ctl_read_rd2[4]),
    .ctl_read_vs1       (ctl_read_vs1[4]),
    .ctl_read_vs2       (ctl_read_vs2[4]),
    .ctl_read_vl        (ctl_read_vl[4]),
    .sts_wr_valid       (sts_wr_valid[4]),
    .sts_wr_reg         (sts_wr_reg[4]),
    .sts_wr_row         (sts_wr_row[4]),
    .sts_wr_tag         (sts_wr_tag[4]),
    .sts_wr_slide       (sts_wr_slide[4]),
    .sts_read_done      (sts_read_done[4]),
    .sts_slide_done     (sts_slide_done[4]),
    .sts_slide_done_sid (sts_slide_done_sid[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  // Lane 5
  vsu_lane u_lane5 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .lane_id            (3'd5),
    .opnd_valid         (lane5_opnd_valid),
    .opnd_data          (lane5_opnd_data),
    .opnd_credit        (lane5_opnd_credit),
    .rslt_valid         (lane5_rslt_valid),
    .rslt_ready         (lane5_rslt_ready),
    .rslt_data          (lane5_rslt_data),
    .ring_in_valid      (ring_valid[4]),
    .ring_in_data       (ring_data[4]),
    .ring_in_be         (ring_be[4]),
    .ring_in_tag        (ring_tag[4]),
    .ring_out_valid     (ring_valid[5]),
    .ring_out_data      (ring_data[5]),
    .ring_out_be        (ring_be[5]),
    .ring_out_tag       (ring_tag[5]),
    .ctl_slide_valid    (ctl_slide_valid[5]),
    .ctl_slide_down     (ctl_slide_down[5]),
    .ctl_slide_sid      (ctl_slide_sid[5]),
    .ctl_slide_amount   (ctl_slide_amount[5]),
    .ctl_slide_h        (ctl_slide_h[5]),
    .ctl_slide_vs       (ctl_slide_vs[5]),
    .ctl_slide_vd       (ctl_slide_vd[5]),
    .ctl_read_valid     (ctl_read_valid[5]),
    .ctl_read_rd1       (ctl_read_rd1[5]),
    .ctl_read_rd2       (ctl_read_rd2[5]),
    .ctl_read_vs1       (ctl_read_vs1[5]),
    .ctl_read_vs2       (ctl_read_vs2[5]),
    .ctl_read_vl        (ctl_read_vl[5]),
    .sts_wr_valid       (sts_wr_valid[5]),
    .sts_wr_reg         (sts_wr_reg[5]),
    .sts_wr_row         (sts_wr_row[5]),
    .sts_wr_tag         (sts_wr_tag[5]),
    .sts_wr_slide       (sts_wr_slide[5]),
    .sts_read_done      (sts_read_done[5]),
    .sts_slide_done     (sts_slide_done[5]),
    .sts_slide_done_sid (sts_slide_done_sid[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  // Lane 6
  vsu_lane u_lane6 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .lane_id            (3'd6),
    .opnd_valid         (lane6_opnd_valid),
    .opnd_data          (lane6_opnd_data),
    .opnd_credit        (lane6_opnd_credit),
    .rslt_valid         (lane6_rslt_valid),
    .rslt_ready         (lane6_rslt_ready),
    .rslt_data          (lane6_rslt_data),
    .ring_in_valid      (ring_valid[5]),
    .ring_in_data       (ring_data[5]),
    .ring_in_be         (ring_be[5]),
    .ring_in_tag        (ring_tag[5]),
    .ring_out_valid     (ring_valid[6]),
    .ring_out_data      (ring_data[6]),
    .ring_out_be        (ring_be[6]),
    .ring_out_tag       (ring_tag[6]),
    .ctl_slide_valid    (ctl_slide_valid[6]),
    .ctl_slide_down     (ctl_slide_down[6]),
    .ctl_slide_sid      (ctl_slide_sid[6]),
    .ctl_slide_amount   (ctl_slide_amount[6]),
    .ctl_slide_h        (ctl_slide_h[6]),
    .ctl_slide_vs       (ctl_slide_vs[6]),
    .ctl_slide_vd       (ctl_slide_vd[6]),
    .ctl_read_valid     (ctl_read_valid[6]),
    .ctl_read_rd1       (ctl_read_rd1[6]),
    .ctl_read_rd2       (ctl_read_rd2[6]),
    .ctl_read_vs1       (ctl_read_vs1[6]),
    .ctl_read_vs2       (ctl_read_vs2[6]),
    .ctl_read_vl        (ctl_read_vl[6]),
    .sts_wr_valid       (sts_wr_valid[6]),
    .sts_wr_reg         (sts_wr_reg[6]),
    .sts_wr_row         (sts_wr_row[6]),
    .sts_wr_tag         (sts_wr_tag[6]),
    .sts_wr_slide       (sts_wr_slide[6]),
    .sts_read_done      (sts_read_done[6]),
    .sts_slide_done     (sts_slide_done[6]),
    .sts_slide_done_sid (sts_slide_done_sid[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  // Lane 7
  vsu_lane u_lane7 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .lane_id            (3'd7),
    .opnd_valid         (lane7_opnd_valid),
    .opnd_data          (lane7_opnd_data),
    .opnd_credit        (lane7_opnd_credit),
    .rslt_valid         (lane7_rslt_valid),
    .rslt_ready         (lane7_rslt_ready),
    .rslt_data          (lane7_rslt_data),
    .ring_in_valid      (ring_valid[6]),
    .ring_in_data       (ring_data[6]),
    .ring_in_be         (ring_be[6]),
    .ring_in_tag        (ring_tag[6]),
    .ring_out_valid     (ring_valid[7]),
    .ring_out_data      (ring_data[7]),
    .ring_out_be        (ring_be[7]),
    .ring_out_tag       (ring_tag[7]),
    .ctl_slide_valid    (ctl_slide_valid[7]),
    .ctl_slide_down     (ctl_slide_down[7]),
    .ctl_slide_sid      (ctl_slide_sid[7]),
    .ctl_slide_amount   (ctl_slide_amount[7]),
    .ctl_slide_h        (ctl_slide_h[7]),
    .ctl_slide_vs       (ctl_slide_vs[7]),
    .ctl_slide_vd       (ctl_slide_vd[7]),
    .ctl_read_valid     (ctl_read_valid[7]),
    .ctl_read_rd1       (ctl_read_rd1[7]),
    .ctl_read_rd2       (ctl_read_rd2[7]),
    .ctl_read_vs1       (ctl_read_vs1[7]),
    .ctl_read_vs2       (ctl_read_vs2[7]),
    .ctl_read_vl        (ctl_read_vl[7]),
    .sts_wr_valid       (sts_wr_valid[7]),
    .sts_wr_reg         (sts_wr_reg[7]),
    .sts_wr_row         (sts_wr_row[7]),
    .sts_wr_tag         (sts_wr_tag[7]),
    .sts_wr_slide       (sts_wr_slide[7]),
    .sts_read_done      (sts_read_done[7]),
    .sts_slide_done     (sts_slide_done[7]),
    .sts_slide_done_sid (sts_slide_done_sid[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

endmodule
