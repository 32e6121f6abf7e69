// ----------------------------------------------------------------------------
// cfr_input_stage.sv : sample input register at the west edge
// ----------------------------------------------------------------------------
module cfr_input_stage (
  input  logic        clk_dsp,
  input  logic        rst_sync_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic [63:0] in_data,
  output logic        in_valid
);

  // A word is never accepted while the DSP domain is in reset
  always_ff @(posedge clk_dsp) begin
    in_valid <= s_axis_tvalid & rst_sync_n;
    in_data  <= s_axis_tdata;
  end

endmodule
