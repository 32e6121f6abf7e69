// ----------------------------------------------------------------------------
// cfr_delay_line.sv : sample delay, pulse subtraction and write-back word
// ----------------------------------------------------------------------------
module cfr_delay_line #(
  parameter int GENERATORS = cfr_pkg::GENERATORS
) (
  input  logic               clk,
  input  logic [63:0]        read_word,
  input  logic               half,
  input  logic               zero,
  input  logic signed [18:0] product_i [GENERATORS],
  input  logic signed [18:0] product_q [GENERATORS],
  output logic [31:0]        sample_detect,
  output logic [31:0]        sample_scale,
  output logic [63:0]        write_word
);

  // Stage 61 meets the pulse sum of tap 0 for the sample 32 before a peak,
  // and stage 5 holds the sample whose claim enters the scale unit.
  localparam int LENGTH      = 62;
  localparam int SCALE_STAGE = 5;

  // ==========================================================================
  // Serializer and delay
  // ==========================================================================
  logic [31:0] delay [LENGTH];

  always_ff @(posedge clk) begin
    if (zero)
      delay[0] <= '0;
    else if (half)
      delay[0] <= read_word[63:32];
    else
      delay[0] <= read_word[31:0];
  end

  for (genvar stage = 1; stage < LENGTH; stage++) begin : g_delay
    always_ff @(posedge clk)
      delay[stage] <= delay[stage-1];
  end

  assign sample_detect = delay[0];
  assign sample_scale  = delay[SCALE_STAGE];

  // ==========================================================================
  // Pulse sum
  // ==========================================================================
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [20:0] pulse_i;
  logic signed [20:0] pulse_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      sum_i = sum_i + 21'(product_i[g]);
      sum_q = sum_q + 21'(product_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    pulse_i <= sum_i;
    pulse_q <= sum_q;
  end

  // ==========================================================================
  // Subtraction with one saturation
  // ==========================================================================
  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767)
      return 16'h7fff;
    else if (value < -22'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  logic signed [21:0] difference_i;
  logic signed [21:0] difference_q;
  logic [31:0]        result;
  logic [31:0]        result_even;

  assign difference_i = 22'(signed'(delay[LENGTH-1][15:0])) - 22'(pulse_i);
  assign difference_q = 22'(signed'(delay[LENGTH-1][31:16])) - 22'(pulse_q);

  always_ff @(posedge clk)
    result <= {saturate(difference_q), saturate(difference_i)};

  // Pack two results per word, the earlier one in the low half
  always_ff @(posedge clk) begin
    result_even <= result;
    write_word  <= {result, result_even};
  end

endmodule
