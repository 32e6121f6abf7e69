// ----------------------------------------------------------------------------
// cfr_peak_detector.sv : magnitude, local maximum and generator claim
// ----------------------------------------------------------------------------
module cfr_peak_detector #(
  parameter int GENERATORS = cfr_pkg::GENERATORS
) (
  input  logic                  clk,
  input  logic                  datapath_clk,
  input  logic                  reset_n,
  input  logic [31:0]           sample,
  input  logic [15:0]           threshold,

  // Position of the sample under comparison
  input  logic                  core,
  input  logic                  left,
  input  logic                  right,
  input  logic                  second,
  input  logic [4:0]            offset,

  // Claim
  input  logic [GENERATORS-1:0] generator_free,
  output logic [31:0]           magnitude,
  output logic [GENERATORS-1:0] claim,
  output logic                  claim_any,
  output logic                  claim_left,
  output logic                  claim_right,
  output logic                  claim_second,
  output logic [4:0]            claim_offset
);

  // ==========================================================================
  // Magnitude squared
  // ==========================================================================
  // Each component is split into a signed high byte and an unsigned low
  // byte, so the first stage holds byte products and the second their sum.
  logic signed [7:0]  high_i;
  logic        [7:0]  low_i;
  logic signed [7:0]  high_q;
  logic        [7:0]  low_q;
  logic signed [15:0] high_high_i;
  logic signed [16:0] high_low_i;
  logic        [15:0] low_low_i;
  logic signed [15:0] high_high_q;
  logic signed [16:0] high_low_q;
  logic        [15:0] low_low_q;

  assign high_i = sample[15:8];
  assign low_i  = sample[7:0];
  assign high_q = sample[31:24];
  assign low_q  = sample[23:16];

  always_ff @(posedge datapath_clk) begin
    high_high_i <= high_i * high_i;
    high_low_i  <= high_i * $signed({1'b0, low_i});
    low_low_i   <= low_i * low_i;
    high_high_q <= high_q * high_q;
    high_low_q  <= high_q * $signed({1'b0, low_q});
    low_low_q   <= low_q * low_q;
  end

  logic signed [33:0] magnitude_sum;
  logic [31:0]        magnitude_stage [2:5];

  assign magnitude_sum = (34'(high_high_i) <<< 16) + (34'(high_high_q) <<< 16)
                       + (34'(high_low_i) <<< 9) + (34'(high_low_q) <<< 9)
                       + 34'(low_low_i) + 34'(low_low_q);

  always_ff @(posedge datapath_clk) begin
    magnitude_stage[2] <= magnitude_sum[31:0];
    magnitude_stage[3] <= magnitude_stage[2];
    magnitude_stage[4] <= magnitude_stage[3];
    magnitude_stage[5] <= magnitude_stage[4];
  end

  assign magnitude = magnitude_stage[5];

  // Threshold squared, two stages behind the threshold register
  logic [15:0] threshold_high_high;
  logic [16:0] threshold_high_low;
  logic [15:0] threshold_low_low;
  logic [31:0] threshold_square;

  always_ff @(posedge datapath_clk) begin
    threshold_high_high <= threshold[15:8] * threshold[15:8];
    threshold_high_low  <= threshold[15:8] * threshold[7:0];
    threshold_low_low   <= threshold[7:0] * threshold[7:0];
    threshold_square    <= (32'(threshold_high_high) << 16) + (32'(threshold_high_low) << 9) + 32'(threshold_low_low);
  end

  // ==========================================================================
  // Qualification
  // ==========================================================================
  // Stage 3 holds m(n), stage 2 m(n+1) and stage 4 m(n-1).
  logic peak;
  logic qualified;
  logic qualified_left;
  logic qualified_right;
  logic qualified_second;
  logic [4:0] qualified_offset;

  assign peak = magnitude_stage[3] > threshold_square
             && magnitude_stage[3] > magnitude_stage[4]
             && magnitude_stage[3] >= magnitude_stage[2];

  always_ff @(posedge clk) begin
    if (!reset_n)
      qualified <= 1'b0;
    else
      qualified <= core && peak;
  end

  always_ff @(posedge clk) begin
    qualified_left   <= left;
    qualified_right  <= right;
    qualified_second <= second;
    qualified_offset <= offset;
  end

  // ==========================================================================
  // Claim
  // ==========================================================================
  // The peak takes the free generator of lowest index in the cycle that it
  // qualifies, or is left for the next pass.
  logic [GENERATORS-1:0] claim_next;

  always_comb begin
    claim_next = '0;
    for (int g = GENERATORS - 1; g >= 0; g--) begin
      if (generator_free[g])
        claim_next = GENERATORS'(1) << g;
    end
    if (!qualified)
      claim_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim     <= '0;
      claim_any <= 1'b0;
    end else begin
      claim     <= claim_next;
      claim_any <= claim_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    claim_left   <= qualified_left;
    claim_right  <= qualified_right;
    claim_second <= qualified_second;
    claim_offset <= qualified_offset;
  end

endmodule
