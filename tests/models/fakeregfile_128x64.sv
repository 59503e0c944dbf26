// ===========================================================================
// fakeregfile_128x64.sv : two-port masked SRAM model with write trace
// ===========================================================================

// ---------------------------------------------------------------------------
// Write trace
// ---------------------------------------------------------------------------
// Each record holds the write edge in picoseconds (the model's own time unit)
// and the place of the macro, taken from its own instance path (lane 0 when
// no lane level exists).
// verilator lint_off DECLFILENAME
package sram_trace_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  typedef struct {
    longint unsigned time_ps;
    int              lane;
    int              bank;
    int              half;
    int              addr;
    logic [63:0]     mask;
    logic [63:0]     data;
  } write_t;

  write_t writes[$];

  function automatic void clear();
    writes.delete();
  endfunction

  function automatic void record(write_t entry);
    writes.push_back(entry);
  endfunction

  // digit after the first occurrence of key, or -1
  function automatic int digit_after(string path, string key);
    int result;
    result = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (result < 0 && path.substr(i, i + key.len() - 1) == key) begin
        if (path[i + key.len()] >= "0" && path[i + key.len()] <= "9")
          result = int'(path[i + key.len()]) - int'("0");
      end
    end
    return result;
  endfunction

  function automatic bit contains(string path, string key);
    bit found;
    found = 1'b0;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key)
        found = 1'b1;
    end
    return found;
  endfunction

endpackage
// verilator lint_on DECLFILENAME

// ---------------------------------------------------------------------------
// Macro
// ---------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] mem [0:127];

  int lane;
  int bank;
  int half;

  // place of this instance
  initial begin
    string path;
    path = $sformatf("%m");
    lane = sram_trace_pkg::digit_after(path, "u_lane");
    if (lane < 0)
      lane = 0;
    bank = sram_trace_pkg::digit_after(path, "u_bank");
    half = sram_trace_pkg::contains(path, "u_sram_hi") ? 1 : 0;
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      sram_trace_pkg::write_t entry;
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      entry.time_ps = longint'($time);
      entry.lane    = lane;
      entry.bank    = bank;
      entry.half    = half;
      entry.addr    = int'(waddr_in);
      entry.mask    = wmask_in;
      entry.data    = wdata_in;
      sram_trace_pkg::record(entry);
    end
  end

endmodule
