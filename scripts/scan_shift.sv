// ----------------------------------------------------------------------------
// scan_shift.sv : scan shift harness for a stitched netlist
// ----------------------------------------------------------------------------

// Every clock gate of the kit is a latch on the low clock phase, given in the
// Liberty by a statetable that read_liberty leaves out. The script wraps this
// model once for each gate cell.
module scan_shift_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule

// Each chain gets an alternating stretch, a walking one in zeros and a
// walking zero in ones, each as long as the longest chain and offset by the
// chain index. Once a chain is full, scan_out after t shifts must equal the
// bit that went in L shifts earlier, inverted when L is odd, because every
// SDFH stage drives the next from QN.
module scan_shift #(
  parameter int CHAINS = 4
);

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef CFR_TOP
  cfr_top dut (
    .clk_dsp   (clock),
    .rst_dsp_n (1'b1),
    .hclk      (clock),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  cfr_engine dut (
    .clk_dsp    (clock),
    .rst_sync_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int length [CHAINS];
  int longest;
  int stretch;
  int errors [CHAINS];
  int first_error [CHAINS];
  string lengths;
  int file;
  int count;

  function automatic logic pattern(int chain, int t);
    if (t < stretch)
      return logic'((t + chain) % 2);
    if (t < 2 * stretch)
      return t == stretch + chain;
    return t != 2 * stretch + chain;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths))
      $fatal(1, "scan_shift: no +lengths file");
    file = $fopen(lengths, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot open %s", lengths);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      // The read stands alone, because in one condition with the $fscanf a
      // loop that Verilator 5.046 does not unroll tests the old length[c]
      count = $fscanf(file, "%d", length[c]);
      if (count != 1 || length[c] < 1)
        $fatal(1, "scan_shift: no length for chain %0d", c);
      longest = length[c] > longest ? length[c] : longest;
      errors[c] = 0;
      first_error[c] = -1;
    end
    stretch = longest + CHAINS + 16;

    for (int t = 0; t < 3 * stretch + longest; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = t < 3 * stretch ? pattern(c, t) : 1'b0;
      end
      #5;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && t - length[c] < 3 * stretch
            && scan_out[c] !== (pattern(c, t - length[c]) ^ logic'(length[c] % 2))) begin
          errors[c]++;
          if (first_error[c] < 0)
            first_error[c] = t;
        end
      end
      clock = 1'b1;
      #5;
      clock = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0)
        $display("scan_shift: chain %0d length %0d PASS %0d bits compared", c, length[c], 3 * stretch);
      else
        $display("scan_shift: chain %0d length %0d FAIL %0d bits differ, first after %0d shifts",
                 c, length[c], errors[c], first_error[c]);
    end
    $finish;
  end

endmodule
