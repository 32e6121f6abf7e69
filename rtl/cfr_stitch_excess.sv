// ----------------------------------------------------------------------------
// cfr_stitch_excess.sv : iterative excess of one stitcher peak
// ----------------------------------------------------------------------------
module cfr_stitch_excess (
  input  logic        clk_dsp,
  input  logic        rst_sync_n,

  // Claimed peak
  input  logic        start,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [31:0] in_magnitude,
  input  logic [15:0] in_threshold,

  // Excess, held until the next one is ready
  output logic        out_valid,
  output logic        out_next_valid,
  output logic [31:0] out_excess
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Steps 0..7 take two root bits each, steps 8..15 two quotient bits each,
  // and steps 9..16 fold each quotient digit into the products. The excess
  // is ready 17 cycles after the start.
  localparam int ROOT_LAST     = 7;
  localparam int QUOTIENT_LAST = 15;
  localparam int LAST          = 16;

  logic       busy;
  logic [4:0] step;
  logic       dividing;
  logic       folding;

  // The generator registers its request from the valid of the next cycle
  assign out_next_valid = rst_sync_n && busy && step == 5'(LAST);

  always_ff @(posedge clk_dsp) begin
    out_valid <= out_next_valid;
  end

  // The phases are registered, so that the trial subtractions do not wait
  // for a decode of the step
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      busy      <= 1'b0;
      dividing  <= 1'b0;
      folding   <= 1'b0;
    end else begin
      if (start) begin
        busy     <= 1'b1;
        dividing <= 1'b0;
        folding  <= 1'b0;
      end else if (busy) begin
        if (step == 5'(ROOT_LAST)) begin
          dividing <= 1'b1;
        end else if (step == 5'(QUOTIENT_LAST)) begin
          dividing <= 1'b0;
        end
        if (step == 5'(ROOT_LAST + 1)) begin
          folding <= 1'b1;
        end else if (step == 5'(LAST)) begin
          busy    <= 1'b0;
          folding <= 1'b0;
        end
      end
    end
  end

  // While idle, the step and the operands follow the candidate peak in
  // every cycle, so that the claim, decided late in its cycle, only has to
  // set busy. Claims are more than 17 cycles apart.
  always_ff @(posedge clk_dsp) begin
    if (!busy) begin
      step <= '0;
    end else begin
      step <= step + 5'd1;
    end
  end

  // ==========================================================================
  // Root, then quotient
  // ==========================================================================
  // The root step subtracts 4R + 1 from the remainder widened by two
  // magnitude bits. The division step subtracts the divisor
  // ceil(sqrt(m)) = R + round from the doubled partial remainder, the
  // increment entering as the missing carry. The root exceeds the
  // threshold, so the partial remainder starts at T and the quotient has 16
  // bits. Both recurrences are formed in every cycle and the phase picks
  // one result, which keeps the phase off the adders' inputs.
  logic [31:0] magnitude;
  logic [15:0] threshold;
  logic [15:0] root;
  logic [16:0] partial;
  logic [16:0] remainder;
  logic        round;
  logic [1:0]  digit;

  function automatic logic [20:0] trial(input logic [19:0] minuend, input logic [19:0] subtrahend,
                                        input logic carry);
    return {1'b0, minuend} + {1'b0, ~subtrahend} + 21'(carry);
  endfunction

  // Root recurrence
  logic [19:0] root_minuend_high;
  logic [20:0] root_result_high;
  logic        root_fit_high;
  logic [16:0] root_partial_mid;
  logic [15:0] root_mid;
  logic [19:0] root_minuend_low;
  logic [20:0] root_result_low;
  logic        root_fit_low;
  logic [16:0] root_partial_next;
  logic [15:0] root_next;

  always_comb begin
    root_minuend_high = {1'b0, partial, magnitude[31:30]};
    root_result_high  = trial(root_minuend_high, {2'b00, root, 2'b01}, 1'b1);
    root_fit_high     = root_result_high[20];
    root_partial_mid  = root_fit_high ? root_result_high[16:0] : root_minuend_high[16:0];
    root_mid          = {root[14:0], root_fit_high};

    root_minuend_low  = {1'b0, root_partial_mid, magnitude[29:28]};
    root_result_low   = trial(root_minuend_low, {2'b00, root_mid, 2'b01}, 1'b1);
    root_fit_low      = root_result_low[20];
    root_partial_next = root_fit_low ? root_result_low[16:0] : root_minuend_low[16:0];
    root_next         = {root_mid[14:0], root_fit_low};
  end

  // Division recurrence
  logic [19:0] divide_minuend_high;
  logic [20:0] divide_result_high;
  logic        divide_fit_high;
  logic [16:0] divide_partial_mid;
  logic [19:0] divide_minuend_low;
  logic [20:0] divide_result_low;
  logic        divide_fit_low;
  logic [16:0] divide_partial_next;

  assign round = remainder != '0;

  always_comb begin
    divide_minuend_high = 20'({partial[15:0], 1'b0});
    divide_result_high  = trial(divide_minuend_high, 20'(root), !round);
    divide_fit_high     = divide_result_high[20];
    divide_partial_mid  = divide_fit_high ? divide_result_high[16:0] : divide_minuend_high[16:0];

    divide_minuend_low  = 20'({divide_partial_mid[15:0], 1'b0});
    divide_result_low   = trial(divide_minuend_low, 20'(root), !round);
    divide_fit_low      = divide_result_low[20];
    divide_partial_next = divide_fit_low ? divide_result_low[16:0] : divide_minuend_low[16:0];
  end

  // The root remainder is kept, and its test for zero made in the next
  // cycles, so that no reduction follows the two subtractions
  always_ff @(posedge clk_dsp) begin
    if (!busy) begin
      magnitude <= in_magnitude;
      threshold <= in_threshold;
      root      <= '0;
      partial   <= '0;
    end else if (!dividing && !folding) begin
      magnitude <= {magnitude[27:0], 4'b0000};
      root      <= root_next;
      if (step == 5'(ROOT_LAST)) begin
        partial   <= 17'(threshold);
        remainder <= root_partial_next;
      end else begin
        partial <= root_partial_next;
      end
    end else if (dividing) begin
      partial <= divide_partial_next;
    end
  end

  // Digits are used only after division steps
  always_ff @(posedge clk_dsp) begin
    digit <= {divide_fit_high, divide_fit_low};
  end

  // ==========================================================================
  // Excess
  // ==========================================================================
  // Horner over the quotient digits: acc = 4 acc - x d, from acc = x, gives
  // x (65536 - q). For x >= 0 each step also adds 3, which sums to 65535 and
  // rounds the quotient by 65536 up instead of down. Step 0 forms 3x for the
  // digit 3 with the same adder. A total before the last step is within 2^29
  // in magnitude and the last one within 32 bits, so 32 bits hold them. The
  // excess is kept apart from the total, which follows the candidate while
  // idle.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [15:0] sample;
    logic [17:0] triple;
    logic [31:0] total;
    logic [15:0] result;
    logic [31:0] chosen;
    logic [1:0]  bias;
    logic [31:0] folded;

    always_comb begin
      case (folding ? digit : 2'd1)
        2'd0:    chosen = '0;
        2'd1:    chosen = 32'(signed'(sample));
        2'd2:    chosen = 32'(signed'(sample)) << 1;
        default: chosen = 32'(signed'(triple));
      endcase
    end

    assign bias   = {2{folding && !sample[15]}};
    assign folded = {total[29:0], bias} - chosen;

    always_ff @(posedge clk_dsp) begin
      if (!busy) begin
        sample <= part == 0 ? in_i : in_q;
        total  <= 32'(signed'(part == 0 ? in_i : in_q));
      end else if (folding) begin
        total <= folded;
      end
      if (busy && step == '0) begin
        triple <= folded[17:0];
      end
      if (folding && step == 5'(LAST)) begin
        result <= folded[31:16];
      end
    end

    assign out_excess[16*part +: 16] = result;
  end

endmodule
