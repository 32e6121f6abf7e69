// ----------------------------------------------------------------------------
// cfr_tb_ahb_master.sv : pipelined AHB-Lite master with a transfer queue
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module cfr_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam int DEPTH = 256;

  // ---------------------------------------------------------------------------
  // Transfer queue
  // ---------------------------------------------------------------------------
  // A transfer with other_waits >= 0 goes to another slave on the bus (hsel
  // low), which holds hready low for that many cycles of its data phase.
  int unsigned pushed;
  int unsigned started;

  bit          queue_select      [DEPTH];
  bit [1:0]    queue_trans       [DEPTH];
  bit          queue_write       [DEPTH];
  bit [11:0]   queue_address     [DEPTH];
  bit [2:0]    queue_size        [DEPTH];
  bit [2:0]    queue_burst       [DEPTH];
  bit [3:0]    queue_prot        [DEPTH];
  bit [31:0]   queue_wdata       [DEPTH];
  int          queue_other_waits [DEPTH];

  bit          result_done    [DEPTH];
  bit          result_aborted [DEPTH];
  bit          result_error   [DEPTH];
  bit [31:0]   result_rdata   [DEPTH];
  int          result_waits   [DEPTH];

  bit [2:0]    burst;
  bit [3:0]    prot;

  initial begin
    pushed  = 0;
    started = 0;
    burst   = 3'b000;
    prot    = 4'b0011;
  end

  task automatic push(input bit select, input bit [1:0] trans, input bit write, input bit [11:0] address,
                      input bit [2:0] size, input bit [31:0] wdata, input int other_waits, output int id);
    id = int'(pushed % DEPTH);
    queue_select[id]      = select;
    queue_trans[id]       = trans;
    queue_write[id]       = write;
    queue_address[id]     = address;
    queue_size[id]        = size;
    queue_burst[id]       = burst;
    queue_prot[id]        = prot;
    queue_wdata[id]       = wdata;
    queue_other_waits[id] = other_waits;
    result_done[id]       = 1'b0;
    result_aborted[id]    = 1'b0;
    result_error[id]      = 1'b0;
    result_rdata[id]      = '0;
    result_waits[id]      = 0;
    pushed++;
  endtask

  // Waits for the data phase to end; timed_out is set after limit hclk cycles
  task automatic collect(input int id, input int limit, output bit timed_out, output bit aborted,
                         output bit error, output bit [31:0] rdata, output int waits);
    int cycles;

    cycles    = 0;
    timed_out = 1'b0;
    while (!result_done[id] && cycles < limit) begin
      @(posedge hclk);
      #0.01;
      cycles++;
    end
    timed_out = !result_done[id];
    aborted   = result_aborted[id];
    error     = result_error[id];
    rdata     = result_rdata[id];
    waits     = result_waits[id];
  endtask

  function automatic bit idle();
    return started == pushed && address_id < 0 && data_id < 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Bus phases
  // ---------------------------------------------------------------------------
  int address_id = -1;
  int data_id    = -1;
  bit other_phase;
  int other_left;

  assign ahb_hready = other_phase ? (other_left == 0) : ahb_hreadyout;

  // hresetn resets the write data register asynchronously, to reset_wdata, so
  // ahb_hwdata changes at the fall itself, within the data phase that it cuts
  bit [31:0] reset_wdata;

  initial reset_wdata = '0;

  always @(negedge hresetn) ahb_hwdata <= reset_wdata;

  initial begin
    ahb_hsel    = 1'b0;
    ahb_haddr   = '0;
    ahb_htrans  = 2'b00;
    ahb_hwrite  = 1'b0;
    ahb_hsize   = 3'd2;
    ahb_hburst  = '0;
    ahb_hprot   = '0;
    ahb_hwdata  = '0;
    other_phase = 1'b0;
    other_left  = 0;
  end

  task automatic drive_next();
    int id;

    if (started != pushed) begin
      id = int'(started % DEPTH);
      started++;
      address_id = id;
      ahb_hsel   <= queue_select[id];
      ahb_haddr  <= queue_address[id];
      ahb_htrans <= queue_trans[id];
      ahb_hwrite <= queue_write[id];
      ahb_hsize  <= queue_size[id];
      ahb_hburst <= queue_burst[id];
      ahb_hprot  <= queue_prot[id];
    end else begin
      address_id = -1;
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_hburst <= 3'b000;
    end
  endtask

  // Every bus input is read as it was before this edge
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (data_id >= 0) begin
        result_aborted[data_id] = 1'b1;
        result_done[data_id]    = 1'b1;
      end
      if (address_id >= 0) begin
        result_aborted[address_id] = 1'b1;
        result_done[address_id]    = 1'b1;
      end
      data_id = -1;
      other_phase <= 1'b0;
      ahb_hwdata  <= reset_wdata;
      drive_next();
    end else if (ahb_hready) begin
      if (data_id >= 0) begin
        result_error[data_id] = ahb_hresp;
        result_rdata[data_id] = ahb_hrdata;
        result_done[data_id]  = 1'b1;
      end
      data_id = address_id;
      if (data_id >= 0) begin
        ahb_hwdata  <= queue_wdata[data_id];
        other_phase <= queue_other_waits[data_id] >= 0;
        other_left  <= queue_other_waits[data_id];
      end else begin
        ahb_hwdata  <= '0;
        other_phase <= 1'b0;
      end
      drive_next();
    end else begin
      if (data_id >= 0) result_waits[data_id]++;
      if (other_phase && other_left > 0) other_left <= other_left - 1;
    end
  end

endmodule
