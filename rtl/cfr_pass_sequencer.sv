// ----------------------------------------------------------------------------
// cfr_pass_sequencer.sv : two passes over a window as one stream
// ----------------------------------------------------------------------------
module cfr_pass_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  // Buffers
  input  logic [1:0]  buffer_ready,
  input  logic [1:0]  buffer_zero_left,
  input  logic [15:0] buffer_threshold [2],
  input  logic        abort,
  output logic [1:0]  start,
  output logic        finish,
  output logic        busy,
  output logic        buffer,

  // Buffer port
  output logic        read,
  output logic        write,
  output logic [7:0]  read_address,
  output logic [7:0]  write_address,

  // Datapath control
  output logic        serial_half,
  output logic        serial_zero,
  output logic [15:0] threshold,
  output logic        detect_core,
  output logic        detect_left,
  output logic        detect_right,
  output logic        detect_second,
  output logic [4:0]  detect_offset
);

  // ==========================================================================
  // Stream timing
  // ==========================================================================
  // Cycle 2a reads stream word a, so sample s enters the delay line in cycle
  // s + 3 and is compared with its neighbours in cycle s + 6. Word a is
  // written back in cycle 2a + 67, behind the 62 delay stages, the
  // subtraction and the packing register.
  localparam int WINDOW_WORDS = cfr_pkg::WINDOW_WORDS;
  localparam int STREAM_WORDS = 2 * WINDOW_WORDS;
  localparam int LAST_READ    = 2 * (STREAM_WORDS - 1);
  localparam int FIRST_WRITE  = 67;
  localparam int LAST_WRITE   = FIRST_WRITE + LAST_READ;
  localparam int SERIAL_DELAY = 2;
  localparam int DETECT_DELAY = 6;
  localparam int CORE_FIRST   = 2 * cfr_pkg::OVERLAP_WORDS;
  localparam int CORE_LAST    = CORE_FIRST + 2 * cfr_pkg::BLOCK_WORDS - 1;
  localparam int PASS_SAMPLES = 2 * WINDOW_WORDS;

  logic [9:0] cycle;
  logic       start_buffer;

  // ==========================================================================
  // Pass control
  // ==========================================================================
  // Only one buffer can be ready, since a window starts with both empty
  assign start_buffer = buffer_ready[1];
  assign start[0]     = !busy && buffer_ready != 2'b00 && !start_buffer;
  assign start[1]     = !busy && buffer_ready != 2'b00 && start_buffer;
  assign finish       = busy && cycle == 10'(LAST_WRITE) && !abort;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy   <= 1'b0;
      cycle  <= '0;
      buffer <= 1'b0;
    end else if (start != 2'b00) begin
      busy   <= 1'b1;
      cycle  <= '0;
      buffer <= start_buffer;
    end else if (abort || finish) begin
      busy   <= 1'b0;
    end else if (busy) begin
      cycle  <= cycle + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start != 2'b00)
      threshold <= buffer_threshold[start_buffer];
  end

  // ==========================================================================
  // Buffer port
  // ==========================================================================
  assign read  = busy && !cycle[0] && cycle <= 10'(LAST_READ);
  assign write = busy && cycle[0] && cycle >= 10'(FIRST_WRITE);

  always_ff @(posedge clk) begin
    if (!reset_n || start != 2'b00)
      read_address <= '0;
    else if (read)
      read_address <= (read_address == 8'(WINDOW_WORDS - 1)) ? 8'd0 : read_address + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start != 2'b00)
      write_address <= '0;
    else if (write)
      write_address <= (write_address == 8'(WINDOW_WORDS - 1)) ? 8'd0 : write_address + 8'd1;
  end

  // ==========================================================================
  // Datapath control
  // ==========================================================================
  // The first sequence block reads its left overlap as zero in pass 1 only.
  logic zero_left;

  always_ff @(posedge clk) begin
    if (start != 2'b00)
      zero_left <= buffer_zero_left[start_buffer];
  end

  assign serial_half = cycle[0];

  assign serial_zero = zero_left && cycle >= 10'(SERIAL_DELAY) && cycle < 10'(SERIAL_DELAY + CORE_FIRST);

  // Core position of the sample under comparison. Outside the core the
  // difference wraps above 255.
  logic [9:0] core_position;

  assign detect_second = cycle >= 10'(DETECT_DELAY + PASS_SAMPLES + CORE_FIRST);
  assign core_position = detect_second ? cycle - 10'(DETECT_DELAY + PASS_SAMPLES + CORE_FIRST)
                                       : cycle - 10'(DETECT_DELAY + CORE_FIRST);
  assign detect_core   = busy && core_position <= 10'(CORE_LAST - CORE_FIRST);
  assign detect_left   = core_position[7:5] == 3'b000;
  assign detect_right  = core_position[7:5] == 3'b111;
  assign detect_offset = core_position[4:0];

endmodule
