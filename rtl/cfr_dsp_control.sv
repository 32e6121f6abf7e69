// ----------------------------------------------------------------------------
// cfr_dsp_control.sv : DSP side of the host crossings, counters
// ----------------------------------------------------------------------------
module cfr_dsp_control
  import cfr_pkg::*;
(
  input  logic        clk_dsp,
  input  logic        rst_sync_n,
  input  logic        test_mode,

  // Host crossings
  input  logic        host_write_toggle,
  input  logic        host_read_toggle,
  input  logic [9:0]  host_address,
  input  logic [31:0] host_write_data,
  input  logic        host_in_reset,
  output logic        dsp_write_toggle,
  output logic        dsp_read_toggle,
  output logic        dsp_error,
  output logic [31:0] dsp_read_data,
  output logic        dsp_in_reset,

  // Configuration chain, east end
  output logic        cfg_valid,
  output logic        cfg_pulse,
  output logic [5:0]  cfg_address,
  output logic [27:0] cfg_data,

  // Datapath status
  input  logic        idle,
  input  logic        block_late_event,
  input  logic        edge_late_event,
  input  logic        peak_valid,
  input  logic [7:0]  peak_count,

  // Stitcher pulse copy
  output logic [5:0]  pulse_read_address,
  input  logic [27:0] pulse_read_data,
  input  logic        pulse_read_ready
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // A pulse write is acknowledged only after the chain has carried it past
  // engine 0 (ENGINES stages and up to 7 engine cycles) and a DSP reset that
  // met it there has had time to come back east (ENGINES + 1 stages). Such a
  // reset then gives ERROR rather than OKAY for a lost tap.
  localparam logic [4:0] PULSE_ACK_CYCLES = 5'(3 * ENGINES);

  // Covers the control set's way to the splitter and the idle status's way back
  localparam logic [4:0] CONTROL_SETTLE   = 5'd31;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic write_toggle_sync;
  logic read_toggle_sync;
  logic host_reset_seen;
  logic write_request;
  logic read_request;

  cfr_sync u_write_sync (
    .clk (clk_dsp),
    .d   (host_write_toggle),
    .q   (write_toggle_sync)
  );

  cfr_sync u_read_sync (
    .clk (clk_dsp),
    .d   (host_read_toggle),
    .q   (read_toggle_sync)
  );

  cfr_sync u_host_reset_sync (
    .clk (clk_dsp),
    .d   (host_in_reset),
    .q   (host_reset_seen)
  );

  // A host reset clears the request toggles in the same instant as it raises
  // host_in_reset. The toggles take one stage more, so that change is always
  // seen inside the absorb window and never taken as a request.
  always_ff @(posedge clk_dsp) begin
    write_request <= write_toggle_sync;
    read_request  <= read_toggle_sync;
  end

  // --------------------------------------------------------------------------
  // Reset state toward the host
  // --------------------------------------------------------------------------

  // dsp_in_reset stays high 16 cycles past the reset (7.5 hclk cycles). A
  // request that the host launched before it saw the reset arrives here about
  // 12 cycles after the reset began at the latest, so it is still absorbed.
  logic [3:0] reset_hold;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      reset_hold   <= '1;
      dsp_in_reset <= 1'b1;
    end else begin
      if (reset_hold != 0) begin
        reset_hold <= reset_hold - 1'b1;
      end
      dsp_in_reset <= reset_hold != 0;
    end
  end

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  logic       absorb;
  logic       write_pending;
  logic       read_pending;
  logic       read_busy;
  logic [4:0] write_hold;
  logic [4:0] control_wait;
  logic       write_take;
  logic       read_take;
  logic       pulse_ready;
  logic       control_write;
  logic       pulse_write;
  logic       pulse_refused;
  logic       status_clear;
  logic       write_ack;
  logic       read_ack;
  logic [6:0] read_address;
  logic       copy_settled;
  logic       copy_valid;

  // Absorbing acknowledges a pending request with ERROR and does nothing else
  assign absorb        = !rst_sync_n || dsp_in_reset || host_reset_seen;
  assign write_pending = write_request != dsp_write_toggle;
  assign read_pending  = read_request != dsp_read_toggle;
  assign write_take    = !absorb && !read_busy && write_hold == 0 && write_pending;
  assign read_take     = !absorb && !read_busy && write_hold == 0 && read_pending;

  // The host forwards mapped DSP registers only, so a partial decode suffices
  assign pulse_ready   = idle && control_wait == 0;
  assign control_write = write_take && !host_address[6] && !host_address[1];
  assign status_clear  = write_take && !host_address[6] && host_address[1];
  assign pulse_write   = write_take && host_address[6] && pulse_ready;
  assign pulse_refused = write_take && host_address[6] && !pulse_ready;

  assign write_ack     = (write_take && !pulse_write) || write_hold == 5'd1;

  // The stitcher reads its pulse copy through the product pair's tap
  // multiplexers, so a PULSE read waits for a cycle in which the pair is free
  assign read_ack      = read_busy && !absorb && (!read_address[6] || copy_valid);

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_dsp) begin
    if (absorb) begin
      dsp_write_toggle <= write_request;
      dsp_read_toggle  <= read_request;
    end else begin
      if (write_ack) begin
        dsp_write_toggle <= !dsp_write_toggle;
      end
      if (read_ack) begin
        dsp_read_toggle <= !dsp_read_toggle;
      end
    end
  end

  // dsp_error changes only while the host waits for an acknowledge
  always_ff @(posedge clk_dsp) begin
    if (absorb) begin
      if (write_pending || read_pending) begin
        dsp_error <= 1'b1;
      end
    end else if (write_take || read_take) begin
      dsp_error <= pulse_refused;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (absorb) begin
      write_hold <= '0;
      read_busy  <= 1'b0;
    end else begin
      read_busy <= read_take || (read_busy && !read_ack);
      if (pulse_write) begin
        write_hold <= PULSE_ACK_CYCLES;
      end else if (write_hold != 0) begin
        write_hold <= write_hold - 1'b1;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n || control_write) begin
      control_wait <= CONTROL_SETTLE;
    end else if (control_wait != 0) begin
      control_wait <= control_wait - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration chain
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_dsp) begin
    cfg_valid <= control_write || pulse_write;
  end

  // A control set arrives whole from the host, enable in bit 16
  always_ff @(posedge clk_dsp) begin
    if (write_take) begin
      cfg_pulse   <= host_address[6];
      cfg_address <= host_address[5:0];
      cfg_data    <= host_write_data[27:0];
    end
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  logic        block_late;
  logic        edge_late;
  logic [31:0] block_counter;
  logic [31:0] peak_counter;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      block_late    <= 1'b0;
      edge_late     <= 1'b0;
      block_counter <= '0;
      peak_counter  <= '0;
    end else begin
      block_late <= (block_late && !(status_clear && host_write_data[1])) || block_late_event;
      edge_late  <= (edge_late && !(status_clear && host_write_data[2])) || edge_late_event;
      if (peak_valid) begin
        block_counter <= block_counter + 1'b1;
        peak_counter  <= peak_counter + 32'(peak_count);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Readback
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_ff @(posedge clk_dsp) begin
    if (read_take) begin
      read_address <= host_address[6:0];
    end
  end

  assign pulse_read_address = read_address[5:0];

  // The pair returns the tap of the address that it held one cycle earlier,
  // and the tap is registered here, off the pair's path. A PULSE read is
  // acknowledged from a tap that was taken after its address had been held
  // for a cycle. The two cycles that this adds are small against the wait
  // for the pair.
  logic [27:0] copy_data;

  always_ff @(posedge clk_dsp) begin
    copy_settled <= !absorb && read_busy && !read_ack;
    copy_valid   <= !absorb && read_busy && !read_ack && copy_settled && pulse_read_ready;
    copy_data    <= pulse_read_data;
  end

  // Counters are read before the update of the same edge
  always_comb begin
    read_value = '0;
    if (read_address[6]) begin
      read_value = {4'b0, copy_data};
    end else if (read_address[2]) begin
      read_value = read_address[0] ? peak_counter : block_counter;
    end else if (read_address[1]) begin
      read_value = {29'b0, edge_late, block_late, pulse_ready};
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (read_ack) begin
      dsp_read_data <= read_value;
    end
  end

endmodule
