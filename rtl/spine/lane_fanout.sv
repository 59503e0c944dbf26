// ===========================================================================
// lane_fanout.sv : lane control broadcast and status collection
// ===========================================================================
module lane_fanout (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   dispatch_slide_valid,
  input  logic                   dispatch_slide_down,
  input  logic [1:0]             dispatch_slide_sid,
  input  logic [9:0]             dispatch_slide_amount,
  input  logic [2:0]             dispatch_slide_hops,
  input  logic [4:0]             dispatch_slide_destination,
  input  logic                   dispatch_read_valid,
  input  logic                   dispatch_read_rd1,
  input  logic                   dispatch_read_rd2,
  input  logic [4:0]             dispatch_read_vs1,
  input  logic [4:0]             dispatch_read_vs2,
  input  logic [10:0]            dispatch_read_vl,

  output logic [7:0]             ctl_slide_valid,
  output logic [7:0]             ctl_slide_down,
  output logic [7:0][1:0]        ctl_slide_sid,
  output logic [7:0][9:0]        ctl_slide_amount,
  output logic [7:0][2:0]        ctl_slide_h,
  output logic [7:0][4:0]        ctl_slide_vs,
  output logic [7:0][4:0]        ctl_slide_vd,
  output logic [7:0]             ctl_read_valid,
  output logic [7:0]             ctl_read_rd1,
  output logic [7:0]             ctl_read_rd2,
  output logic [7:0][4:0]        ctl_read_vs1,
  output logic [7:0][4:0]        ctl_read_vs2,
  output logic [7:0][10:0]       ctl_read_vl,

  input  logic [7:0][1:0]        sts_wr_valid,
  input  logic [7:0][9:0]        sts_wr_reg,
  input  logic [7:0][5:0]        sts_wr_row,
  input  logic [7:0][15:0]       sts_wr_tag,
  input  logic [7:0][1:0]        sts_wr_slide,
  input  logic [7:0]             sts_read_done,
  input  logic [7:0]             sts_slide_done,
  input  logic [7:0][1:0]        sts_slide_done_sid,

  output logic [7:0][1:0]        lane_write_valid,
  output logic [7:0][1:0][4:0]   lane_write_register,
  output logic [7:0][1:0][2:0]   lane_write_row,
  output logic [7:0][1:0][7:0]   lane_write_tag,
  output logic [7:0][1:0]        lane_write_slide,
  output logic [7:0]             lane_read_done,
  output logic [7:0]             lane_slide_done,
  output logic [7:0][1:0]        lane_slide_done_sid
);

  logic dispatch_any;

  assign dispatch_any = dispatch_slide_valid | dispatch_read_valid;

  // ---------------------------------------------------------------------------
  // Broadcast: one bus per lane column, registered at each row of lanes
  // ---------------------------------------------------------------------------

  // Left column holds lanes 0 to 3 from north to south and the right column
  // lanes 7 to 4, so lane N sits in row N or 7 - N. Every copy loads on the
  // same edge, which keeps the lanes in step. A slide's source and a vector
  // op's vs1 share one field.
  for (genvar lane = 0; lane < 8; lane++) begin : g_copy
    logic        copy_clk;
    logic        slide_down;
    logic [1:0]  slide_sid;
    logic [9:0]  slide_amount;
    logic [2:0]  slide_hops;
    logic [4:0]  slide_destination;
    logic        read_rd1;
    logic        read_rd2;
    logic [4:0]  vs1;
    logic [4:0]  read_vs2;
    logic [10:0] read_vl;

    clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (dispatch_any),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        ctl_slide_valid[lane] <= 1'b0;
        ctl_read_valid[lane]  <= 1'b0;
      end else begin
        ctl_slide_valid[lane] <= dispatch_slide_valid;
        ctl_read_valid[lane]  <= dispatch_read_valid;
      end
    end

    always_ff @(posedge copy_clk) begin
      slide_down        <= dispatch_slide_down;
      slide_sid         <= dispatch_slide_sid;
      slide_amount      <= dispatch_slide_amount;
      slide_hops        <= dispatch_slide_hops;
      slide_destination <= dispatch_slide_destination;
      read_rd1          <= dispatch_read_rd1;
      read_rd2          <= dispatch_read_rd2;
      vs1               <= dispatch_read_vs1;
      read_vs2          <= dispatch_read_vs2;
      read_vl           <= dispatch_read_vl;
    end

    assign ctl_slide_down[lane]   = slide_down;
    assign ctl_slide_sid[lane]    = slide_sid;
    assign ctl_slide_amount[lane] = slide_amount;
    assign ctl_slide_h[lane]      = slide_hops;
    assign ctl_slide_vs[lane]     = vs1;
    assign ctl_slide_vd[lane]     = slide_destination;
    assign ctl_read_rd1[lane]     = read_rd1;
    assign ctl_read_rd2[lane]     = read_rd2;
    assign ctl_read_vs1[lane]     = vs1;
    assign ctl_read_vs2[lane]     = read_vs2;
    assign ctl_read_vl[lane]      = read_vl;
  end

  // ---------------------------------------------------------------------------
  // Status collection
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_write_valid <= '0;
      lane_read_done   <= '0;
      lane_slide_done  <= '0;
    end else begin
      lane_write_valid <= sts_wr_valid;
      lane_read_done   <= sts_read_done;
      lane_slide_done  <= sts_slide_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        lane_write_register[lane][bank] <= sts_wr_reg[lane][5*bank +: 5];
        lane_write_row[lane][bank]      <= sts_wr_row[lane][3*bank +: 3];
        lane_write_tag[lane][bank]      <= sts_wr_tag[lane][8*bank +: 8];
        lane_write_slide[lane][bank]    <= sts_wr_slide[lane][bank];
      end
      lane_slide_done_sid[lane] <= sts_slide_done_sid[lane];
    end
  end

endmodule
