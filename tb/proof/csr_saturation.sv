// ===========================================================================
// csr_saturation.sv : counter saturation properties of csr_core
// ===========================================================================
module csr_saturation (
  input logic        clk,
  input logic        core_rst_n,
  input logic        request,
  input logic        held_write,
  input logic [2:0]  held_index,
  input logic [31:0] held_data,
  input logic        err_illegal_set,
  input logic        err_overlap_set,
  input logic        err_result_set,
  input logic [18:0] err_result_info,
  input logic        busy,
  input logic        uop_accepted,
  input logic        credit_sent
);

  // The counters are exposed as ports of csr_core before this module is read.
  logic [31:0] uop_count;
  logic [31:0] credit_count;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        issue_en;

  csr_core u_core (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .request         (request),
    .held_write      (held_write),
    .held_index      (held_index),
    .held_data       (held_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .issue_en        (issue_en),
    .err_illegal_set (err_illegal_set),
    .err_overlap_set (err_overlap_set),
    .err_result_set  (err_result_set),
    .err_result_info (err_result_info),
    .busy            (busy),
    .uop_accepted    (uop_accepted),
    .credit_sent     (credit_sent),
    .uop_count       (uop_count),
    .credit_count    (credit_count)
  );

  // Previous state and inputs
  logic        past_valid = 1'b0;
  logic        reset_before;
  logic        uop_step_before;
  logic        credit_step_before;
  logic [31:0] uop_before;
  logic [31:0] credit_before;

  always_ff @(posedge clk) begin
    past_valid         <= 1'b1;
    reset_before       <= ~core_rst_n;
    uop_step_before    <= uop_accepted;
    credit_step_before <= credit_sent;
    uop_before         <= uop_count;
    credit_before      <= credit_count;
  end

  // Reset clears, all ones holds, below all ones the counter steps by one
  always_comb begin
    if (past_valid) begin
      if (reset_before) begin
        assert (uop_count == 32'd0);
        assert (credit_count == 32'd0);
      end else begin
        if (uop_step_before) begin
          assert (uop_count == ((uop_before == 32'hFFFF_FFFF) ? 32'hFFFF_FFFF : uop_before + 32'd1));
        end else begin
          assert (uop_count == uop_before);
        end
        if (credit_step_before) begin
          assert (credit_count == ((credit_before == 32'hFFFF_FFFF) ? 32'hFFFF_FFFF : credit_before + 32'd1));
        end else begin
          assert (credit_count == credit_before);
        end
      end
    end
  end

endmodule
