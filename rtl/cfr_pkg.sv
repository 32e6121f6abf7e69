// ----------------------------------------------------------------------------
// cfr_pkg.sv : constants shared by the engine and the top
// ----------------------------------------------------------------------------
package cfr_pkg;

  // Sizing
  localparam int GENERATORS      = 2;
  localparam int ENGINES         = 8;

  // Block geometry, in words of two samples
  localparam int BLOCK_WORDS     = 128;
  localparam int OVERLAP_WORDS   = 16;
  localparam int WINDOW_WORDS    = 160;

  // Stream timing, in clk_dsp cycles
  localparam int LATENCY         = 952;
  localparam int DRAIN_DELAY     = 874;
  localparam int STITCH_CYCLES   = 62;
  localparam int ENGINE_CYCLES   = 4;
  localparam int SCALE_LATENCY   = 20;

  // Record slots start at the drain strobe of this word of a block. Word 0
  // leaves the stitcher's head lane a whole block for its 128-cycle sweep.
  localparam int RECORD_WORD     = 0;

  // Register defaults
  localparam logic [15:0] THRESHOLD_RESET = 16'h4000;

endpackage
