// ===========================================================================
// slide_rotate.sv : byte rotation of a source row and part masks
// ===========================================================================
module slide_rotate (
  input  logic [127:0] row_data,
  input  logic         down,
  input  logic [3:0]   rotation,
  input  logic         part_a_exists,
  input  logic         part_b_exists,
  output logic [127:0] word_data,
  output logic [15:0]  part_a_bytes,
  output logic [15:0]  part_b_bytes
);

  logic [3:0]   shift;
  logic [127:0] stage1;
  logic [127:0] stage2;
  logic [127:0] stage4;
  logic [15:0]  mask_a;

  // Both directions use one rotator towards higher byte positions
  assign shift = down ? 4'd0 - rotation : rotation;

  // rotator, one stage per shift bit
  assign stage1    = shift[0] ? {row_data[119:0], row_data[127:120]} : row_data;
  assign stage2    = shift[1] ? {stage1[111:0], stage1[127:112]} : stage1;
  assign stage4    = shift[2] ? {stage2[95:0], stage2[127:96]} : stage2;
  assign word_data = shift[3] ? {stage4[63:0], stage4[127:64]} : stage4;

  // part A bytes at their destination positions
  assign mask_a = down ? 16'hffff >> rotation : 16'hffff << rotation;

  assign part_a_bytes = part_a_exists ? mask_a : 16'h0000;
  assign part_b_bytes = part_b_exists ? ~mask_a : 16'h0000;

endmodule
