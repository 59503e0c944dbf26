// ===========================================================================
// vrf_sram.sv : wrapper of one 128x64 register file macro
// ===========================================================================
module vrf_sram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_byte_en
);

  logic [63:0] wr_bit_mask;

  // byte enables to bit mask
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wr_bit_mask[8 * b +: 8] = {8{wr_byte_en[b]}};
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_bit_mask)
  );

endmodule
