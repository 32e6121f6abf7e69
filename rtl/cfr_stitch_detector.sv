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

  // Same word in the delay line, stage 2
  input  logic        word_valid,
  input  logic        word_start,
  input  logic [63:0] word_data,

  // Peak to the excess unit, stage 2
  output logic        excess_start,
  output logic [15:0] excess_i,
  output logic [15:0] excess_q,
  output logic [31:0] excess_magnitude,
  output logic [15:0] excess_threshold,

  // Claim, stage 3
  output logic        claim_valid,
  output logic [7:0]  claim_sample,
  output logic        claim_parity
);

  // ==========================================================================
  // Magnitudes and limit, stage 2
  // ==========================================================================
  // The magnitudes are registered in carry-save form and added with the
  // decision that follows, which halves the longest path of both stages.
  logic [1:0][31:0] magnitude_sum;
  logic [1:0][31:0] magnitude_carry;
  logic [31:0]      limit_sum;
  logic [31:0]      limit_carry;
  logic [1:0][31:0] magnitude_sum_2;
  logic [1:0][31:0] magnitude_carry_2;
  logic [31:0]      limit_2;
  logic [15:0]      threshold_2;
  logic             qualify_2;
  logic             parity_2;
  logic [6:0]       word_2;

  for (genvar sample = 0; sample < 2; sample++) begin : g_magnitude
    cfr_stitch_square #(
      .VALUES (2),
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_square (
      .value  (sample_word[32*sample +: 32]),
      .sum    (magnitude_sum[sample]),
      .carry  (magnitude_carry[sample])
    );
  end

  cfr_stitch_square #(
    .VALUES (1),
    .WIDTH  (16),
    .SIGNED (1'b0)
  ) u_limit (
    .value  (threshold),
    .sum    (limit_sum),
    .carry  (limit_carry)
  );

  always_ff @(posedge clk_dsp) begin
    magnitude_sum_2   <= magnitude_sum;
    magnitude_carry_2 <= magnitude_carry;
    limit_2           <= limit_sum + limit_carry;
    threshold_2       <= threshold;
    qualify_2         <= qualify;
    parity_2          <= parity;
    word_2            <= word;
  end

  logic [31:0] magnitude_first_2;
  logic [31:0] magnitude_second_2;

  assign magnitude_first_2  = magnitude_sum_2[0] + magnitude_carry_2[0];
  assign magnitude_second_2 = magnitude_sum_2[1] + magnitude_carry_2[1];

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
  assign rise_first   = magnitude_first_2 > previous_magnitude;
  assign rise_second  = magnitude_second_2 > magnitude_first_2;
  assign above_first  = magnitude_first_2 > limit_2;
  assign above_second = magnitude_second_2 > limit_2;

  // Qualifying positions come in runs of at most 64 samples (224..255 and
  // the next block's 0..31), and two runs are at least 192 samples apart.
  // Spacing claims by 64 is therefore one claim per run: a claim blocks the
  // generator until the first word that does not qualify.
  assign claim_previous = !word_start && previous_qualify && previous_above && previous_rise &&
                          !rise_first && !blocked;
  assign claim_first    = qualify_2 && above_first && rise_first && !rise_second && !blocked;

  always_ff @(posedge clk_dsp) begin
    if (word_valid) begin
      previous_magnitude <= magnitude_second_2;
      previous_sample    <= word_data[63:32];
      previous_threshold <= threshold_2;
      previous_above     <= above_second;
      previous_rise      <= rise_second;
      previous_qualify   <= qualify_2;
      previous_parity    <= parity_2;
      blocked            <= claim_previous || claim_first || (blocked && qualify_2);
    end
  end

  // The excess unit registers its own operands. A claim of the previous
  // sample needs a fall and a claim of the first one a rise, so the rise
  // alone picks the operands, ahead of the claim.
  assign excess_start     = word_valid && (claim_previous || claim_first);
  assign excess_i         = rise_first ? word_data[15:0] : previous_sample[15:0];
  assign excess_q         = rise_first ? word_data[31:16] : previous_sample[31:16];
  assign excess_magnitude = rise_first ? magnitude_first_2 : previous_magnitude;
  assign excess_threshold = rise_first ? threshold_2 : previous_threshold;

  // ==========================================================================
  // Claim, stage 3
  // ==========================================================================
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= excess_start;
    end
  end

  always_ff @(posedge clk_dsp) begin
    claim_sample <= {word_2, 1'b0} - 8'(claim_previous);
    claim_parity <= claim_previous ? previous_parity : parity_2;
  end

endmodule
