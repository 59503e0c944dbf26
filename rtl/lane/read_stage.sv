// ===========================================================================
// read_stage.sv : read data registers for slides and operands
// ===========================================================================
module read_stage (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            lane_number,
  input  logic [1:0][127:0]     bank_rd_data,

  input  logic                  slide_read_valid,
  input  logic                  slide_read_bank,
  input  logic                  opnd_read_valid,
  input  logic                  opnd_read_marker,
  input  logic                  opnd_read_bank,
  input  logic [2:0]            opnd_read_row,
  input  logic [10:0]           opnd_read_vl,

  output logic [127:0]          slide_row_data,
  output logic                  opnd_word_valid,
  output logic [143:0]          opnd_word_data
);

  logic [11:0] byte_limit;
  logic [15:0] byte_valid;

  // byte b of row m is valid when 128 m + 16 lane + b < vl
  assign byte_limit = {1'b0, opnd_read_vl} - {2'b00, opnd_read_row, lane_number, 4'b0000};

  always_comb begin
    if (byte_limit[11])
      byte_valid = 16'h0000;
    else if (byte_limit[10:4] != 7'd0)
      byte_valid = 16'hffff;
    else
      byte_valid = ~(16'hffff << byte_limit[3:0]);
  end

  // slide source row
  always_ff @(posedge clk) begin
    if (slide_read_valid)
      slide_row_data <= bank_rd_data[slide_read_bank];
  end

  // operand word
  always_ff @(posedge clk) begin
    if (!rst_n)
      opnd_word_valid <= 1'b0;
    else
      opnd_word_valid <= opnd_read_valid;
  end

  // A marker word reads no bank and goes out as zeros
  always_ff @(posedge clk) begin
    if (opnd_read_valid)
      opnd_word_data <= opnd_read_marker ? 144'd0 : {byte_valid, bank_rd_data[opnd_read_bank]};
  end

endmodule
