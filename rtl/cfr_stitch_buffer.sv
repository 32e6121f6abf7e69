// ----------------------------------------------------------------------------
// cfr_stitch_buffer.sv : edge correction buffer of one block side
// ----------------------------------------------------------------------------
module cfr_stitch_buffer (
  input  logic        clk_dsp,
  input  logic        test_mode,

  // Fill, one position per bank
  input  logic        push_even,
  input  logic        push_odd,
  input  logic [1:0]  push_quarter,
  input  logic [33:0] push_data_even,
  input  logic [33:0] push_data_odd,

  // Stream, two positions per word, from a one-hot quarter
  input  logic        pop,
  input  logic [3:0]  pop_select,
  output logic [33:0] head_even,
  output logic [33:0] head_odd
);

  // ==========================================================================
  // Quarters
  // ==========================================================================
  // Each quarter of the 32 positions is a shift register of four entries per
  // bank, with entry 0 at the head. A push appends at the tail and a pop
  // advances the head. The fill of one quarter never meets the stream's
  // use of it, but the last quarters of a head fill are still being written
  // while its first quarters leave, so each quarter has its own clock.
  // Odd entries hold their value inverted, so that each flop's inverting
  // output feeds the next entry without an inverter.
  logic [3:0][33:0] quarter_even;
  logic [3:0][33:0] quarter_odd;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic        bank_clock;
      logic        push;
      logic [33:0] data;
      logic [33:0] entry [4];

      assign push = (b == 0 ? push_even : push_odd) && push_quarter == 2'(q);
      assign data = b == 0 ? push_data_even : push_data_odd;

      cfr_clock_gate u_gate (
        .clk         (clk_dsp),
        .enable      (push || (pop && pop_select[q])),
        .test_enable (test_mode),
        .gated_clk   (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        entry[3] <= ~data;
        entry[2] <= ~entry[3];
        entry[1] <= ~entry[2];
        entry[0] <= ~entry[1];
      end

      if (b == 0) begin : g_even
        assign quarter_even[q] = entry[0];
      end else begin : g_odd
        assign quarter_odd[q] = entry[0];
      end
    end
  end

  // Entry 0 holds the data as pushed, after four inversions
  always_comb begin
    head_even = '0;
    head_odd  = '0;
    for (int q = 0; q < 4; q++) begin
      head_even |= quarter_even[q] & {34{pop_select[q]}};
      head_odd  |= quarter_odd[q] & {34{pop_select[q]}};
    end
  end

endmodule
