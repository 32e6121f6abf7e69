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

  // Excess, held until the next start
  output logic        out_valid,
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

  // The phases are registered, so that the trial subtractions do not wait
  // for a decode of the step
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      busy      <= 1'b0;
      dividing  <= 1'b0;
      folding   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= busy && step == 5'(LAST);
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

  always_ff @(posedge clk_dsp) begin
    if (start) begin
      step <= '0;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  // ==========================================================================
  // Root, then quotient
  // ==========================================================================
  // One pair of trial subtractions serves both recurrences. The root step
  // subtracts 4R + 1 from the remainder widened by two magnitude bits. The
  // division step subtracts the divisor ceil(sqrt(m)) = R + round from the
  // doubled partial remainder, the increment entering as the missing carry.
  // The root exceeds the threshold, so the partial remainder starts at T and
  // the quotient has 16 bits.
  logic [31:0] magnitude;
  logic [15:0] threshold;
  logic [15:0] root;
  logic [16:0] partial;
  logic        round;
  logic [1:0]  digit;

  function automatic logic [20:0] trial(input logic [19:0] minuend, input logic [19:0] subtrahend,
                                        input logic carry);
    return {1'b0, minuend} + {1'b0, ~subtrahend} + 21'(carry);
  endfunction

  logic [19:0] minuend_high;
  logic [19:0] subtrahend_high;
  logic [20:0] result_high;
  logic        fit_high;
  logic [16:0] partial_mid;
  logic [15:0] root_mid;
  logic [19:0] minuend_low;
  logic [19:0] subtrahend_low;
  logic [20:0] result_low;
  logic        fit_low;
  logic [16:0] partial_next;
  logic [15:0] root_next;

  always_comb begin
    if (dividing) begin
      minuend_high    = 20'({partial[15:0], 1'b0});
      subtrahend_high = 20'(root);
    end else begin
      minuend_high    = {1'b0, partial, magnitude[31:30]};
      subtrahend_high = {2'b00, root, 2'b01};
    end
    result_high = trial(minuend_high, subtrahend_high, !dividing || !round);
    fit_high    = result_high[20];
    partial_mid = fit_high ? result_high[16:0] : minuend_high[16:0];
    root_mid    = {root[14:0], fit_high};

    if (dividing) begin
      minuend_low    = 20'({partial_mid[15:0], 1'b0});
      subtrahend_low = 20'(root);
    end else begin
      minuend_low    = {1'b0, partial_mid, magnitude[29:28]};
      subtrahend_low = {2'b00, root_mid, 2'b01};
    end
    result_low   = trial(minuend_low, subtrahend_low, !dividing || !round);
    fit_low      = result_low[20];
    partial_next = fit_low ? result_low[16:0] : minuend_low[16:0];
    root_next    = {root_mid[14:0], fit_low};
  end

  always_ff @(posedge clk_dsp) begin
    if (start) begin
      magnitude <= in_magnitude;
      threshold <= in_threshold;
      root      <= '0;
      partial   <= '0;
    end else if (busy && !dividing && !folding) begin
      magnitude <= {magnitude[27:0], 4'b0000};
      root      <= root_next;
      if (step == 5'(ROOT_LAST)) begin
        partial <= 17'(threshold);
        round   <= partial_next != '0;
      end else begin
        partial <= partial_next;
      end
    end else if (dividing) begin
      partial <= partial_next;
    end
  end

  always_ff @(posedge clk_dsp) begin
    digit <= {fit_high, fit_low};
  end

  // ==========================================================================
  // Excess
  // ==========================================================================
  // Horner over the quotient digits: acc = 4 acc - x d, from acc = x, gives
  // x (65536 - q). For x >= 0 each step also adds 3, which sums to 65535 and
  // rounds the quotient by 65536 up instead of down. Step 0 forms 3x for the
  // digit 3 with the same adder. A total before the last step is within 2^29
  // in magnitude and the last one within 32 bits, so 32 bits hold them.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [15:0] sample;
    logic [17:0] triple;
    logic [31:0] total;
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
      if (start) begin
        sample <= part == 0 ? in_i : in_q;
        total  <= 32'(signed'(part == 0 ? in_i : in_q));
      end else if (folding) begin
        total <= folded;
      end
      if (busy && step == '0) begin
        triple <= folded[17:0];
      end
    end

    assign out_excess[16*part +: 16] = total[31:16];
  end

endmodule
