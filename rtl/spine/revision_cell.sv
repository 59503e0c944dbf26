// ===========================================================================
// revision_cell.sv : one revision bit from a tie pair
// ===========================================================================
module revision_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic value,
  output logic idle
);

  logic high;
  logic low;

  // Both ties stay in the layout, each on a net of its own, so that a metal
  // fix can exchange the two nets without leaving a cell unconnected.
  TIEHIx1_ASAP7_75t_L u_high (.H (high));
  TIELOx1_ASAP7_75t_L u_low  (.L (low));

  assign value = VALUE ? high : low;
  assign idle  = VALUE ? low  : high;

endmodule
