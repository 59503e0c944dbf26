// ===========================================================================
// vsu_ahb_master.sv : AHB-Lite master for single transfers
// ===========================================================================
module vsu_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_TIMEOUT = 3;

  int protocol_errors = 0;
  int wait_limit      = 400;

  // Another slave's data phase holds the bus with its own wait states
  logic foreign_wait = 1'b0;
  assign hready = foreign_wait ? 1'b0 : hreadyout;

  initial begin
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hburst    = 3'd0;
    hprot     = 4'b0011;
    hmastlock = 1'b0;
    hwdata    = '0;
  end

  task automatic idle_bus();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic protocol_error(string message);
    protocol_errors++;
    $display("ERROR %0t ahb: %s", $time, message);
  endtask

  // One NONSEQ transfer; response is OKAY, ERROR, or aborted by a fabric reset.
  // With foreign_waits, the address phase is driven while a transfer to
  // another slave is in a data phase of that many wait states.
  task automatic transfer(input bit write, input logic [31:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data,
                          output int response, input int foreign_waits = 0);
    bit error_first;
    int waits;
    read_data   = '0;
    error_first = 1'b0;
    waits       = 0;

    // address phase of a transfer to another slave
    if (foreign_waits > 0) begin
      @(negedge hclk);
      hsel   = 1'b0;
      haddr  = 32'h4000_0000 | address;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(posedge hclk);
    end

    // address phase
    @(negedge hclk);
    if (!hresetn) begin
      response = RESP_ABORTED;
      return;
    end
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    if (foreign_waits > 0) begin
      foreign_wait = 1'b1;
      hwdata       = ~write_data;
      repeat (foreign_waits) begin
        @(posedge hclk);
        if (hreadyout !== 1'b1)
          protocol_error($sformatf("hreadyout %b while another slave holds the bus", hreadyout));
      end
      @(negedge hclk);
      foreign_wait = 1'b0;
    end
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        idle_bus();
        response = RESP_ABORTED;
        return;
      end
    end while (!hreadyout);

    // data phase
    @(negedge hclk);
    idle_bus();
    hwdata = write ? write_data : 32'h0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        response = RESP_ABORTED;
        return;
      end
      if (!hreadyout) begin
        if (hresp)
          error_first = 1'b1;
        else if (error_first)
          protocol_error("ERROR response left before its second cycle");
        waits++;
        if (waits > wait_limit) begin
          protocol_error($sformatf("transfer to %08h never completed", address));
          response = RESP_TIMEOUT;
          return;
        end
      end else begin
        if (hresp && !error_first)
          protocol_error($sformatf("one-cycle ERROR response at %08h", address));
        if (!hresp && error_first)
          protocol_error($sformatf("ERROR response ended as OKAY at %08h", address));
        read_data = hrdata;
        response  = hresp ? RESP_ERROR : RESP_OKAY;
        return;
      end
    end
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] data, output int response);
    logic [31:0] unused;
    transfer(1'b1, address, 3'd2, data, unused, response);
  endtask

  task automatic read_word(input logic [31:0] address, output logic [31:0] data, output int response);
    transfer(1'b0, address, 3'd2, 32'h0, data, response);
  endtask

endmodule
