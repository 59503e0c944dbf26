// ===========================================================================
// opnd_port.sv : credited operand output register
// ===========================================================================
module opnd_port #(
  parameter int CREDITS = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          word_valid,
  input  logic [143:0]  word_data,
  input  logic          credit_spend,
  output logic          credit_available,

  output logic          opnd_valid,
  output logic [143:0]  opnd_data,
  input  logic          opnd_credit
);

  logic       port_valid_q;
  logic       credit_q;
  logic [2:0] credit_count;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid_q <= 1'b0;
    else
      port_valid_q <= word_valid;
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      opnd_data <= word_data;
  end

  // No word leaves while the lane is in reset
  assign opnd_valid = port_valid_q & rst_n;

  // credit counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q     <= 1'b0;
      credit_count <= 3'(CREDITS);
    end else begin
      credit_q     <= opnd_credit;
      credit_count <= credit_count - 3'(credit_spend) + 3'(credit_q);
    end
  end

  assign credit_available = credit_count != 3'd0;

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
      assert (!(credit_spend && credit_count == 3'd0))
        else $error("opnd_port: word sent without a credit");
      assert (credit_count <= 3'(CREDITS))
        else $error("opnd_port: more credits returned than sent");
    end
  end

endmodule
