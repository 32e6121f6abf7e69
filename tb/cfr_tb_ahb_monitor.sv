// ----------------------------------------------------------------------------
// cfr_tb_ahb_monitor.sv : AHB-Lite slave response rules
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module cfr_tb_ahb_monitor (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        enable,
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  int errors;
  int error_responses;
  int wait_cycles;

  initial begin
    errors          = 0;
    error_responses = 0;
    wait_cycles     = 0;
  end

  task automatic fail(input string message);
    $display("ERROR %0t ahb: %s", $realtime, message);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Data phase of this slave
  // ---------------------------------------------------------------------------
  bit own_phase;
  bit own_write;
  bit error_first;

  initial begin
    own_phase   = 1'b0;
    own_write   = 1'b0;
    error_first = 1'b0;
  end

  // Every signal is read as it was before this edge
  always @(posedge hclk) begin
    if (enable) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        fail($sformatf("unknown ahb_hreadyout %b or ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end else if (!hresetn) begin
        if (!ahb_hreadyout || ahb_hresp) fail("ahb_hreadyout low or ERROR while hresetn is low");
        if (ahb_hrdata !== '0) fail($sformatf("ahb_hrdata %h while hresetn is low", ahb_hrdata));
      end else begin
        if (!own_phase && (!ahb_hreadyout || ahb_hresp)) begin
          fail($sformatf("hreadyout %b hresp %b without a transfer in its data phase", ahb_hreadyout, ahb_hresp));
        end
        if (error_first && !(ahb_hresp && ahb_hreadyout)) fail("ERROR response not completed in its second cycle");
        if (!error_first && ahb_hresp && ahb_hreadyout) fail("ERROR response without a first cycle with hreadyout low");
        if (own_phase && !ahb_hreadyout && !ahb_hresp) wait_cycles++;
        if (own_phase && ahb_hresp && ahb_hreadyout) error_responses++;
        if (!(own_phase && !own_write && ahb_hreadyout && !ahb_hresp) && ahb_hrdata !== '0) begin
          fail($sformatf("ahb_hrdata %h while no read completes", ahb_hrdata));
        end
      end
    end

    if (!hresetn) begin
      own_phase   = 1'b0;
      error_first = 1'b0;
    end else begin
      error_first = own_phase && ahb_hresp && !ahb_hreadyout;
      if (ahb_hready) begin
        own_phase = ahb_hsel && ahb_htrans[1];
        own_write = ahb_hwrite;
      end
    end
  end

endmodule
