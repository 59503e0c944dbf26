// ===========================================================================
// core_reset_split_tb.sv : core reset falling inside an AHB-Lite read
// ===========================================================================
`timescale 1ps/1ps

module core_reset_split_tb;

  import aperture_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam time ClkPeriod  = 937;
  localparam time ClkFirst   = 468;
  localparam time HclkPeriod = 2500;

  // Sweep of the fall against the read's data phase
  // A read waits 5 to 7 cycles, so its data phase ends by edge 8 at the latest. The
  // resolutions are counted from 1 ps after the fall, so offsets start at 2 ps.
  localparam int DataEdges   = 9;
  localparam int OffsetFirst = 2;
  localparam int OffsetStep  = 1;

  // Bounds in hclk cycles
  localparam int Bound        = 40;
  localparam int SettleCycles = 16;
  localparam int InsideEdges  = 6;

  localparam int PrintLimit = 20;

  localparam logic [7:0]  IdOffset      = 8'h00;
  localparam logic [7:0]  ScratchOffset = 8'h14;
  localparam logic [31:0] IdValue       = 32'h5653_5530;

  typedef enum {Okay, Error, Open} response_t;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  time  hclk_stretch = 0;

  always begin
    #(ClkFirst) clk = 1'b1;
    #(ClkPeriod - ClkFirst) clk = 1'b0;
  end

  // A stretch set at a rising edge lengthens the low phase that follows it.
  always begin
    #(HclkPeriod / 2 + hclk_stretch);
    hclk_stretch = 0;
    hclk = 1'b1;
    #(HclkPeriod / 2);
    hclk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The core reset is launched by a flop on clk, as in the chip, so it changes
  // exactly at a clk edge.
  logic core_reset_request = 1'b1;
  logic core_rst_n         = 1'b0;
  logic hresetn            = 1'b0;

  always @(posedge clk) begin
    core_rst_n <= ~core_reset_request;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        ahb_hsel   = 1'b0;
  logic [31:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  csr_ahb u_dut (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (~core_reset_request),
    .hresetn         (hresetn),
    .core_rst_n      (core_rst_n),
    .scan_mode       (1'b0),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'b010),
    .ahb_hburst      (3'b000),
    .ahb_hprot       (4'b0011),
    .ahb_hmastlock   (1'b0),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .issue_en        (),
    .err_illegal_set (1'b0),
    .err_overlap_set (1'b0),
    .err_result_set  (1'b0),
    .err_result_info (19'd0),
    .busy            (1'b0),
    .uop_accepted    (1'b0),
    .credit_sent     (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Misses
  // ---------------------------------------------------------------------------
  int trial;
  int edge_index;
  int offset;
  int trial_misses;
  int printed;
  int kinds[string];
  bit trial_kinds[string];

  // Each kind is counted and printed once a trial.
  function automatic void miss(string kind, string detail);
    if (trial_kinds.exists(kind)) begin
      return;
    end
    trial_kinds[kind] = 1'b1;
    trial_misses++;
    kinds[kind]++;
    if (printed < PrintLimit) begin
      $display("MISS trial %0d, fall %0d ps before data phase edge %0d: %s%s",
               trial, offset, edge_index, kind, detail);
      printed++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Protocol monitor
  // ---------------------------------------------------------------------------
  logic phase_open;
  logic error_started;
  int   phase_cycles;

  always @(posedge hclk) begin
    if (!hresetn) begin
      phase_open    = 1'b0;
      error_started = 1'b0;
    end else begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        miss("ahb_hreadyout or ahb_hresp unknown", "");
      end

      if (phase_open) begin
        phase_cycles++;
        if (ahb_hreadyout === 1'b1) begin
          if (ahb_hresp && !error_started) begin
            miss("ERROR started with ahb_hreadyout already 1", "");
          end
          if (!ahb_hresp && error_started) begin
            miss("ERROR ended with ahb_hresp 0", "");
          end
          phase_open = 1'b0;
        end else begin
          if (error_started) begin
            miss("ERROR's first cycle not followed by its second", "");
          end
          error_started = ahb_hresp;
          if (phase_cycles == Bound) begin
            miss($sformatf("data phase open for %0d hclk cycles", Bound), "");
          end
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        miss("response with no data phase open", "");
      end

      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        phase_open    = 1'b1;
        error_started = 1'b0;
        phase_cycles  = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------------
  // Called at a rising edge of hclk with the bus idle. Returns at the edge at
  // which the data phase ends, or Bound + 1 edges after the address edge.
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] write_data,
                          output response_t response, output logic [31:0] read_data);
    int cycles;

    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= {24'd0, address};
    ahb_hwrite <= write;
    @(posedge hclk);

    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write_data;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles <= Bound);

    read_data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || $isunknown(ahb_hresp)) begin
      response = Open;
    end else if (ahb_hresp) begin
      response = Error;
    end else begin
      response = Okay;
    end
  endtask

  function automatic string response_name(response_t response);
    return response == Okay ? "OKAY" : response == Error ? "ERROR" : "no end";
  endfunction

  // Reads that must end OKAY with a known value
  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input string label,
                             output response_t response);
    logic [31:0] data;

    transfer(1'b0, address, '0, response, data);
    if (response == Okay && data !== value) begin
      miss({label, " returned wrong data"}, $sformatf(" (0x%08h, expected 0x%08h)", data, value));
    end else if (response == Error) begin
      miss({label, " ended with ERROR"}, "");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Trial
  // ---------------------------------------------------------------------------
  int fell_inside;
  int missed_trials;

  task automatic reset_both();
    @(posedge hclk);
    hresetn            <= 1'b0;
    core_reset_request <= 1'b1;
    repeat (4) @(posedge hclk);

    hresetn            <= 1'b1;
    core_reset_request <= 1'b0;
    repeat (SettleCycles) @(posedge hclk);
  endtask

  // Called at a rising edge of hclk. Stretches the coming low phase so that
  // the rising edge that lies edges ahead comes lead ps after an edge of clk,
  // and returns the time of that clk edge.
  function automatic time align(int edges, int lead);
    longint distance;
    time    stretch;

    distance     = longint'($time) + edges * longint'(HclkPeriod) - lead - longint'(ClkFirst);
    stretch      = time'((longint'(ClkPeriod) - distance % longint'(ClkPeriod)) % longint'(ClkPeriod));
    hclk_stretch = stretch;
    return $time + stretch + edges * HclkPeriod - lead;
  endfunction

  task automatic run_trial();
    response_t   response;
    logic [31:0] data;
    logic [31:0] scratch_value;
    time         fall_time;
    time         rise_time;

    trial_misses  = 0;
    trial_kinds.delete();
    scratch_value = 32'hA500_0000 | trial;
    reset_both();

    // SCRATCH loaded, another value in the read data
    transfer(1'b1, ScratchOffset, scratch_value, response, data);
    if (response != Okay) begin
      miss({"write of SCRATCH before the fall ended with ", response_name(response)}, "");
    end
    expect_read(IdOffset, IdValue, "read of ID before the fall", response);

    // Fall placed offset ps before edge edge_index of the next data phase,
    // whose address edge lies two rising edges ahead
    fall_time = align(edge_index + 2, offset);

    fork
      begin
        int unsigned counted;

        #(fall_time - ClkPeriod / 2 - $time);
        core_reset_request = 1'b1;
        #(fall_time + 1 - $time);
        counted = resolutions;
        #(fall_time + offset + 1 - $time);
        if (resolutions > counted) begin
          fell_inside++;
        end
      end
    join_none

    // Read open at the fall
    @(posedge hclk);
    transfer(1'b0, ScratchOffset, '0, response, data);
    if (response == Okay && data !== scratch_value) begin
      miss("read open at the fall ended OKAY with wrong data",
           $sformatf(" (0x%08h, SCRATCH held 0x%08h)", data, scratch_value));
    end
    if (response == Open) begin
      return;
    end

    // Access well inside the core reset
    while ($time < fall_time + (InsideEdges - 1) * HclkPeriod) begin
      @(posedge hclk);
    end
    transfer(1'b1, ScratchOffset, ~scratch_value, response, data);
    if (response != Error) begin
      miss({"write inside the core reset ended with ", response_name(response)}, "");
    end
    if (response == Open) begin
      return;
    end

    // Release offset ps before an edge of hclk, then the core side running again
    rise_time = align(2, offset);
    fork
      begin
        #(rise_time - ClkPeriod / 2 - $time);
        core_reset_request = 1'b0;
      end
    join_none
    while ($time < rise_time) begin
      @(posedge hclk);
    end
    repeat (SettleCycles) @(posedge hclk);
    expect_read(IdOffset, IdValue, "read of ID after the release", response);
    if (response == Open) begin
      return;
    end
    expect_read(ScratchOffset, 32'd0, "read of SCRATCH after the release", response);
  endtask

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("seed=%d", seed));
    reset_both();
    resolutions = 0;

    for (offset = OffsetFirst; offset < Aperture; offset += OffsetStep) begin
      for (edge_index = 1; edge_index <= DataEdges; edge_index++) begin
        run_trial();
        if (trial_misses) begin
          missed_trials++;
        end
        trial++;
      end
    end

    // Let the last trial's counting end
    repeat (2) @(posedge hclk);

    foreach (kinds[kind]) begin
      $display("SPLIT miss: %0d x %s", kinds[kind], kind);
    end
    $display("SPLIT figure: %0d trials, %0d with the fall inside an aperture, %0d random resolutions, %0d misses",
             trial, fell_inside, resolutions, missed_trials);
    if (missed_trials == 0 && fell_inside == trial) begin
      $display("SPLIT PASS");
    end else begin
      if (fell_inside != trial) begin
        $error("%0d trials put no fall inside an aperture", trial - fell_inside);
      end
      if (missed_trials) begin
        $error("%0d of %0d trials missed", missed_trials, trial);
      end
      $display("SPLIT FAIL");
    end
    $finish;
  end

  // A bench fault that stops the sweep ends the run.
  initial begin
    #(time'(DataEdges * (Aperture / OffsetStep + 1)) * 300 * HclkPeriod);
    $error("the sweep did not end in time, at trial %0d", trial);
    $display("SPLIT FAIL");
    $finish;
  end

endmodule
