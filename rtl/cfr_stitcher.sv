// ----------------------------------------------------------------------------
// cfr_stitcher.sv : edge correction and cancellation of merged blocks
// ----------------------------------------------------------------------------
module cfr_stitcher (
  input  logic        clk_dsp,
  input  logic        rst_sync_n,
  input  logic        test_mode,

  // Return chain
  input  logic [63:0] ret_data,
  input  logic        ret_enable,
  input  logic [15:0] ret_threshold,
  input  logic        ret_rec_valid,
  input  logic [4:0]  ret_rec_offset,
  input  logic [31:0] ret_rec_excess,
  input  logic [7:0]  ret_count,
  input  logic        ret_late,

  // Drain tags of the same cycle
  input  logic        tag_valid,
  input  logic [2:0]  tag_block,
  input  logic [6:0]  tag_word,
  input  logic        tag_first,

  // Pulse writes and readback
  input  logic        pulse_valid,
  input  logic [5:0]  pulse_address,
  input  logic [27:0] pulse_data,
  input  logic [5:0]  pulse_read_address,
  output logic [27:0] pulse_read_data,

  // Output stage
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_count_valid,
  output logic [7:0]  out_count,
  output logic        block_late_event,
  output logic        edge_late_event
);

  import cfr_pkg::GENERATORS;
  import cfr_pkg::RECORD_WORD;
  import cfr_pkg::STITCH_CYCLES;

  // ==========================================================================
  // Stages
  // ==========================================================================
  // Stage 0 is the return chain register. The correction is added into
  // stage 1, peaks are decided at stage 3 and claimed into stage 4, and the
  // excess loads SCALE_LATENCY + 1 stages later. Taps are chosen at the tap
  // stage, read in the next, multiplied in three and subtracted into the
  // output register.
  //
  // A pulse starts at most 17 words before the word that decides it. The
  // word holding its first sample must not have passed the tap stage when
  // the excess loads, so these 18 words may span at most TAP_STAGE - 25 = 32
  // cycles. The input contract allows 21, which leaves 11 idle cycles spare.
  localparam int DETECT      = 3;
  localparam int TAP_STAGE   = STITCH_CYCLES - 5;
  localparam int PRODUCT     = TAP_STAGE + 4;
  localparam int RECORDS     = 2 * GENERATORS;
  localparam int COUNT_SLOT  = RECORD_WORD + 2 * RECORDS;

  // ==========================================================================
  // Pulse copy
  // ==========================================================================
  logic [63:0][27:0] taps;

  cfr_stitch_pulse_copy u_pulse (
    .clk_dsp       (clk_dsp),
    .test_mode     (test_mode),
    .write_valid   (pulse_valid),
    .write_address (pulse_address),
    .write_data    (pulse_data),
    .read_address  (pulse_read_address),
    .read_data     (pulse_read_data),
    .taps          (taps)
  );

  // ==========================================================================
  // Record slots
  // ==========================================================================
  // Slot i rides on drain strobe (b, 32 + i): left records of block b + 1
  // fill the tail of block b, right records of block b the head of b + 1.
  logic [RECORDS-1:0] tail_capture;
  logic [RECORDS-1:0] head_capture;
  logic               count_slot;

  for (genvar i = 0; i < RECORDS; i++) begin : g_slot
    assign tail_capture[i] = tag_valid && tag_word == 7'(RECORD_WORD + i);
    assign head_capture[i] = tag_valid && tag_word == 7'(RECORD_WORD + RECORDS + i);
  end

  assign count_slot = tag_valid && tag_word == 7'(COUNT_SLOT);

  // ==========================================================================
  // Edge correction
  // ==========================================================================
  logic        head_region;
  logic        tail_region;
  logic [33:0] head_first;
  logic [33:0] head_second;
  logic [33:0] tail_first;
  logic [33:0] tail_second;
  logic [33:0] correction_first;
  logic [33:0] correction_second;
  logic [63:0] corrected;

  assign head_region = tag_word < 7'(cfr_pkg::OVERLAP_WORDS);
  assign tail_region = tag_word >= 7'(cfr_pkg::BLOCK_WORDS - cfr_pkg::OVERLAP_WORDS);

  cfr_stitch_correction #(
    .HEAD (1'b0)
  ) u_tail (
    .clk_dsp           (clk_dsp),
    .rst_sync_n        (rst_sync_n),
    .test_mode         (test_mode),
    .capture           (tail_capture),
    .record_valid      (ret_rec_valid),
    .record_offset     (ret_rec_offset),
    .record_excess     (ret_rec_excess),
    .start             (tail_capture[RECORDS-1]),
    .taps              (taps[31:0]),
    .consume           (tag_valid && tail_region),
    .correction_first  (tail_first),
    .correction_second (tail_second)
  );

  cfr_stitch_correction #(
    .HEAD (1'b1)
  ) u_head (
    .clk_dsp           (clk_dsp),
    .rst_sync_n        (rst_sync_n),
    .test_mode         (test_mode),
    .capture           (head_capture),
    .record_valid      (ret_rec_valid),
    .record_offset     (ret_rec_offset),
    .record_excess     (ret_rec_excess),
    .start             (head_capture[RECORDS-1]),
    .taps              (taps[63:32]),
    .consume           (tag_valid && head_region),
    .correction_first  (head_first),
    .correction_second (head_second)
  );

  // The first block of a sequence has no block before it
  always_comb begin
    if (head_region && !tag_first) begin
      correction_first  = head_first;
      correction_second = head_second;
    end else if (tail_region) begin
      correction_first  = tail_first;
      correction_second = tail_second;
    end else begin
      correction_first  = '0;
      correction_second = '0;
    end
  end

  function automatic logic [15:0] clip(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  for (genvar part = 0; part < 2; part++) begin : g_correct
    assign corrected[16*part +: 16]      = clip(20'(signed'(ret_data[16*part +: 16])) -
                                                20'(signed'(correction_first[17*part +: 17])));
    assign corrected[32 + 16*part +: 16] = clip(20'(signed'(ret_data[32 + 16*part +: 16])) -
                                                20'(signed'(correction_second[17*part +: 17])));
  end

  // ==========================================================================
  // Word delay
  // ==========================================================================
  // A disabled block leaves unchanged, so the line carries its raw word.
  // Detection still sees the corrected word through its own register.
  logic [63:0]          word_pipe   [1:PRODUCT];
  logic [PRODUCT:1]     valid_pipe;
  logic [TAP_STAGE:1]   enable_pipe;
  logic [TAP_STAGE:1]   start_pipe;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[PRODUCT-1:1], tag_valid};
    end
  end

  always_ff @(posedge clk_dsp) begin
    word_pipe[1] <= ret_enable ? corrected : ret_data;
    for (int stage = 2; stage <= PRODUCT; stage++) begin
      word_pipe[stage] <= word_pipe[stage-1];
    end
    enable_pipe <= {enable_pipe[TAP_STAGE-1:1], ret_enable};
    start_pipe  <= {start_pipe[TAP_STAGE-1:1], tag_valid && tag_first && tag_word == '0};
  end

  // ==========================================================================
  // Detection
  // ==========================================================================
  // Core positions 0..31 and 224..255 of enabled blocks, except 0..31 of
  // the first block of a sequence
  logic [63:0] sample_1;
  logic [15:0] threshold_1;
  logic        qualify_1;
  logic        parity_1;
  logic [6:0]  word_1;

  always_ff @(posedge clk_dsp) begin
    sample_1    <= corrected;
    threshold_1 <= ret_threshold;
    qualify_1   <= ret_enable && ((head_region && !tag_first) || tail_region);
    parity_1    <= tag_block[0];
    word_1      <= tag_word;
  end

  logic        claim_valid;
  logic [7:0]  claim_sample;
  logic        claim_parity;
  logic [15:0] claim_i;
  logic [15:0] claim_q;
  logic [31:0] claim_magnitude;
  logic [15:0] claim_threshold;

  cfr_stitch_detector u_detector (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (rst_sync_n),
    .sample_word     (sample_1),
    .threshold       (threshold_1),
    .qualify         (qualify_1),
    .parity          (parity_1),
    .word            (word_1),
    .word_valid      (valid_pipe[DETECT]),
    .word_start      (start_pipe[DETECT]),
    .word_data       (word_pipe[DETECT]),
    .claim_valid     (claim_valid),
    .claim_sample    (claim_sample),
    .claim_parity    (claim_parity),
    .claim_i         (claim_i),
    .claim_q         (claim_q),
    .claim_magnitude (claim_magnitude),
    .claim_threshold (claim_threshold)
  );

  // ==========================================================================
  // Excess
  // ==========================================================================
  logic        excess_valid;
  logic [15:0] excess_i;
  logic [15:0] excess_q;

  cfr_scale u_scale (
    .clk_dsp      (clk_dsp),
    .rst_sync_n   (rst_sync_n),
    .in_valid     (claim_valid),
    .in_i         (claim_i),
    .in_q         (claim_q),
    .in_magnitude (claim_magnitude),
    .in_threshold (claim_threshold),
    .out_valid    (excess_valid),
    .out_i        (excess_i),
    .out_q        (excess_q)
  );

  // ==========================================================================
  // Tap stage position
  // ==========================================================================
  // Word index and block parity of the word at the tap stage, counted from
  // the first word of the sequence
  logic [6:0] tap_count;
  logic       tap_block;
  logic [6:0] tap_word;
  logic       tap_parity;
  logic       tap_last;
  logic [6:0] tap_next;

  assign tap_word   = start_pipe[TAP_STAGE] ? '0 : tap_count;
  assign tap_parity = start_pipe[TAP_STAGE] ? 1'b0 : tap_block;
  assign tap_last   = tap_word == 7'(cfr_pkg::BLOCK_WORDS - 1);
  assign tap_next   = valid_pipe[TAP_STAGE] ? tap_word + 7'd1 : tap_count;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      tap_count <= '0;
      tap_block <= 1'b0;
    end else if (valid_pipe[TAP_STAGE]) begin
      tap_count <= tap_next;
      tap_block <= tap_parity ^ tap_last;
    end
  end

  logic [PRODUCT:TAP_STAGE+1] last_pipe;
  logic [PRODUCT:TAP_STAGE+1] parity_pipe;

  always_ff @(posedge clk_dsp) begin
    last_pipe   <= {last_pipe[PRODUCT-1:TAP_STAGE+1], tap_last};
    parity_pipe <= {parity_pipe[PRODUCT-1:TAP_STAGE+1], tap_parity};
  end

  // ==========================================================================
  // Cancellation
  // ==========================================================================
  logic [1:0]  apply;
  logic [37:0] product_first;
  logic [37:0] product_second;

  cfr_stitch_generator u_generator (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_sync_n),
    .claim_valid    (claim_valid),
    .claim_sample   (claim_sample),
    .excess_valid   (excess_valid),
    .excess_i       (excess_i),
    .excess_q       (excess_q),
    .word_valid     (valid_pipe[TAP_STAGE]),
    .word_start     (start_pipe[TAP_STAGE]),
    .word_enable    (enable_pipe[TAP_STAGE]),
    .word_index     (tap_word),
    .next_index     (tap_next),
    .taps           (taps),
    .apply          (apply),
    .product_first  (product_first),
    .product_second (product_second),
    .late_event     (edge_late_event)
  );

  logic [63:0] cancelled;
  logic [37:0] product [2];

  assign product[0] = product_first;
  assign product[1] = product_second;

  for (genvar sample = 0; sample < 2; sample++) begin : g_cancel
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int LOW = 32*sample + 16*part;
      logic [15:0] value;

      assign value = word_pipe[PRODUCT][LOW +: 16];
      assign cancelled[LOW +: 16] = apply[sample] ?
          clip(20'(signed'(value)) - 20'(signed'(product[sample][19*part +: 19]))) : value;
    end
  end

  // ==========================================================================
  // Peak counts
  // ==========================================================================
  // One count per block parity: the engine count from the count slot plus
  // the stitcher claims at the block's positions. It is read with the
  // block's last word and cleared when word 0 of the next block of the same
  // parity enters, more than 128 words later. A claim that comes after its
  // block has left (only outside the input contract) is therefore dropped.
  logic       leaving;
  logic [7:0] block_count [2];

  assign leaving = valid_pipe[PRODUCT] && last_pipe[PRODUCT];

  always_ff @(posedge clk_dsp) begin
    for (int p = 0; p < 2; p++) begin
      if (tag_valid && tag_word == '0 && tag_block[0] == 1'(p)) begin
        block_count[p] <= '0;
      end else begin
        block_count[p] <= block_count[p]
                        + ((count_slot && tag_block[0] == 1'(p)) ? ret_count : 8'd0)
                        + 8'(claim_valid && claim_parity == 1'(p));
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      out_valid        <= 1'b0;
      out_last         <= 1'b0;
      out_count_valid  <= 1'b0;
      block_late_event <= 1'b0;
    end else begin
      out_valid        <= valid_pipe[PRODUCT];
      out_last         <= leaving;
      out_count_valid  <= leaving;
      block_late_event <= count_slot && ret_late;
    end
  end

  always_ff @(posedge clk_dsp) begin
    out_data  <= (rst_sync_n && valid_pipe[PRODUCT]) ? cancelled : '0;
    out_count <= (rst_sync_n && leaving) ? block_count[parity_pipe[PRODUCT]] : '0;
  end

endmodule
