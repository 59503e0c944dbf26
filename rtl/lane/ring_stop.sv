// ===========================================================================
// ring_stop.sv : ring register with take, pass and inject
// ===========================================================================
module ring_stop (
  input  logic                  clk,
  input  logic                  rst_n,

  // hop flag tables of the next lane, by slide slot and source lane
  input  logic [3:0][7:0]       next_take_a,
  input  logic [3:0][7:0]       next_take_b,
  input  logic [3:0][7:0]       next_end,

  input  logic [1:0]            ring_in_valid,
  input  logic [255:0]          ring_in_data,
  input  logic [31:0]           ring_in_be,
  input  logic [21:0]           ring_in_tag,

  input  logic                  inject_valid,
  input  logic [127:0]          inject_data,
  input  logic [15:0]           inject_be,
  input  logic [10:0]           inject_tag,

  output logic [1:0]            ring_out_valid,
  output logic [255:0]          ring_out_data,
  output logic [31:0]           ring_out_be,
  output logic [21:0]           ring_out_tag,

  output logic [1:0]            take_valid,
  output logic [1:0]            take_part_b,
  output logic [1:0][1:0]       take_sid,
  output logic [1:0][2:0]       take_row,
  output logic [1:0][15:0]      take_bytes,
  output logic [1:0][127:0]     take_data,

  // checks only
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]            lane_number,
  input  logic [3:0][2:0]       slide_hops,
  input  logic [3:0][2:0]       slide_dist_a,
  input  logic [3:0][2:0]       slide_dist_b,
  input  logic [3:0]            slide_part_b
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int TAKE_A = 8;
  localparam int TAKE_B = 9;
  localparam int ENDS   = 10;

  logic [1:0][10:0]  slot_tag;
  logic [1:0][1:0]   slot_sid;
  logic [1:0][2:0]   slot_source;
  logic [1:0]        slot_pass;
  logic [1:0]        slot_free;
  logic [1:0]        inject_slot;
  logic [1:0][2:0]   pass_flags;
  logic [1:0][127:0] next_data;
  logic [1:0][15:0]  next_be;
  logic [1:0][10:0]  next_tag;
  logic [1:0]        next_valid;

  // ---------------------------------------------------------------------------
  // Take and pass, from the flags that the previous lane set
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_tag[i]    = ring_in_tag[11 * i +: 11];
      slot_sid[i]    = slot_tag[i][7:6];
      slot_source[i] = slot_tag[i][5:3];

      take_valid[i]  = ring_in_valid[i] & (slot_tag[i][TAKE_A] | slot_tag[i][TAKE_B]);
      take_part_b[i] = slot_tag[i][TAKE_B];
      take_sid[i]    = slot_sid[i];
      take_row[i]    = slot_tag[i][2:0];
      take_bytes[i]  = ring_in_be[16 * i +: 16];
      take_data[i]   = ring_in_data[128 * i +: 128];

      slot_pass[i]   = ring_in_valid[i] & ~slot_tag[i][ENDS];
    end
  end

  // Flags of a passing word for the next lane, looked up beside the pass
  // multiplexer so that they add no level behind it
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pass_flags[i][0] = next_take_a[slot_sid[i]][slot_source[i]];
      pass_flags[i][1] = next_take_b[slot_sid[i]][slot_source[i]];
      pass_flags[i][2] = next_end[slot_sid[i]][slot_source[i]];
    end
  end

  // ---------------------------------------------------------------------------
  // Inject into a free slot
  // ---------------------------------------------------------------------------
  assign slot_free      = ~slot_pass;
  assign inject_slot[0] = inject_valid & slot_free[0];
  assign inject_slot[1] = inject_valid & ~slot_free[0] & slot_free[1];

  // Byte enables pass unchanged, since each taker masks its own part's bytes
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_valid[i] = slot_pass[i] | inject_slot[i];
      next_data[i]  = slot_pass[i] ? ring_in_data[128 * i +: 128] : inject_data;
      next_be[i]    = slot_pass[i] ? ring_in_be[16 * i +: 16] : inject_be;
      next_tag[i]   = slot_pass[i] ? {pass_flags[i], slot_tag[i][7:0]} : inject_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 2'b00;
    else
      ring_out_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      ring_out_data[128 * i +: 128] <= next_data[i];
      ring_out_be[16 * i +: 16]     <= next_be[i];
      ring_out_tag[11 * i +: 11]    <= next_tag[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Armed by a low reset once the five flops of the reset pipeline have
  // flushed their power-up values. Before that a random low is no reset of
  // the other lanes and the spine.
  // verilator lint_off PROCASSINIT
  logic [2:0] power_up_edges = '0;
  logic       reset_seen     = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    power_up_edges <= power_up_edges + 3'(power_up_edges != 3'd5);
    reset_seen     <= reset_seen | (~rst_n & (power_up_edges == 3'd5));
  end

  // The flags must agree with the word's distance from its source lane, so a
  // word ends exactly at distance h and each part is taken at its own distance.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!inject_valid || slot_free[0] || slot_free[1])
        else $error("ring_stop: no free slot for an injected word");
      for (int i = 0; i < 2; i++) begin
        if (ring_in_valid[i]) begin
          logic [2:0] distance;
          logic [1:0] sid;
          sid      = slot_sid[i];
          distance = lane_number - slot_source[i];
          assert (distance != 3'd0 && distance <= slide_hops[sid])
            else $error("ring_stop: word from lane %0d beyond its hop count", slot_source[i]);
          assert (slot_tag[i][ENDS] == (distance == slide_hops[sid]))
            else $error("ring_stop: word from lane %0d ends at distance %0d of %0d", slot_source[i], distance, slide_hops[sid]);
          assert (slot_tag[i][TAKE_A] == (distance == slide_dist_a[sid]))
            else $error("ring_stop: part A flag wrong at distance %0d", distance);
          assert (!slot_tag[i][TAKE_B] || (slide_part_b[sid] && distance == slide_dist_b[sid]))
            else $error("ring_stop: part B flag wrong at distance %0d", distance);
          assert (slot_tag[i][TAKE_B] || !slide_part_b[sid] || distance != slide_dist_b[sid])
            else $error("ring_stop: part B flag missing at distance %0d", distance);
        end
        assert (!(slot_pass[i] && inject_slot[i]))
          else $error("ring_stop: word injected into an occupied slot");
      end
    end
  end

endmodule
