// ===========================================================================
// core_reset_split_tb.sv : resets falling inside AHB-Lite accesses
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

  // Short core resets, 2 and 3 clk cycles low, with edges counted from the
  // fall or the release. An open read's ERROR is driven from the third hclk
  // edge after the fall, and an address phase at the fourth edge after the
  // release is served, each one edge later when that change lies inside an
  // aperture.
  localparam int ShortFirst  = 2;
  localparam int ShortLast   = 3;
  localparam int ErrorEdge   = 3;
  localparam int ServedEdge  = 4;
  localparam int ShortGroups = 2 * (ShortLast - ShortFirst + 1);

  localparam int PrintLimit = 20;

  localparam logic [7:0]  IdOffset      = 8'h00;
  localparam logic [7:0]  StatusOffset  = 8'h08;
  localparam logic [7:0]  ScratchOffset = 8'h14;
  localparam logic [31:0] IdValue       = 32'h5653_5530;

  typedef enum {Okay, Error, Open} response_t;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  time  hclk_stretch = 0;
  int   hclk_edges;

  always begin
    #(ClkFirst) clk = 1'b1;
    #(ClkPeriod - ClkFirst) clk = 1'b0;
  end

  // A stretch set at a rising edge lengthens the low phase that follows it.
  always begin
    #(HclkPeriod / 2 + hclk_stretch);
    hclk_stretch = 0;
    hclk_edges++;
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
  logic        err_illegal_set = 1'b0;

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
    .err_illegal_set (err_illegal_set),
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
  int    trial;
  int    edge_index;
  int    offset;
  string trial_label;
  int    trial_misses;
  int    printed;
  int    kinds[string];
  bit    trial_kinds[string];

  // Each kind is counted and printed once a trial.
  function automatic void miss(string kind, string detail);
    if (trial_kinds.exists(kind)) begin
      return;
    end
    trial_kinds[kind] = 1'b1;
    trial_misses++;
    kinds[kind]++;
    if (printed < PrintLimit) begin
      $display("MISS trial %0d, %s: %s%s", trial, trial_label, kind, detail);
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
  int  address_edge;
  time address_time;
  int  end_edge;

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
    address_edge = hclk_edges;
    address_time = $time;

    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write_data;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles <= Bound);
    end_edge = hclk_edges;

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
  // Short core reset
  // ---------------------------------------------------------------------------
  int  long_trials;
  int  short_trials;
  int  short_inside;
  int  short_missed;
  int  short_resolutions;
  int  pulse_cycles;
  bit  release_placed;
  int  fall_edges;
  int  rise_edges;
  int  pulse_edges[3];
  int  open_okay;
  int  open_error;
  int  served_first = Bound;
  int  error_last;

  // The fall, or the release when release_placed is set, lies offset ps
  // before a data phase edge. A placed release puts the fall between data
  // phase edges edge_index - 1 and edge_index.
  task automatic run_short_trial();
    response_t   response;
    logic [31:0] data;
    logic [31:0] scratch_value;
    time         fall_time;
    time         rise_time;
    int          raced_edge;
    int          fall_late;
    int          rise_late;
    int          answer_edge;

    raced_edge  = edge_index + (release_placed ? pulse_cycles * ClkPeriod / HclkPeriod : 0);
    fall_late   = release_placed ? 0 : 1;
    rise_late   = release_placed ? 1 : 0;
    trial_label = $sformatf("%0d clk cycles low, %s %0d ps before data phase edge %0d", pulse_cycles,
                            release_placed ? "release" : "fall", offset, raced_edge);

    trial_misses  = 0;
    trial_kinds.delete();
    scratch_value = 32'h5A00_0000 | trial;
    reset_both();

    // SCRATCH loaded, another value in the read data
    transfer(1'b1, ScratchOffset, scratch_value, response, data);
    if (response != Okay) begin
      miss({"write of SCRATCH before the fall ended with ", response_name(response)}, "");
    end
    expect_read(IdOffset, IdValue, "read of ID before the fall", response);

    // Pulse placed against the next data phase
    if (release_placed) begin
      rise_time = align(raced_edge + 2, offset);
      fall_time = rise_time - pulse_cycles * ClkPeriod;
    end else begin
      fall_time = align(raced_edge + 2, offset);
      rise_time = fall_time + pulse_cycles * ClkPeriod;
    end

    fork
      begin
        int unsigned counted;

        #(fall_time - ClkPeriod / 2 - $time);
        core_reset_request = 1'b1;
        #(fall_time + 1 - $time);
        fall_edges = hclk_edges;
        counted    = resolutions;
        if (!release_placed) begin
          #(fall_time + offset + 1 - $time);
          if (resolutions > counted) begin
            short_inside++;
          end
        end

        #(rise_time - ClkPeriod / 2 - $time);
        core_reset_request = 1'b0;
        #(rise_time + 1 - $time);
        rise_edges = hclk_edges;
        counted    = resolutions;
        pulse_edges[rise_edges - fall_edges]++;
        if (release_placed) begin
          #(rise_time + offset + 1 - $time);
          if (resolutions > counted) begin
            short_inside++;
          end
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

    // Edge at which its response was driven
    if ($time > fall_time) begin
      if (response == Okay) begin
        open_okay++;
        answer_edge = end_edge - 1 - fall_edges;
        if (answer_edge >= ErrorEdge + fall_late) begin
          miss("read open at the fall began its OKAY too late",
               $sformatf(" (hclk edge %0d after the fall)", answer_edge));
        end
      end else begin
        open_error++;
        answer_edge = end_edge - 2 - fall_edges;
        if (answer_edge < ErrorEdge || answer_edge > ErrorEdge + fall_late) begin
          miss("read open at the fall began its ERROR at the wrong edge",
               $sformatf(" (hclk edge %0d after the fall)", answer_edge));
        end
      end
    end

    // Reads of ID, the first at once and the second at the served edge
    // An address edge before the release counts as 0.
    while ($time <= rise_time + Aperture) begin
      @(posedge hclk);
    end
    for (int attempt = 0; attempt < 2; attempt++) begin
      int after_release;

      if (attempt == 1) begin
        while (hclk_edges < rise_edges + ServedEdge + rise_late - 1) begin
          @(posedge hclk);
        end
      end
      transfer(1'b0, IdOffset, '0, response, data);
      after_release = address_time > rise_time ? address_edge - rise_edges : 0;
      if (response == Open) begin
        return;
      end
      if (response == Okay && data !== IdValue) begin
        miss("read of ID after the fall returned wrong data", $sformatf(" (0x%08h)", data));
      end
      if (after_release > 0 && attempt == 0) begin
        if (response == Okay && after_release < served_first) begin
          served_first = after_release;
        end else if (response == Error && after_release > error_last) begin
          error_last = after_release;
        end
      end
      if (response == Error && after_release >= ServedEdge + rise_late) begin
        miss("read of ID not served after the release",
             $sformatf(" (ERROR, address at hclk edge %0d after the release)", after_release));
        return;
      end
      if (response == Okay && after_release > 0) begin
        break;
      end
    end

    expect_read(ScratchOffset, 32'd0, "read of SCRATCH after the release", response);
  endtask

  // ---------------------------------------------------------------------------
  // Two core resets close together
  // ---------------------------------------------------------------------------
  // A first core reset, a write of SCRATCH whose address phase lies at hclk
  // edge 2 or 3 after its release, and a second reset of 2 clk cycles whose
  // fall lies offset ps from that address edge (negative before it). Every
  // hclk period from the first release on is 2,500 ps, so the first release
  // takes the lead that the clk grid leaves it, 150 to 1,086 ps before an
  // edge. Offsets run across the period on either side of the address edge,
  // with more of them where the second fall or its release lies inside the
  // aperture of an hclk edge.
  localparam int FirstCount              = 3;
  localparam int FirstCycles[FirstCount] = '{2, 3, 16};
  localparam int AddressFirst            = 2;
  localparam int AddressLast             = 3;
  localparam int SecondCycles            = 2;
  localparam int ReleaseLead             = 150;
  localparam int SweepFirst              = -2495;
  localparam int SweepStep               = 50;
  localparam int SweepCount              = 100;
  localparam int InsideFirst             = 2;
  localparam int InsideStep              = 7;
  localparam int InsideCount             = 9;
  localparam int DoublePlacements        = SweepCount + 5 * InsideCount;
  localparam int DoubleTrials            = FirstCount * (AddressLast - AddressFirst + 1) * DoublePlacements;

  // Wait states of an OKAY
  localparam int OkayWaitFirst = 5;
  localparam int OkayWaitLast  = 7;

  // Times in ps as signed numbers, since offsets can be negative
  localparam longint HclkPs = HclkPeriod;
  localparam longint ClkPs  = ClkPeriod;

  int double_trials;
  int double_missed;
  int double_placed;
  int double_inside;
  int double_resolutions;
  int double_okay;
  int double_error;
  int double_error_first = Bound;
  int double_error_last  = -Bound;
  int double_after_release;
  int double_missed_after;
  int second_fall_edges;
  int second_rise_edges;

  // The first edge after a time that lies offset ps from the address edge
  function automatic longint next_edge(longint address, longint offset);
    return address + HclkPs * ((offset + 2 * HclkPs) / HclkPs - 1);
  endfunction

  // Offsets across the period, then inside the apertures of the edges before,
  // at and after the address edge, then with the release inside the
  // apertures of the address edge and the edge after it
  function automatic int double_offset(int placement);
    int aperture_index;
    int lead;

    if (placement < SweepCount) begin
      return SweepFirst + placement * SweepStep;
    end
    aperture_index = placement - SweepCount;
    lead           = InsideFirst + (aperture_index % InsideCount) * InsideStep;
    case (aperture_index / InsideCount)
      0:       return -int'(HclkPs) - lead;
      1:       return -lead;
      2:       return int'(HclkPs) - lead;
      3:       return -lead - SecondCycles * int'(ClkPs);
      default: return int'(HclkPs) - lead - SecondCycles * int'(ClkPs);
    endcase
  endfunction

  task automatic run_double_trial(input int first_cycles, input int address_after, input int offset);
    response_t   response;
    response_t   write_response;
    logic [31:0] data;
    logic [31:0] write_value;
    int          edges_ahead;
    int          address_count;
    int          first_rise_edges;
    int          cycles_between;
    int          fall_late;
    int          rise_late;
    int          answer_edge;
    int          wait_states;
    longint      address_planned;
    longint      fall_next;
    longint      rise_next;
    time         fall_time;
    time         rise_time;
    time         first_fall;
    time         first_rise;

    trial_label = $sformatf("first reset %0d clk cycles, write at hclk edge %0d after its release, %s %0d ps %s",
                            first_cycles, address_after, "second fall", offset, "from the address edge");
    trial_misses = 0;
    trial_kinds.delete();
    write_value = 32'hC0DE_0000 | trial;
    reset_both();

    // Both resets placed from the second fall
    // align takes a lead before an hclk edge, so the fall is given against the
    // edge after the address edge, HclkPeriod - offset ps before it.
    edges_ahead     = address_after - 1 + ((first_cycles + 2) * ClkPs) / HclkPs + 1;
    address_count   = hclk_edges + edges_ahead;
    fall_time       = align(edges_ahead + 1, HclkPs - offset);
    rise_time       = fall_time + SecondCycles * ClkPeriod;
    address_planned = longint'(fall_time) - offset;

    cycles_between = (ReleaseLead + offset + (address_after - 1) * HclkPs + ClkPs - 1) / ClkPs;
    if (cycles_between < 1) begin
      cycles_between = 1;
    end
    first_rise = fall_time - cycles_between * ClkPeriod;
    first_fall = first_rise - first_cycles * ClkPeriod;

    fall_next = next_edge(address_planned, offset);
    rise_next = next_edge(address_planned, offset + SecondCycles * ClkPs);
    fall_late = fall_next - longint'(fall_time) < longint'(Aperture);
    rise_late = rise_next - longint'(rise_time) < longint'(Aperture);
    if (fall_late || rise_late) begin
      double_placed++;
    end

    fork
      begin
        int unsigned counted;
        bit          resolved;

        #(first_fall - ClkPeriod / 2 - $time);
        core_reset_request = 1'b1;
        #(first_rise - ClkPeriod / 2 - $time);
        core_reset_request = 1'b0;
        #(first_rise + 1 - $time);
        first_rise_edges = hclk_edges;

        #(fall_time - ClkPeriod / 2 - $time);
        core_reset_request = 1'b1;
        #(fall_time + 1 - $time);
        second_fall_edges = hclk_edges;
        counted           = resolutions;
        if (fall_late) begin
          #(time'(fall_next) + 1 - $time);
          resolved = resolutions > counted;
        end

        #(rise_time - ClkPeriod / 2 - $time);
        core_reset_request = 1'b0;
        #(rise_time + 1 - $time);
        second_rise_edges = hclk_edges;
        counted           = resolutions;
        if (rise_late) begin
          #(time'(rise_next) + 1 - $time);
          resolved |= resolutions > counted;
        end
        if (resolved) begin
          double_inside++;
        end
      end
    join_none

    // Write of SCRATCH with its address phase at the planned edge
    while (hclk_edges < address_count - 1) begin
      @(posedge hclk);
    end
    transfer(1'b1, ScratchOffset, write_value, write_response, data);
    if (address_edge != address_count || longint'(address_time) != address_planned
        || address_edge - first_rise_edges != address_after) begin
      $error("double reset trial %0d: address phase at hclk edge %0d after the first release, at %0t",
             trial, address_edge - first_rise_edges, address_time);
    end
    if (write_response == Open) begin
      return;
    end

    // Response edge against the second fall
    // A second reset that has ended before the address edge leaves that edge
    // the first after its release, which must end with ERROR too.
    if (rise_time < address_time) begin
      double_after_release++;
    end
    if (write_response == Okay) begin
      double_okay++;
      answer_edge = end_edge - 1 - second_fall_edges;
      wait_states = end_edge - address_edge - 1;
      if (wait_states < OkayWaitFirst || wait_states > OkayWaitLast) begin
        miss("write ended OKAY after too few or too many wait states", $sformatf(" (%0d)", wait_states));
      end
      if (rise_time < address_time) begin
        miss("write at the first hclk edge after the second release ended OKAY",
             $sformatf(" (OKAY from hclk edge %0d after the fall)", answer_edge));
      end else if (answer_edge >= ErrorEdge + fall_late) begin
        miss("write open at the second fall began its OKAY too late",
             $sformatf(" (hclk edge %0d after the fall)", answer_edge));
      end
    end else begin
      double_error++;
      answer_edge = end_edge - 2 - second_fall_edges;
      if (answer_edge < double_error_first) begin
        double_error_first = answer_edge;
      end
      if (answer_edge > double_error_last) begin
        double_error_last = answer_edge;
      end
      if (answer_edge > ErrorEdge + fall_late) begin
        miss("write began its ERROR too late", $sformatf(" (hclk edge %0d after the second fall)", answer_edge));
      end
    end

    // ID served again, then SCRATCH cleared by the resets
    while ($time <= rise_time) begin
      @(posedge hclk);
    end
    while (hclk_edges < second_rise_edges + ServedEdge - 1) begin
      @(posedge hclk);
    end
    expect_read(IdOffset, IdValue, "read of ID after the second release", response);
    if (response == Open) begin
      return;
    end
    transfer(1'b0, ScratchOffset, '0, response, data);
    if (response != Okay) begin
      miss({"read of SCRATCH after the second release ended with ", response_name(response)}, "");
    end else if (data !== 32'd0) begin
      miss({"write that ended ", response_name(write_response), " took effect after the second reset"},
           $sformatf(" (SCRATCH 0x%08h)", data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset inside a write
  // ---------------------------------------------------------------------------
  // hresetn falls offset ps before a rising or a falling hclk edge of a
  // write's data phase while the core domain runs, and rises again at a
  // falling edge a few cycles later. The master is reset with the bus, so it
  // drops its write data at the fall. One write is of SCRATCH, which must then
  // hold its old or its written value. The other writes 1 to STATUS with
  // ILLEGAL already set, and an ILLEGAL event comes at the clk edge after the
  // write's first performance, so ILLEGAL must read 1 afterwards.
  localparam int FabricEdges      = 8;
  localparam int FabricOffsetStep = 2;
  localparam int FabricOffsets    = (Aperture - OffsetFirst + FabricOffsetStep - 1) / FabricOffsetStep;
  localparam int FabricLowCycles  = 4;
  localparam int FabricTrials     = 4 * FabricEdges * FabricOffsets;

  // ILLEGAL set at the next clk edge
  task automatic raise_illegal();
    @(negedge clk);
    err_illegal_set = 1'b1;
    @(negedge clk);
    err_illegal_set = 1'b0;
  endtask

  // Performances of the core side, seen as changes of its acknowledge
  // register, which the bench finds by its name in the synthesized netlist
  logic core_acknowledge_qn;
  bit   performances_counted;
  bit   event_after_first;
  int   performances;

  assign core_acknowledge_qn = u_dut.\u_core.acknowledge$_SDFFE_PP0P_ .QN;

  always @(core_acknowledge_qn) begin
    if (performances_counted) begin
      performances++;
      if (performances == 1 && event_after_first) begin
        fork
          raise_illegal();
        join_none
      end
    end
  end

  int fabric_trials;
  int fabric_missed;
  int fabric_resolutions;
  int fabric_inside[2];
  int fabric_edge_trials[2];
  int fabric_once;
  int fabric_dropped;
  int fabric_doubles;
  int fabric_lost;
  int fabric_okay;

  task automatic run_fabric_trial(input bit status_write, input bit falling);
    response_t   response;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] write_value;
    logic [31:0] later_value;
    logic [7:0]  address;
    string       name;
    time         start_time;
    time         edge_time;
    time         fall_time;
    bit          ended_okay;

    name        = status_write ? "STATUS" : "SCRATCH";
    trial_label = $sformatf("write of %s, fall %0d ps before %s edge %0d of the data phase", name, offset,
                            falling ? "falling" : "rising", edge_index);
    trial_misses = 0;
    trial_kinds.delete();
    old_value   = 32'h5A00_0000 | trial;
    write_value = status_write ? 32'd1 : ~old_value;
    later_value = 32'h0F0F_0000 | trial;
    address     = status_write ? StatusOffset : ScratchOffset;
    reset_both();

    // Register set up, ID in the read data
    if (status_write) begin
      raise_illegal();
      @(posedge hclk);
      expect_read(StatusOffset, 32'd1, "read of STATUS before the fall", response);
    end else begin
      transfer(1'b1, ScratchOffset, old_value, response, data);
      if (response != Okay) begin
        miss({"write of SCRATCH before the fall ended with ", response_name(response)}, "");
      end
    end
    if (response == Open) begin
      return;
    end
    expect_read(IdOffset, IdValue, "read of ID before the fall", response);
    if (response == Open) begin
      return;
    end

    // Fall placed against the data phase, whose address edge lies two
    // rising edges ahead
    start_time = $time;
    edge_time  = start_time + (edge_index + 2) * HclkPeriod - (falling ? HclkPeriod / 2 : 0);
    fall_time  = edge_time - offset;

    fork
      begin
        int unsigned counted;

        #(fall_time - $time);
        hresetn    = 1'b0;
        ahb_hwdata = '0;
        #1;
        counted = resolutions;
        #(edge_time + 1 - $time);
        if (resolutions > counted) begin
          fabric_inside[falling]++;
        end

        repeat (FabricLowCycles) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join_none

    // Write open at the fall
    // Its response counts only when it ended before the fall.
    performances         = 0;
    performances_counted = 1'b1;
    event_after_first    = status_write;
    @(posedge hclk);
    transfer(1'b1, address, write_value, response, data);
    if (address_time != start_time + 2 * HclkPeriod) begin
      $error("fabric reset trial %0d: address phase at %0t, planned at %0t", trial, address_time,
             start_time + 2 * HclkPeriod);
    end
    if (response == Open) begin
      miss("write open at the fall never ended", "");
      return;
    end
    ended_okay = 1'b0;
    if ($time < fall_time) begin
      if (response == Error) begin
        miss("write ended with ERROR before the fall", "");
      end else begin
        ended_okay = 1'b1;
        fabric_okay++;
      end
    end

    // Release, then the core side's performances of the write
    while ($time <= fall_time) begin
      @(posedge hclk);
    end
    wait (hresetn === 1'b1);
    @(posedge hclk);
    repeat (SettleCycles) @(posedge hclk);
    performances_counted = 1'b0;
    event_after_first    = 1'b0;
    if (performances > 1) begin
      fabric_doubles++;
      miss("write performed more than once", $sformatf(" (%0d performances)", performances));
    end else if (performances == 1) begin
      fabric_once++;
    end else begin
      fabric_dropped++;
    end
    if (ended_okay && performances == 0) begin
      miss("write that ended OKAY before the fall was never performed", "");
    end

    // Register after the reset
    transfer(1'b0, address, '0, response, data);
    if (response != Okay) begin
      miss({"read of ", name, " after the fabric reset ended with ", response_name(response)}, "");
      if (response == Open) begin
        return;
      end
    end else if (status_write) begin
      if (data[0] !== 1'b1) begin
        fabric_lost++;
        miss("ILLEGAL read 0 after the fabric reset", $sformatf(" (STATUS 0x%08h, %0d performances)", data,
                                                               performances));
      end else if (data !== 32'd1) begin
        miss("read of STATUS after the fabric reset returned wrong data", $sformatf(" (0x%08h)", data));
      end
    end else begin
      if (data !== old_value && data !== write_value) begin
        miss("SCRATCH held neither its old nor the written value",
             $sformatf(" (0x%08h, old 0x%08h, written 0x%08h)", data, old_value, write_value));
      end else if ((data === write_value) != (performances > 0)) begin
        miss("SCRATCH did not follow the core side's performances",
             $sformatf(" (0x%08h after %0d performances)", data, performances));
      end
    end

    // Later accesses served as usual
    transfer(1'b1, ScratchOffset, later_value, response, data);
    if (response != Okay) begin
      miss({"write of SCRATCH after the fabric reset ended with ", response_name(response)}, "");
    end
    if (response == Open) begin
      return;
    end
    expect_read(ScratchOffset, later_value, "read of SCRATCH after the fabric reset", response);
    if (response == Open) begin
      miss("read of SCRATCH after the fabric reset never ended", "");
      return;
    end
    expect_read(IdOffset, IdValue, "read of ID after the fabric reset", response);
    if (response == Open) begin
      miss("read of ID after the fabric reset never ended", "");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------
  // +groups=NAME,... runs some of the groups long, short, double and fabric;
  // all run by default.
  localparam string GroupNames = "long,short,double,fabric";

  string groups = GroupNames;
  bit    run_long;
  bit    run_short;
  bit    run_double;
  bit    run_fabric;
  bit    groups_known;

  // Every name of the list must be a group, and one at least
  function automatic void read_groups();
    string name;

    groups_known = groups.len() > 0;
    name         = "";
    for (int index = 0; index <= groups.len(); index++) begin
      if (index == groups.len() || groups[index] == ",") begin
        case (name)
          "long":   run_long   = 1'b1;
          "short":  run_short  = 1'b1;
          "double": run_double = 1'b1;
          "fabric": run_fabric = 1'b1;
          default:  groups_known = 1'b0;
        endcase
        name = "";
      end else begin
        name = {name, groups.substr(index, index)};
      end
    end
  endfunction

  initial begin
    bit passed;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("groups=%s", groups));
    read_groups();
    $display("SPLIT groups: %s", groups);
    if (!groups_known) begin
      $error("+groups=%s names no group or one that is not %s", groups, GroupNames);
      $display("SPLIT FAIL");
      $finish;
    end
    reset_both();
    resolutions = 0;
    passed      = 1'b1;

    // Long core resets
    if (run_long) begin
      for (offset = OffsetFirst; offset < Aperture; offset += OffsetStep) begin
        for (edge_index = 1; edge_index <= DataEdges; edge_index++) begin
          trial_label = $sformatf("fall %0d ps before data phase edge %0d", offset, edge_index);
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
      if (fell_inside != trial) begin
        $error("%0d trials put no fall inside an aperture", trial - fell_inside);
      end
      if (missed_trials) begin
        $error("%0d of %0d trials missed", missed_trials, trial);
      end
      long_trials = trial;
      passed &= missed_trials == 0 && fell_inside == long_trials;
    end

    // Short core resets
    if (run_short) begin
      kinds.delete();
      printed           = 0;
      short_resolutions = resolutions;
      for (pulse_cycles = ShortFirst; pulse_cycles <= ShortLast; pulse_cycles++) begin
        for (int placement = 0; placement < 2; placement++) begin
          release_placed = placement[0];
          for (offset = OffsetFirst; offset < Aperture; offset += OffsetStep) begin
            for (edge_index = 1; edge_index <= DataEdges; edge_index++) begin
              run_short_trial();
              if (trial_misses) begin
                short_missed++;
              end
              short_trials++;
              trial++;
            end
          end
        end
      end
      repeat (2) @(posedge hclk);
      short_resolutions = resolutions - short_resolutions;

      foreach (kinds[kind]) begin
        $display("SPLIT short miss: %0d x %s", kinds[kind], kind);
      end
      $display("SPLIT short pulses: %0d with no hclk edge inside, %0d with one, %0d with two",
               pulse_edges[0], pulse_edges[1], pulse_edges[2]);
      $display("SPLIT short reads: %0d open at the fall ended OKAY, %0d ERROR; %s %0d, %s %0d",
               open_okay, open_error, "first reads of ID after the release served from hclk edge", served_first,
               "ERROR up to edge", error_last);
      $display("SPLIT short figure: %0d trials, %s, %0d with the fall or release inside an aperture, %s, %0d misses",
               short_trials, $sformatf("%0d or %0d clk cycles low", ShortFirst, ShortLast), short_inside,
               $sformatf("%0d random resolutions", short_resolutions), short_missed);
      if (short_inside != short_trials) begin
        $error("%0d short trials put no fall or release inside an aperture", short_trials - short_inside);
      end
      if (short_missed) begin
        $error("%0d of %0d short trials missed", short_missed, short_trials);
      end
      passed &= short_missed == 0 && short_inside == short_trials;
    end

    // Two core resets close together
    if (run_double) begin
      kinds.delete();
      printed            = 0;
      double_resolutions = resolutions;
      foreach (FirstCycles[first]) begin
        for (int address_after = AddressFirst; address_after <= AddressLast; address_after++) begin
          for (int placement = 0; placement < DoublePlacements; placement++) begin
            run_double_trial(FirstCycles[first], address_after, double_offset(placement));
            if (trial_misses) begin
              double_missed++;
              double_missed_after += double_offset(placement) > 0;
            end
            double_trials++;
            trial++;
          end
        end
      end
      repeat (2) @(posedge hclk);
      double_resolutions = resolutions - double_resolutions;

      foreach (kinds[kind]) begin
        $display("SPLIT double miss: %0d x %s", kinds[kind], kind);
      end
      $display("SPLIT double writes: %0d OKAY, %0d ERROR begun from hclk edge %0d to %0d after the second fall; %s",
               double_okay, double_error, double_error_first, double_error_last,
               $sformatf("%0d with the second reset over before the address edge", double_after_release));
      $display("SPLIT double figure: %0d trials, %s, %0d %s (%0d placed there), %s, %0d misses (%0d %s)",
               double_trials, "first resets of 2, 3 or 16 clk cycles and a second of 2", double_inside,
               "with the second fall or release inside an aperture", double_placed,
               $sformatf("%0d random resolutions", double_resolutions), double_missed, double_missed_after,
               "with the second fall after the address edge");
      if (double_trials != DoubleTrials || double_inside == 0) begin
        $error("%0d double reset trials of %0d, %0d of them resolved at random inside an aperture",
               double_trials, DoubleTrials, double_inside);
      end
      if (double_missed) begin
        $error("%0d of %0d double reset trials missed", double_missed, double_trials);
      end
      passed &= double_missed == 0 && double_trials == DoubleTrials && double_inside > 0;
    end

    // Fabric resets inside a write
    if (run_fabric) begin
      kinds.delete();
      printed            = 0;
      fabric_resolutions = resolutions;
      for (int write_kind = 0; write_kind < 2; write_kind++) begin
        for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
          for (offset = OffsetFirst; offset < Aperture; offset += FabricOffsetStep) begin
            for (edge_index = 1; edge_index <= FabricEdges; edge_index++) begin
              run_fabric_trial(write_kind[0], edge_kind[0]);
              if (trial_misses) begin
                fabric_missed++;
              end
              fabric_edge_trials[edge_kind]++;
              fabric_trials++;
              trial++;
            end
          end
        end
      end
      repeat (2) @(posedge hclk);
      fabric_resolutions = resolutions - fabric_resolutions;

      foreach (kinds[kind]) begin
        $display("SPLIT fabric miss: %0d x %s", kinds[kind], kind);
      end
      $display("SPLIT fabric writes: %0d performed once, %0d dropped, %0d performed more than once; %s",
               fabric_once, fabric_dropped, fabric_doubles,
               $sformatf("%0d ended OKAY before the fall", fabric_okay));
      $display("SPLIT fabric falls: %0d of %0d before a rising edge and %0d of %0d before a falling edge %s",
               fabric_inside[0], fabric_edge_trials[0], fabric_inside[1], fabric_edge_trials[1],
               "inside an aperture");
      $display("SPLIT fabric figure: %0d trials, %0d with the fall inside an aperture, %s, %s, %s, %0d misses",
               fabric_trials, fabric_inside[0] + fabric_inside[1],
               $sformatf("%0d random resolutions", fabric_resolutions),
               $sformatf("%0d double performances", fabric_doubles),
               $sformatf("%0d lost events", fabric_lost), fabric_missed);
      if (fabric_trials != FabricTrials || fabric_inside[0] != fabric_edge_trials[0]) begin
        $error("%0d fabric reset trials of %0d, %0d of %0d falls before a rising edge inside an aperture",
               fabric_trials, FabricTrials, fabric_inside[0], fabric_edge_trials[0]);
      end
      if (fabric_missed) begin
        $error("%0d of %0d fabric reset trials missed", fabric_missed, fabric_trials);
      end
      passed &= fabric_missed == 0 && fabric_trials == FabricTrials && fabric_inside[0] == fabric_edge_trials[0];
    end

    if (passed) begin
      $display("SPLIT PASS");
    end else begin
      $display("SPLIT FAIL");
    end
    $finish;
  end

  // A bench fault that stops the sweep ends the run.
  initial begin
    #((time'(DataEdges * (Aperture / OffsetStep + 1) * (1 + ShortGroups)) + DoubleTrials + FabricTrials)
      * 300 * HclkPeriod);
    $error("the sweep did not end in time, at trial %0d", trial);
    $display("SPLIT FAIL");
    $finish;
  end

endmodule
