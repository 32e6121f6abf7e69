// ----------------------------------------------------------------------------
// cfr_tb_stream_source.sv : sample stream driver from stim.hex
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module cfr_tb_stream_source (
  input  logic        clk_dsp,
  input  int          cycle,
  output logic [63:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output int          word
);

  localparam int LINES_MAX = 1 << 17;
  localparam int HOLDS_MAX = 64;

  // ---------------------------------------------------------------------------
  // Stimulus and input holds
  // ---------------------------------------------------------------------------
  logic [67:0] stim [LINES_MAX];
  int          lines;
  int          valid_lines;

  int          hold_start  [HOLDS_MAX];
  int          hold_length [HOLDS_MAX];
  int          holds;

  int          errors;

  task automatic load(input string path, output bit found);
    int fd;

    foreach (stim[i]) stim[i] = '1;
    lines       = 0;
    valid_lines = 0;
    holds       = 0;
    errors      = 0;
    fd = $fopen(path, "r");
    found = fd != 0;
    if (!found) return;
    $fclose(fd);
    $readmemh(path, stim);
    while (lines < LINES_MAX && stim[lines][67:65] == 3'b000) begin
      if (stim[lines][64]) valid_lines++;
      lines++;
    end
  endtask

  // Holds must come in cycle order and must not overlap
  task automatic add_hold(input int start, input int length);
    if (holds >= HOLDS_MAX || (holds > 0 && start < hold_start[holds - 1] + hold_length[holds - 1])) begin
      $display("ERROR input hold at cycle %0d for %0d cycles cannot be placed", start, length);
      errors++;
      return;
    end
    hold_start[holds]  = start;
    hold_length[holds] = length;
    holds++;
  endtask

  // Valid in every cycle from the first word to the last
  function automatic bit full_rate();
    int first;
    int last;

    first = -1;
    last  = -1;
    for (int i = 0; i < lines; i++) begin
      if (stim[i][64]) begin
        if (first < 0) first = i;
        last = i;
      end
    end
    return first >= 0 && last - first + 1 == valid_lines && holds == 0;
  endfunction

  function automatic int last_cycle();
    int total;

    total = lines;
    for (int i = 0; i < holds; i++) total += hold_length[i];
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------
  // Values set at edge k are sampled at edge k + 1, hence cycle + 1.
  // word is the index among valid lines of the word on the bus, or -1
  int next_line;
  int next_word;
  int hold_index;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    word          = -1;
    next_line     = 0;
    next_word     = 0;
    hold_index    = 0;
  end

  always @(posedge clk_dsp) begin
    int target;

    target = cycle + 1;
    while (hold_index < holds && target >= hold_start[hold_index] + hold_length[hold_index]) hold_index++;
    if (target >= 0 && !(hold_index < holds && target >= hold_start[hold_index]) && next_line < lines) begin
      s_axis_tvalid <= stim[next_line][64];
      s_axis_tdata  <= stim[next_line][63:0];
      word          <= stim[next_line][64] ? next_word : -1;
      if (stim[next_line][64]) next_word++;
      next_line++;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= '0;
      word          <= -1;
    end
  end

endmodule
