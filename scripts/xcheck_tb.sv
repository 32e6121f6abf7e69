// ----------------------------------------------------------------------------
// xcheck_tb.sv : four-state reset check of cfr_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module cfr_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int CLK_DSP_PERIOD_PS = 941;
  localparam int HCLK_PERIOD_PS    = 2000;
  localparam int HCLK_OFFSET_PS    = 370;
  localparam int RESET_CYCLES      = 40;        // clk_dsp cycles with both resets low
  localparam int HOLD_CYCLES       = 16;        // shortest power-up reset of the DSP domain
  localparam int RELEASE_DELAY_PS  = 50;        // hresetn rises this long after its hclk edge
  localparam int DSP_RELEASE_PS    = 300;       // rst_dsp_n rises this long after a clk_dsp edge
  localparam int IDLE_CYCLES       = 2000;      // clk_dsp cycles after the release, over twice the latency

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk_dsp;
  logic hclk;

  initial begin
    clk_dsp = 1'b0;
    forever begin
      #((CLK_DSP_PERIOD_PS - CLK_DSP_PERIOD_PS / 2) / 1000.0);
      clk_dsp = 1'b1;
      #((CLK_DSP_PERIOD_PS / 2) / 1000.0);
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

  // ---------------------------------------------------------------------------
  // Design with idle inputs
  // ---------------------------------------------------------------------------
  logic        rst_dsp_n;
  logic        hresetn;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  peak_count;
  logic        peak_valid;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [47:0] scan_out;

  cfr_top dut (
    .s_axis_tdata  (64'h0),
    .s_axis_tvalid (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .peak_count    (peak_count),
    .peak_valid    (peak_valid),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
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
  // Control outputs
  // ---------------------------------------------------------------------------
  // Index order of the tables below
  localparam int PORTS = 5;
  localparam int TVALID = 0, TLAST = 1, PVALID = 2, HREADYOUT = 3, HRESP = 4;

  localparam bit [PORTS-1:0] IDLE_VALUE = 5'b01000;

  function automatic string port_name(input int index);
    case (index)
      TVALID:    return "m_axis_tvalid";
      TLAST:     return "m_axis_tlast";
      PVALID:    return "peak_valid";
      HREADYOUT: return "ahb_hreadyout";
      default:   return "ahb_hresp";
    endcase
  endfunction

  bit      checking;
  bit      dsp_released;
  bit      host_released;
  int      samples        [PORTS][2];
  int      unknown_cycles [PORTS][2];
  int      wrong_cycles   [PORTS][2];
  realtime first_unknown  [PORTS];
  logic    last_value     [PORTS];

  // Data outputs, which may be unknown while nothing is carried
  int data_unknown_cycles [3];
  int data_unknown_loaded [3];

  initial begin
    checking      = 1'b0;
    dsp_released  = 1'b0;
    host_released = 1'b0;
    foreach (samples[i, phase]) begin
      samples[i][phase]        = 0;
      unknown_cycles[i][phase] = 0;
      wrong_cycles[i][phase]   = 0;
    end
    foreach (first_unknown[i]) first_unknown[i] = -1.0;
    foreach (data_unknown_cycles[i]) begin
      data_unknown_cycles[i] = 0;
      data_unknown_loaded[i] = 0;
    end
  end

  task automatic sample(input int index, input logic value, input bit released);
    last_value[index] = value;
    samples[index][released]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_cycles[index][released]++;
      if (first_unknown[index] < 0.0) first_unknown[index] = $realtime;
    end else if (value !== IDLE_VALUE[index]) begin
      wrong_cycles[index][released]++;
    end
  endtask

  // Outputs are sampled mid-cycle, away from their clock edge
  always @(negedge clk_dsp) begin
    if (checking) begin
      sample(TVALID, m_axis_tvalid, dsp_released);
      sample(TLAST,  m_axis_tlast,  dsp_released);
      sample(PVALID, peak_valid,    dsp_released);
      if ($isunknown(m_axis_tdata)) data_unknown_cycles[0]++;
      if ($isunknown(m_axis_tdata) && m_axis_tvalid === 1'b1) data_unknown_loaded[0]++;
      if ($isunknown(peak_count)) data_unknown_cycles[1]++;
      if ($isunknown(peak_count) && peak_valid === 1'b1) data_unknown_loaded[1]++;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample(HREADYOUT, ahb_hreadyout, host_released);
      sample(HRESP,     ahb_hresp,     host_released);
      if ($isunknown(ahb_hrdata)) data_unknown_cycles[2]++;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence and verdict
  // ---------------------------------------------------------------------------
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;

    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    end
    return count;
  endfunction

  initial begin
    int    failures;
    string first;
    bit    power_up_unknown;

    rst_dsp_n = 1'b0;
    hresetn   = 1'b0;

    // The output stage has no asynchronous reset, so before the first clk_dsp
    // edge it must read unknown. A known value here means that the simulation
    // does not start at X and the check would prove nothing.
    #0.1;
    power_up_unknown = $isunknown({m_axis_tvalid, m_axis_tlast, peak_valid, peak_count, m_axis_tdata});
    $display("power-up %s: m_axis_tvalid %b, m_axis_tlast %b, peak_valid %b before the first clk_dsp edge",
             power_up_unknown ? "unknown" : "known", m_axis_tvalid, m_axis_tlast, peak_valid);

    // Both resets low with the clocks running
    repeat (HOLD_CYCLES) @(posedge clk_dsp);
    checking = 1'b1;
    repeat (RESET_CYCLES - HOLD_CYCLES) @(posedge clk_dsp);

    // hresetn released on an hclk edge, then rst_dsp_n
    @(posedge hclk);
    #(RELEASE_DELAY_PS / 1000.0);
    hresetn = 1'b1;
    host_released = 1'b1;
    @(posedge clk_dsp);
    #(DSP_RELEASE_PS / 1000.0);
    rst_dsp_n = 1'b1;
    dsp_released = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk_dsp);
    @(negedge clk_dsp);
    @(negedge hclk);

    // Control outputs
    failures = 0;
    $display("%-14s %13s %7s %11s %13s %7s %11s %10s %5s", "port", "reset_samples", "reset_x", "reset_wrong",
             "after_samples", "after_x", "after_wrong", "first_x_ns", "final");
    for (int i = 0; i < PORTS; i++) begin
      if (first_unknown[i] < 0.0) first = "-";
      else first = $sformatf("%0.3f", first_unknown[i]);
      $display("%-14s %13d %7d %11d %13d %7d %11d %10s %5b", port_name(i), samples[i][0], unknown_cycles[i][0],
               wrong_cycles[i][0], samples[i][1], unknown_cycles[i][1], wrong_cycles[i][1], first, last_value[i]);
      if (samples[i][1] == 0) failures++;
      failures += unknown_cycles[i][0] + unknown_cycles[i][1] + wrong_cycles[i][0] + wrong_cycles[i][1];
    end
    failures += data_unknown_loaded[0] + data_unknown_loaded[1];
    if (!power_up_unknown) failures++;

    // Data may be unknown while its valid is low, and scan_out carries no function
    $display("data m_axis_tdata: unknown in %0d sampled cycles (%0d with tvalid high), %0d of 64 bits unknown at the end",
             data_unknown_cycles[0], data_unknown_loaded[0], unknown_bits(m_axis_tdata, 64));
    $display("data peak_count: unknown in %0d sampled cycles (%0d with peak_valid high), %0d of 8 bits unknown at the end",
             data_unknown_cycles[1], data_unknown_loaded[1], unknown_bits({56'h0, peak_count}, 8));
    $display("data ahb_hrdata: unknown in %0d sampled cycles, %0d of 32 bits unknown at the end",
             data_unknown_cycles[2], unknown_bits({32'h0, ahb_hrdata}, 32));
    $display("scan scan_out: %0d of 48 bits unknown at the end", unknown_bits({16'h0, scan_out}, 48));

    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d failed samples", failures);
    $finish;
  end

endmodule
