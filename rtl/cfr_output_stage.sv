// ----------------------------------------------------------------------------
// cfr_output_stage.sv : sample output and peak-count port registers
// ----------------------------------------------------------------------------
module cfr_output_stage (
  input  logic        clk_dsp,
  input  logic        rst_sync_n,

  // Stitcher
  input  logic        out_valid,
  input  logic [63:0] out_data,
  input  logic        out_last,
  input  logic        out_count_valid,
  input  logic [7:0]  out_count,

  // Ports
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  peak_count,
  output logic        peak_valid
);

  logic beat;
  logic count_valid;

  // rst_sync_n comes from registers only (cfr_reset_sync's retimed stage and
  // the spine's copy), so every port register takes the same value at an
  // edge. Both ports are zero from the second clk_dsp edge after rst_dsp_n
  // falls, whatever the stitcher still holds.
  assign beat        = out_valid & rst_sync_n;
  assign count_valid = out_count_valid & rst_sync_n;

  always_ff @(posedge clk_dsp) begin
    m_axis_tvalid <= beat;
    m_axis_tdata  <= beat ? out_data : '0;
    m_axis_tlast  <= beat & out_last;
    peak_valid    <= count_valid;
    peak_count    <= count_valid ? out_count : '0;
  end

endmodule
