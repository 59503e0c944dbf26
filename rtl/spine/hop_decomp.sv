// ===========================================================================
// hop_decomp.sv : slide chunk shift, part distances and hop count
// ===========================================================================
module hop_decomp (
  input  logic       slide_down,
  input  logic [9:0] amount,
  output logic [2:0] hops
);

  logic [5:0] chunk_shift;
  logic [3:0] byte_rotation;
  logic [2:0] lane_shift;
  logic [2:0] distance_a;
  logic [2:0] distance_b;
  logic       part_b_exists;

  // Chunk shift, byte rotation and lane shift
  assign chunk_shift   = amount[9:4];
  assign byte_rotation = amount[3:0];
  assign lane_shift    = chunk_shift[2:0];

  // Part distances, modulo 8 by 3-bit wrap
  assign distance_a = slide_down ? (3'd0 - lane_shift) : lane_shift;
  assign distance_b = slide_down ? (3'd7 - lane_shift) : (lane_shift + 3'd1);

  // Part B lands inside the register unless the chunk shift is 63
  assign part_b_exists = (byte_rotation != 4'd0) & (chunk_shift != 6'd63);

  assign hops = (part_b_exists & (distance_b > distance_a)) ? distance_b : distance_a;

endmodule
