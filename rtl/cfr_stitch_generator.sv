// ----------------------------------------------------------------------------
// cfr_stitch_generator.sv : stitcher pulse, two taps per word
// ----------------------------------------------------------------------------
module cfr_stitch_generator (
  input  logic              clk_dsp,
  input  logic              rst_sync_n,

  // Claim and its excess
  input  logic              claim_valid,
  input  logic [7:0]        claim_sample,
  input  logic              excess_valid,
  input  logic [15:0]       excess_i,
  input  logic [15:0]       excess_q,

  // Word at the tap stage
  input  logic              word_valid,
  input  logic              word_start,
  input  logic              word_enable,
  input  logic [6:0]        word_index,
  input  logic [6:0]        next_index,

  input  logic [63:0][27:0] taps,

  // Products, four stages after the tap stage
  output logic [1:0]        apply,
  output logic [37:0]       product_first,
  output logic [37:0]       product_second,
  output logic              late_event
);

  localparam int DELAY = 3;

  // ==========================================================================
  // Pulse
  // ==========================================================================
  // Claims are at least 193 samples apart, one per run of qualifying
  // positions. When a claim is made the pulse before it has passed the tap
  // stage, so one position and one excess register serve every pulse.
  logic        active;
  logic [7:0]  first_sample;
  logic [31:0] excess;
  logic        done;

  always_ff @(posedge clk_dsp) begin
    if (claim_valid) begin
      first_sample <= claim_sample - 8'd32;
    end
    if (excess_valid) begin
      excess <= {excess_q, excess_i};
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
    end else if (excess_valid) begin
      active <= 1'b1;
    end else if (done || (word_valid && word_start)) begin
      active <= 1'b0;
    end
  end

  // A pulse whose first sample has already passed the tap stage loses taps
  logic [7:0] passed;

  assign passed = {next_index, 1'b0} - first_sample;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      late_event <= 1'b0;
    end else begin
      late_event <= excess_valid && passed != '0 && !passed[7];
    end
  end

  // ==========================================================================
  // Tap stage
  // ==========================================================================
  // Tap indices count samples modulo 256. A tap below 64 is in the pulse.
  logic       live;
  logic [7:0] tap_first;
  logic [7:0] tap_second;
  logic       cover_first;
  logic       cover_second;

  assign live         = active && !word_start;
  assign tap_first    = {word_index, 1'b0} - first_sample;
  assign tap_second   = tap_first + 8'd1;
  assign cover_first  = live && tap_first < 8'd64;
  assign cover_second = live && tap_second < 8'd64;
  assign done         = word_valid && live && (tap_first == 8'd63 || tap_second == 8'd63);

  // The two taps of a word are neighbours, one even and one odd
  logic [4:0]     even_address;
  logic [4:0]     odd_address;
  logic           first_odd;
  logic [DELAY:0] apply_first;
  logic [DELAY:0] apply_second;

  always_ff @(posedge clk_dsp) begin
    even_address <= tap_first[0] ? tap_second[5:1] : tap_first[5:1];
    odd_address  <= tap_first[0] ? tap_first[5:1] : tap_second[5:1];
    first_odd    <= tap_first[0];
  end

  always_ff @(posedge clk_dsp) begin
    apply_first  <= {apply_first[DELAY-1:0], word_valid && word_enable && cover_first};
    apply_second <= {apply_second[DELAY-1:0], word_valid && word_enable && cover_second};
  end

  assign apply = {apply_second[DELAY], apply_first[DELAY]};

  // ==========================================================================
  // Products
  // ==========================================================================
  logic [27:0] even_tap;
  logic [27:0] odd_tap;

  assign even_tap = taps[{even_address, 1'b0}];
  assign odd_tap  = taps[{odd_address, 1'b1}];

  cfr_stitch_product u_product_first (
    .clk_dsp (clk_dsp),
    .excess  (excess),
    .tap     (first_odd ? odd_tap : even_tap),
    .product (product_first)
  );

  cfr_stitch_product u_product_second (
    .clk_dsp (clk_dsp),
    .excess  (excess),
    .tap     (first_odd ? even_tap : odd_tap),
    .product (product_second)
  );

endmodule
