// ----------------------------------------------------------------------------
// cfr_stitch_pulse_copy.sv : stitcher copy of the 64 pulse taps
// ----------------------------------------------------------------------------
module cfr_stitch_pulse_copy (
  input  logic              clk_dsp,
  input  logic              test_mode,
  input  logic              write_valid,
  input  logic [5:0]        write_address,
  input  logic [27:0]       write_data,
  output logic [63:0][27:0] taps
);

  // Each tap has its own clock gate, so the array needs no write multiplexer
  // and holds its value through a DSP reset.
  for (genvar k = 0; k < 64; k++) begin : g_tap
    logic        tap_clock;
    logic [27:0] value;

    cfr_clock_gate u_gate (
      .clk         (clk_dsp),
      .enable      (write_valid && write_address == 6'(k)),
      .test_enable (test_mode),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      value <= write_data;
    end

    assign taps[k] = value;
  end

endmodule
