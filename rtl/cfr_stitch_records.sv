// ----------------------------------------------------------------------------
// cfr_stitch_records.sv : edge records of one block side
// ----------------------------------------------------------------------------
module cfr_stitch_records (
  input  logic                                 clk_dsp,
  input  logic                                 test_mode,
  input  logic [2*cfr_pkg::GENERATORS-1:0]     capture,
  input  logic                                 record_valid,
  input  logic [4:0]                           record_offset,
  input  logic [31:0]                          record_excess,
  output logic [2*cfr_pkg::GENERATORS-1:0][4:0]  offset,
  output logic [2*cfr_pkg::GENERATORS-1:0][31:0] excess
);

  // An empty slot is stored as a zero excess, so its taps add nothing
  for (genvar r = 0; r < 2 * cfr_pkg::GENERATORS; r++) begin : g_record
    logic        record_clock;
    logic [31:0] excess_value;
    logic [4:0]  offset_value;

    cfr_clock_gate u_gate (
      .clk         (clk_dsp),
      .enable      (capture[r]),
      .test_enable (test_mode),
      .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock) begin
      excess_value <= record_valid ? record_excess : '0;
      offset_value <= record_offset;
    end

    assign excess[r] = excess_value;
    assign offset[r] = offset_value;
  end

endmodule
