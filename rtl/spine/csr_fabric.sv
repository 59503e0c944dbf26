// ===========================================================================
// csr_fabric.sv : AHB-Lite slave and request side of the crossing
// ===========================================================================
module csr_fabric (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request,
  output logic        held_write,
  output logic [2:0]  held_index,
  output logic [31:0] held_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [2:0] LastIndex = 3'd6;
  localparam logic [2:0] WordSize  = 3'b010;

  // ---------------------------------------------------------------------------
  // Resets and acknowledge synchronizer
  // ---------------------------------------------------------------------------
  logic fabric_reset_n;
  logic core_running;
  logic acknowledge_sync;

  reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_running)
  );

  sync_2ff u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  logic       address_valid;
  logic       address_legal;
  logic       phase_write;
  logic [2:0] phase_index;

  assign address_valid = ahb_hsel & ahb_transfer & ahb_hready;

  assign address_legal = (ahb_hsize == WordSize)
                       & (ahb_haddr[1:0] == 2'b00)
                       & (ahb_haddr[7:5] == 3'b000)
                       & (ahb_haddr[4:2] <= LastIndex);

  always_ff @(posedge hclk) begin
    if (address_valid) begin
      phase_write <= ahb_hwrite;
      phase_index <= ahb_haddr[4:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase control
  // ---------------------------------------------------------------------------
  logic open_pending;
  logic request_loaded;
  logic request_waiting;
  logic error_first;
  logic hreadyout_q;
  logic hresp_q;
  logic request_settled;
  logic load_held;
  logic toggle_request;
  logic access_done;
  logic access_abort;
  logic access_start;

  assign request_settled = (request == acknowledge_sync);
  assign load_held       = open_pending & request_settled;
  assign toggle_request  = request_loaded & fabric_reset_n;
  assign access_done     = request_waiting & request_settled & core_running;
  assign access_abort    = (open_pending | request_loaded | request_waiting) & ~core_running;
  assign access_start    = address_valid & hreadyout_q;

  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      open_pending    <= 1'b0;
      request_loaded  <= 1'b0;
      request_waiting <= 1'b0;
      error_first     <= 1'b0;
      hreadyout_q     <= 1'b1;
      hresp_q         <= 1'b0;
    end else if (access_abort) begin
      open_pending    <= 1'b0;
      request_loaded  <= 1'b0;
      request_waiting <= 1'b0;
      error_first     <= 1'b1;
      hreadyout_q     <= 1'b0;
      hresp_q         <= 1'b1;
    end else if (error_first) begin
      error_first     <= 1'b0;
      hreadyout_q     <= 1'b1;
    end else if (load_held) begin
      open_pending    <= 1'b0;
      request_loaded  <= 1'b1;
    end else if (request_loaded) begin
      request_loaded  <= 1'b0;
      request_waiting <= 1'b1;
    end else if (access_done) begin
      request_waiting <= 1'b0;
      hreadyout_q     <= 1'b1;
    end else if (access_start) begin
      open_pending    <= address_legal;
      error_first     <= ~address_legal;
      hreadyout_q     <= 1'b0;
      hresp_q         <= ~address_legal;
    end else if (hreadyout_q) begin
      hresp_q         <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Held transfer and request toggle
  // ---------------------------------------------------------------------------
  // The request toggles one edge after the held bits load, and not when the
  // fabric reset is seen at that edge. A master reset asserted just before
  // the loading edge can corrupt the write data, and is then seen cleanly at
  // the toggling edge.
  always_ff @(posedge hclk) begin
    if (load_held) begin
      held_write <= phase_write;
      held_index <= phase_index;
      held_data  <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!core_running) begin
      request <= 1'b0;
    end else if (toggle_request) begin
      request <= ~request;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] hrdata_q;

  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      hrdata_q <= '0;
    end else if (access_done & ~held_write) begin
      hrdata_q <= read_data;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

endmodule
