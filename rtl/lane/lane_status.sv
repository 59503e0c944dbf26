// ===========================================================================
// lane_status.sv : status registers towards the spine
// ===========================================================================
module lane_status (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       wr_valid,
  input  logic [1:0][4:0]  wr_reg,
  input  logic [1:0][2:0]  wr_row,
  input  logic [1:0][7:0]  wr_tag,
  input  logic [1:0]       wr_slide,
  input  logic             read_done,
  input  logic             slide_done,
  input  logic [1:0]       slide_done_sid,

  output logic [1:0]       sts_wr_valid,
  output logic [9:0]       sts_wr_reg,
  output logic [5:0]       sts_wr_row,
  output logic [15:0]      sts_wr_tag,
  output logic [1:0]       sts_wr_slide,
  output logic             sts_read_done,
  output logic             sts_slide_done,
  output logic [1:0]       sts_slide_done_sid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_wr_valid       <= '0;
      sts_wr_reg         <= '0;
      sts_wr_row         <= '0;
      sts_wr_tag         <= '0;
      sts_wr_slide       <= '0;
      sts_read_done      <= 1'b0;
      sts_slide_done     <= 1'b0;
      sts_slide_done_sid <= '0;
    end else begin
      sts_wr_valid       <= wr_valid;
      sts_wr_reg         <= wr_reg;
      sts_wr_row         <= wr_row;
      sts_wr_tag         <= wr_tag;
      sts_wr_slide       <= wr_slide;
      sts_read_done      <= read_done;
      sts_slide_done     <= slide_done;
      sts_slide_done_sid <= slide_done_sid;
    end
  end

endmodule
