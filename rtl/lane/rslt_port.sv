// ===========================================================================
// rslt_port.sv : result input with two-entry skid buffer
// ===========================================================================
module rslt_port (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          rslt_valid,
  output logic          rslt_ready,
  input  logic [159:0]  rslt_data,

  output logic          head_valid,
  output logic [159:0]  head_data,
  input  logic          head_pop
);

  logic [1:0][159:0] buffer_data;
  logic              head_index;
  logic              tail_index;
  logic [1:0]        buffer_count;
  logic [1:0]        buffer_count_next;
  logic              ready_q;
  logic              accept;

  // No word is accepted while the lane is in reset
  assign rslt_ready = ready_q & rst_n;
  assign accept     = rslt_valid & rslt_ready;

  assign buffer_count_next = buffer_count + 2'(accept) - 2'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index   <= 1'b0;
      tail_index   <= 1'b0;
      buffer_count <= 2'd0;
      ready_q      <= 1'b1;
    end else begin
      if (accept)
        tail_index <= ~tail_index;
      if (head_pop)
        head_index <= ~head_index;
      buffer_count <= buffer_count_next;
      ready_q      <= buffer_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      buffer_data[tail_index] <= rslt_data;
  end

  assign head_valid = buffer_count != 2'd0;
  assign head_data  = buffer_data[head_index];

  // Checks, armed by a low reset once the five flops of the reset pipeline
  // have flushed their power-up values
  // verilator lint_off PROCASSINIT
  logic [2:0] power_up_edges = '0;
  logic       reset_seen     = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    power_up_edges <= power_up_edges + 3'(power_up_edges != 3'd5);
    reset_seen     <= reset_seen | (~rst_n & (power_up_edges == 3'd5));
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(accept && buffer_count == 2'd2 && !head_pop))
        else $error("rslt_port: skid buffer overflow");
      assert (!(head_pop && !head_valid))
        else $error("rslt_port: pop from an empty buffer");
    end
  end

endmodule
