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
  input  logic        tag_head,
  input  logic        tag_tail,

  // Pulse writes and readback
  input  logic        pulse_valid,
  input  logic [5:0]  pulse_address,
  input  logic [27:0] pulse_data,
  input  logic [5:0]  pulse_read_address,
  output logic [27:0] pulse_read_data,
  output logic        pulse_read_ready,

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
  // Stage 0 is the return chain register, and the correction is added into
  // stage 1. Magnitudes are registered at stage 2, where peaks are decided,
  // and the claim at stage 3. The excess is ready 17 cycles after the claim,
  // with the deciding word at stage 20, and the pulse is live in that cycle.
  // The taps are chosen at the tap stage, multiplied in the next three and
  // subtracted into the output register.
  //
  // A pulse starts at most 17 words before the word that decides it. That
  // word must not have passed the tap stage when the excess is ready, so
  // these 18 words may span at most TAP_STAGE - 20 = 38 cycles. The input
  // contract keeps them within 21.
  localparam int TAP_STAGE = STITCH_CYCLES - 4;
  localparam int CANCEL    = TAP_STAGE + 3;
  localparam int RECORDS   = 2 * GENERATORS;
  localparam int HEAD_SLOT = RECORD_WORD;
  localparam int TAIL_SLOT = RECORD_WORD + RECORDS;
  localparam int COUNT     = RECORD_WORD + 2 * RECORDS;

  // The head lane takes 32 x 2G cycles within one block of 128 words, so
  // G = 3 would need 192 and miss the head of the next block.
  if (GENERATORS > 2) begin : g_generators
    $error("cfr_stitcher supports at most two generators per engine");
  end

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
    .taps          (taps)
  );

  // ==========================================================================
  // Record slots
  // ==========================================================================
  // Drain strobe (b, i) carries right record i of block b for the head of
  // block b + 1, then left record i of block b + 1 for the tail of block b,
  // then the count of block b. A side with no record at all is not swept
  // and reads as zero.
  //
  // The head lane needs 128 cycles and its last quarter is read at word 12
  // of block b + 1, so the record word must be 0: the sweep then ends four
  // cycles before that read at full input rate.
  logic [RECORDS-1:0] head_capture;
  logic [RECORDS-1:0] tail_capture;
  logic               count_slot;

  for (genvar i = 0; i < RECORDS; i++) begin : g_slot
    assign head_capture[i] = tag_valid && tag_word == 7'(HEAD_SLOT + i);
    assign tail_capture[i] = tag_valid && tag_word == 7'(TAIL_SLOT + i);
  end

  assign count_slot = tag_valid && tag_word == 7'(COUNT);

  // An abandoned block's late mark comes in the slot of its word 0
  logic first_slot;

  assign first_slot = tag_valid && tag_word == '0;

  logic head_seen;
  logic tail_seen;
  logic head_start;
  logic tail_start;
  logic head_next;
  logic head_filled;
  logic tail_filled;

  // The head of block b + 1 leaves while the records of the next edge
  // arrive, so its flag moves over with the last word of block b
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      head_start <= 1'b0;
      tail_start <= 1'b0;
    end else begin
      head_start <= head_capture[RECORDS-1] && (head_seen || ret_rec_valid);
      tail_start <= tail_capture[RECORDS-1] && (tail_seen || ret_rec_valid);
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (head_capture[0]) begin
      head_seen <= ret_rec_valid;
    end else if (head_capture != '0) begin
      head_seen <= head_seen || ret_rec_valid;
    end
    if (tail_capture[0]) begin
      tail_seen <= ret_rec_valid;
    end else if (tail_capture != '0) begin
      tail_seen <= tail_seen || ret_rec_valid;
    end
    if (head_capture[RECORDS-1]) begin
      head_next <= head_seen || ret_rec_valid;
    end
    if (tag_valid && tag_word == 7'(cfr_pkg::BLOCK_WORDS - 1)) begin
      head_filled <= head_next;
    end
    if (tail_capture[RECORDS-1]) begin
      tail_filled <= tail_seen || ret_rec_valid;
    end
  end

  // The quarter of a region that the stream reads next comes from the index
  // that the next word will have, a register, which keeps the buffer
  // multiplexer off the path from the return chain. Only the first word of
  // a sequence is mispredicted, and its head is not corrected. The buffers
  // take it one-hot, because it selects 68 bits in each.
  logic [1:0] next_quarter;
  logic [1:0] quarter_next;
  logic [3:0] quarter_select;

  assign quarter_next = tag_word[3:2] + 2'(tag_word[1:0] == 2'b11);

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      next_quarter   <= '0;
      quarter_select <= 4'b0001;
    end else if (tag_valid) begin
      next_quarter   <= quarter_next;
      quarter_select <= 4'd1 << quarter_next;
    end
  end

  // The head lane starts at word 3 of block b, while the stream still reads
  // the head of block b from the same buffer. Under the input contract the
  // stream leaves each quarter long before the lane reaches it. Outside it a
  // pause could hold the stream there, so the lane waits at a quarter that
  // the stream has not left yet.
  logic head_reading;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      head_reading <= 1'b0;
    end else if (head_start) begin
      head_reading <= 1'b1;
    end else if (tag_valid && tag_word == 7'(cfr_pkg::OVERLAP_WORDS - 1)) begin
      head_reading <= 1'b0;
    end
  end

  // ==========================================================================
  // Edge correction
  // ==========================================================================
  // The head lane sweeps the taps of the right records with its own
  // product. The tail takes the product pair whenever the pulse leaves it.
  logic        head_push_even;
  logic        head_push_odd;
  logic [1:0]  head_push_quarter;
  logic [33:0] head_push_data;

  cfr_stitch_head u_head (
    .clk_dsp       (clk_dsp),
    .rst_sync_n    (rst_sync_n),
    .test_mode     (test_mode),
    .capture       (head_capture),
    .record_valid  (ret_rec_valid),
    .record_offset (ret_rec_offset),
    .record_excess (ret_rec_excess),
    .start         (head_start),
    .wait_reading  (head_reading),
    .wait_quarter  (next_quarter),
    .taps          (taps[63:32]),
    .push_even     (head_push_even),
    .push_odd      (head_push_odd),
    .push_quarter  (head_push_quarter),
    .push_data     (head_push_data)
  );

  logic        tail_request;
  logic        tail_grant;
  logic [31:0] tail_excess;
  logic        tail_next_request;
  logic [31:0] tail_next_even;
  logic [31:0] tail_next_odd;
  logic        tail_next_even_covered;
  logic        tail_next_odd_covered;
  logic [37:0] product_even;
  logic [37:0] product_odd;
  logic        tail_push;
  logic [1:0]  tail_push_quarter;
  logic [33:0] tail_push_even;
  logic [33:0] tail_push_odd;

  cfr_stitch_tail u_tail (
    .clk_dsp           (clk_dsp),
    .rst_sync_n        (rst_sync_n),
    .test_mode         (test_mode),
    .capture           (tail_capture),
    .record_valid      (ret_rec_valid),
    .record_offset     (ret_rec_offset),
    .record_excess     (ret_rec_excess),
    .start             (tail_start),
    .request           (tail_request),
    .grant             (tail_grant),
    .excess            (tail_excess),
    .next_request      (tail_next_request),
    .next_even_select  (tail_next_even),
    .next_odd_select   (tail_next_odd),
    .next_even_covered (tail_next_even_covered),
    .next_odd_covered  (tail_next_odd_covered),
    .product_even      (product_even),
    .product_odd       (product_odd),
    .push              (tail_push),
    .push_quarter      (tail_push_quarter),
    .push_data_even    (tail_push_even),
    .push_data_odd     (tail_push_odd)
  );

  // Buffers, read at the word's quarter of its region
  logic        head_region;
  logic        tail_region;
  logic [33:0] head_even;
  logic [33:0] head_odd;
  logic [33:0] tail_even;
  logic [33:0] tail_odd;

  // Words 0..15 and 112..127, decoded a stage early in the tag pipe
  assign head_region = tag_head;
  assign tail_region = tag_tail;

  cfr_stitch_buffer u_head_buffer (
    .clk_dsp        (clk_dsp),
    .test_mode      (test_mode),
    .push_even      (head_push_even),
    .push_odd       (head_push_odd),
    .push_quarter   (head_push_quarter),
    .push_data_even (head_push_data),
    .push_data_odd  (head_push_data),
    .pop            (tag_valid && head_region),
    .pop_select     (quarter_select),
    .head_even      (head_even),
    .head_odd       (head_odd)
  );

  cfr_stitch_buffer u_tail_buffer (
    .clk_dsp        (clk_dsp),
    .test_mode      (test_mode),
    .push_even      (tail_push),
    .push_odd       (tail_push),
    .push_quarter   (tail_push_quarter),
    .push_data_even (tail_push_even),
    .push_data_odd  (tail_push_odd),
    .pop            (tag_valid && tail_region),
    .pop_select     (quarter_select),
    .head_even      (tail_even),
    .head_odd       (tail_odd)
  );

  // The first block of a sequence has no block before it
  logic [33:0] correction_first;
  logic [33:0] correction_second;
  logic [63:0] corrected;

  always_comb begin
    if (head_region && head_filled && !tag_first) begin
      correction_first  = head_even;
      correction_second = head_odd;
    end else if (tail_region && tail_filled) begin
      correction_first  = tail_even;
      correction_second = tail_odd;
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
  // Detection still sees the corrected word through its own register,
  // because the first and last samples of a disabled block neighbour the
  // edge samples of an enabled one. Odd stages of the line hold the word
  // inverted, so that each flop's inverting output feeds the next stage
  // without an inverter.
  logic [63:0]     line        [1:CANCEL];
  logic [CANCEL:1] valid_pipe;
  logic [2:1]      start_pipe;

  // The first word of a sequence is one stage before the tap stage when
  // this counter reaches 2. Sequences start at least a latency apart, so one
  // counter follows it.
  logic                           sequence_start;
  logic [$clog2(TAP_STAGE+1)-1:0] start_count;

  assign sequence_start = tag_valid && tag_first && tag_word == '0;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      start_count <= '0;
    end else if (sequence_start) begin
      start_count <= $bits(start_count)'(TAP_STAGE);
    end else if (start_count != 0) begin
      start_count <= start_count - 1'b1;
    end
  end

  function automatic logic [63:0] stage_word(input int stage, input logic [63:0] stored);
    return (stage % 2 == 1) ? ~stored : stored;
  endfunction

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[CANCEL-1:1], tag_valid};
    end
  end

  always_ff @(posedge clk_dsp) begin
    line[1] <= ~(ret_enable ? corrected : ret_data);
    for (int stage = 2; stage <= CANCEL; stage++) begin
      line[stage] <= ~line[stage-1];
    end
    start_pipe <= {start_pipe[1], sequence_start};
  end

  // Enable of each block parity, from its word 0, for the tap stage
  logic [1:0] block_enable;

  always_ff @(posedge clk_dsp) begin
    if (tag_valid && tag_word == '0) begin
      block_enable[tag_block[0]] <= ret_enable;
    end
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
    sample_1     <= corrected;
    threshold_1  <= ret_threshold;
    qualify_1    <= ret_enable && ((head_region && !tag_first) || tail_region);
    parity_1     <= tag_block[0];
    word_1       <= tag_word;
  end

  logic        excess_start;
  logic [15:0] excess_i;
  logic [15:0] excess_q;
  logic [31:0] excess_magnitude;
  logic [15:0] excess_threshold;
  logic        claim_valid;
  logic [7:0]  claim_sample;
  logic        claim_parity;

  logic [63:0] line_word_2;

  assign line_word_2 = stage_word(2, line[2]);

  cfr_stitch_detector u_detector (
    .clk_dsp          (clk_dsp),
    .rst_sync_n       (rst_sync_n),
    .sample_word      (sample_1),
    .threshold        (threshold_1),
    .qualify          (qualify_1),
    .parity           (parity_1),
    .word             (word_1),
    .word_valid       (valid_pipe[2]),
    .word_start       (start_pipe[2]),
    .word_data        (line_word_2),
    .excess_start     (excess_start),
    .excess_i         (excess_i),
    .excess_q         (excess_q),
    .excess_magnitude (excess_magnitude),
    .excess_threshold (excess_threshold),
    .claim_valid      (claim_valid),
    .claim_sample     (claim_sample),
    .claim_parity     (claim_parity)
  );

  // ==========================================================================
  // Excess
  // ==========================================================================
  logic        excess_valid;
  logic        excess_next_valid;
  logic [31:0] excess;

  cfr_stitch_excess u_excess (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_sync_n),
    .start          (excess_start),
    .in_i           (excess_i),
    .in_q           (excess_q),
    .in_magnitude   (excess_magnitude),
    .in_threshold   (excess_threshold),
    .out_valid      (excess_valid),
    .out_next_valid (excess_next_valid),
    .out_excess     (excess)
  );

  // ==========================================================================
  // Tap stage position
  // ==========================================================================
  // Word index and block parity of the word one stage before the tap stage,
  // counted from the first word of the sequence, so that the pulse can
  // prepare its taps a cycle ahead
  localparam int PREVIEW = TAP_STAGE - 1;

  logic [6:0] tap_count;
  logic       tap_block;
  logic       preview_start;
  logic [6:0] preview_word;
  logic       preview_parity;
  logic       preview_last;

  assign preview_start  = start_count == 2;
  assign preview_word   = preview_start ? '0 : tap_count;
  assign preview_parity = preview_start ? 1'b0 : tap_block;
  assign preview_last   = preview_word == 7'(cfr_pkg::BLOCK_WORDS - 1);

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      tap_count <= '0;
      tap_block <= 1'b0;
    end else if (valid_pipe[PREVIEW]) begin
      tap_count <= preview_word + 7'd1;
      tap_block <= preview_parity ^ preview_last;
    end
  end

  logic [CANCEL:TAP_STAGE] last_pipe;
  logic [CANCEL:TAP_STAGE] parity_pipe;

  always_ff @(posedge clk_dsp) begin
    last_pipe   <= {last_pipe[CANCEL-1:TAP_STAGE], preview_last};
    parity_pipe <= {parity_pipe[CANCEL-1:TAP_STAGE], preview_parity};
  end

  // ==========================================================================
  // Cancellation
  // ==========================================================================
  logic       pulse_request;
  logic       pulse_next_request;
  logic [4:0] pulse_next_even;
  logic [4:0] pulse_next_odd;
  logic [1:0] apply;
  logic       swap;

  cfr_stitch_generator u_generator (
    .clk_dsp           (clk_dsp),
    .rst_sync_n        (rst_sync_n),
    .claim_valid       (claim_valid),
    .claim_sample      (claim_sample),
    .excess_valid      (excess_valid),
    .excess_next_valid (excess_next_valid),
    .preview_valid     (valid_pipe[PREVIEW]),
    .preview_start     (preview_start),
    .preview_enable    (block_enable[preview_parity]),
    .preview_index     (preview_word),
    .request           (pulse_request),
    .next_request      (pulse_next_request),
    .next_even_address (pulse_next_even),
    .next_odd_address  (pulse_next_odd),
    .apply             (apply),
    .swap              (swap),
    .late_event        (edge_late_event)
  );

  cfr_stitch_pair u_pair (
    .clk_dsp                 (clk_dsp),
    .taps                    (taps),
    .pulse_request           (pulse_request),
    .pulse_excess            (excess),
    .pulse_next_request      (pulse_next_request),
    .pulse_next_even_address (pulse_next_even),
    .pulse_next_odd_address  (pulse_next_odd),
    .tail_request            (tail_request),
    .tail_grant              (tail_grant),
    .tail_excess             (tail_excess),
    .tail_next_request       (tail_next_request),
    .tail_next_even_select   (tail_next_even),
    .tail_next_odd_select    (tail_next_odd),
    .tail_next_even_covered  (tail_next_even_covered),
    .tail_next_odd_covered   (tail_next_odd_covered),
    .read_address            (pulse_read_address),
    .read_data               (pulse_read_data),
    .read_ready              (pulse_read_ready),
    .product_even            (product_even),
    .product_odd             (product_odd)
  );

  logic [63:0] word_cancel;
  logic [63:0] cancelled;
  logic [37:0] product [2];

  assign word_cancel = stage_word(CANCEL, line[CANCEL]);
  assign product[0]  = swap ? product_odd : product_even;
  assign product[1]  = swap ? product_even : product_odd;

  for (genvar sample = 0; sample < 2; sample++) begin : g_cancel
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int LOW = 32*sample + 16*part;
      logic [15:0] value;

      assign value = word_cancel[LOW +: 16];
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

  assign leaving = valid_pipe[CANCEL] && last_pipe[CANCEL];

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
      out_valid        <= valid_pipe[CANCEL];
      out_last         <= leaving;
      out_count_valid  <= leaving;
      block_late_event <= first_slot && ret_late;
    end
  end

  always_ff @(posedge clk_dsp) begin
    out_data  <= (rst_sync_n && valid_pipe[CANCEL]) ? cancelled : '0;
    out_count <= (rst_sync_n && leaving) ? block_count[parity_pipe[CANCEL]] : '0;
  end

endmodule
