// ----------------------------------------------------------------------------
// cfr_stitch_product.sv : pulse tap times excess, three stages
// ----------------------------------------------------------------------------
module cfr_stitch_product (
  input  logic        clk_dsp,
  input  logic [31:0] excess,
  input  logic [27:0] tap,
  output logic [37:0] product
);

  // ==========================================================================
  // Operands and sums
  // ==========================================================================
  // Three multiplies instead of four:
  //   real      = hI (cI + cQ) - cQ (hI + hQ)
  //   imaginary = hI (cI + cQ) + cI (hQ - hI)
  logic signed [13:0] tap_i;
  logic signed [14:0] tap_difference;
  logic signed [14:0] tap_sum;
  logic signed [15:0] excess_i;
  logic signed [15:0] excess_q;
  logic signed [16:0] excess_sum;

  always_ff @(posedge clk_dsp) begin
    tap_i          <= tap[13:0];
    tap_difference <= 15'(signed'(tap[27:14])) - 15'(signed'(tap[13:0]));
    tap_sum        <= 15'(signed'(tap[13:0])) + 15'(signed'(tap[27:14]));
    excess_i       <= excess[15:0];
    excess_q       <= excess[31:16];
    excess_sum     <= 17'(signed'(excess[15:0])) + 17'(signed'(excess[31:16]));
  end

  // ==========================================================================
  // Products
  // ==========================================================================
  logic signed [30:0] common;
  logic signed [30:0] part_i;
  logic signed [30:0] part_q;

  always_ff @(posedge clk_dsp) begin
    common <= tap_i * excess_sum;
    part_q <= excess_i * tap_difference;
    part_i <= excess_q * tap_sum;
  end

  // ==========================================================================
  // Scale by one tap unit
  // ==========================================================================
  // Both sums are within 2^29 in magnitude, so 31 bits hold them exactly.
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;

  assign sum_i = common - part_i;
  assign sum_q = common + part_q;

  always_ff @(posedge clk_dsp) begin
    product <= {sum_q[30:12], sum_i[30:12]};
  end

endmodule
