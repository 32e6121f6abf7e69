// ----------------------------------------------------------------------------
// cfr_stitch_pair.sv : product pair shared by the pulse and the tail
// ----------------------------------------------------------------------------
module cfr_stitch_pair (
  input  logic              clk_dsp,
  input  logic [63:0][27:0] taps,

  // Pulse, at the tap stage
  input  logic              pulse_request,
  input  logic [31:0]       pulse_excess,
  input  logic [4:0]        pulse_even_address,
  input  logic [4:0]        pulse_odd_address,

  // Tail corrections, granted when the pulse does not need the pair
  input  logic              tail_request,
  output logic              tail_grant,
  input  logic [31:0]       tail_excess,
  input  logic [4:0]        tail_even_address,
  input  logic [4:0]        tail_odd_address,
  input  logic              tail_even_covered,
  input  logic              tail_odd_covered,

  // Host readback, served while neither needs the pair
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
  logic [4:0]  even_address;
  logic [4:0]  odd_address;
  logic [27:0] even_tap;
  logic [27:0] odd_tap;
  logic [31:0] chosen_excess;
  logic        even_covered;
  logic        odd_covered;

  assign tail_grant = !pulse_request;
  assign read_ready = !pulse_request && !tail_request;

  always_comb begin
    if (pulse_request) begin
      even_address  = pulse_even_address;
      odd_address   = pulse_odd_address;
      chosen_excess = pulse_excess;
      even_covered  = 1'b1;
      odd_covered   = 1'b1;
    end else if (tail_request) begin
      even_address  = tail_even_address;
      odd_address   = tail_odd_address;
      chosen_excess = tail_excess;
      even_covered  = tail_even_covered;
      odd_covered   = tail_odd_covered;
    end else begin
      even_address  = read_address[5:1];
      odd_address   = read_address[5:1];
      chosen_excess = tail_excess;
      even_covered  = 1'b0;
      odd_covered   = 1'b0;
    end
  end

  assign even_tap  = taps[{even_address, 1'b0}];
  assign odd_tap   = taps[{odd_address, 1'b1}];
  assign read_data = read_address[0] ? odd_tap : even_tap;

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
