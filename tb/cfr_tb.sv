// ----------------------------------------------------------------------------
// cfr_tb.sv : self-checking top-level testbench of cfr_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module cfr_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int LATENCY           = 952;
  localparam int OPS_MAX           = 4096;
  localparam int ERRORS_MAX        = 20;
  localparam int TRANSFER_LIMIT    = 400;       // hclk cycles for one transfer
  localparam int RESEND_LIMIT      = 100;       // reads until a DSP register answers after a reset
  localparam int HCLK_PERIOD_PS    = 2000;
  localparam int HCLK_OFFSET_PS    = 370;
  localparam int ASSERT_OFFSET_PS  = 300;       // resets move this long after a clk_dsp edge
  localparam int RELEASE_DELAY_PS  = 50;        // hresetn rises this long after its hclk edge
  localparam int RESET_CYCLES      = 40;        // first reset, in clk_dsp cycles
  localparam int START_CYCLES      = 16;
  localparam int BACKGROUND_MARGIN = 200;       // cycles kept free before a host operation
  localparam int STARTUP_CYCLES    = 200;       // a poll may see ERROR this long after a reset release
  localparam int LATE_CYCLES       = 8;         // an operation starting later than this fails
  localparam int CLAIM_CYCLES      = 24;        // hclk cycles the bench keeps the bus before a DSP release
  localparam int READ_WAITS        = 7;         // most wait states of a DSP register read that finds the DSP side free
  localparam int REFUSED_WAITS     = 2;         // hready low cycles of a DSP register access refused in a DSP reset
  localparam int PAIR_READS_MIN    = 8;         // workload PULSE reads that must wait for the product pair
  localparam int CUT_HOLD          = 150;       // hclk cycles of hresetn low after a cut write
  localparam int CUT_FALL_PS       = 735;       // hresetn falls this long after the edge that takes the address phase

  // Register map
  localparam bit [11:0] ADDRESS_CTRL         = 12'h000;
  localparam bit [11:0] ADDRESS_THRESHOLD    = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS       = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS_CLEAR = 12'h00C;
  localparam bit [11:0] ADDRESS_BLOCK_COUNT  = 12'h010;
  localparam bit [11:0] ADDRESS_PEAK_COUNT   = 12'h014;
  localparam bit [11:0] ADDRESS_LATENCY      = 12'h018;
  localparam bit [11:0] ADDRESS_PULSE        = 12'h100;

  localparam bit [31:0] THRESHOLD_RESET = 32'h0000_4000;

  // Host operations in host.hex
  localparam bit [7:0] OP_WRITE       = 8'h01;
  localparam bit [7:0] OP_READ        = 8'h02;
  localparam bit [7:0] OP_WRITE_ERROR = 8'h03;
  localparam bit [7:0] OP_POLL_IDLE   = 8'h04;
  localparam bit [7:0] OP_DSP_RESET   = 8'h05;
  localparam bit [7:0] OP_HOST_RESET  = 8'h06;
  localparam bit [7:0] OP_HOLD_INPUT  = 8'h07;
  localparam bit [7:0] OP_CUT_WRITE   = 8'h08;

  localparam bit [1:0] TRANS_IDLE   = 2'b00;
  localparam bit [1:0] TRANS_BUSY   = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk_dsp;
  logic hclk;
  int   period_ps;

  initial begin
    real period_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    clk_dsp = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk_dsp = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_PS / 1000.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_PS / 2000.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_PS / 2000.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  task automatic wait_until_ps(input longint target);
    longint now;

    now = now_ps();
    if (target > now) #((target - now) / 1000.0);
  endtask

  // Number of the next clk_dsp edge; edge 0 is the first edge of stim.hex
  int cycle;

  initial cycle = -1_000_000;

  always @(negedge clk_dsp) cycle <= cycle + 1;

  task automatic wait_cycle(input int target);
    while (cycle < target) @(posedge clk_dsp);
  endtask

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        rst_dsp_n;
  logic        hresetn;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  peak_count;
  logic        peak_valid;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [47:0] scan_out;

  cfr_top dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .peak_count    (peak_count),
    .peak_valid    (peak_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (48'h0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench units
  // ---------------------------------------------------------------------------
  logic monitor_enable;
  logic stream_enable;
  int   stream_word;

  cfr_tb_stream_source u_source (
    .clk_dsp       (clk_dsp),
    .cycle         (cycle),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .word          (stream_word)
  );

  cfr_tb_stream_check #(
    .LATENCY (LATENCY)
  ) u_check (
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .enable        (stream_enable),
    .cycle         (cycle),
    .s_axis_tvalid (s_axis_tvalid),
    .word          (stream_word),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .peak_count    (peak_count),
    .peak_valid    (peak_valid)
  );

  cfr_tb_ahb_master u_master (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  cfr_tb_ahb_monitor u_monitor (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .enable        (monitor_enable),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  // Errors and the end of a run
  // ---------------------------------------------------------------------------
  int    errors;
  string test;

  bit    finished;

  initial begin
    errors   = 0;
    finished = 1'b0;
  end

  task automatic fail(input string message);
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    errors++;
  endtask

  function automatic int total_errors();
    return errors + u_check.errors + u_monitor.errors + u_source.errors;
  endfunction

  task automatic finish_run();
    int total;

    if (finished) return;
    finished = 1'b1;
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test, total);
      $error("test=%s failed with %0d errors", test, total);
    end
    $finish;
  endtask

  always @(posedge hclk) begin
    if (total_errors() >= ERRORS_MAX) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Host register copy
  // ---------------------------------------------------------------------------
  // Expected readback of CTRL and THRESHOLD, updated by every OKAY write
  bit [31:0] shadow_ctrl;
  bit [31:0] shadow_threshold;
  int        enable_since;
  int        pair_waits;
  int        longest_pair_wait;

  initial begin
    shadow_ctrl       = '0;
    shadow_threshold  = THRESHOLD_RESET;
    enable_since      = -1;
    pair_waits        = 0;
    longest_pair_wait = 0;
  end

  function automatic bit dsp_register(input bit [11:0] address);
    return address <= ADDRESS_PEAK_COUNT || address >= ADDRESS_PULSE;
  endfunction

  // Wait states of OKAY accesses by kind
  localparam int WAIT_KINDS = 4;
  localparam int WAIT_BINS  = 64;

  int wait_counts [WAIT_KINDS][WAIT_BINS];

  initial foreach (wait_counts[i, j]) wait_counts[i][j] = 0;

  function automatic int wait_kind(input bit write, input bit [11:0] address);
    if (address >= ADDRESS_PULSE) return write ? 3 : 2;
    if (write && (address == ADDRESS_CTRL || address == ADDRESS_THRESHOLD || address == ADDRESS_STATUS_CLEAR)) return 0;
    if (!write && address <= ADDRESS_PEAK_COUNT) return 1;
    return -1;
  endfunction

  function automatic string wait_kind_name(input int kind);
    case (kind)
      0:       return "CTRL, THRESHOLD and STATUS_CLEAR writes";
      1:       return "reads of CTRL to PEAK_COUNT";
      2:       return "PULSE reads";
      default: return "accepted PULSE writes";
    endcase
  endfunction

  task automatic report_waits();
    string text;

    for (int kind = 0; kind < WAIT_KINDS; kind++) begin
      text = "";
      for (int waits = 0; waits < WAIT_BINS; waits++) begin
        if (wait_counts[kind][waits] > 0) text = {text, $sformatf(" %0d (%0d)", waits, wait_counts[kind][waits])};
      end
      $display("NOTE wait states of %s, as wait states (accesses):%s", wait_kind_name(kind), text == "" ? " none" : text);
    end
  endtask

  function automatic bit mapped(input bit [11:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    return address <= ADDRESS_LATENCY || (address >= ADDRESS_PULSE && address < ADDRESS_PULSE + 12'h100);
  endfunction

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------
  // One transfer of this slave; checks what every response must satisfy and
  // keeps the register copy. done is low when a host reset cut it off.
  // captured marks a transfer in the first hclk cycle after hresetn rose,
  // which waits for the host interface to leave reset even at LATENCY.
  task automatic access(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] wdata,
                        output bit done, output bit error, output bit [31:0] rdata);
    int id;

    u_master.push(1'b1, TRANS_NONSEQ, write, address, size, wdata, -1, id);
    finish_access(id, write, address, size, wdata, done, error, rdata);
  endtask

  task automatic finish_access(input int id, input bit write, input bit [11:0] address, input bit [2:0] size,
                               input bit [31:0] wdata, output bit done, output bit error, output bit [31:0] rdata,
                               input bit captured = 1'b0);
    bit timed_out;
    bit aborted;
    int waits;

    u_master.collect(id, TRANSFER_LIMIT, timed_out, aborted, error, rdata, waits);
    if (timed_out) begin
      fail($sformatf("%s %h: no response within %0d hclk cycles", write ? "write" : "read", address, TRANSFER_LIMIT));
      finish_run();
    end
    done = !aborted;
    if (!done) begin
      $display("NOTE %0t %s %h cut off by the host reset", $realtime, write ? "write" : "read", address);
      return;
    end

    // Shapes that always fail, and wait states
    if (!error && (size != 3'd2 || !mapped(address))) begin
      fail($sformatf("%s %h size %0d: OKAY, expected ERROR", write ? "write" : "read", address, size));
    end
    if (!error && write && (address == ADDRESS_STATUS || address == ADDRESS_BLOCK_COUNT ||
                            address == ADDRESS_PEAK_COUNT || address == ADDRESS_LATENCY)) begin
      fail($sformatf("write to read-only %h: OKAY, expected ERROR", address));
    end
    if (!error && !write && address == ADDRESS_STATUS_CLEAR) fail("read of STATUS_CLEAR: OKAY, expected ERROR");
    if (!error && address == ADDRESS_LATENCY && waits != 0 && !captured) begin
      fail($sformatf("LATENCY answered after %0d wait states", waits));
    end
    if (captured && waits == 0) fail($sformatf("%s %h in the first cycle after hresetn rose answered without a wait state",
                                               write ? "write" : "read", address));
    if (!error && dsp_register(address) && waits == 0) fail($sformatf("DSP register %h answered without a wait state", address));
    if (!error && !write && address == ADDRESS_LATENCY && rdata != LATENCY) fail($sformatf("LATENCY reads %0d", rdata));

    // An access that ends soon after a reset release may have waited for the
    // re-send, so it is left out of the wait-state figures
    if (!error && !captured && cycle > last_release_cycle + STARTUP_CYCLES && mapped(address) && size == 3'd2
        && wait_kind(write, address) >= 0) begin
      wait_counts[wait_kind(write, address)][waits < WAIT_BINS ? waits : WAIT_BINS - 1]++;
    end

    // PULSE reads that found the stitcher's product pair busy
    if (!error && !write && address >= ADDRESS_PULSE && waits > READ_WAITS) begin
      pair_waits++;
      if (waits > longest_pair_wait) longest_pair_wait = waits;
    end

    // Register copy
    if (!error && write && address == ADDRESS_CTRL) begin
      if (wdata[0] && !shadow_ctrl[0]) enable_since = cycle;
      shadow_ctrl = {31'b0, wdata[0]};
    end
    if (!error && write && address == ADDRESS_THRESHOLD) shadow_threshold = {16'b0, wdata[15:0]};
  endtask

  task automatic host_reset_copy();
    shadow_ctrl      = '0;
    shadow_threshold = THRESHOLD_RESET;
    enable_since     = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [95:0] host_ops [OPS_MAX];
  int          ops;
  int          last_op_cycle;
  string       case_path;

  function automatic int op_cycle(input int index);
    return int'(host_ops[index][87:56]);
  endfunction

  function automatic bit [7:0] op_code(input int index);
    return host_ops[index][55:48];
  endfunction

  function automatic bit [11:0] op_address(input int index);
    return host_ops[index][43:32];
  endfunction

  function automatic bit [31:0] op_data(input int index);
    return host_ops[index][31:0];
  endfunction

  // Op 08 only: the master drives the inverse of the data after the fall
  function automatic bit op_inverted(input int index);
    return host_ops[index][44];
  endfunction

  task automatic load_case();
    bit found;
    int fd;

    case_path = {"tests/cases/", test, "/"};
    u_source.load({case_path, "stim.hex"}, found);
    if (!found) fail({"missing ", case_path, "stim.hex"});
    u_check.load({case_path, "expect.hex"}, {case_path, "peaks.hex"}, found);
    if (!found) fail({"missing ", case_path, "expect.hex or peaks.hex"});

    foreach (host_ops[i]) host_ops[i] = '1;
    fd = $fopen({case_path, "host.hex"}, "r");
    if (fd == 0) begin
      fail({"missing ", case_path, "host.hex"});
    end else begin
      $fclose(fd);
      $readmemh({case_path, "host.hex"}, host_ops);
    end
    ops           = 0;
    last_op_cycle = 0;
    while (ops < OPS_MAX && op_code(ops) != 8'hFF) begin
      if (op_cycle(ops) > last_op_cycle) last_op_cycle = op_cycle(ops);
      if (op_code(ops) == OP_HOLD_INPUT) u_source.add_hold(op_cycle(ops), op_data(ops));
      ops++;
    end
    if (ops == OPS_MAX) fail("host.hex has no end line");
    if (u_source.lines == u_source.LINES_MAX) fail("stim.hex longer than the bench holds");
    if (u_check.words == u_check.WORDS_MAX) fail("expect.hex longer than the bench holds");
    if (u_check.words != u_source.valid_lines) fail($sformatf("expect.hex has %0d lines for %0d valid stimulus lines",
                                                            u_check.words, u_source.valid_lines));
    $display("case %s: %0d input cycles (%0d words), %0d output words, %0d blocks, %0d host operations",
             test, u_source.lines, u_source.valid_lines, u_check.words, u_check.peaks, ops);
  endtask

  // info.txt names the skipped words and peak lines and what the run checks
  function automatic bit starts_with(input string text, input string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A list such as "768-773, 804-841, 865." or "none."
  task automatic parse_ranges(input string text, input bit peak);
    int  number;
    int  first;
    bit  digits;
    byte character;

    number = 0;
    first  = -1;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      character = (i < text.len()) ? text[i] : ",";
      if (character >= "0" && character <= "9") begin
        number = number * 10 + (character - "0");
        digits = 1'b1;
      end else if (character == "-" && digits) begin
        first  = number;
        number = 0;
        digits = 1'b0;
      end else if (character == "," || character == "." || character == "\n") begin
        if (digits) u_check.add_skip(peak, first < 0 ? number : first, number);
        number = 0;
        first  = -1;
        digits = 1'b0;
      end
    end
  endtask

  task automatic load_info();
    int    fd;
    int    value;
    string line;
    string listed;
    bit    seen_words;
    bit    seen_peaks;
    bit    seen_checks;

    seen_words  = 1'b0;
    seen_peaks  = 1'b0;
    seen_checks = 1'b0;
    fd = $fopen({case_path, "info.txt"}, "r");
    if (fd == 0) begin
      fail({"missing ", case_path, "info.txt"});
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (starts_with(line, "Skipped expected words:")) begin
        parse_ranges(line.substr(23, line.len() - 1), 1'b0);
        seen_words = 1'b1;
      end
      if (starts_with(line, "Skipped peak lines:")) begin
        parse_ranges(line.substr(19, line.len() - 1), 1'b1);
        seen_peaks = 1'b1;
      end
      if (starts_with(line, "Checks:")) begin
        listed = line;
        for (int i = 0; i < line.len(); i++) begin
          if (line[i] == "(") begin
            listed = line.substr(0, i - 1);
            break;
          end
        end
        u_check.check_data   = contains(listed, "data");
        u_check.check_counts = contains(listed, "peak counts");
        seen_checks = 1'b1;
      end
      if (starts_with(line, "Latency:")) begin
        if ($sscanf(line, "Latency: %d", value) != 1 || value != LATENCY) fail({"info.txt states ", line});
      end
    end
    $fclose(fd);
    if (!seen_words || !seen_peaks || !seen_checks) fail("info.txt lacks its Checks or Skipped lines");
    $display("checks: data %0d, peak counts %0d, %0d skipped word ranges, %0d skipped peak ranges",
             u_check.check_data, u_check.check_counts, u_check.skip_words, u_check.skip_peaks);
  endtask

  // ---------------------------------------------------------------------------
  // Host operations
  // ---------------------------------------------------------------------------
  // Resets park the host operations while they use the bus themselves
  int bus_claims;
  bit background_reads;
  int latest_start;

  initial begin
    bus_claims       = 0;
    background_reads = 1'b0;
    latest_start     = 0;
  end

  task automatic wait_bus();
    while (bus_claims > 0) @(posedge hclk);
  endtask

  // A DSP register answers ERROR until the host has seen the DSP domain leave
  // reset, so a poll accepts ERROR for a while after the last release.
  task automatic poll_idle(input int index);
    bit        done;
    bit        error;
    bit [31:0] rdata;
    int        limit;
    int        refused;

    limit   = cycle + 4 * LATENCY + 4000;
    refused = 0;
    forever begin
      wait_bus();
      access(1'b0, ADDRESS_STATUS, 3'd2, 32'h0, done, error, rdata);
      if (done && error) begin
        refused++;
        if (cycle > last_release_cycle + STARTUP_CYCLES) begin
          fail($sformatf("operation %0d: STATUS read got ERROR %0d cycles after the last reset release", index,
                         cycle - last_release_cycle));
          return;
        end
      end
      if (done && !error && rdata[0]) begin
        if (refused > 0) $display("NOTE %0t operation %0d: STATUS refused %0d times after the reset", $realtime, index, refused);
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("operation %0d: STATUS.IDLE not set within %0d cycles", index, 4 * LATENCY + 4000));
        return;
      end
    end
  endtask

  // Checks the response of one host operation
  task automatic check_operation(input int index, input int id);
    bit        done;
    bit        error;
    bit [31:0] rdata;
    bit [7:0]  code;
    bit [11:0] address;
    bit [31:0] data;

    code    = op_code(index);
    address = op_address(index);
    data    = op_data(index);
    finish_access(id, code != OP_READ, address, 3'd2, code == OP_READ ? 32'h0 : data, done, error, rdata);
    if (!done) return;
    case (code)
      OP_WRITE: begin
        if (error) fail($sformatf("operation %0d: write %h = %h got ERROR, expected OKAY", index, address, data));
      end
      OP_READ: begin
        if (error) fail($sformatf("operation %0d: read %h got ERROR, expected %h", index, address, data));
        if (!error && rdata !== data) fail($sformatf("operation %0d: read %h = %h, expected %h", index, address, rdata, data));
      end
      default: begin
        if (!error) fail($sformatf("operation %0d: write %h = %h got OKAY, expected ERROR", index, address, data));
      end
    endcase
  endtask

  // An operation that is due while the one before it still waits goes out
  // back to back with it, so that the bench adds no idle cycle of its own.
  task automatic run_operations();
    int        start;
    bit [7:0]  code;
    int        id;
    int        pending_index;
    int        pending_id;

    pending_index = -1;
    for (int i = 0; i < ops; i++) begin
      start = op_cycle(i);
      code  = op_code(i);
      if (code == OP_DSP_RESET || code == OP_HOST_RESET || code == OP_HOLD_INPUT) continue;
      if (code != OP_WRITE && code != OP_READ && code != OP_WRITE_ERROR && code != OP_POLL_IDLE && code != OP_CUT_WRITE) begin
        fail($sformatf("operation %0d: unknown code %h", i, code));
        continue;
      end

      // Wait for the cycle, finishing the operation in flight if there is time
      if (pending_index >= 0 && (cycle < start || code == OP_POLL_IDLE || code == OP_CUT_WRITE || bus_claims > 0)) begin
        check_operation(pending_index, pending_id);
        pending_index = -1;
      end
      while (pending_index < 0 && background_reads && cycle < start - BACKGROUND_MARGIN) counter_reads();
      while (cycle < start) @(posedge hclk);
      if (bus_claims > 0 && pending_index >= 0) begin
        check_operation(pending_index, pending_id);
        pending_index = -1;
      end
      wait_bus();

      // The case leaves each operation room to finish before the next one,
      // so a late start means that an access took longer than the case allows
      if (cycle - start > latest_start) latest_start = cycle - start;
      if (cycle > start + LATE_CYCLES) fail($sformatf("operation %0d starts %0d cycles after its cycle %0d", i, cycle - start, start));

      if (code == OP_POLL_IDLE) begin
        poll_idle(i);
        continue;
      end
      if (code == OP_CUT_WRITE) begin
        cut_write(i);
        continue;
      end
      u_master.push(1'b1, TRANS_NONSEQ, code != OP_READ, op_address(i), 3'd2, code == OP_READ ? 32'h0 : op_data(i), -1, id);
      if (pending_index >= 0) check_operation(pending_index, pending_id);
      pending_index = i;
      pending_id    = id;
    end
    if (pending_index >= 0) check_operation(pending_index, pending_id);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  int resets_pending;
  int dsp_release_cycle;
  int last_release_cycle;

  initial begin
    resets_pending     = 0;
    dsp_release_cycle  = -1_000_000;
    last_release_cycle = -START_CYCLES;
  end

  // Reads THRESHOLD back to back until it answers OKAY. Before the host has
  // seen the DSP domain leave reset an access gets ERROR; afterwards it must
  // wait for the re-send and complete normally, and so must the next one.
  task automatic read_until_okay(input int first_id, input string after);
    bit        done;
    bit        error;
    bit        answered;
    bit [31:0] rdata;
    int        id;
    int        next_id;
    int        attempts;

    id       = first_id;
    answered = 1'b0;
    u_master.push(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, -1, next_id);
    for (attempts = 1; attempts <= RESEND_LIMIT && !answered; attempts++) begin
      finish_access(id, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, done, error, rdata);
      if (!done) return;

      // The first read may have left before the host saw the DSP reset. A
      // later one is refused when the host takes it up, after one wait state.
      if (error && attempts > 1 && u_master.result_waits[id] != REFUSED_WAITS) begin
        fail($sformatf("THRESHOLD read %0d %s: ERROR after %0d cycles with hready low, expected %0d", attempts, after,
                       u_master.result_waits[id], REFUSED_WAITS));
      end
      answered = !error;
      id       = next_id;
      if (error) u_master.push(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, -1, next_id);
    end
    if (!answered) begin
      fail($sformatf("THRESHOLD still ERROR after %0d reads %s", RESEND_LIMIT, after));
      finish_access(id, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, done, error, rdata);
      return;
    end
    $display("NOTE %0t first OKAY %s on access %0d", $realtime, after, attempts - 1);
    if (rdata !== shadow_threshold) fail($sformatf("THRESHOLD reads %h %s, expected %h", rdata, after, shadow_threshold));
    finish_access(id, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, done, error, rdata);
    if (done && error) fail($sformatf("THRESHOLD ERROR again %s", after));
    if (done && !error && rdata !== shadow_threshold) fail($sformatf("THRESHOLD reads %h %s, expected %h", rdata, after, shadow_threshold));
  endtask

  // rst_dsp_n low from edge start for length cycles. An access is placed so
  // that the first hclk edge after the release samples it.
  task automatic dsp_reset(input int start, input int length);
    longint release_ps;
    longint edge_ps;
    longint offset_ps;
    longint hclk_ps;
    int     id;
    bit     placed;

    wait_cycle(start);
    #(ASSERT_OFFSET_PS / 1000.0);
    rst_dsp_n = 1'b0;
    $display("NOTE %0t rst_dsp_n low after edge %0d for %0d cycles", $realtime, cycle, length);

    // Keep the release clear of hclk edges
    offset_ps  = HCLK_OFFSET_PS;
    hclk_ps    = HCLK_PERIOD_PS;
    release_ps = now_ps() + longint'(length) * period_ps;
    if ((release_ps - offset_ps) % (hclk_ps / 2) < 100) release_ps += 150;
    edge_ps = offset_ps + ((release_ps - offset_ps) / hclk_ps) * hclk_ps;

    // Host operations stop early enough for a DSP register access to end
    wait_until_ps(edge_ps - CLAIM_CYCLES * hclk_ps);
    bus_claims++;
    wait_until_ps(edge_ps - hclk_ps / 2);
    placed = 1'b0;
    if (!hresetn) begin
      $display("NOTE %0t no access after the DSP reset: hresetn is low", $realtime);
    end else if (!u_master.idle()) begin
      fail("bus still busy when the first access after the DSP reset must be placed");
    end else begin
      u_master.push(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, -1, id);
      placed = 1'b1;
      if (now_ps() < edge_ps - hclk_ps) $display("NOTE reset shorter than an hclk cycle, first access one edge late");
    end

    wait_until_ps(release_ps);
    rst_dsp_n = 1'b1;
    dsp_release_cycle  = cycle;
    last_release_cycle = cycle;
    $display("NOTE %0t rst_dsp_n high before cycle %0d", $realtime, cycle);
    if (placed) read_until_okay(id, "after the DSP reset");
    bus_claims--;
    resets_pending--;
  endtask

  // hresetn low from edge start for length hclk cycles, released on an hclk
  // edge, or across a single hclk edge with length 0. The address phase of
  // the first access begins at the release edge, or one hclk cycle later
  // with second_cycle set. It reads THRESHOLD, or LATENCY with latency_first.
  task automatic host_reset(input int start, input int length, input bit second_cycle, input bit latency_first);
    int        id;
    int        issue_cycle;
    bit        dsp_low_at_issue;
    bit        done;
    bit        error;
    bit [31:0] rdata;
    bit [11:0] first_address;

    first_address = latency_first ? ADDRESS_LATENCY : ADDRESS_THRESHOLD;
    wait_cycle(start);
    #(ASSERT_OFFSET_PS / 1000.0);

    // A reset across one edge falls half a cycle before it, clear of the edge
    if (length == 0) @(negedge hclk);
    hresetn = 1'b0;
    bus_claims++;
    host_reset_copy();
    $display("NOTE %0t hresetn low after edge %0d for %0d hclk cycles", $realtime, cycle, length);

    if (length > 0) begin
      repeat (length) @(posedge hclk);
      #(HCLK_PERIOD_PS / 2000.0);
    end
    if (!u_master.idle()) fail("bus not idle at the end of the host reset");
    if (!second_cycle) u_master.push(1'b1, TRANS_NONSEQ, 1'b0, first_address, 3'd2, 32'h0, -1, id);
    @(posedge hclk);
    #(RELEASE_DELAY_PS / 1000.0);
    hresetn = 1'b1;
    last_release_cycle = cycle;
    issue_cycle        = cycle;
    dsp_low_at_issue   = !rst_dsp_n;
    $display("NOTE %0t hresetn high, first access in hclk cycle %0d after the release", $realtime, second_cycle ? 2 : 1);

    // Pushed after the release edge, so the master drives it from the next edge
    if (second_cycle) u_master.push(1'b1, TRANS_NONSEQ, 1'b0, first_address, 3'd2, 32'h0, -1, id);

    // A host register answers whatever the DSP domain does
    if (latency_first) begin
      finish_access(id, 1'b0, ADDRESS_LATENCY, 3'd2, 32'h0, done, error, rdata, !second_cycle);
      if (done && error) fail("first access after hresetn: LATENCY read got ERROR");
      if (done) $display("NOTE first access after hresetn read LATENCY after %0d cycles with hready low",
                         u_master.result_waits[id]);
      if (done && rst_dsp_n) begin
        u_master.push(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, -1, id);
        read_until_okay(id, "after the host reset");
      end
    end else begin
      finish_access(id, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, done, error, rdata, !second_cycle);
    end
    if (done && !latency_first) begin
      // DSP domain settled on one side of its reset during the whole access
      if (!error && dsp_low_at_issue && !rst_dsp_n && dsp_release_cycle < issue_cycle) begin
        fail("first access after hresetn got OKAY while the DSP domain was in reset");
      end
      if (error && rst_dsp_n && dsp_release_cycle < issue_cycle - 64) begin
        fail("first access after hresetn got ERROR with the DSP domain out of reset");
      end
      if (!error && rdata !== THRESHOLD_RESET) fail($sformatf("first access after hresetn read THRESHOLD %h", rdata));
      if (error && rst_dsp_n) begin
        u_master.push(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, -1, id);
        read_until_okay(id, "after the host reset");
      end
      if (!error && !rst_dsp_n) $display("NOTE first access after hresetn answered OKAY while rst_dsp_n is low");
    end
    bus_claims--;
    resets_pending--;
  endtask

  // Op 08: hresetn falls in the first data-phase cycle of a write, and the
  // master drives other data from the fall on. The DSP domain takes the
  // whole write or nothing, so a tap holds the written value or the one
  // read before, and the stream checks the control set of every block.
  task automatic cut_write(input int index);
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] earlier;
    bit [31:0] readback;
    bit [31:0] rdata;
    bit        pulse;
    bit        done;
    bit        error;
    int        id;

    address = op_address(index);
    data    = op_data(index);
    pulse   = address >= ADDRESS_PULSE;
    if (pulse) begin
      access(1'b0, address, 3'd2, 32'h0, done, error, earlier);
      if (!done || error) fail($sformatf("operation %0d: read %h before the cut write got ERROR", index, address));
    end

    // Address phase from the next edge, fall in the first data-phase cycle
    @(posedge hclk);
    #0.01;
    u_master.reset_wdata = op_inverted(index) ? ~data : 32'h0;
    u_master.push(1'b1, TRANS_NONSEQ, 1'b1, address, 3'd2, data, -1, id);
    repeat (2) @(posedge hclk);
    #(CUT_FALL_PS / 1000.0);
    if (u_master.data_id != id) fail($sformatf("operation %0d: write %h not in its data phase at the fall", index, address));
    hresetn = 1'b0;
    host_reset_copy();
    $display("NOTE %0t hresetn low in the data phase of write %h = %h, ahb_hwdata %h from the fall", $realtime,
             address, data, u_master.reset_wdata);

    // Release on an hclk edge
    repeat (CUT_HOLD) @(posedge hclk);
    #(HCLK_PERIOD_PS / 2000.0);
    @(posedge hclk);
    #(RELEASE_DELAY_PS / 1000.0);
    hresetn = 1'b1;
    u_master.reset_wdata = '0;
    last_release_cycle   = cycle;
    finish_access(id, 1'b1, address, 3'd2, data, done, error, rdata);

    u_master.push(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, -1, id);
    read_until_okay(id, "after the cut write");

    // Tap readback
    if (pulse) begin
      access(1'b0, address, 3'd2, 32'h0, done, error, readback);
      if (!done || error) begin
        fail($sformatf("operation %0d: read %h after the cut write got ERROR", index, address));
      end else if (readback == {4'b0, data[27:0]}) begin
        $display("NOTE PULSE %h took the cut write", address);
      end else if (readback == earlier) begin
        $display("NOTE PULSE %h kept %h through the cut write", address, earlier);
      end else begin
        fail($sformatf("PULSE %h reads %h after the cut write, expected %h (written) or %h (before)", address, readback,
                       {4'b0, data[27:0]}, earlier));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed AHB-Lite traffic
  // ---------------------------------------------------------------------------
  // Transfers pushed together go back to back; batch_run checks them in order.
  localparam int BATCH_MAX = 32;

  int        batch_size;
  int        batch_id            [BATCH_MAX];
  bit        batch_write         [BATCH_MAX];
  bit [11:0] batch_address       [BATCH_MAX];
  bit [2:0]  batch_size_code     [BATCH_MAX];
  bit [31:0] batch_wdata         [BATCH_MAX];
  int        batch_expect        [BATCH_MAX];   // 0 OKAY, 1 ERROR, 2 either
  bit        batch_check_data    [BATCH_MAX];
  bit [31:0] batch_expected_data [BATCH_MAX];

  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;

  initial batch_size = 0;

  task automatic batch_add(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] wdata,
                           input int expect_response, input bit check_data, input bit [31:0] expected_data);
    int id;

    u_master.push(1'b1, TRANS_NONSEQ, write, address, size, wdata, -1, id);
    batch_id[batch_size]            = id;
    batch_write[batch_size]         = write;
    batch_address[batch_size]       = address;
    batch_size_code[batch_size]     = size;
    batch_wdata[batch_size]         = wdata;
    batch_expect[batch_size]        = expect_response;
    batch_check_data[batch_size]    = check_data;
    batch_expected_data[batch_size] = expected_data;
    batch_size++;
  endtask

  task automatic batch_run(input string label);
    bit        done;
    bit        error;
    bit [31:0] rdata;

    for (int i = 0; i < batch_size; i++) begin
      finish_access(batch_id[i], batch_write[i], batch_address[i], batch_size_code[i], batch_wdata[i], done, error, rdata);
      if (!done) continue;
      if (batch_expect[i] == EXPECT_OKAY && error) begin
        fail($sformatf("%s: %s %h size %0d got ERROR", label, batch_write[i] ? "write" : "read", batch_address[i], batch_size_code[i]));
      end
      if (batch_expect[i] == EXPECT_ERROR && !error) begin
        fail($sformatf("%s: %s %h size %0d got OKAY, expected ERROR", label, batch_write[i] ? "write" : "read",
                       batch_address[i], batch_size_code[i]));
      end
      if (!error && batch_check_data[i] && rdata !== batch_expected_data[i]) begin
        fail($sformatf("%s: read %h = %h, expected %h", label, batch_address[i], rdata, batch_expected_data[i]));
      end
    end
    batch_size = 0;
  endtask

  // Counter reads must lie between the blocks seen leaving before the request
  // and those seen by its response, and never fall.
  bit [31:0] blocks_read;
  int        counter_pairs;

  initial begin
    blocks_read   = 0;
    counter_pairs = 0;
  end

  task automatic counter_reads();
    int        id_blocks;
    int        id_peaks;
    int        blocks_before;
    int        peaks_before;
    bit        done;
    bit        error;
    bit [31:0] blocks;
    bit [31:0] peaks;

    blocks_before = u_check.blocks_left;
    peaks_before  = u_check.peaks_left;
    u_master.push(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_BLOCK_COUNT, 3'd2, 32'h0, -1, id_blocks);
    u_master.push(1'b1, TRANS_NONSEQ, 1'b0, ADDRESS_PEAK_COUNT, 3'd2, 32'h0, -1, id_peaks);
    finish_access(id_blocks, 1'b0, ADDRESS_BLOCK_COUNT, 3'd2, 32'h0, done, error, blocks);
    if (done && error) fail("BLOCK_COUNT read got ERROR");
    if (done && !error && (blocks < blocks_before || blocks > u_check.blocks_left || blocks < blocks_read)) begin
      fail($sformatf("BLOCK_COUNT %0d outside %0d..%0d or below the last read %0d", blocks, blocks_before,
                     u_check.blocks_left, blocks_read));
    end
    finish_access(id_peaks, 1'b0, ADDRESS_PEAK_COUNT, 3'd2, 32'h0, done, error, peaks);
    if (done && error) fail("PEAK_COUNT read got ERROR");
    if (done && !error && (peaks < peaks_before || peaks > u_check.peaks_left)) begin
      fail($sformatf("PEAK_COUNT %0d outside %0d..%0d", peaks, peaks_before, u_check.peaks_left));
    end
    blocks_read = blocks;
    counter_pairs++;
    repeat (7) @(posedge hclk);
  endtask

  task automatic directed_traffic();
    bit        done;
    bit        error;
    bit [31:0] rdata;
    bit [31:0] pulse;
    bit [31:0] status;
    int        id;
    int        pulse_expect;

    $display("NOTE %0t directed AHB-Lite traffic", $realtime);

    // Host register, no wait state
    batch_add(1'b0, ADDRESS_LATENCY, 3'd2, 32'h0, EXPECT_OKAY, 1'b1, LATENCY);
    batch_run("LATENCY");

    // Back to back, mixed host and DSP registers
    batch_add(1'b0, ADDRESS_LATENCY,   3'd2, 32'h0,            EXPECT_OKAY, 1'b1, LATENCY);
    batch_add(1'b0, ADDRESS_CTRL,      3'd2, 32'h0,            EXPECT_OKAY, 1'b1, shadow_ctrl);
    batch_add(1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0,            EXPECT_OKAY, 1'b1, shadow_threshold);
    batch_add(1'b0, ADDRESS_LATENCY,   3'd2, 32'h0,            EXPECT_OKAY, 1'b1, LATENCY);
    batch_add(1'b1, ADDRESS_THRESHOLD, 3'd2, shadow_threshold, EXPECT_OKAY, 1'b0, 32'h0);
    batch_add(1'b1, ADDRESS_CTRL,      3'd2, shadow_ctrl,      EXPECT_OKAY, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_CTRL,      3'd2, 32'h0,            EXPECT_OKAY, 1'b1, shadow_ctrl);
    batch_add(1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0,            EXPECT_OKAY, 1'b1, shadow_threshold);
    batch_run("back to back");

    // Unnamed bits read as zero and are ignored on write
    u_master.burst = 3'b001;
    u_master.prot  = 4'b1110;
    batch_add(1'b1, ADDRESS_CTRL,      3'd2, shadow_ctrl | 32'hFFFF_FFFE,      EXPECT_OKAY, 1'b0, 32'h0);
    batch_add(1'b1, ADDRESS_THRESHOLD, 3'd2, shadow_threshold | 32'hA5A5_0000, EXPECT_OKAY, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_CTRL,      3'd2, 32'h0,                            EXPECT_OKAY, 1'b1, shadow_ctrl);
    batch_add(1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0,                            EXPECT_OKAY, 1'b1, shadow_threshold);
    batch_run("unnamed bits");
    u_master.burst = 3'b000;
    u_master.prot  = 4'b0011;

    // IDLE, BUSY and unselected transfers change nothing and get a zero-wait OKAY
    begin
      int idle_id;
      int busy_id;
      int other_id;
      bit timed_out;
      bit aborted;
      int waits;

      u_master.push(1'b1, TRANS_IDLE, 1'b1, ADDRESS_CTRL, 3'd2, ~shadow_ctrl, -1, idle_id);
      u_master.push(1'b1, TRANS_BUSY, 1'b1, ADDRESS_THRESHOLD, 3'd2, ~shadow_threshold, -1, busy_id);
      u_master.push(1'b0, TRANS_NONSEQ, 1'b1, ADDRESS_CTRL, 3'd2, ~shadow_ctrl, 3, other_id);
      batch_add(1'b0, ADDRESS_CTRL,      3'd2, 32'h0, EXPECT_OKAY, 1'b1, shadow_ctrl);
      batch_add(1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, EXPECT_OKAY, 1'b1, shadow_threshold);
      u_master.collect(idle_id, TRANSFER_LIMIT, timed_out, aborted, error, rdata, waits);
      if (error || waits != 0) fail($sformatf("IDLE transfer: ERROR %b after %0d wait states", error, waits));
      u_master.collect(busy_id, TRANSFER_LIMIT, timed_out, aborted, error, rdata, waits);
      if (error || waits != 0) fail($sformatf("BUSY transfer: ERROR %b after %0d wait states", error, waits));
      u_master.collect(other_id, TRANSFER_LIMIT, timed_out, aborted, error, rdata, waits);
      if (error) fail("ahb_hresp high in another slave's data phase");
      batch_run("IDLE, BUSY and unselected");
    end

    // Transfer sizes other than a word
    batch_add(1'b1, ADDRESS_CTRL,      3'd0, ~shadow_ctrl,      EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b1, ADDRESS_THRESHOLD, 3'd1, ~shadow_threshold, EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_THRESHOLD, 3'd0, 32'h0,             EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_LATENCY,   3'd1, 32'h0,             EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_CTRL,      3'd3, 32'h0,             EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b1, ADDRESS_PULSE,     3'd1, 32'h0,             EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_CTRL,      3'd2, 32'h0,             EXPECT_OKAY,  1'b1, shadow_ctrl);
    batch_add(1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0,             EXPECT_OKAY,  1'b1, shadow_threshold);
    batch_run("HSIZE");

    // Unaligned and unmapped addresses
    batch_add(1'b0, 12'h002, 3'd2, 32'h0,        EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b1, 12'h005, 3'd2, ~shadow_threshold, EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, 12'h019, 3'd2, 32'h0,        EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, 12'h103, 3'd2, 32'h0,        EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, 12'h01C, 3'd2, 32'h0,        EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, 12'h020, 3'd2, 32'h0,        EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b1, 12'h0FC, 3'd2, 32'h1,        EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, 12'h200, 3'd2, 32'h0,        EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b1, 12'h800, 3'd2, 32'h1,        EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, 12'hFFC, 3'd2, 32'h0,        EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_LATENCY,   3'd2, 32'h0, EXPECT_OKAY, 1'b1, LATENCY);
    batch_add(1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, EXPECT_OKAY, 1'b1, shadow_threshold);
    batch_run("addresses");

    // Access rules
    batch_add(1'b0, ADDRESS_STATUS_CLEAR, 3'd2, 32'h0,  EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b1, ADDRESS_STATUS,       3'd2, 32'h7,  EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b1, ADDRESS_BLOCK_COUNT,  3'd2, 32'h0,  EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b1, ADDRESS_PEAK_COUNT,   3'd2, 32'h0,  EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b1, ADDRESS_LATENCY,      3'd2, 32'h5,  EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_LATENCY,      3'd2, 32'h0,  EXPECT_OKAY,  1'b1, LATENCY);
    batch_add(1'b1, ADDRESS_STATUS_CLEAR, 3'd2, 32'h0,  EXPECT_OKAY,  1'b0, 32'h0);
    batch_run("access rules");

    // STATUS names three bits
    access(1'b0, ADDRESS_STATUS, 3'd2, 32'h0, done, error, rdata);
    if (done && rdata[31:3] != 0) fail($sformatf("STATUS reads %h, unnamed bits set", rdata));
    if (done && shadow_ctrl[0] && enable_since >= 0 && cycle > enable_since + 200 && rdata[0]) begin
      fail("STATUS.IDLE set while cancellation is enabled");
    end

    // A pulse write of the value it holds: ERROR unless the datapath is idle
    access(1'b0, ADDRESS_PULSE + 12'h01C, 3'd2, 32'h0, done, error, pulse);
    if (done && error) fail("PULSE[7] read got ERROR");
    if (done && pulse[31:28] != 0) fail($sformatf("PULSE[7] reads %h, unnamed bits set", pulse));
    access(1'b0, ADDRESS_STATUS, 3'd2, 32'h0, done, error, status);
    if (shadow_ctrl[0]) pulse_expect = EXPECT_ERROR;
    else if (status[0]) pulse_expect = EXPECT_OKAY;
    else pulse_expect = EXPECT_EITHER;
    batch_add(1'b1, ADDRESS_PULSE + 12'h01C, 3'd2, pulse | 32'hF000_0000, pulse_expect, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_PULSE + 12'h01C, 3'd2, 32'h0, EXPECT_OKAY, 1'b1, pulse);
    batch_run("PULSE[7]");

    // ERROR back to back with the next transfer
    batch_add(1'b0, 12'h300,           3'd2, 32'h0, EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_LATENCY,   3'd2, 32'h0, EXPECT_OKAY,  1'b1, LATENCY);
    batch_add(1'b1, ADDRESS_STATUS,    3'd2, 32'h0, EXPECT_ERROR, 1'b0, 32'h0);
    batch_add(1'b0, ADDRESS_THRESHOLD, 3'd2, 32'h0, EXPECT_OKAY,  1'b1, shadow_threshold);
    batch_run("ERROR then next");

    repeat (3) counter_reads();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int stream_end;
    int limit;

    rst_dsp_n      = 1'b0;
    hresetn        = 1'b0;
    monitor_enable = 1'b0;
    stream_enable  = 1'b0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    load_case();
    load_info();
    if (errors > 0) finish_run();

    stream_end = u_source.last_cycle();
    if (test == "workload" && !u_source.full_rate()) fail("workload stimulus has idle cycles between its words");

    // Watchdog
    limit = (stream_end > last_op_cycle ? stream_end : last_op_cycle) + 6 * LATENCY + 20000;
    fork
      begin
        wait_cycle(limit);
        fail($sformatf("watchdog: run not finished by cycle %0d", limit));
        finish_run();
      end
    join_none

    // Both resets from the start, hresetn released on an hclk edge
    repeat (RESET_CYCLES) @(posedge clk_dsp);
    @(posedge hclk);
    #(RELEASE_DELAY_PS / 1000.0);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    monitor_enable = 1'b1;
    @(posedge clk_dsp);
    #(ASSERT_OFFSET_PS / 1000.0);
    rst_dsp_n = 1'b1;
    cycle     = -START_CYCLES - 1;
    stream_enable = 1'b1;

    // Resets and holds at their own cycles
    for (int i = 0; i < ops; i++) begin
      automatic int start         = op_cycle(i);
      automatic int length        = int'(op_data(i));
      automatic bit second_cycle  = op_address(i) == 1;
      automatic bit latency_first = op_address(i) == 2;

      if (op_code(i) == OP_DSP_RESET) begin
        resets_pending++;
        fork dsp_reset(start, length); join_none
      end
      if (op_code(i) == OP_HOST_RESET) begin
        if (op_address(i) > 2) fail($sformatf("operation %0d: host reset with unknown first access %0d", i, op_address(i)));
        resets_pending++;
        fork host_reset(start, length, second_cycle, latency_first); join_none
      end
    end

    // Counter reads in the gaps, where no reset clears the counters
    background_reads = test == "ahb" || test == "workload";

    wait_cycle(0);
    run_operations();
    while (background_reads && cycle < stream_end + LATENCY) counter_reads();
    if (test == "ahb") directed_traffic();

    while (resets_pending > 0) @(posedge hclk);
    wait_cycle(stream_end + LATENCY + 100);
    u_check.finish_checks();

    if (u_check.latency >= 0) $display("FIGURE latency_cycles %0d", u_check.latency);
    if (test == "workload" && u_check.beats > 0) begin
      $display("FIGURE samples_per_cycle %0.3f",
               real'(2 * u_check.beats) / real'(u_check.last_beat - u_check.first_beat + 1));
    end
    $display("NOTE host operations started at most %0d cycles after their cycles", latest_start);
    $display("NOTE %0d PULSE reads waited for the product pair, the longest %0d hclk cycles", pair_waits, longest_pair_wait);
    report_waits();
    if (test == "workload" && pair_waits < PAIR_READS_MIN) fail($sformatf("only %0d PULSE reads met the busy product pair", pair_waits));
    $display("test=%s: %0d beats, %0d words and %0d peak counts checked, %0d counter read pairs, %0d AHB wait cycles, %0d error responses",
             test, u_check.beats, u_check.checked_words, u_check.checked_peaks, counter_pairs, u_monitor.wait_cycles,
             u_monitor.error_responses);
    finish_run();
  end

endmodule
