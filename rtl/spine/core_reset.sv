// ===========================================================================
// core_reset.sv : core reset synchronizer and distribution stages
// ===========================================================================
module core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic lane_rst_n,
  output logic core_rst_n,
  output logic port_rst_n
);

  logic sync_rst_n;
  logic north_rst_n;
  logic center_rst_n;
  logic gate_rst_n;

  // The core reset also clears the fabric side through that side's own
  // reset synchronizer, where it acts asynchronously by design.
  // verilator lint_off SYNCASYNCNET
  logic spine_rst_n;
  // verilator lint_on SYNCASYNCNET

  // Synchronizer
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sync_rst_n)
  );

  // North band, spine center, and the spine's match of the lane stage. The
  // port gates take a copy of the last stage to keep the large reset net off
  // the output paths.
  always_ff @(posedge clk) begin
    north_rst_n  <= sync_rst_n;
    center_rst_n <= north_rst_n;
    spine_rst_n  <= center_rst_n;
    gate_rst_n   <= center_rst_n;
  end

  assign lane_rst_n = center_rst_n;
  assign core_rst_n = spine_rst_n;
  assign port_rst_n = gate_rst_n;

endmodule
