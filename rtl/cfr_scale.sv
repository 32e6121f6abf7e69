// ----------------------------------------------------------------------------
// cfr_scale.sv : excess of a peak above the threshold
// ----------------------------------------------------------------------------
module cfr_scale (
  input  logic        clk_dsp,
  input  logic        rst_sync_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [31:0] in_magnitude,
  input  logic [15:0] in_threshold,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  import cfr_pkg::SCALE_LATENCY;

  // ==========================================================================
  // Stage plan
  // ==========================================================================
  // Stage 1 registers the input, stages 2..9 take two root bits each,
  // stage 10 rounds the root up, stages 11..18 take two quotient bits each,
  // stage 19 forms the partial products and stage 20 the excess.
  localparam int ROOT_FIRST     = 2;
  localparam int ROOT_LAST      = 9;
  localparam int QUOTIENT_FIRST = 10;
  localparam int QUOTIENT_LAST  = 18;
  localparam int PRODUCT        = 19;

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================
  logic [SCALE_LATENCY:1] valid;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n)
      valid <= '0;
    else
      valid <= {valid[SCALE_LATENCY-1:1], in_valid};
  end

  assign out_valid = valid[SCALE_LATENCY];

  // ==========================================================================
  // Input stage
  // ==========================================================================
  // Loaded only with a valid input, so the stages behind it stay quiet
  // between peaks.
  logic signed [15:0] sample_i  [1:PRODUCT];
  logic signed [15:0] sample_q  [1:PRODUCT];
  logic        [15:0] threshold [1:QUOTIENT_FIRST-1];
  logic        [31:0] magnitude [1:ROOT_LAST-1];

  always_ff @(posedge clk_dsp) begin
    if (in_valid) begin
      sample_i[1]  <= in_i;
      sample_q[1]  <= in_q;
      threshold[1] <= in_threshold;
      magnitude[1] <= in_magnitude;
    end
  end

  // Sample, threshold and magnitude follow the stages that need them
  for (genvar stage = 2; stage <= PRODUCT; stage++) begin : g_sample
    always_ff @(posedge clk_dsp) begin
      sample_i[stage] <= sample_i[stage-1];
      sample_q[stage] <= sample_q[stage-1];
    end
  end

  for (genvar stage = 2; stage < QUOTIENT_FIRST; stage++) begin : g_threshold
    always_ff @(posedge clk_dsp)
      threshold[stage] <= threshold[stage-1];
  end

  // Each root stage shifts out the four magnitude bits it has used
  for (genvar stage = 2; stage < ROOT_LAST; stage++) begin : g_magnitude
    always_ff @(posedge clk_dsp)
      magnitude[stage] <= {magnitude[stage-1][27:0], 4'b0000};
  end

  // ==========================================================================
  // Square root, two bits per stage
  // ==========================================================================
  // Restoring digit recurrence: the remainder never exceeds twice the root,
  // so 17 bits hold it and 19 bits hold the widened value of a step.
  logic [15:0] root      [ROOT_FIRST:ROOT_LAST];
  logic [16:0] remainder [ROOT_FIRST:ROOT_LAST];

  for (genvar stage = ROOT_FIRST; stage <= ROOT_LAST; stage++) begin : g_root
    logic [15:0] root_previous;
    logic [16:0] remainder_previous;
    logic [19:0] trial_high;
    logic [15:0] root_mid;
    logic [16:0] remainder_mid;
    logic [19:0] trial_low;
    logic [15:0] root_next;
    logic [16:0] remainder_next;

    if (stage == ROOT_FIRST) begin : g_start
      assign root_previous      = '0;
      assign remainder_previous = '0;
    end else begin : g_chain
      assign root_previous      = root[stage-1];
      assign remainder_previous = remainder[stage-1];
    end

    // Subtract 4P + 1 from the remainder widened by the next bit pair
    assign trial_high = {1'b0, remainder_previous, magnitude[stage-1][31:30]} - {2'b00, root_previous, 2'b01};

    always_comb begin
      if (!trial_high[19]) begin
        remainder_mid = trial_high[16:0];
        root_mid      = {root_previous[14:0], 1'b1};
      end else begin
        remainder_mid = {remainder_previous[14:0], magnitude[stage-1][31:30]};
        root_mid      = {root_previous[14:0], 1'b0};
      end
    end

    assign trial_low = {1'b0, remainder_mid, magnitude[stage-1][29:28]} - {2'b00, root_mid, 2'b01};

    always_comb begin
      if (!trial_low[19]) begin
        remainder_next = trial_low[16:0];
        root_next      = {root_mid[14:0], 1'b1};
      end else begin
        remainder_next = {remainder_mid[14:0], magnitude[stage-1][29:28]};
        root_next      = {root_mid[14:0], 1'b0};
      end
    end

    always_ff @(posedge clk_dsp) begin
      root[stage]      <= root_next;
      remainder[stage] <= remainder_next;
    end
  end

  // ==========================================================================
  // Quotient of threshold * 65536 by the root
  // ==========================================================================
  // The root is rounded up, so it exceeds the threshold, the quotient fits
  // in 16 bits and the first partial remainder is the threshold itself. The
  // dividend has no further bits, so each step shifts in a zero.
  logic [15:0] divisor  [QUOTIENT_FIRST:QUOTIENT_LAST];
  logic [15:0] partial  [QUOTIENT_FIRST:QUOTIENT_LAST];
  logic [15:0] quotient [QUOTIENT_FIRST:QUOTIENT_LAST];

  always_ff @(posedge clk_dsp) begin
    divisor[QUOTIENT_FIRST]  <= root[ROOT_LAST] + 16'(remainder[ROOT_LAST] != 17'd0);
    partial[QUOTIENT_FIRST]  <= threshold[QUOTIENT_FIRST-1];
    quotient[QUOTIENT_FIRST] <= '0;
  end

  for (genvar stage = QUOTIENT_FIRST + 1; stage <= QUOTIENT_LAST; stage++) begin : g_quotient
    localparam int WEIGHT = 2 * (QUOTIENT_LAST - stage);
    logic [17:0] trial_high;
    logic [15:0] partial_mid;
    logic [17:0] trial_low;
    logic [15:0] partial_next;

    assign trial_high  = {1'b0, partial[stage-1], 1'b0} - {2'b00, divisor[stage-1]};
    assign partial_mid = trial_high[17] ? {partial[stage-1][14:0], 1'b0} : trial_high[15:0];

    assign trial_low    = {1'b0, partial_mid, 1'b0} - {2'b00, divisor[stage-1]};
    assign partial_next = trial_low[17] ? {partial_mid[14:0], 1'b0} : trial_low[15:0];

    always_ff @(posedge clk_dsp) begin
      divisor[stage]  <= divisor[stage-1];
      partial[stage]  <= partial_next;
      quotient[stage] <= quotient[stage-1] | (16'({!trial_high[17], !trial_low[17]}) << WEIGHT);
    end
  end

  // ==========================================================================
  // Excess
  // ==========================================================================
  // x * (65536 - q) is formed as x * 65536 - x * q, with q split into bytes.
  // The quotient is below 65536, so the product has the sign of x, and
  // adding 65535 before the shift rounds a positive product up.
  logic signed [23:0] product_i_high;
  logic signed [23:0] product_i_low;
  logic signed [23:0] product_q_high;
  logic signed [23:0] product_q_low;

  always_ff @(posedge clk_dsp) begin
    product_i_high <= sample_i[PRODUCT-1] * $signed({1'b0, quotient[QUOTIENT_LAST][15:8]});
    product_i_low  <= sample_i[PRODUCT-1] * $signed({1'b0, quotient[QUOTIENT_LAST][7:0]});
    product_q_high <= sample_q[PRODUCT-1] * $signed({1'b0, quotient[QUOTIENT_LAST][15:8]});
    product_q_low  <= sample_q[PRODUCT-1] * $signed({1'b0, quotient[QUOTIENT_LAST][7:0]});
  end

  logic signed [33:0] biased_i;
  logic signed [33:0] biased_q;
  logic signed [33:0] scaled_i;
  logic signed [33:0] scaled_q;

  assign biased_i = {{2{sample_i[PRODUCT][15]}}, sample_i[PRODUCT], {16{!sample_i[PRODUCT][15]}}};
  assign biased_q = {{2{sample_q[PRODUCT][15]}}, sample_q[PRODUCT], {16{!sample_q[PRODUCT][15]}}};
  assign scaled_i = biased_i - (34'(product_i_high) <<< 8) - 34'(product_i_low);
  assign scaled_q = biased_q - (34'(product_q_high) <<< 8) - 34'(product_q_low);

  always_ff @(posedge clk_dsp) begin
    out_i <= scaled_i[31:16];
    out_q <= scaled_q[31:16];
  end

endmodule
