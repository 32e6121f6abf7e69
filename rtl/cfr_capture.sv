// ----------------------------------------------------------------------------
// cfr_capture.sv : window capture and block buffer states
// ----------------------------------------------------------------------------
module cfr_capture (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic [2:0]  engine_id,

  // Forward chain
  input  logic        fwd_valid,
  input  logic [63:0] fwd_data,
  input  logic [2:0]  fwd_block,
  input  logic [6:0]  fwd_word,
  input  logic        fwd_first,
  input  logic        fwd_enable,
  input  logic [15:0] fwd_threshold,

  // Events from the drain and the pass sequencer
  input  logic [1:0]  drain_take,
  input  logic [1:0]  drain_finish,
  input  logic [1:0]  drain_read,
  input  logic [1:0]  pass_start,
  input  logic        pass_finish,
  input  logic        pass_busy,
  input  logic        pass_buffer,

  // Buffer status
  output logic [1:0]  buffer_processed,
  output logic [1:0]  buffer_held,
  output logic [1:0]  buffer_draining,
  output logic [1:0]  buffer_ready,
  output logic [1:0]  buffer_enable,
  output logic [15:0] buffer_threshold [2],
  output logic [1:0]  buffer_zero_left,
  output logic [1:0]  buffer_late,
  output logic        pass_abort,

  // Fill port
  output logic [1:0]  write_request,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,

  // Split fill of a block drained while filling
  output logic        write_buffer,
  output logic        split_pending,
  output logic [7:0]  split_address
);

  typedef enum logic [2:0] {
    EMPTY      = 3'd0,
    FILLING    = 3'd1,
    READY      = 3'd2,
    PROCESSING = 3'd3,
    DONE       = 3'd4,
    DRAINING   = 3'd5
  } buffer_state_t;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic        word_valid;
  logic [63:0] word_data;
  logic [2:0]  word_block;
  logic [6:0]  word_index;
  logic        word_first;
  logic        word_enable;
  logic [15:0] word_threshold;

  always_ff @(posedge clk)
    word_valid <= fwd_valid && port_reset_n;

  always_ff @(posedge clk) begin
    word_data      <= fwd_data;
    word_block     <= fwd_block;
    word_index     <= fwd_word;
    word_first     <= fwd_first;
    word_enable    <= fwd_enable;
    word_threshold <= fwd_threshold;
  end

  // ==========================================================================
  // Window decode
  // ==========================================================================
  logic left_word;
  logic core_word;
  logic right_word;
  logic start_left;
  logic start_first;
  logic window_start;
  logic window_last;
  logic control_word;
  logic restart;

  assign left_word    = word_valid && word_block == 3'(engine_id - 3'd1) && word_index[6:4] == 3'b111;
  assign core_word    = word_valid && word_block == engine_id;
  assign right_word   = word_valid && word_block == 3'(engine_id + 3'd1) && word_index[6:4] == 3'b000;
  assign restart      = word_valid && word_first && word_index == 7'd0;
  assign start_left   = left_word && word_index[3:0] == 4'd0;
  assign start_first  = core_word && word_first && word_index == 7'd0;
  assign window_start = start_left || start_first;
  assign window_last  = right_word && word_index[3:0] == 4'd15;
  assign control_word = core_word && word_index == 7'd0;

  always_comb begin
    if (left_word)
      write_address = {4'b0000, word_index[3:0]};
    else if (right_word)
      write_address = {4'b1001, word_index[3:0]};
    else
      write_address = 8'(word_index) + 8'd16;
  end

  assign write_data = word_data;

  // ==========================================================================
  // Buffer states
  // ==========================================================================
  buffer_state_t state [2];
  logic          capturing;
  logic          fill_buffer;
  logic          start_buffer;
  logic          target;
  logic          capture_word;
  logic          redirect;
  logic          write_target;

  logic [1:0] buffer_empty;

  for (genvar j = 0; j < 2; j++) begin : g_status
    assign buffer_empty[j]     = state[j] == EMPTY;
    assign buffer_draining[j]  = state[j] == DRAINING;
    assign buffer_held[j]      = !buffer_empty[j];
    assign buffer_ready[j]     = state[j] == READY && !drain_take[j] && !restart;
    assign buffer_processed[j] = state[j] == PROCESSING || state[j] == DONE || buffer_draining[j];
  end

  // Windows alternate buffers without checking their states. Both are empty
  // at every window start, because the last drain strobe of block b comes at
  // least 7 cycles before the window of block b+8 starts (DRAIN_DELAY <= 880),
  // and the first word of a sequence releases both.
  assign start_buffer = !fill_buffer;

  assign target       = window_start ? start_buffer : fill_buffer;
  assign capture_word = (left_word || core_word || right_word) && (window_start || (capturing && !restart));

  // A capture write never waits for the drain. When the drain reads the
  // buffer being written, this word and the rest of the window go to the
  // other buffer at their own addresses.
  assign redirect     = capturing && drain_read[write_buffer];
  assign write_target = window_start ? start_buffer : write_buffer ^ redirect;

  for (genvar j = 0; j < 2; j++) begin : g_request
    assign write_request[j] = capture_word && write_target == j;
  end

  assign pass_abort = pass_busy && (restart || drain_take[pass_buffer]);

  // Window, release, drain and pass events
  for (genvar j = 0; j < 2; j++) begin : g_state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[j]       <= EMPTY;
        buffer_late[j] <= 1'b0;
      end else if (window_start && start_buffer == j) begin
        state[j]       <= FILLING;
        buffer_late[j] <= 1'b0;
      end else if (restart || drain_finish[j]) begin
        state[j]       <= EMPTY;
      end else if (drain_take[j]) begin
        state[j]       <= DRAINING;
        buffer_late[j] <= buffer_enable[j] && state[j] != DONE;
      end else if (pass_finish && pass_buffer == j && state[j] == PROCESSING) begin
        state[j]       <= DONE;
      end else if (pass_start[j]) begin
        state[j]       <= PROCESSING;
      end else if (window_last && capturing && fill_buffer == j && state[j] == FILLING && buffer_enable[j]) begin
        state[j]       <= READY;
      end else if (window_last && capturing && fill_buffer == j && state[j] == FILLING) begin
        state[j]       <= DONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capturing   <= 1'b0;
      fill_buffer <= 1'b0;
    end else if (window_start) begin
      capturing   <= 1'b1;
      fill_buffer <= start_buffer;
    end else if (restart || window_last || drain_finish[fill_buffer]) begin
      capturing   <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Free buffers at a window start
  always_ff @(posedge clk) begin
    if (reset_n && window_start && !restart)
      assert (buffer_empty == 2'b11)
      else $error("engine %0d: window starts while a buffer is in use (%b %b)", engine_id, state[1], state[0]);
  end
`endif

  // ==========================================================================
  // Split fill
  // ==========================================================================
  // Words from split_address on are in write_buffer and earlier ones in the
  // other buffer, and the drain moves the fill on whenever it reaches the
  // newer run. The other buffer is only free while DRAIN_DELAY <= 880, since
  // the next window here starts 881 words after this block's word 127.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_buffer  <= 1'b0;
      split_pending <= 1'b0;
      split_address <= '0;
    end else if (window_start) begin
      write_buffer  <= start_buffer;
      split_pending <= 1'b0;
      split_address <= write_address;
    end else if (redirect) begin
      write_buffer  <= !write_buffer;
      split_pending <= !capture_word;
      split_address <= write_address;
    end else if (capture_word && split_pending) begin
      split_pending <= 1'b0;
      split_address <= write_address;
    end
  end

  // ==========================================================================
  // Block information
  // ==========================================================================
  for (genvar j = 0; j < 2; j++) begin : g_information
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        buffer_enable[j] <= 1'b0;
      end else if (window_start && start_buffer == j) begin
        buffer_enable[j] <= control_word && word_enable;
      end else if (capture_word && control_word && target == j) begin
        buffer_enable[j] <= word_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_word && control_word && target == j)
        buffer_threshold[j] <= word_threshold;
      if (window_start && start_buffer == j)
        buffer_zero_left[j] <= start_first;
    end
  end

endmodule
