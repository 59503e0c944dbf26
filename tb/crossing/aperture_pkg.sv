// ===========================================================================
// aperture_pkg.sv : capture window shared by flop models and bench
// ===========================================================================
`timescale 1ps/1ps

package aperture_pkg;

  // Window before a clock edge, in ps. The kit's largest setup time of
  // DFFHQNx1 at SS is 35.9 ps.
  localparam time Aperture = 60;

  // Random resolutions since the bench last cleared the count
  int unsigned resolutions;

  // Set by the bench at time 0, before the first clock edge
  int unsigned seed = 1;

  function automatic int unsigned name_hash(string name);
    int unsigned value = 32'h811c_9dc5;
    foreach (name[index]) begin
      value = (value ^ name[index]) * 32'h0100_0193;
    end
    return value;
  endfunction

endpackage
