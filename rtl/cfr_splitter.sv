// ----------------------------------------------------------------------------
// cfr_splitter.sv : block tags, control set and drain strobe
// ----------------------------------------------------------------------------
module cfr_splitter (
  input  logic        clk_dsp,
  input  logic        rst_sync_n,

  // Input stage
  input  logic        in_valid,
  input  logic [63:0] in_data,

  // Configuration chain, west end
  input  logic        cfg_valid,
  input  logic        cfg_pulse,
  input  logic [16:0] cfg_data,

  // Forward chain
  output logic        fwd_valid,
  output logic [63:0] fwd_data,
  output logic [2:0]  fwd_block,
  output logic [6:0]  fwd_word,
  output logic        fwd_first,
  output logic        fwd_enable,
  output logic [15:0] fwd_threshold,
  output logic        drain_valid,
  output logic [2:0]  drain_block,
  output logic [6:0]  drain_word,
  output logic        drain_first,
  output logic        idle
);

  localparam int unsigned PAUSE = cfr_pkg::LATENCY;
  localparam int unsigned DELAY = cfr_pkg::DRAIN_DELAY;

  logic        word_valid;
  logic        restart;
  logic        block_start;
  logic        word_enable;
  logic [9:0]  pause_count;
  logic        pending_enable;
  logic [15:0] pending_threshold;
  logic        latched_enable;
  logic [15:0] latched_threshold;
  logic [9:0]  enabled_count;
  logic [DELAY-1:1] valid_delay;
  logic [9:0]  arm_count;
  logic        armed;
  logic        delayed_valid;
  logic        restart_pending;

  // --------------------------------------------------------------------------
  // Forward side
  // --------------------------------------------------------------------------

  assign word_valid  = in_valid & rst_sync_n;
  assign restart     = pause_count == 10'(PAUSE);
  assign block_start = restart | (fwd_word == 7'(cfr_pkg::BLOCK_WORDS - 1));
  assign word_enable = block_start ? pending_enable : latched_enable;

  // Idle cycles since the last word, saturating at L
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      pause_count <= 10'(PAUSE);
    end else if (word_valid) begin
      pause_count <= '0;
    end else if (!restart) begin
      pause_count <= pause_count + 10'd1;
    end
  end

  // Forward tags
  cfr_top_tag_counter u_forward_tags (
    .clk_dsp (clk_dsp),
    .advance (word_valid),
    .restart (restart),
    .block   (fwd_block),
    .word    (fwd_word),
    .first   (fwd_first)
  );

  // Word register
  always_ff @(posedge clk_dsp) begin
    fwd_valid <= word_valid;
    fwd_data  <= word_valid ? in_data : '0;
  end

  // --------------------------------------------------------------------------
  // Control set
  // --------------------------------------------------------------------------

  // Pending set
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      pending_enable    <= 1'b0;
      pending_threshold <= cfr_pkg::THRESHOLD_RESET;
    end else if (cfg_valid && !cfg_pulse) begin
      pending_enable    <= cfg_data[16];
      pending_threshold <= cfg_data[15:0];
    end
  end

  // Latched set
  always_ff @(posedge clk_dsp) begin
    if (word_valid && block_start) begin
      latched_enable    <= pending_enable;
      latched_threshold <= pending_threshold;
    end
  end

  assign fwd_enable    = fwd_valid & latched_enable;
  assign fwd_threshold = fwd_valid ? latched_threshold : '0;

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  // Cycles until the last enabled word is L cycles old. After an enabled
  // word this reaches zero in the same cycle as the pause count reaches L,
  // so a word that finds the datapath idle takes the pending set.
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      enabled_count <= '0;
    end else if (word_valid && word_enable) begin
      enabled_count <= 10'(PAUSE);
    end else if (enabled_count != '0) begin
      enabled_count <= enabled_count - 10'd1;
    end
  end

  assign idle = !pending_enable && enabled_count == '0;

  // --------------------------------------------------------------------------
  // Drain strobe
  // --------------------------------------------------------------------------

  // Valid delay line
  always_ff @(posedge clk_dsp) begin
    valid_delay <= {valid_delay[DELAY-2:1], fwd_valid};
  end

  // The delay line has no reset. Its output is masked until every stage
  // holds a value written since the reset.
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      arm_count <= '0;
    end else if (!armed) begin
      arm_count <= arm_count + 10'd1;
    end
  end

  assign armed         = arm_count == 10'(DELAY - 1);
  assign delayed_valid = valid_delay[DELAY-1] & armed & rst_sync_n;

  // A restart is held here until its word leaves the delay line. No other
  // word leaves in between, because the pause before a restart (L cycles)
  // is longer than the delay.
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      restart_pending <= 1'b0;
    end else if (word_valid && restart) begin
      restart_pending <= 1'b1;
    end else if (delayed_valid) begin
      restart_pending <= 1'b0;
    end
  end

  // Drain tags
  cfr_top_tag_counter u_drain_tags (
    .clk_dsp (clk_dsp),
    .advance (delayed_valid),
    .restart (restart_pending),
    .block   (drain_block),
    .word    (drain_word),
    .first   (drain_first)
  );

  always_ff @(posedge clk_dsp) begin
    drain_valid <= delayed_valid;
  end

endmodule
