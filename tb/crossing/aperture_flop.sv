// ===========================================================================
// aperture_flop.sv : flip-flop with a random capture window
// ===========================================================================
`timescale 1ps/1ps

module aperture_flop (
  input  logic clock,
  input  logic d,
  input  logic reset_n,
  input  logic set_n,
  output logic q
);

  import aperture_pkg::*;

  time  change_times[$];
  logic values_before[$];
  time  release_time = 0;
  logic previous_d;
  logic window_d;
  logic captured;
  bit   seeded;

  // Changes of D
  // Changes within one time step count as one, so a zero-delay glitch that
  // returns to the old value is no change. Each step keeps the value that D
  // held before it, and steps older than the window are dropped.
  always @(d) begin
    if (change_times.size() == 0 || change_times[$] != $time) begin
      change_times.push_back($time);
      values_before.push_back(previous_d);
    end
    previous_d = d;

    while ($time - change_times[0] >= Aperture) begin
      void'(change_times.pop_front());
      void'(values_before.pop_front());
    end
  end

  // Last release of the asynchronous inputs
  always @(posedge reset_n or posedge set_n) begin
    release_time = $time;
  end

  // Capture
  // A change of D inside the window leaves the flop with the value that D
  // held at the start of the window or with D, since a late change back to
  // the flop's state can still lose against the value held before it. After
  // a release inside the window the flop keeps its old state or takes that
  // value. Each instance draws from a stream of its own, seeded from its path.
  always @(posedge clock or negedge reset_n or negedge set_n) begin
    if (!seeded) begin
      process::self().srandom(name_hash($sformatf("%m")) ^ seed);
      seeded = 1'b1;
    end

    while (change_times.size() > 0 && $time - change_times[0] >= Aperture) begin
      void'(change_times.pop_front());
      void'(values_before.pop_front());
    end
    window_d = change_times.size() > 0 ? values_before[0] : d;

    if (!reset_n) begin
      q <= 1'b0;
    end else if (!set_n) begin
      q <= 1'b1;
    end else begin
      captured = d;
      if (window_d !== d) begin
        resolutions++;
        captured = $urandom_range(1) ? d : window_d;
      end
      if ($time - release_time < Aperture && captured !== q) begin
        resolutions++;
        captured = $urandom_range(1) ? captured : q;
      end
      q <= captured;
    end
  end

endmodule
