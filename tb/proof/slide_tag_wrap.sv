// ===========================================================================
// slide_tag_wrap.sv : credit tracking with slide report tags masked
// ===========================================================================
// Both wrappers hold the same credit_track instance behind the same ports, so
// that the equivalence checker compares them port by port. The masked one
// clears the tag of every report whose slide bit equals MASK_WHEN, in the
// banks that MASK_BANKS names. The staging register of ERR_INFO is an output,
// and it takes bank 1's tag whenever bank 0 holds no result, so only bank 0's
// slide tags can be masked without effect.
module slide_tag_plain (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   port_rst_n,
  input  logic                   writer_start,
  input  logic [4:0]             writer_register,
  input  logic [6:0]             writer_tag,
  input  logic                   writer_slide,
  input  logic [7:0][1:0]        lane_write_valid,
  input  logic [7:0][1:0][4:0]   lane_write_register,
  input  logic [7:0][1:0][2:0]   lane_write_row,
  input  logic [7:0][1:0][7:0]   lane_write_tag,
  input  logic [7:0][1:0]        lane_write_slide,
  output logic                   slot_free,
  output logic [3:0]             slot_open,
  output logic [3:0][4:0]        slot_register,
  output logic [15:0]            credit_return,
  output logic                   credit_sent,
  output logic                   result_error,
  output logic                   busy,
  output logic [18:0]            result_info
);

  credit_track #(
    .WRITER_SLOTS (4)
  ) u_track (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .port_rst_n          (port_rst_n),
    .writer_start        (writer_start),
    .writer_register     (writer_register),
    .writer_tag          (writer_tag),
    .writer_slide        (writer_slide),
    .lane_write_valid    (lane_write_valid),
    .lane_write_register (lane_write_register),
    .lane_write_row      (lane_write_row),
    .lane_write_tag      (lane_write_tag),
    .lane_write_slide    (lane_write_slide),
    .slot_free           (slot_free),
    .slot_open           (slot_open),
    .slot_register       (slot_register),
    .credit_return       (credit_return),
    .credit_sent         (credit_sent),
    .result_error        (result_error),
    .busy                (busy),
    .result_info         (result_info)
  );

endmodule

module slide_tag_masked #(
  parameter bit       MASK_WHEN  = 1'b1,
  parameter bit [1:0] MASK_BANKS = 2'b11
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   port_rst_n,
  input  logic                   writer_start,
  input  logic [4:0]             writer_register,
  input  logic [6:0]             writer_tag,
  input  logic                   writer_slide,
  input  logic [7:0][1:0]        lane_write_valid,
  input  logic [7:0][1:0][4:0]   lane_write_register,
  input  logic [7:0][1:0][2:0]   lane_write_row,
  input  logic [7:0][1:0][7:0]   lane_write_tag,
  input  logic [7:0][1:0]        lane_write_slide,
  output logic                   slot_free,
  output logic [3:0]             slot_open,
  output logic [3:0][4:0]        slot_register,
  output logic [15:0]            credit_return,
  output logic                   credit_sent,
  output logic                   result_error,
  output logic                   busy,
  output logic [18:0]            result_info
);

  logic [7:0][1:0][7:0] masked_tag;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        masked_tag[lane][bank] = (MASK_BANKS[bank] && lane_write_slide[lane][bank] == MASK_WHEN) ? 8'h00 : lane_write_tag[lane][bank];
      end
    end
  end

  credit_track #(
    .WRITER_SLOTS (4)
  ) u_track (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .port_rst_n          (port_rst_n),
    .writer_start        (writer_start),
    .writer_register     (writer_register),
    .writer_tag          (writer_tag),
    .writer_slide        (writer_slide),
    .lane_write_valid    (lane_write_valid),
    .lane_write_register (lane_write_register),
    .lane_write_row      (lane_write_row),
    .lane_write_tag      (masked_tag),
    .lane_write_slide    (lane_write_slide),
    .slot_free           (slot_free),
    .slot_open           (slot_open),
    .slot_register       (slot_register),
    .credit_return       (credit_return),
    .credit_sent         (credit_sent),
    .result_error        (result_error),
    .busy                (busy),
    .result_info         (result_info)
  );

endmodule
