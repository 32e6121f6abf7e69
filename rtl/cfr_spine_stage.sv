// ----------------------------------------------------------------------------
// cfr_spine_stage.sv : one register stage of the spine chains
// ----------------------------------------------------------------------------
module cfr_spine_stage (
  input  logic        clk_dsp,

  // Reset, east-going
  input  logic        rst_in_n,
  output logic        rst_out_n,

  // Forward chain, east-going
  input  logic        fwd_valid_in,
  input  logic [63:0] fwd_data_in,
  input  logic [2:0]  fwd_block_in,
  input  logic [6:0]  fwd_word_in,
  input  logic        fwd_first_in,
  input  logic        fwd_enable_in,
  input  logic [15:0] fwd_threshold_in,
  input  logic        drain_valid_in,
  input  logic [2:0]  drain_block_in,
  input  logic [6:0]  drain_word_in,
  input  logic        drain_first_in,
  input  logic        idle_in,
  output logic        fwd_valid_out,
  output logic [63:0] fwd_data_out,
  output logic [2:0]  fwd_block_out,
  output logic [6:0]  fwd_word_out,
  output logic        fwd_first_out,
  output logic        fwd_enable_out,
  output logic [15:0] fwd_threshold_out,
  output logic        drain_valid_out,
  output logic [2:0]  drain_block_out,
  output logic [6:0]  drain_word_out,
  output logic        drain_first_out,
  output logic        idle_out,

  // Return chain, east-going
  input  logic [63:0] ret_data_in,
  input  logic        ret_enable_in,
  input  logic [15:0] ret_threshold_in,
  input  logic        ret_rec_valid_in,
  input  logic [4:0]  ret_rec_offset_in,
  input  logic [31:0] ret_rec_excess_in,
  input  logic [7:0]  ret_count_in,
  input  logic        ret_late_in,
  input  logic [63:0] engine_ret_data,
  input  logic        engine_ret_enable,
  input  logic [15:0] engine_ret_threshold,
  input  logic        engine_ret_rec_valid,
  input  logic [4:0]  engine_ret_rec_offset,
  input  logic [31:0] engine_ret_rec_excess,
  input  logic [7:0]  engine_ret_count,
  input  logic        engine_ret_late,
  output logic [63:0] ret_data_out,
  output logic        ret_enable_out,
  output logic [15:0] ret_threshold_out,
  output logic        ret_rec_valid_out,
  output logic [4:0]  ret_rec_offset_out,
  output logic [31:0] ret_rec_excess_out,
  output logic [7:0]  ret_count_out,
  output logic        ret_late_out,

  // Configuration chain, west-going
  input  logic        cfg_valid_in,
  input  logic        cfg_pulse_in,
  input  logic [5:0]  cfg_address_in,
  input  logic [27:0] cfg_data_in,
  output logic        cfg_valid_out,
  output logic        cfg_pulse_out,
  output logic [5:0]  cfg_address_out,
  output logic [27:0] cfg_data_out,
  output logic        pulse_valid
);

  // Reset copy
  always_ff @(posedge clk_dsp) begin
    rst_out_n <= rst_in_n;
  end

  // Forward chain
  always_ff @(posedge clk_dsp) begin
    fwd_valid_out     <= fwd_valid_in;
    fwd_data_out      <= fwd_data_in;
    fwd_block_out     <= fwd_block_in;
    fwd_word_out      <= fwd_word_in;
    fwd_first_out     <= fwd_first_in;
    fwd_enable_out    <= fwd_enable_in;
    fwd_threshold_out <= fwd_threshold_in;
    drain_valid_out   <= drain_valid_in;
    drain_block_out   <= drain_block_in;
    drain_word_out    <= drain_word_in;
    drain_first_out   <= drain_first_in;
    idle_out          <= idle_in;
  end

  // Return chain
  always_ff @(posedge clk_dsp) begin
    ret_data_out       <= ret_data_in | engine_ret_data;
    ret_enable_out     <= ret_enable_in | engine_ret_enable;
    ret_threshold_out  <= ret_threshold_in | engine_ret_threshold;
    ret_rec_valid_out  <= ret_rec_valid_in | engine_ret_rec_valid;
    ret_rec_offset_out <= ret_rec_offset_in | engine_ret_rec_offset;
    ret_rec_excess_out <= ret_rec_excess_in | engine_ret_rec_excess;
    ret_count_out      <= ret_count_in | engine_ret_count;
    ret_late_out       <= ret_late_in | engine_ret_late;
  end

  // Configuration chain. A write is dropped where it meets the east-going
  // reset, so none that was sent before a reset arrives after it.
  always_ff @(posedge clk_dsp) begin
    cfg_valid_out   <= cfg_valid_in & rst_out_n;
    cfg_pulse_out   <= cfg_pulse_in;
    cfg_address_out <= cfg_address_in;
    cfg_data_out    <= cfg_data_in;
  end

  assign pulse_valid = cfg_valid_out & cfg_pulse_out;

endmodule
