// ----------------------------------------------------------------------------
// cfr_stitch_correction.sv : edge correction buffer for one side
// ----------------------------------------------------------------------------
module cfr_stitch_correction #(
  parameter bit HEAD = 1'b0
) (
  input  logic                     clk_dsp,
  input  logic                     rst_sync_n,
  input  logic                     test_mode,

  // Record slots of this side
  input  logic [2*cfr_pkg::GENERATORS-1:0] capture,
  input  logic                     record_valid,
  input  logic [4:0]               record_offset,
  input  logic [31:0]              record_excess,
  input  logic                     start,

  // Pulse taps 0..31 for a tail, 32..63 for a head
  input  logic [31:0][27:0]        taps,

  // Two samples per consumed word, 17 bits per part
  input  logic                     consume,
  output logic [33:0]              correction_first,
  output logic [33:0]              correction_second
);

  localparam int LANES   = cfr_pkg::GENERATORS;
  localparam int RECORDS = 2 * LANES;
  localparam int SUM     = 19 + $clog2(LANES);
  localparam int LIMIT   = 17;
  localparam int DELAY   = 3;

  // ==========================================================================
  // Records
  // ==========================================================================
  // An empty slot is stored as a zero excess, so its taps add nothing.
  logic [31:0] excess [RECORDS];
  logic [4:0]  offset [RECORDS];

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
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

  // ==========================================================================
  // Sweep
  // ==========================================================================
  // 32 positions of two cycles each. In the first cycle lane g takes record
  // g, in the second record g + LANES, and the position is then complete.
  // Even positions go first, so that each half of the buffer fills as one
  // shift register.
  logic       active;
  logic [5:0] step;
  logic       second;
  logic [4:0] position;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (step == 6'd63) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (start) begin
      step <= '0;
    end else if (active) begin
      step <= step + 6'd1;
    end
  end

  assign second   = step[0];
  assign position = {step[4:1], step[5]};

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Position j takes tap j - p of a tail record at p (j >= p) and tap
  // j + 64 - o of a head record at offset o (j < o), both j - p mod 32
  // within this side's half.
  logic [37:0] product [LANES];

  for (genvar g = 0; g < LANES; g++) begin : g_lane
    logic [31:0] lane_excess;
    logic [4:0]  lane_offset;
    logic [4:0]  address;
    logic        covered;
    logic [27:0] tap;

    assign lane_excess = second ? excess[g + LANES] : excess[g];
    assign lane_offset = second ? offset[g + LANES] : offset[g];
    assign address     = position - lane_offset;
    assign covered     = HEAD ? (position < lane_offset) : (position >= lane_offset);
    assign tap         = covered ? taps[address] : '0;

    cfr_stitch_product u_product (
      .clk_dsp (clk_dsp),
      .excess  (lane_excess),
      .tap     (tap),
      .product (product[g])
    );
  end

  // ==========================================================================
  // Accumulation
  // ==========================================================================
  logic [DELAY:1] write_pipe;
  logic [DELAY:1] bank_pipe;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      write_pipe <= '0;
    end else begin
      write_pipe <= {write_pipe[DELAY-1:1], active && second};
    end
  end

  always_ff @(posedge clk_dsp) begin
    bank_pipe <= {bank_pipe[DELAY-1:1], step[5]};
  end

  // The lane sum of a position's first cycle is held for its second, which
  // adds the rest and clips to 17 bits. Clipping there leaves every
  // corrected sample unchanged.
  localparam logic signed [SUM+1:0] HIGH = (SUM+2)'(2**(LIMIT-1) - 1);
  localparam logic signed [SUM+1:0] LOW  = -(SUM+2)'(2**(LIMIT-1));

  logic [2*SUM-1:0]   partial;
  logic [2*SUM-1:0]   lane_sum;
  logic [2*LIMIT-1:0] written;

  always_comb begin
    logic signed [SUM-1:0] total;
    logic signed [SUM+1:0] complete;

    for (int part = 0; part < 2; part++) begin
      total = '0;
      for (int g = 0; g < LANES; g++) begin
        total = total + SUM'(signed'(product[g][19*part +: 19]));
      end
      lane_sum[SUM*part +: SUM] = total;

      complete = (SUM+2)'(total) + (SUM+2)'(signed'(partial[SUM*part +: SUM]));
      if (complete > HIGH) begin
        complete = HIGH;
      end else if (complete < LOW) begin
        complete = LOW;
      end
      written[LIMIT*part +: LIMIT] = complete[LIMIT-1:0];
    end
  end

  always_ff @(posedge clk_dsp) begin
    partial <= lane_sum;
  end

  // Banks of even and odd positions, 16 entries each, head at entry 0. A
  // bank shifts when it takes a position or gives a word to the stream.
  // Filling and consuming never overlap: the last position lands 68 cycles
  // after the trigger slot, and the region's first word is at least 75
  // words later.
  logic [2*LIMIT-1:0] head [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic               bank_clock;
    logic [2*LIMIT-1:0] entry [16];

    cfr_clock_gate u_gate (
      .clk         (clk_dsp),
      .enable      (consume || (write_pipe[DELAY] && bank_pipe[DELAY] == 1'(b))),
      .test_enable (test_mode),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      for (int i = 0; i < 15; i++) begin
        entry[i] <= entry[i+1];
      end
      entry[15] <= written;
    end

    assign head[b] = entry[0];
  end

  assign correction_first  = head[0];
  assign correction_second = head[1];

endmodule
