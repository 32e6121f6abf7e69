// ----------------------------------------------------------------------------
// cfr_host.sv : AHB-Lite slave and host side of the crossings
// ----------------------------------------------------------------------------
module cfr_host
  import cfr_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Crossings
  output logic        host_write_toggle,
  output logic        host_read_toggle,
  output logic [9:0]  host_address,
  output logic [31:0] host_write_data,
  output logic        host_in_reset,
  input  logic        dsp_write_toggle,
  input  logic        dsp_read_toggle,
  input  logic        dsp_error,
  input  logic [31:0] dsp_read_data,
  input  logic        dsp_in_reset
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------

  localparam logic [2:0] CTRL_WORD         = 3'd0;
  localparam logic [2:0] THRESHOLD_WORD    = 3'd1;
  localparam logic [2:0] STATUS_WORD       = 3'd2;
  localparam logic [2:0] STATUS_CLEAR_WORD = 3'd3;
  localparam logic [2:0] BLOCK_COUNT_WORD  = 3'd4;
  localparam logic [2:0] PEAK_COUNT_WORD   = 3'd5;
  localparam logic [2:0] LATENCY_WORD      = 3'd6;
  localparam logic [3:0] PULSE_PAGE        = 4'h1;
  localparam logic [2:0] WORD_SIZE         = 3'b010;

  // --------------------------------------------------------------------------
  // Resets and synchronizers
  // --------------------------------------------------------------------------

  logic host_reset_n;
  logic dsp_write_seen;
  logic dsp_read_seen;
  logic dsp_reset_seen;

  cfr_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_reset_sync (
    .clk          (hclk),
    .reset_n      (hresetn),
    .test_mode    (test_mode),
    .sync_reset_n (host_reset_n)
  );

  cfr_sync u_write_ack_sync (
    .clk (hclk),
    .d   (dsp_write_toggle),
    .q   (dsp_write_seen)
  );

  cfr_sync u_read_ack_sync (
    .clk (hclk),
    .d   (dsp_read_toggle),
    .q   (dsp_read_seen)
  );

  cfr_sync u_dsp_reset_sync (
    .clk (hclk),
    .d   (dsp_in_reset),
    .q   (dsp_reset_seen)
  );

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  logic [9:0] transfer_word;
  logic       transfer;
  logic       low_page;
  logic       pulse_page;
  logic       read_only;
  logic       write_only;
  logic       transfer_refused;
  logic       latency_read;

  assign transfer_word    = ahb_haddr[11:2];
  assign transfer         = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign low_page         = transfer_word[9:3] == '0 && transfer_word[2:0] != 3'd7;
  assign pulse_page       = transfer_word[9:6] == PULSE_PAGE;
  assign read_only        = low_page && (transfer_word[2:0] == STATUS_WORD
                                         || transfer_word[2:0] == BLOCK_COUNT_WORD
                                         || transfer_word[2:0] == PEAK_COUNT_WORD
                                         || transfer_word[2:0] == LATENCY_WORD);
  assign write_only       = low_page && transfer_word[2:0] == STATUS_CLEAR_WORD;
  assign transfer_refused = ahb_hsize != WORD_SIZE
                            || ahb_haddr[1:0] != 2'b00
                            || !(low_page || pulse_page)
                            || (ahb_hwrite ? read_only : write_only);
  assign latency_read     = !transfer_refused && low_page && transfer_word[2:0] == LATENCY_WORD;

  // --------------------------------------------------------------------------
  // Data phase control
  // --------------------------------------------------------------------------

  logic        access_valid;
  logic        error_second;
  logic        data_phase;
  logic        host_reset_seen_n;
  logic        transfer_seen;
  logic        transfer_seen_2;
  logic        released;
  logic        access_refused;
  logic        access_latency;
  logic        access_write;
  logic [9:0]  access_word;
  logic        access_dsp;
  logic        access_issued;
  logic        write_pending;
  logic        read_pending;
  logic        resend_needed;
  logic        enable_copy;
  logic [15:0] threshold_copy;
  logic        host_ready;
  logic        handshake_idle;
  logic        write_done;
  logic        read_done;
  logic        resend_issue;
  logic        access_issue;
  logic        access_reject;
  logic        access_done;
  logic        respond_error;
  logic        respond_okay;
  logic [31:0] response_data;
  logic [31:0] write_data;
  logic        write_data_taken;
  logic [31:0] write_value;

  assign host_ready     = host_reset_n && !host_in_reset;
  assign access_dsp     = access_valid && !access_refused && !access_latency;
  assign write_done     = write_pending && host_write_toggle == dsp_write_seen;
  assign read_done      = read_pending && host_read_toggle == dsp_read_seen;
  assign handshake_idle = host_write_toggle == dsp_write_seen
                          && host_read_toggle == dsp_read_seen
                          && !write_pending
                          && !read_pending;

  // The re-send goes first, and no request leaves while the DSP side is in reset
  assign resend_issue   = host_ready && resend_needed && !dsp_reset_seen && handshake_idle;
  assign access_issue   = host_ready && access_dsp && !access_issued && !resend_needed
                          && !dsp_reset_seen && handshake_idle
                          && (!access_write || write_data_taken);
  assign access_reject  = host_ready && access_dsp && !access_issued && dsp_reset_seen;
  assign access_done    = access_issued && (write_done || read_done);

  assign respond_error  = host_ready && access_valid
                          && (access_refused || access_reject || (access_done && dsp_error));
  assign respond_okay   = host_ready && access_valid
                          && (access_latency || (access_done && !dsp_error));

  // Read data of a completing access
  always_comb begin
    response_data = '0;
    if (access_latency) begin
      response_data = 32'(LATENCY);
    end else if (!access_write) begin
      if (access_word == 10'(CTRL_WORD)) begin
        response_data = {31'b0, enable_copy};
      end else if (access_word == 10'(THRESHOLD_WORD)) begin
        response_data = {16'b0, threshold_copy};
      end else begin
        response_data = dsp_read_data;
      end
    end
  end

  // A control set always crosses whole, enable in bit 16
  always_comb begin
    if (access_word == 10'(CTRL_WORD)) begin
      write_value = {15'b0, write_data[0], threshold_copy};
    end else if (access_word == 10'(THRESHOLD_WORD)) begin
      write_value = {15'b0, enable_copy, write_data[15:0]};
    end else begin
      write_value = write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  // These take the raw hresetn, so that the port answers OKAY while it is low
  // and a transfer in the first cycle after its release is captured. They
  // feed only the port: the request logic below sees the reset after the
  // synchronizer has retimed it, so that its assertion reaches the held
  // request registers only at a clock edge.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase    <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;

      // Second cycle of ERROR
      if (ahb_hresp && !ahb_hreadyout) begin
        ahb_hresp <= 1'b1;

      // Data phase with wait states
      end else if (data_phase) begin
        if (respond_error) begin
          data_phase    <= 1'b0;
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= 1'b1;
        end else if (respond_okay) begin
          data_phase    <= 1'b0;
          ahb_hrdata    <= response_data;
        end else begin
          ahb_hreadyout <= 1'b0;
        end

      // Address phase
      end else if (transfer) begin
        if (host_ready && latency_read) begin
          ahb_hrdata <= 32'(LATENCY);
        end else if (host_ready && transfer_refused) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= 1'b1;
        end else begin
          data_phase    <= 1'b1;
          ahb_hreadyout <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      access_refused <= transfer_refused;
      access_latency <= latency_read;
      access_write   <= ahb_hwrite;
      access_word    <= transfer_word;
    end
  end

  // --------------------------------------------------------------------------
  // Reset state toward the DSP side
  // --------------------------------------------------------------------------

  // host_in_reset stays high 8 cycles past the reset. The DSP side settles the
  // acknowledge toggles within 6 clk_dsp cycles of a host reset, and that
  // state must have crossed back, with room for the crossing's wire delay,
  // before a handshake is trusted again.
  logic [2:0] reset_hold;

  always_ff @(posedge hclk) begin
    if (!host_reset_n) begin
      reset_hold    <= '1;
      host_in_reset <= 1'b1;
    end else begin
      if (reset_hold != 0) begin
        reset_hold <= reset_hold - 1'b1;
      end
      host_in_reset <= reset_hold != 0;
    end
  end

  // --------------------------------------------------------------------------
  // Handshakes and host copies
  // --------------------------------------------------------------------------

  // A transfer that the response registers took in the two cycles after
  // hresetn rose, while this side was still in reset, is taken up here once
  // the synchronizer releases
  always_ff @(posedge hclk) begin
    host_reset_seen_n <= host_reset_n;
    transfer_seen     <= transfer;
    transfer_seen_2   <= transfer_seen;
  end

  assign released = host_reset_n && !host_reset_seen_n;

  always_ff @(posedge hclk) begin
    if (!host_reset_n) begin
      access_valid      <= 1'b0;
      error_second      <= 1'b0;
      write_data_taken  <= 1'b0;
      host_write_toggle <= 1'b0;
      host_read_toggle  <= 1'b0;
      write_pending     <= 1'b0;
      read_pending      <= 1'b0;
      access_issued     <= 1'b0;
      resend_needed     <= 1'b1;
      enable_copy       <= 1'b0;
      threshold_copy    <= THRESHOLD_RESET;
    end else begin

      // Data phase, in step with the response registers
      if (released && (transfer_seen || transfer_seen_2)) begin
        access_valid <= 1'b1;
      end else if (access_valid) begin
        if (respond_error || respond_okay) begin
          access_valid <= 1'b0;
        end
      end else if (transfer && !error_second
                   && !(host_ready && (latency_read || transfer_refused))) begin
        access_valid <= 1'b1;
      end
      error_second <= respond_error
                      || (transfer && !access_valid && !error_second && host_ready && transfer_refused);
      write_data_taken <= access_valid;

      if (resend_issue || (access_issue && access_write)) begin
        host_write_toggle <= !host_write_toggle;
        write_pending     <= 1'b1;
      end else if (write_done) begin
        write_pending <= 1'b0;
      end

      if (access_issue && !access_write) begin
        host_read_toggle <= !host_read_toggle;
        read_pending     <= 1'b1;
      end else if (read_done) begin
        read_pending <= 1'b0;
      end

      if (access_issue) begin
        access_issued <= 1'b1;
      end else if (access_done) begin
        access_issued <= 1'b0;
      end

      // A write that is not an access is the re-send
      if (dsp_reset_seen) begin
        resend_needed <= 1'b1;
      end else if (write_done && !access_issued && !dsp_error) begin
        resend_needed <= 1'b0;
      end

      // Both copies follow an accepted control set, re-send included
      if (write_done && !dsp_error && host_address[9:1] == '0) begin
        enable_copy    <= host_write_data[16];
        threshold_copy <= host_write_data[15:0];
      end
    end
  end

  // Write data, taken in the data phase
  //
  // A write request leaves at least one edge after its data were taken.
  // hresetn can fall in the data phase and the master's data change with it,
  // and the synchronizer shows the fall to this side one edge later, in time
  // to hold the request back. The master keeps ahb_hwdata through the wait
  // states.
  always_ff @(posedge hclk) begin
    if (access_valid && !access_issued) begin
      write_data <= ahb_hwdata;
    end
  end

  // Held request, loaded only while both handshakes are idle in both domains
  always_ff @(posedge hclk) begin
    if (resend_issue) begin
      host_address    <= 10'(CTRL_WORD);
      host_write_data <= {15'b0, enable_copy, threshold_copy};
    end else if (access_issue) begin
      host_address <= access_word;
      if (access_write) begin
        host_write_data <= write_value;
      end
    end
  end

endmodule
