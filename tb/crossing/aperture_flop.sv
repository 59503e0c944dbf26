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

  time  change_time  = 0;
  time  release_time = 0;
  logic previous_d;
  logic before_change;
  bit   seeded;

  // Last change of D
  // Changes within one time step count as one, so a zero-delay glitch that
  // returns to the old value is no change.
  always @(d) begin
    if ($time != change_time) begin
      before_change = previous_d;
      change_time   = $time;
    end
    previous_d = d;
  end

  // Last release of the asynchronous inputs
  always @(posedge reset_n or posedge set_n) begin
    release_time = $time;
  end

  // Capture
  // After a change of D or a release inside the window, the flop keeps its
  // old state or takes D, at random. Each instance draws from a stream of its
  // own, seeded from its path.
  always @(posedge clock or negedge reset_n or negedge set_n) begin
    if (!seeded) begin
      process::self().srandom(name_hash($sformatf("%m")) ^ seed);
      seeded = 1'b1;
    end

    if (!reset_n) begin
      q <= 1'b0;
    end else if (!set_n) begin
      q <= 1'b1;
    end else if (d !== q && (($time - change_time < Aperture && d !== before_change)
                             || $time - release_time < Aperture)) begin
      resolutions++;
      q <= $urandom_range(1) ? d : q;
    end else begin
      q <= d;
    end
  end

endmodule
