// ===========================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ===========================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, polarities and the design under test
  `include "scan_dut.svh"

  localparam real ShiftPeriod = 10.0;
  localparam int  Tail        = 64;
  localparam int  Shifts      = Longest + Tail;

  // ---------------------------------------------------------------------------
  // Shift clock, 100 MHz
  // ---------------------------------------------------------------------------
  initial begin
    scan_clock = 1'b0;
    forever #(ShiftPeriod / 2.0) scan_clock = ~scan_clock;
  end

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // A 16-bit LFSR for each chain, seeded apart so that chains differ
  bit pattern [Chains][Shifts];

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int shift = 0; shift < Shifts; shift++) begin
        pattern[chain][shift] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // Every flop starts unknown, so a chain output must stay unknown until
  // exactly its length of shifts and follow the pattern from then on.
  int known_early [Chains];
  int wrong_late  [Chains];
  int arrival     [Chains];

  initial begin
    bit failed;
    for (int chain = 0; chain < Chains; chain++) begin
      known_early[chain] = 0;
      wrong_late[chain]  = 0;
      arrival[chain]     = -1;
    end

    #0;
    for (int chain = 0; chain < Chains; chain++)
      chain_in[chain] = pattern[chain][0];

    for (int shift = 1; shift <= Shifts; shift++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < Chains; chain++) begin
        logic seen;
        seen = chain_out[chain];
        if (arrival[chain] < 0 && !$isunknown(seen))
          arrival[chain] = shift;
        if (shift < Length[chain]) begin
          if (!$isunknown(seen))
            known_early[chain]++;
        end else if (seen !== (pattern[chain][shift - Length[chain]] ^ Inverted[chain])) begin
          if (wrong_late[chain] < 3)
            $display("SCAN chain %0d shift %0d: %b, expected %b", chain, shift, seen,
                     pattern[chain][shift - Length[chain]] ^ Inverted[chain]);
          wrong_late[chain]++;
        end
      end
      if (shift < Shifts)
        for (int chain = 0; chain < Chains; chain++)
          chain_in[chain] = pattern[chain][shift];
    end

    // Results
    failed = 1'b0;
    for (int chain = 0; chain < Chains; chain++) begin
      bit good;
      good = known_early[chain] == 0 && wrong_late[chain] == 0 && arrival[chain] == Length[chain];
      $display("SCAN chain %0d length %0d %s arrived after %0d shifts, %0d known early, %0d wrong after: %s",
               chain, Length[chain], Inverted[chain] ? "inverted" : "true", arrival[chain],
               known_early[chain], wrong_late[chain], good ? "PASS" : "FAIL");
      failed |= !good;
    end
    if (failed) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
