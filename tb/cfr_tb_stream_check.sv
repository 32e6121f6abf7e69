// ----------------------------------------------------------------------------
// cfr_tb_stream_check.sv : output stream and peak-count checker
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module cfr_tb_stream_check #(
  parameter int LATENCY = 952
) (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        enable,
  input  int          cycle,
  input  logic        s_axis_tvalid,
  input  int          word,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  input  logic [7:0]  peak_count,
  input  logic        peak_valid
);

  localparam int WORDS_MAX = 1 << 17;
  localparam int PEAKS_MAX = 1 << 12;
  localparam int SKIPS_MAX = 64;
  localparam int RING      = 4096;

  // The output is quiet from the first edge after the one that first sees
  // rst_dsp_n low, since that edge still samples a beat launched before it.
  localparam int ASSERT_MARGIN = 1;

  int errors;

  task automatic fail(input string message);
    $display("ERROR %0t cycle %0d stream: %s", $realtime, cycle, message);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Expected words and peak counts
  // ---------------------------------------------------------------------------
  logic [67:0] expect_word [WORDS_MAX];
  logic [8:0]  expect_peak [PEAKS_MAX];
  int          peak_line   [WORDS_MAX];
  int          words;
  int          peaks;
  int          tlast_words;

  // Skipped expected words and peak lines, inclusive ranges
  int          skip_word_first [SKIPS_MAX];
  int          skip_word_last  [SKIPS_MAX];
  int          skip_words;
  int          skip_peak_first [SKIPS_MAX];
  int          skip_peak_last  [SKIPS_MAX];
  int          skip_peaks;

  // What the case checks besides valid timing and tlast
  bit          check_data;
  bit          check_counts;

  task automatic load(input string word_path, input string peak_path, output bit found);
    int fd;

    foreach (expect_word[i]) expect_word[i] = '1;
    foreach (expect_peak[i]) expect_peak[i] = '1;
    words        = 0;
    peaks        = 0;
    tlast_words  = 0;
    skip_words   = 0;
    skip_peaks   = 0;
    check_data   = 1'b1;
    check_counts = 1'b1;
    found        = 1'b1;
    fd = $fopen(word_path, "r");
    if (fd == 0) begin
      found = 1'b0;
    end else begin
      $fclose(fd);
      $readmemh(word_path, expect_word);
    end
    fd = $fopen(peak_path, "r");
    if (fd == 0) begin
      found = 1'b0;
    end else begin
      $fclose(fd);
      $readmemh(peak_path, expect_peak);
    end
    while (words < WORDS_MAX && expect_word[words][67:65] == 3'b000) begin
      peak_line[words] = -1;
      if (expect_word[words][64]) begin
        peak_line[words] = tlast_words;
        tlast_words++;
      end
      words++;
    end
    while (peaks < PEAKS_MAX && expect_peak[peaks][8] == 1'b0) peaks++;
  endtask

  task automatic add_skip(input bit peak, input int first, input int last);
    if (peak && skip_peaks < SKIPS_MAX) begin
      skip_peak_first[skip_peaks] = first;
      skip_peak_last[skip_peaks]  = last;
      skip_peaks++;
    end else if (!peak && skip_words < SKIPS_MAX) begin
      skip_word_first[skip_words] = first;
      skip_word_last[skip_words]  = last;
      skip_words++;
    end else begin
      fail("too many skipped ranges");
    end
  endtask

  function automatic bit word_skipped(input int index);
    for (int i = 0; i < skip_words; i++) begin
      if (index >= skip_word_first[i] && index <= skip_word_last[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit peak_skipped(input int index);
    for (int i = 0; i < skip_peaks; i++) begin
      if (index >= skip_peak_first[i] && index <= skip_peak_last[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Inputs seen at each edge
  // ---------------------------------------------------------------------------
  int       word_at     [RING];
  bit       in_reset_at [RING];
  int       reset_edge;
  int       last_low;

  // The latency is measured on the first word that the case checks, from its
  // entry to the first beat that carries it.
  int       latency_word;
  int       latency_entry;
  int       latency_any;

  // Running figures; the counts clear with the DSP reset, as the registers do
  int       first_beat;
  int       last_beat;
  int       beats;
  int       checked_words;
  int       checked_peaks;
  int       blocks_left;
  int       peaks_left;
  int       latency;

  initial begin
    errors           = 0;
    reset_edge       = -1;
    last_low         = -1_000_000;
    latency_word     = -1;
    latency_entry    = -1;
    latency_any      = -1;
    first_beat       = -1;
    last_beat        = -1;
    beats            = 0;
    checked_words    = 0;
    checked_peaks    = 0;
    blocks_left      = 0;
    peaks_left       = 0;
    latency          = -1;
    foreach (word_at[i]) word_at[i] = -1;
    foreach (in_reset_at[i]) in_reset_at[i] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Per-edge checks
  // ---------------------------------------------------------------------------
  // cycle is the number of this edge; every signal is read as it was before it.
  always @(posedge clk_dsp) begin
    int source;
    int index;
    int line;
    bit quiet;
    bit skipped;
    bit required;

    if (enable && cycle >= 0) begin

      // Inputs
      word_at[cycle % RING]     = s_axis_tvalid === 1'b1 ? word : -1;
      in_reset_at[cycle % RING] = !rst_dsp_n;
      if (s_axis_tvalid === 1'b1 && rst_dsp_n && latency_word < 0 && word >= 0 && !word_skipped(word)) begin
        latency_word  = word;
        latency_entry = cycle;
      end
      if (!rst_dsp_n) begin
        if (reset_edge < 0) reset_edge = cycle;
        last_low = cycle;
        blocks_left = 0;
        peaks_left  = 0;
      end else begin
        reset_edge = -1;
      end

      // The word due now, if any. A skipped word keeps its beat unless a DSP
      // reset came between its entry and now, and its data go unchecked.
      source   = cycle - LATENCY;
      index    = (source >= 0) ? word_at[source % RING] : -1;
      quiet    = (reset_edge >= 0 && cycle >= reset_edge + ASSERT_MARGIN) || (source >= 0 && in_reset_at[source % RING]);
      skipped  = index >= 0 && word_skipped(index);
      required = index >= 0 && !quiet && !(skipped && last_low >= source);

      if ($isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast) || $isunknown(peak_valid)) begin
        fail($sformatf("unknown control output: tvalid %b tlast %b peak_valid %b", m_axis_tvalid, m_axis_tlast, peak_valid));
      end else begin

        // Valid pattern, L cycles after the input
        if (required && !m_axis_tvalid) fail($sformatf("no beat for word %0d, entered at cycle %0d", index, source));
        if (m_axis_tvalid && (index < 0 || quiet)) begin
          fail($sformatf("beat without a word: %s at cycle %0d", quiet ? "DSP reset" : "no input", source));
        end

        // Idle outputs
        if (!m_axis_tvalid && (m_axis_tdata !== '0 || m_axis_tlast)) begin
          fail($sformatf("m_axis_tdata %h or m_axis_tlast %b while m_axis_tvalid is low", m_axis_tdata, m_axis_tlast));
        end
        if (peak_valid !== (m_axis_tvalid && m_axis_tlast)) begin
          fail($sformatf("peak_valid %b with tvalid %b tlast %b", peak_valid, m_axis_tvalid, m_axis_tlast));
        end
        if (!peak_valid && peak_count !== '0) fail($sformatf("peak_count %h while peak_valid is low", peak_count));

        // Word and peak count
        if (m_axis_tvalid) begin
          if (first_beat < 0) first_beat = cycle;
          if (latency_word >= 0 && cycle > latency_entry) begin
            if (latency_any < 0) latency_any = cycle - latency_entry;
            if (latency < 0 && m_axis_tlast === expect_word[latency_word][64] &&
                (!check_data || m_axis_tdata === expect_word[latency_word][63:0])) begin
              latency = cycle - latency_entry;
            end
          end
          last_beat = cycle;
          beats++;
          if (peak_valid) begin
            blocks_left++;
            peaks_left += int'(peak_count);
          end
        end
        // tlast follows the word count even where the data are free
        if (required && m_axis_tvalid) begin
          if (m_axis_tlast !== expect_word[index][64]) begin
            fail($sformatf("word %0d: tlast %b, expected %b", index, m_axis_tlast, expect_word[index][64]));
          end else if (!skipped && check_data && m_axis_tdata !== expect_word[index][63:0]) begin
            fail($sformatf("word %0d: data %h, expected %h", index, m_axis_tdata, expect_word[index][63:0]));
          end
          if (!skipped) checked_words++;
          line = peak_line[index];
          if (peak_valid && line >= 0 && !skipped && check_counts && !peak_skipped(line)) begin
            checked_peaks++;
            if (line >= peaks) begin
              fail($sformatf("block of word %0d has no line in peaks.hex", index));
            end else if (peak_count !== expect_peak[line][7:0]) begin
              fail($sformatf("peak line %0d (word %0d): count %0d, expected %0d", line, index, peak_count, expect_peak[line][7:0]));
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End of stream
  // ---------------------------------------------------------------------------
  task automatic finish_checks();
    if (peaks != tlast_words) fail($sformatf("peaks.hex has %0d lines for %0d tlast words", peaks, tlast_words));
    if (latency < 0) begin
      latency = latency_any;
      fail($sformatf("no beat matches word %0d, latency taken from the first beat after its entry", latency_word));
    end
    if (latency < 0) begin
      fail("no output beat, latency not measured");
    end else if (latency != LATENCY) begin
      fail($sformatf("word %0d left after %0d cycles, %0d specified", latency_word, latency, LATENCY));
    end
  endtask

endmodule
