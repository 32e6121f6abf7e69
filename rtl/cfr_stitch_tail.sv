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

  // Product pair, shared with the pulse, which has priority
  output logic                             request,
  input  logic                             grant,
  output logic [31:0]                      excess,
  output logic [4:0]                       even_address,
  output logic [4:0]                       odd_address,
  output logic                             even_covered,
  output logic                             odd_covered,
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
  logic [$clog2(STEPS)-1:0]   step;
  logic [3:0]                 pair;
  logic [$clog2(RECORDS)-1:0] record;
  logic [4:0]                 chosen_offset;
  logic [3:0]                 half_offset;
  logic                       odd_offset;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (grant && step == $bits(step)'(STEPS - 1)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (start) begin
      step <= '0;
    end else if (active && grant) begin
      step <= step + 1'b1;
    end
  end

  assign {pair, record} = step;
  assign chosen_offset  = offset[record];
  assign {half_offset, odd_offset} = chosen_offset;

  assign request      = active;
  assign excess       = record_value[record];
  assign even_address = 5'(pair - half_offset);
  assign odd_address  = 5'(pair - half_offset - 4'(odd_offset));
  assign even_covered = pair >= half_offset;
  assign odd_covered  = 5'(pair) >= 5'(half_offset) + 5'(odd_offset);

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
    swap_pipe    <= {swap_pipe[1:0], odd_offset};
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
