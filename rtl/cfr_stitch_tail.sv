// ----------------------------------------------------------------------------
// cfr_stitch_tail.sv : tail corrections from the left records
// ----------------------------------------------------------------------------
module cfr_stitch_tail (
  input  logic                             clk_dsp,
  input  logic                             rst_sync_n,
  input  logic                             test_mode,

  // Record slots of this side, and the start after the last one
  input  logic [2*cfr_pkg::GENERATORS-1:0] capture,
  input  logic                             record_valid,
  input  logic [4:0]                       record_offset,
  input  logic [31:0]                      record_excess,
  input  logic                             start,

  // Product pair, shared with the pulse, which has priority. Taps are
  // chosen one cycle ahead.
  output logic                             request,
  input  logic                             grant,
  output logic [31:0]                      excess,
  output logic                             next_request,
  output logic [31:0]                      next_even_select,
  output logic [31:0]                      next_odd_select,
  output logic                             next_even_covered,
  output logic                             next_odd_covered,
  input  logic [37:0]                      product_even,
  input  logic [37:0]                      product_odd,

  // Both positions of a pair to the buffer
  output logic                             push,
  output logic [1:0]                       push_quarter,
  output logic [33:0]                      push_data_even,
  output logic [33:0]                      push_data_odd
);

  localparam int RECORDS = 2 * cfr_pkg::GENERATORS;
  localparam int STEPS   = 16 * RECORDS;

  // ==========================================================================
  // Records
  // ==========================================================================
  logic [RECORDS-1:0][4:0]  offset;
  logic [RECORDS-1:0][31:0] record_value;

  cfr_stitch_records u_records (
    .clk_dsp       (clk_dsp),
    .test_mode     (test_mode),
    .capture       (capture),
    .record_valid  (record_valid),
    .record_offset (record_offset),
    .record_excess (record_excess),
    .offset        (offset),
    .excess        (record_value)
  );

  // ==========================================================================
  // Sweep
  // ==========================================================================
  // Positions 2i and 2i+1 take one record per granted cycle, one tap of it
  // in each half of the pair. A left record at p adds tap j - p to position
  // j >= p, so the even tap of record p is i - p/2 (rounded down) and the
  // odd tap one lower for odd p, and the even tap goes to the odd position.
  logic                       active;
  logic                       last_step;
  logic [$clog2(STEPS)-1:0]   step;
  logic [$clog2(STEPS)-1:0]   step_next;
  logic [3:0]                 pair;
  logic [$clog2(RECORDS)-1:0] record;

  assign last_step = step == $bits(step)'(STEPS - 1);
  assign step_next = start ? '0 : (active && grant) ? step + 1'b1 : step;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (grant && last_step) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    step <= step_next;
  end

  assign {pair, record} = step;
  assign request        = active;

  // ==========================================================================
  // Taps of the next cycle
  // ==========================================================================
  // The pair registers its tap selects one-hot, so the lane gives them a
  // cycle early, from the step and the offset that the next cycle will
  // hold. That offset is the one being captured, if any. The capture is
  // decoded from the drain tags late in the cycle, so the taps of both
  // offsets are formed and the capture chooses between them.
  typedef struct packed {
    logic [31:0] even_select;
    logic [31:0] odd_select;
    logic        even_covered;
    logic        odd_covered;
  } taps_t;

  function automatic taps_t taps_of(input logic [3:0] pair_index, input logic [4:0] chosen_offset);
    logic [3:0] half;
    logic       odd;
    taps_t      result;

    {half, odd}         = chosen_offset;
    result.even_select  = 32'd1 << 5'(pair_index - half);
    result.odd_select   = 32'd1 << 5'(pair_index - half - 4'(odd));
    result.even_covered = pair_index >= half;
    result.odd_covered  = 5'(pair_index) >= 5'(half) + 5'(odd);
    return result;
  endfunction

  logic [3:0]                 pair_next;
  logic [$clog2(RECORDS)-1:0] record_next;
  taps_t                      stored_taps;
  taps_t                      captured_taps;
  taps_t                      next_taps;
  logic [RECORDS-1:0]         record_select;

  assign {pair_next, record_next} = step_next;

  assign stored_taps   = taps_of(pair_next, offset[record_next]);
  assign captured_taps = taps_of(pair_next, record_offset);
  assign next_taps     = capture[record_next] ? captured_taps : stored_taps;

  assign next_request      = rst_sync_n && (start || (active && !(grant && last_step)));
  assign next_even_select  = next_taps.even_select;
  assign next_odd_select   = next_taps.odd_select;
  assign next_even_covered = next_taps.even_covered;
  assign next_odd_covered  = next_taps.odd_covered;

  // Excess of the current record, through a registered one-hot select
  always_ff @(posedge clk_dsp) begin
    record_select <= RECORDS'(1) << record_next;
  end

  always_comb begin
    excess = '0;
    for (int r = 0; r < RECORDS; r++) begin
      excess |= record_value[r] & {32{record_select[r]}};
    end
  end

  // ==========================================================================
  // Sums
  // ==========================================================================
  logic [3:0]      busy_pipe;
  logic [3:0][1:0] quarter_pipe;
  logic [2:0]      first_pipe;
  logic [3:0]      last_pipe;
  logic [2:0]      swap_pipe;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      busy_pipe <= '0;
    end else begin
      busy_pipe <= {busy_pipe[2:0], active && grant};
    end
  end

  always_ff @(posedge clk_dsp) begin
    quarter_pipe <= {quarter_pipe[2:0], pair[3:2]};
    first_pipe   <= {first_pipe[1:0], record == '0};
    last_pipe    <= {last_pipe[2:0], record == '1};
    swap_pipe    <= {swap_pipe[1:0], offset[record][0]};
  end

  cfr_stitch_accumulate u_even (
    .clk_dsp (clk_dsp),
    .enable  (busy_pipe[2]),
    .first   (first_pipe[2]),
    .product (swap_pipe[2] ? product_odd : product_even),
    .clipped (push_data_even)
  );

  cfr_stitch_accumulate u_odd (
    .clk_dsp (clk_dsp),
    .enable  (busy_pipe[2]),
    .first   (first_pipe[2]),
    .product (swap_pipe[2] ? product_even : product_odd),
    .clipped (push_data_odd)
  );

  assign push         = busy_pipe[3] && last_pipe[3];
  assign push_quarter = quarter_pipe[3];

endmodule
