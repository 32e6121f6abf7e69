// ----------------------------------------------------------------------------
// cfr_drain.sv : drained words, edge records and peak count
// ----------------------------------------------------------------------------
module cfr_drain #(
  parameter int GENERATORS = cfr_pkg::GENERATORS
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  port_reset_n,
  input  logic [2:0]            engine_id,

  // Drain strobe
  input  logic                  drain_valid,
  input  logic [2:0]            drain_block,
  input  logic [6:0]            drain_word,

  // Buffers
  input  logic [1:0]            buffer_processed,
  input  logic [1:0]            buffer_held,
  input  logic [1:0]            buffer_draining,
  input  logic [1:0]            buffer_enable,
  input  logic [15:0]           buffer_threshold [2],
  input  logic [1:0]            buffer_late,
  input  logic                  write_buffer,
  input  logic                  split_pending,
  input  logic [7:0]            split_address,
  output logic [1:0]            take,
  output logic [1:0]            finish,
  output logic [1:0]            read_request,
  output logic [7:0]            read_address,
  input  logic [63:0]           read_data [2],

  // Claims and records of the passes
  input  logic [1:0]            pass_start,
  input  logic                  claim,
  input  logic [GENERATORS-1:0] record_write,
  input  logic [GENERATORS-1:0] record_left,
  input  logic [GENERATORS-1:0] record_right,
  input  logic [GENERATORS-1:0] record_second,
  input  logic [4:0]            record_offset [GENERATORS],
  input  logic [31:0]           record_excess,

  // Return chain
  output logic [63:0]           ret_data,
  output logic                  ret_enable,
  output logic [15:0]           ret_threshold,
  output logic                  ret_rec_valid,
  output logic [4:0]            ret_rec_offset,
  output logic [31:0]           ret_rec_excess,
  output logic [7:0]            ret_count,
  output logic                  ret_late
);

  localparam int RECORDS     = 2 * GENERATORS;
  localparam int RECORD_WORD = cfr_pkg::RECORD_WORD;
  localparam int INDEX_BITS  = $clog2(RECORDS);

  // ==========================================================================
  // Strobe register and decode
  // ==========================================================================
  logic       strobe_valid;
  logic [2:0] strobe_block;
  logic [6:0] strobe_word;

  always_ff @(posedge clk)
    strobe_valid <= drain_valid && port_reset_n;

  always_ff @(posedge clk) begin
    strobe_block <= drain_block;
    strobe_word  <= drain_word;
  end

  logic       own;
  logic       neighbour;
  logic       first;
  logic       last;
  logic [1:0] candidates;
  logic       target_valid;
  logic       target;
  logic       newer_run;
  logic       source;
  logic [6:0] slot;
  logic [6:0] record_index;

  assign own       = strobe_valid && strobe_block == engine_id;
  assign neighbour = strobe_valid && strobe_block == 3'(engine_id - 3'd1);
  assign first     = strobe_word == 7'd0;
  assign last      = strobe_word == 7'd127;
  assign slot      = strobe_word - 7'(RECORD_WORD);

  assign record_index = (slot >= 7'(RECORDS)) ? slot - 7'(RECORDS) : slot;

  // Word 0 takes the buffer in use, any later word the one draining. Only
  // the buffer of the newest window can be in use, because every window
  // starts with both buffers empty (cfr_capture).
  assign candidates   = first ? buffer_held : buffer_draining;
  assign target_valid = own && candidates != 2'b00;
  assign target       = candidates[1];

  // A block drained while it is captured lies in both buffers
  assign read_address = 8'(strobe_word) + 8'd16;
  assign newer_run    = !split_pending && read_address >= split_address;
  assign source       = newer_run ? write_buffer : !write_buffer;

  for (genvar j = 0; j < 2; j++) begin : g_events
    assign take[j]         = target_valid && first && target == j;
    assign finish[j]       = target_valid && last && target == j;
    assign read_request[j] = target_valid && source == j;
  end

  // ==========================================================================
  // Records and count of the last processed block
  // ==========================================================================
  // They stay valid while their buffer holds the processed block, so a
  // block that was never processed returns none.
  logic                  records_valid;
  logic                  records_buffer;
  logic [7:0]            count;
  logic [RECORDS-1:0]    left_valid;
  logic [4:0]            left_offset [RECORDS];
  logic [31:0]           left_excess [RECORDS];
  logic [RECORDS-1:0]    right_valid;
  logic [4:0]            right_offset [RECORDS];
  logic [31:0]           right_excess [RECORDS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      records_valid  <= 1'b0;
      records_buffer <= 1'b0;
      count          <= '0;
    end else if (pass_start != 2'b00) begin
      records_valid  <= 1'b1;
      records_buffer <= pass_start[1];
      count          <= '0;
    end else begin
      if (!buffer_processed[records_buffer])
        records_valid <= 1'b0;
      if (claim)
        count <= count + 8'd1;
    end
  end

  // Record i holds generator i mod G in pass i / G
  for (genvar g = 0; g < GENERATORS; g++) begin : g_generator
    for (genvar pass = 0; pass < 2; pass++) begin : g_pass
      localparam int INDEX  = pass * GENERATORS + g;
      localparam bit SECOND = pass == 1;
      logic hit;

      assign hit = record_write[g] && record_second[g] == SECOND;

      always_ff @(posedge clk) begin
        if (!reset_n || pass_start != 2'b00) begin
          left_valid[INDEX]  <= 1'b0;
          right_valid[INDEX] <= 1'b0;
        end else if (hit) begin
          left_valid[INDEX]  <= left_valid[INDEX] || record_left[g];
          right_valid[INDEX] <= right_valid[INDEX] || record_right[g];
        end
      end

      always_ff @(posedge clk) begin
        if (hit && record_left[g]) begin
          left_offset[INDEX] <= record_offset[g];
          left_excess[INDEX] <= record_excess;
        end
        if (hit && record_right[g]) begin
          right_offset[INDEX] <= record_offset[g];
          right_excess[INDEX] <= record_excess;
        end
      end
    end
  end

  // ==========================================================================
  // Return pipeline
  // ==========================================================================
  // Stage 2 decodes the slot and picks the block information while the
  // buffer is read, stage 3 picks the record, and the output register
  // follows four cycles after the strobe at the ports.
  logic                  stage2_valid;
  logic                  stage2_buffer;
  logic                  stage2_source;
  logic                  stage2_enable;
  logic [15:0]           stage2_threshold;
  logic                  stage2_left;
  logic                  stage2_right;
  logic                  stage2_count;
  logic                  stage2_first;
  logic [INDEX_BITS-1:0] stage2_index;

  // Slots after the record word: the own block's right records, then the
  // next block's left records, then the count. The late mark returns in the
  // slot of word 0, which every block has: cfr_capture sets it when word 0
  // takes the buffer, so it is in place one cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_left  <= 1'b0;
      stage2_right <= 1'b0;
      stage2_count <= 1'b0;
      stage2_first <= 1'b0;
    end else begin
      stage2_valid <= target_valid;
      stage2_first <= target_valid && first;
      stage2_right <= target_valid && slot < 7'(RECORDS);
      stage2_left  <= neighbour && slot >= 7'(RECORDS) && slot < 7'(2 * RECORDS);
      stage2_count <= target_valid && slot == 7'(2 * RECORDS);
    end
  end

  always_ff @(posedge clk) begin
    stage2_buffer    <= target;
    stage2_source    <= source;
    stage2_enable    <= buffer_enable[target];
    stage2_threshold <= buffer_threshold[target];
    stage2_index     <= INDEX_BITS'(record_index);
  end

  logic        own_records;
  logic        stage3_valid;
  logic        stage3_source;
  logic        stage3_enable;
  logic [15:0] stage3_threshold;
  logic        stage3_record_valid;
  logic [4:0]  stage3_record_offset;
  logic [31:0] stage3_record_excess;
  logic [7:0]  stage3_count;
  logic        stage3_late;

  assign own_records = records_valid && records_buffer == stage2_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid        <= 1'b0;
      stage3_record_valid <= 1'b0;
      stage3_count        <= '0;
      stage3_late         <= 1'b0;
    end else begin
      stage3_valid        <= stage2_valid;
      stage3_record_valid <= (stage2_left && records_valid && left_valid[stage2_index])
                          || (stage2_right && own_records && right_valid[stage2_index]);
      stage3_count        <= (stage2_count && own_records) ? count : 8'd0;
      stage3_late         <= stage2_first && buffer_late[stage2_buffer];
    end
  end

  always_ff @(posedge clk) begin
    stage3_source    <= stage2_source;
    stage3_enable    <= stage2_enable;
    stage3_threshold <= stage2_threshold;
    if (stage2_left) begin
      stage3_record_offset <= left_offset[stage2_index];
      stage3_record_excess <= left_excess[stage2_index];
    end else begin
      stage3_record_offset <= right_offset[stage2_index];
      stage3_record_excess <= right_excess[stage2_index];
    end
  end

  always_ff @(posedge clk) begin
    ret_data       <= stage3_valid ? read_data[stage3_source] : 64'd0;
    ret_enable     <= stage3_valid && stage3_enable;
    ret_threshold  <= stage3_valid ? stage3_threshold : 16'd0;
    ret_rec_valid  <= stage3_record_valid;
    ret_rec_offset <= stage3_record_valid ? stage3_record_offset : 5'd0;
    ret_rec_excess <= stage3_record_valid ? stage3_record_excess : 32'd0;
    ret_count      <= stage3_count;
    ret_late       <= stage3_late;
  end

endmodule
