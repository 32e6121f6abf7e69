// ----------------------------------------------------------------------------
// cfr_top_tag_counter.sv : block and word tags of a word stream
// ----------------------------------------------------------------------------
module cfr_top_tag_counter (
  input  logic       clk_dsp,
  input  logic       advance,
  input  logic       restart,
  output logic [2:0] block,
  output logic [6:0] word,
  output logic       first
);

  // Tags hold between words and need no reset, because the first word
  // after a reset always restarts the count.
  always_ff @(posedge clk_dsp) begin
    if (advance) begin
      if (restart) begin
        block <= '0;
        word  <= '0;
        first <= 1'b1;
      end else begin
        word <= word + 7'd1;
        if (word == 7'(cfr_pkg::BLOCK_WORDS - 1)) begin
          block <= block + 3'd1;
          first <= 1'b0;
        end
      end
    end
  end

endmodule
