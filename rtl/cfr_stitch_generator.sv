// ----------------------------------------------------------------------------
// cfr_stitch_generator.sv : stitcher pulse, two taps per word
// ----------------------------------------------------------------------------
module cfr_stitch_generator (
  input  logic        clk_dsp,
  input  logic        rst_sync_n,

  // Claim and its excess
  input  logic        claim_valid,
  input  logic [7:0]  claim_sample,
  input  logic        excess_valid,
  input  logic        excess_next_valid,

  // Word one stage before the tap stage
  input  logic        preview_valid,
  input  logic        preview_start,
  input  logic        preview_enable,
  input  logic [6:0]  preview_index,

  // Request at the tap stage, and the taps of the next cycle
  output logic        request,
  output logic        next_request,
  output logic [4:0]  next_even_address,
  output logic [4:0]  next_odd_address,

  // Cancellation, three stages after the tap stage
  output logic [1:0]  apply,
  output logic        swap,
  output logic        late_event
);

  // ==========================================================================
  // Pulse
  // ==========================================================================
  // Claims are at least 193 samples apart, one per run of qualifying
  // positions. When a claim is made the pulse before it has passed the tap
  // stage, so one position serves every pulse, and the excess unit holds
  // the excess until the next one is ready. The first word of a pulse is at
  // most at the tap stage when its excess arrives, so the new position is in
  // place before that word is prepared.
  logic       active;
  logic [7:0] first_sample;
  logic       live;
  logic       done;

  always_ff @(posedge clk_dsp) begin
    if (claim_valid) begin
      first_sample <= claim_sample - 8'd32;
    end
  end

  // ==========================================================================
  // Tap stage, prepared one stage earlier
  // ==========================================================================
  // Tap indices count samples modulo 256. A tap below 64 is in the pulse.
  // The two taps of a word are neighbours, one even and one odd.
  logic [7:0] preview_tap;
  logic       first_in_next;
  logic       second_in_next;
  logic       word_valid;
  logic       word_start;
  logic       word_enable;
  logic [6:0] word_index;
  logic       first_in;
  logic       second_in;
  logic       ending;
  logic       first_odd;

  assign preview_tap    = {preview_index, 1'b0} - first_sample;
  assign first_in_next  = preview_tap < 8'd64;
  assign second_in_next = preview_tap < 8'd63 || preview_tap == 8'd255;

  always_ff @(posedge clk_dsp) begin
    word_valid   <= preview_valid;
    word_start   <= preview_start;
    word_enable  <= preview_enable;
    word_index   <= preview_index;
    first_in     <= first_in_next;
    second_in    <= second_in_next;
    ending       <= preview_tap == 8'd62 || preview_tap == 8'd63;
    first_odd    <= preview_tap[0];
  end

  assign next_even_address = preview_tap[5:1] + 5'(preview_tap[0]);
  assign next_odd_address  = preview_tap[5:1];

  // The pulse is live from the cycle in which its excess arrives
  logic active_next;
  logic live_next;

  assign live        = (active || excess_valid) && !word_start;
  assign done        = word_valid && live && ending;
  assign active_next = rst_sync_n && (excess_valid || (active && !(done || (word_valid && word_start))));
  assign live_next   = (active_next || excess_next_valid) && !preview_start;

  always_ff @(posedge clk_dsp) begin
    active <= active_next;
  end

  // The request selects the pair's operands, so it is registered from the
  // state of the next cycle
  assign next_request = preview_valid && preview_enable && live_next && (first_in_next || second_in_next);

  always_ff @(posedge clk_dsp) begin
    request <= next_request;
  end

  // A pulse whose first sample has already passed the tap stage loses taps
  logic [7:0] passed;

  assign passed = {word_index, 1'b0} - first_sample;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      late_event <= 1'b0;
    end else begin
      late_event <= excess_valid && passed != '0 && !passed[7];
    end
  end

  // ==========================================================================
  // Cancellation
  // ==========================================================================
  logic [2:0] apply_first;
  logic [2:0] apply_second;
  logic [2:0] swap_pipe;

  always_ff @(posedge clk_dsp) begin
    apply_first  <= {apply_first[1:0], word_valid && word_enable && live && first_in};
    apply_second <= {apply_second[1:0], word_valid && word_enable && live && second_in};
    swap_pipe    <= {swap_pipe[1:0], first_odd};
  end

  assign apply = {apply_second[2], apply_first[2]};
  assign swap  = swap_pipe[2];

endmodule
