// ----------------------------------------------------------------------------
// cfr_top_tag_pipe.sv : drain tags aligned with the return chain
// ----------------------------------------------------------------------------
module cfr_top_tag_pipe (
  input  logic       clk_dsp,
  input  logic       rst_sync_n,
  input  logic       drain_valid,
  input  logic [2:0] drain_block,
  input  logic [6:0] drain_word,
  input  logic       drain_first,
  output logic       tag_valid,
  output logic [2:0] tag_block,
  output logic [6:0] tag_word,
  output logic       tag_first,
  output logic       tag_head,
  output logic       tag_tail
);

  // Engine answer plus the last return stage
  localparam int DEPTH = cfr_pkg::ENGINE_CYCLES + 1;

  logic [DEPTH-1:0] valid_pipe;
  logic [2:0]       block_pipe [DEPTH];
  logic [6:0]       word_pipe  [DEPTH];
  logic [DEPTH-1:0] first_pipe;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], drain_valid};
    end
  end

  always_ff @(posedge clk_dsp) begin
    block_pipe[0] <= drain_block;
    word_pipe[0]  <= drain_word;
    first_pipe    <= {first_pipe[DEPTH-2:0], drain_first};
    for (int i = 1; i < DEPTH; i++) begin
      block_pipe[i] <= block_pipe[i-1];
      word_pipe[i]  <= word_pipe[i-1];
    end
  end

  // The edge regions of the last stage are decoded from the stage before
  // it, so that the stitcher's correction select starts at a register.
  always_ff @(posedge clk_dsp) begin
    tag_head <= word_pipe[DEPTH-2] < 7'(cfr_pkg::OVERLAP_WORDS);
    tag_tail <= word_pipe[DEPTH-2] >= 7'(cfr_pkg::BLOCK_WORDS - cfr_pkg::OVERLAP_WORDS);
  end

  assign tag_valid = valid_pipe[DEPTH-1];
  assign tag_block = block_pipe[DEPTH-1];
  assign tag_word  = word_pipe[DEPTH-1];
  assign tag_first = first_pipe[DEPTH-1];

`ifndef SYNTHESIS
  // Early decode against the last stage, once a reset has acted. At power-up
  // the retimed reset synchronizer keeps its start value until the first edge.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk_dsp) begin
    if (!rst_sync_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_seen && rst_sync_n && tag_valid)
      assert (tag_head == (tag_word < 7'(cfr_pkg::OVERLAP_WORDS)) &&
              tag_tail == (tag_word >= 7'(cfr_pkg::BLOCK_WORDS - cfr_pkg::OVERLAP_WORDS)))
      else $error("tag pipe: edge flags %b %b disagree with word %0d", tag_head, tag_tail, tag_word);
  end
`endif

endmodule
