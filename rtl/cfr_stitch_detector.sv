// ----------------------------------------------------------------------------
// cfr_stitch_detector.sv : peaks near block edges and their claims
// ----------------------------------------------------------------------------
module cfr_stitch_detector (
  input  logic        clk_dsp,
  input  logic        rst_sync_n,

  // Corrected word, stage 1
  input  logic [63:0] sample_word,
  input  logic [15:0] threshold,
  input  logic        qualify,
  input  logic        parity,
  input  logic [6:0]  word,

  // Same word in the delay line, stage 3
  input  logic        word_valid,
  input  logic        word_start,
  input  logic [63:0] word_data,

  // Claim, stage 4
  output logic        claim_valid,
  output logic [7:0]  claim_sample,
  output logic        claim_parity,
  output logic [15:0] claim_i,
  output logic [15:0] claim_q,
  output logic [31:0] claim_magnitude,
  output logic [15:0] claim_threshold
);

  // ==========================================================================
  // Squares, stage 2
  // ==========================================================================
  logic [30:0] square [4];
  logic [30:0] square_2 [4];
  logic [15:0] threshold_2;
  logic        qualify_2;
  logic        parity_2;
  logic [6:0]  word_2;

  for (genvar part = 0; part < 4; part++) begin : g_square
    cfr_stitch_square #(
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_square (
      .value  (sample_word[16*part +: 16]),
      .square (square[part])
    );
  end

  always_ff @(posedge clk_dsp) begin
    for (int part = 0; part < 4; part++) begin
      square_2[part] <= square[part];
    end
    threshold_2 <= threshold;
    qualify_2   <= qualify;
    parity_2    <= parity;
    word_2      <= word;
  end

  // ==========================================================================
  // Magnitudes and limit, stage 3
  // ==========================================================================
  logic [31:0] limit;
  logic [31:0] magnitude_first;
  logic [31:0] magnitude_second;
  logic [31:0] limit_3;
  logic [15:0] threshold_3;
  logic        qualify_3;
  logic        parity_3;
  logic [6:0]  word_3;

  cfr_stitch_square #(
    .WIDTH  (16),
    .SIGNED (1'b0)
  ) u_limit (
    .value  (threshold_2),
    .square (limit)
  );

  always_ff @(posedge clk_dsp) begin
    magnitude_first  <= 32'(square_2[0]) + 32'(square_2[1]);
    magnitude_second <= 32'(square_2[2]) + 32'(square_2[3]);
    limit_3          <= limit;
    threshold_3      <= threshold_2;
    qualify_3        <= qualify_2;
    parity_3         <= parity_2;
    word_3           <= word_2;
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  // A word decides the odd sample of the word before it and its own even
  // sample. The two are neighbours, so at most one of them is a peak.
  logic [31:0] previous_magnitude;
  logic [31:0] previous_sample;
  logic [15:0] previous_threshold;
  logic        previous_above;
  logic        previous_rise;
  logic        previous_qualify;
  logic        previous_parity;
  logic        blocked;

  logic        rise_first;
  logic        rise_second;
  logic        above_first;
  logic        above_second;
  logic        claim_previous;
  logic        claim_first;

  // Positions 0..31 of a sequence's first block never qualify, so neither
  // the sample before the sequence nor a claim left over from the last
  // sequence matters there.
  assign rise_first   = magnitude_first > previous_magnitude;
  assign rise_second  = magnitude_second > magnitude_first;
  assign above_first  = magnitude_first > limit_3;
  assign above_second = magnitude_second > limit_3;

  // Qualifying positions come in runs of at most 64 samples (224..255 and
  // the next block's 0..31), and two runs are at least 192 samples apart.
  // Spacing claims by 64 is therefore one claim per run: a claim blocks the
  // generator until the first word that does not qualify.
  assign claim_previous = !word_start && previous_qualify && previous_above && previous_rise &&
                          !rise_first && !blocked;
  assign claim_first    = qualify_3 && above_first && rise_first && !rise_second && !blocked;

  always_ff @(posedge clk_dsp) begin
    if (word_valid) begin
      previous_magnitude <= magnitude_second;
      previous_sample    <= word_data[63:32];
      previous_threshold <= threshold_3;
      previous_above     <= above_second;
      previous_rise      <= rise_second;
      previous_qualify   <= qualify_3;
      previous_parity    <= parity_3;
      blocked            <= claim_previous || claim_first || (blocked && qualify_3);
    end
  end

  // ==========================================================================
  // Claim, stage 4
  // ==========================================================================
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= word_valid && (claim_previous || claim_first);
    end
  end

  always_ff @(posedge clk_dsp) begin
    claim_sample <= {word_3, 1'b0} - 8'(claim_previous);
    if (claim_previous) begin
      claim_parity    <= previous_parity;
      claim_i         <= previous_sample[15:0];
      claim_q         <= previous_sample[31:16];
      claim_magnitude <= previous_magnitude;
      claim_threshold <= previous_threshold;
    end else begin
      claim_parity    <= parity_3;
      claim_i         <= word_data[15:0];
      claim_q         <= word_data[31:16];
      claim_magnitude <= magnitude_first;
      claim_threshold <= threshold_3;
    end
  end

endmodule
