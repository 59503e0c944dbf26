// ===========================================================================
// issue_port.sv : micro-op capture queue with registered ready
// ===========================================================================
module issue_port #(
  parameter int ISSUE_QUEUE = 4
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        issue_en,

  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [95:0] issue_uop,

  output logic        head_valid,
  output logic [47:0] head_uop,
  output logic        head_reserved,
  output logic [2:0]  head_hops,
  input  logic        head_pop,

  output logic        queue_busy,
  output logic        uop_accepted
);

  localparam int PointerBits = $clog2(ISSUE_QUEUE);

  logic                         ready_q;
  logic                         push;
  logic [PointerBits-1:0]       write_pointer;
  logic [PointerBits-1:0]       read_pointer;
  logic [PointerBits:0]         count;
  logic [PointerBits:0]         count_with_push;
  logic [ISSUE_QUEUE-1:0][47:0] entry_uop;
  logic [ISSUE_QUEUE-1:0]       entry_reserved;
  logic [ISSUE_QUEUE-1:0][2:0]  entry_hops;
  logic                         incoming_reserved;
  logic [2:0]                   incoming_hops;

  // Port handshake
  assign issue_ready = ready_q & port_rst_n;
  assign push        = issue_valid & issue_ready;

  // Ready ignores this cycle's pop, which keeps the dispatch decision off the
  // ready path. A full queue then stays closed for one extra cycle.
  assign count_with_push = count + {{PointerBits{1'b0}}, push};

  // Ready resets to 1, the value of an empty queue, so that the port opens at
  // the first edge after release
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q       <= 1'b1;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      uop_accepted  <= 1'b0;
    end else begin
      ready_q       <= issue_en & (count_with_push < (PointerBits+1)'(ISSUE_QUEUE));
      write_pointer <= write_pointer + PointerBits'(push);
      read_pointer  <= read_pointer + PointerBits'(head_pop);
      count         <= count_with_push - (PointerBits+1)'(head_pop);
      uop_accepted  <= push;
    end
  end

  // Reserved bits and slide hop count, reduced at capture to keep them
  // off the decode path
  assign incoming_reserved = |issue_uop[95:48];

  hop_decomp u_hop_decomp (
    .slide_down (issue_uop[1]),
    .amount     (issue_uop[29:20]),
    .hops       (incoming_hops)
  );

  // Queue entries, each on its own gated clock
  for (genvar i = 0; i < ISSUE_QUEUE; i++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [47:0] stored_uop;
    logic        stored_reserved;
    logic [2:0]  stored_hops;

    assign entry_load = push & (write_pointer == PointerBits'(i));

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_uop      <= issue_uop[47:0];
      stored_reserved <= incoming_reserved;
      stored_hops     <= incoming_hops;
    end

    assign entry_uop[i]      = stored_uop;
    assign entry_reserved[i] = stored_reserved;
    assign entry_hops[i]     = stored_hops;
  end

  // Head of queue
  assign head_valid    = (count != '0);
  assign head_uop      = entry_uop[read_pointer];
  assign head_reserved = entry_reserved[read_pointer];
  assign head_hops     = entry_hops[read_pointer];
  assign queue_busy    = head_valid;

endmodule
