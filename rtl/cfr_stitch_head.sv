// ----------------------------------------------------------------------------
// cfr_stitch_head.sv : head corrections from the right records
// ----------------------------------------------------------------------------
module cfr_stitch_head (
  input  logic                             clk_dsp,
  input  logic                             rst_sync_n,
  input  logic                             test_mode,

  // Record slots of this side, and the start after the last one
  input  logic [2*cfr_pkg::GENERATORS-1:0] capture,
  input  logic                             record_valid,
  input  logic [4:0]                       record_offset,
  input  logic [31:0]                      record_excess,
  input  logic                             start,

  // The stream still reads the buffer's current head, at this quarter next
  input  logic                             wait_reading,
  input  logic [1:0]                       wait_quarter,

  // Pulse taps 32..63
  input  logic [31:0][27:0]                taps,

  // One position to the buffer
  output logic                             push_even,
  output logic                             push_odd,
  output logic [1:0]                       push_quarter,
  output logic [33:0]                      push_data
);

  localparam int RECORDS = 2 * cfr_pkg::GENERATORS;
  localparam int STEPS   = 32 * RECORDS;

  // ==========================================================================
  // Records
  // ==========================================================================
  logic [RECORDS-1:0][4:0]  offset;
  logic [RECORDS-1:0][31:0] excess;

  cfr_stitch_records u_records (
    .clk_dsp       (clk_dsp),
    .test_mode     (test_mode),
    .capture       (capture),
    .record_valid  (record_valid),
    .record_offset (record_offset),
    .record_excess (record_excess),
    .offset        (offset),
    .excess        (excess)
  );

  // ==========================================================================
  // Sweep
  // ==========================================================================
  // Position j takes one record per cycle. A right record at offset o adds
  // tap j + 64 - o to position j < o, so position 31 is never covered and
  // the records may be replaced while it is swept.
  logic                       active;
  logic                       stall;
  logic                       advance;
  logic [$clog2(STEPS)-1:0]   step;
  logic [$clog2(STEPS)-1:0]   step_next;
  logic [4:0]                 position;
  logic [$clog2(RECORDS)-1:0] record;

  assign stall     = wait_reading && position[4:3] >= wait_quarter;
  assign advance   = active && !stall;
  assign step_next = start ? '0 : advance ? step + 1'b1 : step;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (advance && step == $bits(step)'(STEPS - 1)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    step <= step_next;
  end

  assign {position, record} = step;

  // ==========================================================================
  // Selects, one cycle ahead
  // ==========================================================================
  // The tap and record multiplexers are hundreds of bits wide, so their
  // selects are decoded from the step and the offset of the next cycle and
  // registered one-hot. The offset of the next cycle is the one being
  // captured, if any.
  logic [4:0]                 position_next;
  logic [$clog2(RECORDS)-1:0] record_next;
  logic [4:0]                 offset_next;
  logic [4:0]                 tap_next;
  logic [31:0]                tap_select;
  logic [RECORDS-1:0]         record_select;
  logic                       covered;

  assign {position_next, record_next} = step_next;
  assign offset_next = capture[record_next] ? record_offset : offset[record_next];
  assign tap_next    = position_next - offset_next;

  always_ff @(posedge clk_dsp) begin
    tap_select    <= 32'd1 << tap_next;
    record_select <= RECORDS'(1) << record_next;
    covered       <= position_next < offset_next;
  end

  // ==========================================================================
  // Operands, product and sum
  // ==========================================================================
  logic [31:0] chosen_excess;
  logic [27:0] chosen_tap;
  logic [49:0] digits;
  logic [31:0] operand_excess;
  logic [35:0] operand_triple;
  logic [49:0] operand_digits;
  logic [37:0] product;

  always_comb begin
    chosen_excess = '0;
    for (int r = 0; r < RECORDS; r++) begin
      chosen_excess |= excess[r] & {32{record_select[r]}};
    end
    chosen_tap = '0;
    for (int k = 0; k < 32; k++) begin
      chosen_tap |= taps[k] & {28{tap_select[k]}};
    end
  end

  cfr_stitch_recode u_digits (
    .tap    (chosen_tap),
    .digits (digits)
  );

  always_ff @(posedge clk_dsp) begin
    operand_excess <= chosen_excess;
    operand_triple <= {18'(signed'(chosen_excess[31:16])) * 18'sd3, 18'(signed'(chosen_excess[15:0])) * 18'sd3};
    operand_digits <= covered ? digits : '0;
  end

  cfr_stitch_product u_product (
    .clk_dsp       (clk_dsp),
    .excess        (operand_excess),
    .excess_triple (operand_triple),
    .digits        (operand_digits),
    .product       (product)
  );

  // Position and record follow the operands and the product
  logic [3:0]       busy_pipe;
  logic [3:0][4:0]  position_pipe;
  logic [2:0]       first_pipe;
  logic [3:0]       last_pipe;

  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      busy_pipe <= '0;
    end else begin
      busy_pipe <= {busy_pipe[2:0], advance};
    end
  end

  always_ff @(posedge clk_dsp) begin
    position_pipe <= {position_pipe[2:0], position};
    first_pipe    <= {first_pipe[1:0], record == '0};
    last_pipe     <= {last_pipe[2:0], record == '1};
  end

  cfr_stitch_accumulate u_sum (
    .clk_dsp (clk_dsp),
    .enable  (busy_pipe[2]),
    .first   (first_pipe[2]),
    .product (product),
    .clipped (push_data)
  );

  assign push_even    = busy_pipe[3] && last_pipe[3] && !position_pipe[3][0];
  assign push_odd     = busy_pipe[3] && last_pipe[3] && position_pipe[3][0];
  assign push_quarter = position_pipe[3][4:3];

endmodule
