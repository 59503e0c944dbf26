// ===========================================================================
// lane_bank.sv : one register bank of two SRAM halves
// ===========================================================================
module lane_bank (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic [15:0]  wr_byte_en
);

  // bytes 0 to 7
  vrf_sram u_sram_lo (
    .clk        (clk),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[63:0]),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data[63:0]),
    .wr_byte_en (wr_byte_en[7:0])
  );

  // bytes 8 to 15
  vrf_sram u_sram_hi (
    .clk        (clk),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[127:64]),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data[127:64]),
    .wr_byte_en (wr_byte_en[15:8])
  );

endmodule
