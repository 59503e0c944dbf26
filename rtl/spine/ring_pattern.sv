// ===========================================================================
// ring_pattern.sv : slide read cycles and ring register load
// ===========================================================================
module ring_pattern #(
  parameter int LAST_READ = 22,
  parameter int LAST_LOAD = 28
) (
  input  logic [2:0]           hops,
  input  logic [2:0]           chunk_shift_high,
  output logic [LAST_READ:0]   read_cycles,
  output logic [LAST_LOAD:0]   load_one,
  output logic [LAST_LOAD-1:1] load_two
);

  logic [3:0]              row_count;
  logic [4:0]              read_cycle [8];
  logic [LAST_LOAD:0]      reads;
  logic [LAST_LOAD:0][1:0] load;

  // Rows read by the busiest lane, the same in both directions
  assign row_count = 4'd8 - {1'b0, chunk_shift_high};

  // Slide cycle of each source read
  for (genvar k = 0; k < 8; k++) begin : g_read_cycle
    logic [4:0] paired_cycle;

    assign paired_cycle  = 5'(k / 2) * {2'b00, hops} + 5'(k % 2);
    assign read_cycle[k] = (hops > 3'd2) ? paired_cycle : 5'(k);
  end

  // Read cycles of the slide
  always_comb begin
    reads = '0;
    for (int t = 0; t <= LAST_READ; t++) begin
      for (int k = 0; k < 8; k++) begin
        if ((4'(k) < row_count) && (read_cycle[k] == 5'(t))) begin
          reads[t] = 1'b1;
        end
      end
    end
  end

  // Words in a ring register, the reads of the last h cycles
  always_comb begin
    load = '0;
    for (int t = 0; t <= LAST_LOAD; t++) begin
      for (int u = 0; (u < 8) && (u <= t); u++) begin
        if ((3'(u) < hops) && reads[t - u]) begin
          load[t] = load[t] + 2'd1;
        end
      end
    end
  end

  // One word at the first and last cycles at most
  assign read_cycles = reads[LAST_READ:0];

  for (genvar t = 0; t <= LAST_LOAD; t++) begin : g_load_one
    assign load_one[t] = (load[t] != 2'd0);
  end

  for (genvar t = 1; t < LAST_LOAD; t++) begin : g_load_two
    assign load_two[t] = load[t][1];
  end

endmodule
