// ----------------------------------------------------------------------------
// cfr_engine.sv : block engine partition with two passes per window
// ----------------------------------------------------------------------------
module cfr_engine #(
  parameter int GENERATORS = cfr_pkg::GENERATORS
) (
  input  logic        clk_dsp,
  input  logic        rst_sync_n,
  input  logic [2:0]  engine_id,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Forward chain
  input  logic        fwd_valid,
  input  logic [63:0] fwd_data,
  input  logic [2:0]  fwd_block,
  input  logic [6:0]  fwd_word,
  input  logic        fwd_first,
  input  logic        fwd_enable,
  input  logic [15:0] fwd_threshold,
  input  logic        drain_valid,
  input  logic [2:0]  drain_block,
  input  logic [6:0]  drain_word,

  // Pulse writes
  input  logic        pulse_valid,
  input  logic [5:0]  pulse_address,
  input  logic [27:0] pulse_data,

  // Return chain
  output logic [63:0] ret_data,
  output logic        ret_enable,
  output logic [15:0] ret_threshold,
  output logic        ret_rec_valid,
  output logic [4:0]  ret_rec_offset,
  output logic [31:0] ret_rec_excess,
  output logic [7:0]  ret_count,
  output logic        ret_late
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic        reset_n;
  logic [2:0]  engine_number;
  logic        pulse_write;
  logic [5:0]  pulse_write_address;
  logic [27:0] pulse_write_data;

  always_ff @(posedge clk_dsp) begin
    reset_n       <= rst_sync_n;
    engine_number <= engine_id;
  end

  // Valid inputs are cleared by the port reset itself, so that the first
  // transfer after reset is not lost behind the internal reset register.
  always_ff @(posedge clk_dsp)
    pulse_write <= pulse_valid && rst_sync_n;

  always_ff @(posedge clk_dsp) begin
    pulse_write_address <= pulse_address;
    pulse_write_data    <= pulse_data;
  end

  // ==========================================================================
  // Capture and buffer states
  // ==========================================================================
  logic [1:0]  buffer_processed;
  logic [1:0]  buffer_held;
  logic [1:0]  buffer_draining;
  logic [1:0]  buffer_ready;
  logic [1:0]  buffer_enable;
  logic [15:0] buffer_threshold [2];
  logic [1:0]  buffer_zero_left;
  logic [1:0]  buffer_late;
  logic        pass_abort;
  logic [1:0]  capture_request;
  logic [7:0]  capture_address;
  logic [63:0] capture_data;

  logic [1:0]  drain_take;
  logic [1:0]  drain_finish;
  logic [1:0]  drain_request;
  logic [7:0]  drain_address;
  logic        write_buffer;
  logic        split_pending;
  logic [7:0]  split_address;

  logic [1:0]  pass_start;
  logic        pass_finish;
  logic        pass_busy;
  logic        pass_buffer;
  logic        pass_read;
  logic        pass_write;
  logic [7:0]  pass_read_address;
  logic [7:0]  pass_write_address;

  cfr_capture u_capture (
    .clk              (clk_dsp),
    .reset_n          (reset_n),
    .port_reset_n     (rst_sync_n),
    .engine_id        (engine_number),
    .fwd_valid        (fwd_valid),
    .fwd_data         (fwd_data),
    .fwd_block        (fwd_block),
    .fwd_word         (fwd_word),
    .fwd_first        (fwd_first),
    .fwd_enable       (fwd_enable),
    .fwd_threshold    (fwd_threshold),
    .drain_take       (drain_take),
    .drain_finish     (drain_finish),
    .drain_read       (drain_request),
    .pass_start       (pass_start),
    .pass_finish      (pass_finish),
    .pass_busy        (pass_busy),
    .pass_buffer      (pass_buffer),
    .buffer_processed (buffer_processed),
    .buffer_held      (buffer_held),
    .buffer_draining  (buffer_draining),
    .buffer_ready     (buffer_ready),
    .buffer_enable    (buffer_enable),
    .buffer_threshold (buffer_threshold),
    .buffer_zero_left (buffer_zero_left),
    .buffer_late      (buffer_late),
    .pass_abort       (pass_abort),
    .write_request    (capture_request),
    .write_address    (capture_address),
    .write_data       (capture_data),
    .write_buffer     (write_buffer),
    .split_pending    (split_pending),
    .split_address    (split_address)
  );

  // ==========================================================================
  // Block buffers
  // ==========================================================================
  // The drain wins the port, then capture, then the passes. A read word is
  // registered before any logic, in a register clocked only after a read.
  logic [63:0] write_word;
  logic [63:0] buffer_read [2];
  logic [63:0] read_data [2];

  for (genvar j = 0; j < 2; j++) begin : g_buffer
    logic        pass_access;
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] data;
    logic        read_issued;
    logic        read_clk;
    logic [63:0] read_register;

    assign pass_access  = pass_busy && pass_buffer == j && (pass_read || pass_write);
    assign chip_enable  = drain_request[j] || capture_request[j] || pass_access;
    assign write_enable = !drain_request[j] && (capture_request[j] || (pass_access && pass_write));

    always_comb begin
      if (drain_request[j])
        address = drain_address;
      else if (capture_request[j])
        address = capture_address;
      else if (pass_write)
        address = pass_write_address;
      else
        address = pass_read_address;
    end

    assign data = capture_request[j] ? capture_data : write_word;

    cfr_sram_256x64 u_block_buffer (
      .clk          (clk_dsp),
      .test_enable  (test_mode),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (data),
      .read_data    (buffer_read[j])
    );

    always_ff @(posedge clk_dsp) begin
      if (!reset_n)
        read_issued <= 1'b0;
      else
        read_issued <= chip_enable && !write_enable;
    end

    cfr_clock_gate u_read_gate (
      .clk         (clk_dsp),
      .enable      (read_issued),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk)
      read_register <= buffer_read[j];

    assign read_data[j] = read_register;
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  logic [GENERATORS-1:0] record_write;
  logic [GENERATORS-1:0] record_left;
  logic [GENERATORS-1:0] record_right;
  logic [GENERATORS-1:0] record_second;
  logic [4:0]            record_offset [GENERATORS];
  logic [15:0]           excess_i;
  logic [15:0]           excess_q;
  logic                  claim_any;

  cfr_drain #(
    .GENERATORS (GENERATORS)
  ) u_drain (
    .clk              (clk_dsp),
    .reset_n          (reset_n),
    .port_reset_n     (rst_sync_n),
    .engine_id        (engine_number),
    .drain_valid      (drain_valid),
    .drain_block      (drain_block),
    .drain_word       (drain_word),
    .buffer_processed (buffer_processed),
    .buffer_held      (buffer_held),
    .buffer_draining  (buffer_draining),
    .buffer_enable    (buffer_enable),
    .buffer_threshold (buffer_threshold),
    .buffer_late      (buffer_late),
    .write_buffer     (write_buffer),
    .split_pending    (split_pending),
    .split_address    (split_address),
    .take             (drain_take),
    .finish           (drain_finish),
    .read_request     (drain_request),
    .read_address     (drain_address),
    .read_data        (read_data),
    .pass_start       (pass_start),
    .claim            (claim_any),
    .record_write     (record_write),
    .record_left      (record_left),
    .record_right     (record_right),
    .record_second    (record_second),
    .record_offset    (record_offset),
    .record_excess    ({excess_q, excess_i}),
    .ret_data         (ret_data),
    .ret_enable       (ret_enable),
    .ret_threshold    (ret_threshold),
    .ret_rec_valid    (ret_rec_valid),
    .ret_rec_offset   (ret_rec_offset),
    .ret_rec_excess   (ret_rec_excess),
    .ret_count        (ret_count),
    .ret_late         (ret_late)
  );

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================
  logic        serial_half;
  logic        serial_zero;
  logic [15:0] pass_threshold;
  logic        detect_core;
  logic        detect_left;
  logic        detect_right;
  logic        detect_second;
  logic [4:0]  detect_offset;

  cfr_pass_sequencer u_pass_sequencer (
    .clk              (clk_dsp),
    .reset_n          (reset_n),
    .buffer_ready     (buffer_ready),
    .buffer_zero_left (buffer_zero_left),
    .buffer_threshold (buffer_threshold),
    .abort            (pass_abort),
    .start            (pass_start),
    .finish           (pass_finish),
    .busy             (pass_busy),
    .buffer           (pass_buffer),
    .read             (pass_read),
    .write            (pass_write),
    .read_address     (pass_read_address),
    .write_address    (pass_write_address),
    .serial_half      (serial_half),
    .serial_zero      (serial_zero),
    .threshold        (pass_threshold),
    .detect_core      (detect_core),
    .detect_left      (detect_left),
    .detect_right     (detect_right),
    .detect_second    (detect_second),
    .detect_offset    (detect_offset)
  );

  // ==========================================================================
  // Pass datapath
  // ==========================================================================
  // Delay line, detector data, scale unit and products only run while a pass
  // does. Reset opens the gate so that the scale unit's valid pipe clears.
  logic datapath_clk;

  cfr_clock_gate u_datapath_gate (
    .clk         (clk_dsp),
    .enable      (pass_busy || !reset_n),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  logic signed [18:0]    product_i [GENERATORS];
  logic signed [18:0]    product_q [GENERATORS];
  logic [31:0]           sample_detect;
  logic [31:0]           sample_scale;

  cfr_delay_line #(
    .GENERATORS (GENERATORS)
  ) u_delay_line (
    .clk           (datapath_clk),
    .read_word     (read_data[pass_buffer]),
    .half          (serial_half),
    .zero          (serial_zero),
    .product_i     (product_i),
    .product_q     (product_q),
    .sample_detect (sample_detect),
    .sample_scale  (sample_scale),
    .write_word    (write_word)
  );

  logic [GENERATORS-1:0] generator_free;
  logic [GENERATORS-1:0] claim;
  logic [31:0]           magnitude;
  logic                  claim_left;
  logic                  claim_right;
  logic                  claim_second;
  logic [4:0]            claim_offset;

  cfr_peak_detector #(
    .GENERATORS (GENERATORS)
  ) u_peak_detector (
    .clk            (clk_dsp),
    .datapath_clk   (datapath_clk),
    .reset_n        (reset_n),
    .sample         (sample_detect),
    .threshold      (pass_threshold),
    .core           (detect_core),
    .left           (detect_left),
    .right          (detect_right),
    .second         (detect_second),
    .offset         (detect_offset),
    .generator_free (generator_free),
    .magnitude      (magnitude),
    .claim          (claim),
    .claim_any      (claim_any),
    .claim_left     (claim_left),
    .claim_right    (claim_right),
    .claim_second   (claim_second),
    .claim_offset   (claim_offset)
  );

  cfr_scale u_scale (
    .clk_dsp      (datapath_clk),
    .rst_sync_n   (reset_n),
    .in_valid     (claim_any),
    .in_i         (sample_scale[15:0]),
    .in_q         (sample_scale[31:16]),
    .in_magnitude (magnitude),
    .in_threshold (pass_threshold),
    .out_valid    (),
    .out_i        (excess_i),
    .out_q        (excess_q)
  );

  for (genvar g = 0; g < GENERATORS; g++) begin : g_generator
    cfr_pulse_generator u_pulse_generator (
      .clk           (clk_dsp),
      .datapath_clk  (datapath_clk),
      .test_enable   (test_mode),
      .reset_n       (reset_n),
      .active        (pass_busy),
      .claim         (claim[g]),
      .claim_left    (claim_left),
      .claim_right   (claim_right),
      .claim_second  (claim_second),
      .claim_offset  (claim_offset),
      .excess        ({excess_q, excess_i}),
      .free          (generator_free[g]),
      .pulse_write   (pulse_write),
      .pulse_address (pulse_write_address),
      .pulse_data    (pulse_write_data),
      .record_write  (record_write[g]),
      .record_left   (record_left[g]),
      .record_right  (record_right[g]),
      .record_second (record_second[g]),
      .record_offset (record_offset[g]),
      .product_i     (product_i[g]),
      .product_q     (product_q[g])
    );
  end

endmodule
