// ===========================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert
// ===========================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage2_qn;
  logic stage1_q;

  // Flops of the kit with asynchronous reset; QN holds the complement
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (stage1_qn),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  assign stage1_q = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (stage2_qn),
    .D      (stage1_q),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // Test mode takes the raw reset so that shift and capture control it
  assign rst_n_out = scan_mode ? rst_n_in : ~stage2_qn;

endmodule
