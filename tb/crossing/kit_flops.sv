// ===========================================================================
// kit_flops.sv : kit flip-flops built on the aperture model
// ===========================================================================
`timescale 1ps/1ps

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  aperture_flop u_flop (.clock(CLK), .d(D), .reset_n(1'b1), .set_n(1'b1), .q(state));

  assign QN = ~state;

endmodule

module DFFHQNx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  aperture_flop u_flop (.clock(CLK), .d(D), .reset_n(1'b1), .set_n(1'b1), .q(state));

  assign QN = ~state;

endmodule

module DFFHQNx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  aperture_flop u_flop (.clock(CLK), .d(D), .reset_n(1'b1), .set_n(1'b1), .q(state));

  assign QN = ~state;

endmodule

module DFFHQx4_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  aperture_flop u_flop (.clock(CLK), .d(D), .reset_n(1'b1), .set_n(1'b1), .q(Q));

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  aperture_flop u_flop (.clock(CLK), .d(D), .reset_n(RESETN), .set_n(SETN), .q(state));

  assign QN = ~state;

endmodule

module DFFLQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  aperture_flop u_flop (.clock(~CLK), .d(D), .reset_n(1'b1), .set_n(1'b1), .q(state));

  assign QN = ~state;

endmodule
