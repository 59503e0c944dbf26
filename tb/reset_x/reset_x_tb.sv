// ===========================================================================
// reset_x_tb.sv : no unknown control output after reset from all-X
// ===========================================================================
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CorePeriod   = 0.937;
  localparam real FabricPeriod = 2.5;
  localparam real FabricPhase  = 0.31;
  localparam real IdleTime     = 800.0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    clk = 1'b0;
    forever #(CorePeriod / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(FabricPhase);
    forever #(FabricPeriod / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Design with idle inputs
  // ---------------------------------------------------------------------------
  logic        issue_ready;
  logic [15:0] credit_return;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  lane_opnd_valid;
  logic [7:0]  lane_rslt_ready;
  logic [32:0] scan_out;

  noyon_vsu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .issue_valid         (1'b0),
    .issue_ready         (issue_ready),
    .issue_uop           ('0),
    .credit_return       (credit_return),
    .ahb_hsel            (1'b0),
    .ahb_haddr           ('0),
    .ahb_htrans          (2'b00),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'b010),
    .ahb_hburst          (3'b000),
    .ahb_hprot           (4'b0011),
    .ahb_hmastlock       (1'b0),
    .ahb_hwdata          ('0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (),
    .ahb_hresp           (ahb_hresp),
    .lane0_opnd_valid  (lane_opnd_valid[0]),
    .lane0_opnd_data   (),
    .lane0_opnd_credit (1'b0),
    .lane0_rslt_valid  (1'b0),
    .lane0_rslt_ready  (lane_rslt_ready[0]),
    .lane0_rslt_data   ('0),
    .lane1_opnd_valid  (lane_opnd_valid[1]),
    .lane1_opnd_data   (),
    .lane1_opnd_credit (1'b0),
    .lane1_rslt_valid  (1'b0),
    .lane1_rslt_ready  (lane_rslt_ready[1]),
    .lane1_rslt_data   ('0),
    .lane2_opnd_valid  (lane_opnd_valid[2]),
    .lane2_opnd_data   (),
    .lane2_opnd_credit (1'b0),
    .lane2_rslt_valid  (1'b0),
    .lane2_rslt_ready  (lane_rslt_ready[2]),
    .lane2_rslt_data   ('0),
    .lane3_opnd_valid  (lane_opnd_valid[3]),
    .lane3_opnd_data   (),
    .lane3_opnd_credit (1'b0),
    .lane3_rslt_valid  (1'b0),
    .lane3_rslt_ready  (lane_rslt_ready[3]),
    .lane3_rslt_data   ('0),
    .lane4_opnd_valid  (lane_opnd_valid[4]),
    .lane4_opnd_data   (),
    .lane4_opnd_credit (1'b0),
    .lane4_rslt_valid  (1'b0),
    .lane4_rslt_ready  (lane_rslt_ready[4]),
    .lane4_rslt_data   ('0),
    .lane5_opnd_valid  (lane_opnd_valid[5]),
    .lane5_opnd_data   (),
    .lane5_opnd_credit (1'b0),
    .lane5_rslt_valid  (1'b0),
    .lane5_rslt_ready  (lane_rslt_ready[5]),
    .lane5_rslt_data   ('0),
    .lane6_opnd_valid  (lane_opnd_valid[6]),
    .lane6_opnd_data   (),
    .lane6_opnd_credit (1'b0),
    .lane6_rslt_valid  (1'b0),
    .lane6_rslt_ready  (lane_rslt_ready[6]),
    .lane6_rslt_data   ('0),
    .lane7_opnd_valid  (lane_opnd_valid[7]),
    .lane7_opnd_data   (),
    .lane7_opnd_credit (1'b0),
    .lane7_rslt_valid  (1'b0),
    .lane7_rslt_ready  (lane_rslt_ready[7]),
    .lane7_rslt_data   ('0),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Unknown values, first seen and counted by output
  // ---------------------------------------------------------------------------
  int          unknown_count [string];
  realtime     first_time    [string];
  string       first_phase   [string];
  string       first_value   [string];
  string       core_phase;
  string       fabric_phase;
  bit          core_checking;
  bit          fabric_checking;
  bit          core_released;
  bit          fabric_released;

  task automatic check(input string name, input logic [63:0] value, input string phase);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_time[name]    = $realtime;
        first_phase[name]   = phase;
        first_value[name]   = $sformatf("%0b", value);
      end
      unknown_count[name]++;
    end
  endtask

  // Each output is read mid-cycle of its own clock.
  always @(negedge clk) begin
    if (core_checking) begin
      check("issue_ready", issue_ready, core_phase);
      check("credit_return", credit_return, core_phase);
      for (int lane = 0; lane < 8; lane++) begin
        check($sformatf("lane%0d_opnd_valid", lane), lane_opnd_valid[lane], core_phase);
        check($sformatf("lane%0d_rslt_ready", lane), lane_rslt_ready[lane], core_phase);
      end
      check("scan_out", scan_out, core_phase);
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking) begin
      check("ahb_hreadyout", ahb_hreadyout, fabric_phase);
      check("ahb_hresp", ahb_hresp, fabric_phase);
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  // Both resets fall together from the unknown start. The logic takes its
  // reset values at E4 of its own clock, and checking starts there.
  int reset_edges;

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges))
      reset_edges = 4;
    core_checking = 1'b0;
    rst_n = 1'bx;
    #0.1;
    rst_n = 1'b0;
    repeat (reset_edges) @(posedge clk);
    core_phase = $sformatf("in reset from E%0d", reset_edges);
    core_checking = 1'b1;
    $display("RESET_X core: E%0d at %0.3f ns", reset_edges, $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    core_phase = "after release from R5";
    core_released = 1'b1;
    $display("RESET_X core: released, R5 at %0.3f ns", $realtime);
  end

  // ---------------------------------------------------------------------------
  // Fabric reset
  // ---------------------------------------------------------------------------
  initial begin
    fabric_checking = 1'b0;
    hresetn = 1'bx;
    #0.1;
    hresetn = 1'b0;
    wait (reset_edges > 0);
    repeat (reset_edges) @(posedge hclk);
    fabric_phase = $sformatf("in reset from E%0d", reset_edges);
    fabric_checking = 1'b1;
    $display("RESET_X fabric: E%0d at %0.3f ns", reset_edges, $realtime);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    fabric_phase = "after release from R2";
    fabric_released = 1'b1;
    $display("RESET_X fabric: released, R2 at %0.3f ns", $realtime);
  end

  // ---------------------------------------------------------------------------
  // Idle after both releases, then the verdict
  // ---------------------------------------------------------------------------
  initial begin
    wait (core_released && fabric_released);
    #(IdleTime);
    if (unknown_count.size() == 0) begin
      $display("RESET_X all control outputs known from E%0d through %0.0f ns of idle", reset_edges, IdleTime);
      $display("RESET_X PASS");
    end else begin
      foreach (unknown_count[name])
        $display("RESET_X %s unknown %0d times, first at %0.3f ns (%s) as %s",
                 name, unknown_count[name], first_time[name], first_phase[name], first_value[name]);
      $error("RESET_X FAIL");
    end
    $finish;
  end

  initial begin
    #(IdleTime + 200.0);
    $error("RESET_X FAIL: watchdog");
    $finish;
  end

endmodule
