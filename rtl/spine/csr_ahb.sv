// ===========================================================================
// csr_ahb.sv : control registers behind the AHB-Lite slave
// ===========================================================================
module csr_ahb (
  input  logic        clk,
  input  logic        hclk,
  // Unread: the crossing follows core_rst_n, the reset of the core logic
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hresetn,
  // Synchronous reset on clk, and the asynchronous input of a reset
  // synchronizer on hclk
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_mode,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  // Unread: address bits 31:8, SEQ against NONSEQ, burst, protection, lock
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Core side
  output logic        issue_en,
  input  logic        err_illegal_set,
  input  logic        err_overlap_set,
  input  logic        err_result_set,
  input  logic [18:0] err_result_info,
  input  logic        busy,
  input  logic        uop_accepted,
  input  logic        credit_sent
);

  logic        request;
  logic        acknowledge;
  logic        held_write;
  logic [2:0]  held_index;
  logic [31:0] held_data;
  logic [31:0] read_data;

  // ---------------------------------------------------------------------------
  // Fabric side on hclk
  // ---------------------------------------------------------------------------
  csr_fabric u_fabric (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[7:0]),
    .ahb_transfer  (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .held_write    (held_write),
    .held_index    (held_index),
    .held_data     (held_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------------------
  // Core side on clk
  // ---------------------------------------------------------------------------
  csr_core u_core (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .request         (request),
    .held_write      (held_write),
    .held_index      (held_index),
    .held_data       (held_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .issue_en        (issue_en),
    .err_illegal_set (err_illegal_set),
    .err_overlap_set (err_overlap_set),
    .err_result_set  (err_result_set),
    .err_result_info (err_result_info),
    .busy            (busy),
    .uop_accepted    (uop_accepted),
    .credit_sent     (credit_sent)
  );

endmodule
