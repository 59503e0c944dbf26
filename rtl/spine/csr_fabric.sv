// ===========================================================================
// csr_fabric.sv : AHB-Lite slave and request side of the crossing
// ===========================================================================
module csr_fabric (
  input  logic        hclk,
  input  logic        hresetn,
  // Reset synchronizer input, and a two-flop synchronizer's input
  // verilator lint_off SYNCASYNCNET
  input  logic        core_rst_n,
  // verilator lint_on SYNCASYNCNET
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
  // Resets and synchronizers
  // ---------------------------------------------------------------------------
  // The AHB slave reads the core reset only as core_running, whose edges are
  // hclk edges. core_rst_n itself passes a two-flop synchronizer, so that the
  // slave sees a release as early as the reset synchronizer's output rises.
  // A core reset can be shorter than an hclk period, and that synchronizer can
  // miss it. u_core_catch falls with every fall of core_rst_n and rises at the
  // first hclk edge after its release, and a second two-flop synchronizer
  // shows it. core_reset_n, the reset synchronizer's output, is used only as
  // the asynchronous clear of the request towards the core side.
  logic fabric_synced_n;
  logic scan_mode_n;
  logic fabric_reset_n;
  logic fabric_running;
  logic fabric_sample_qn;
  // verilator lint_off SYNCASYNCNET
  logic core_reset_n;
  // verilator lint_on SYNCASYNCNET
  logic core_level;
  logic core_catch_qn;
  logic core_caught;
  logic core_level_q;
  logic core_running;
  logic acknowledge_sync;

  // The fabric reset's scan bypass is a kit cell rather than the one inside
  // reset_sync, so that hresetn meets scan_mode at its first gate. Synthesis
  // can build the synchronizer's own multiplexer with a redundant term through
  // which the raw reset would still reach the data phase in functional mode.
  reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (1'b0),
    .rst_n_out (fabric_synced_n)
  );

  assign scan_mode_n = ~scan_mode;

  AO22x1_ASAP7_75t_L u_fabric_bypass (
    .Y  (fabric_reset_n),
    .A1 (scan_mode),
    .A2 (hresetn),
    .B1 (scan_mode_n),
    .B2 (fabric_synced_n)
  );

  // The request toggle reads the fabric reset only through u_fabric_sample,
  // which samples the reset synchronizer's output at each falling hclk edge.
  // Its output changes half a period before the rising edge at which the
  // request registers read it, so both of them take one decision.
  DFFLQNx1_ASAP7_75t_R u_fabric_sample (
    .QN  (fabric_sample_qn),
    .D   (fabric_reset_n),
    .CLK (hclk)
  );

  assign fabric_running = ~fabric_sample_qn;

  reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  sync_2ff u_core_level_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_level)
  );

  DFFASRHQNx1_ASAP7_75t_R u_core_catch (
    .QN     (core_catch_qn),
    .D      (1'b1),
    .RESETN (core_rst_n),
    .SETN   (1'b1),
    .CLK    (hclk)
  );

  sync_2ff u_core_caught_sync (
    .clk (hclk),
    .d   (~core_catch_qn),
    .q   (core_caught)
  );

  // The caught synchronizer shows a release one edge after the direct one,
  // and that edge alone is bridged. A caught path still low after it shows a
  // second reset, or its own late release.
  always_ff @(posedge hclk) begin
    core_level_q <= core_level;
  end

  assign core_running = core_level & (core_caught | ~core_level_q);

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
  logic request_state;
  logic request_next;
  logic request_qn;

  assign request_settled = (request_state == acknowledge_sync);
  assign load_held       = open_pending & request_settled;
  assign toggle_request  = request_loaded & fabric_running;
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
  // fabric reset was seen at the falling edge between them. A master reset
  // asserted just before the loading edge can corrupt the write data, and is
  // seen cleanly half a period later.
  always_ff @(posedge hclk) begin
    if (load_held) begin
      held_write <= phase_write;
      held_index <= phase_index;
      held_data  <= ahb_hwdata;
    end
  end

  // request_state is the fabric side's own copy of the toggle, and the data
  // phase compares it with the synchronized acknowledge. The request to the
  // core side is a second register loaded with the same next state, and
  // cleared asynchronously by core_reset_n, so that a request level cleared by
  // a core reset has passed the core side's synchronizer before that side ends
  // its settling time. The two registers differ only while core_reset_n is
  // low: core_running then falls within two edges and clears request_state,
  // and no request is loaded to toggle at the edge at which core_reset_n rises.
  assign request_next = core_running & (request_state ^ toggle_request);

  always_ff @(posedge hclk) begin
    request_state <= request_next;
  end

  DFFASRHQNx1_ASAP7_75t_R u_request (
    .QN     (request_qn),
    .D      (request_next),
    .RESETN (core_reset_n),
    .SETN   (1'b1),
    .CLK    (hclk)
  );

  assign request = ~request_qn;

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
