// ----------------------------------------------------------------------------
// cfr_stitch_pair.sv : product pair shared by the pulse and the tail
// ----------------------------------------------------------------------------
module cfr_stitch_pair (
  input  logic              clk_dsp,
  input  logic [63:0][27:0] taps,

  // Pulse, at the tap stage, and its taps of the next cycle
  input  logic              pulse_request,
  input  logic [31:0]       pulse_excess,
  input  logic              pulse_next_request,
  input  logic [4:0]        pulse_next_even_address,
  input  logic [4:0]        pulse_next_odd_address,

  // Tail corrections, granted when the pulse does not need the pair
  input  logic              tail_request,
  output logic              tail_grant,
  input  logic [31:0]       tail_excess,
  input  logic              tail_next_request,
  input  logic [31:0]       tail_next_even_select,
  input  logic [31:0]       tail_next_odd_select,
  input  logic              tail_next_even_covered,
  input  logic              tail_next_odd_covered,

  // Host readback, served while neither needs the pair. The data is that of
  // the address one cycle earlier.
  input  logic [5:0]        read_address,
  output logic [27:0]       read_data,
  output logic              read_ready,

  // Products of the even and the odd tap, three cycles after the request
  output logic [37:0]       product_even,
  output logic [37:0]       product_odd
);

  // ==========================================================================
  // Tap selection
  // ==========================================================================
  // The tap multiplexers are 28 bits by 32 taps each, so their selects are
  // chosen from the requests of the next cycle and registered one-hot.
  logic [31:0] even_select_next;
  logic [31:0] odd_select_next;
  logic        even_covered_next;
  logic        odd_covered_next;
  logic [31:0] even_select;
  logic [31:0] odd_select;
  logic        even_covered;
  logic        odd_covered;
  logic        read_odd;
  logic [27:0] even_tap;
  logic [27:0] odd_tap;
  logic [31:0] chosen_excess;

  assign tail_grant = !pulse_request;
  assign read_ready = !pulse_request && !tail_request;

  always_comb begin
    if (pulse_next_request) begin
      even_select_next  = 32'd1 << pulse_next_even_address;
      odd_select_next   = 32'd1 << pulse_next_odd_address;
      even_covered_next = 1'b1;
      odd_covered_next  = 1'b1;
    end else if (tail_next_request) begin
      even_select_next  = tail_next_even_select;
      odd_select_next   = tail_next_odd_select;
      even_covered_next = tail_next_even_covered;
      odd_covered_next  = tail_next_odd_covered;
    end else begin
      even_select_next  = 32'd1 << read_address[5:1];
      odd_select_next   = 32'd1 << read_address[5:1];
      even_covered_next = 1'b0;
      odd_covered_next  = 1'b0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    even_select  <= even_select_next;
    odd_select   <= odd_select_next;
    even_covered <= even_covered_next;
    odd_covered  <= odd_covered_next;
    read_odd     <= read_address[0];
  end

  always_comb begin
    even_tap = '0;
    odd_tap  = '0;
    for (int k = 0; k < 32; k++) begin
      even_tap |= taps[2*k]   & {28{even_select[k]}};
      odd_tap  |= taps[2*k+1] & {28{odd_select[k]}};
    end
  end

  assign chosen_excess = pulse_request ? pulse_excess : tail_excess;
  assign read_data     = read_odd ? odd_tap : even_tap;

  // ==========================================================================
  // Operands and products
  // ==========================================================================
  // A tap outside its record's reach is taken as zero, so its product is
  // zero. The pulse marks its own taps at the cancellation.
  logic [49:0] even_digits;
  logic [49:0] odd_digits;
  logic [31:0] operand_excess;
  logic [35:0] operand_triple;
  logic [49:0] operand_even;
  logic [49:0] operand_odd;

  cfr_stitch_recode u_even_digits (
    .tap    (even_tap),
    .digits (even_digits)
  );

  cfr_stitch_recode u_odd_digits (
    .tap    (odd_tap),
    .digits (odd_digits)
  );

  always_ff @(posedge clk_dsp) begin
    operand_excess <= chosen_excess;
    operand_triple <= {18'(signed'(chosen_excess[31:16])) * 18'sd3, 18'(signed'(chosen_excess[15:0])) * 18'sd3};
    operand_even   <= even_covered ? even_digits : '0;
    operand_odd    <= odd_covered ? odd_digits : '0;
  end

  cfr_stitch_product u_even (
    .clk_dsp       (clk_dsp),
    .excess        (operand_excess),
    .excess_triple (operand_triple),
    .digits        (operand_even),
    .product       (product_even)
  );

  cfr_stitch_product u_odd (
    .clk_dsp       (clk_dsp),
    .excess        (operand_excess),
    .excess_triple (operand_triple),
    .digits        (operand_odd),
    .product       (product_odd)
  );

endmodule
