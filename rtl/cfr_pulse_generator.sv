// ----------------------------------------------------------------------------
// cfr_pulse_generator.sv : one claimed pulse, one tap per cycle
// ----------------------------------------------------------------------------
module cfr_pulse_generator (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               test_enable,
  input  logic               reset_n,
  input  logic               active,

  // Claim and excess
  input  logic               claim,
  input  logic               claim_left,
  input  logic               claim_right,
  input  logic               claim_second,
  input  logic [4:0]         claim_offset,
  input  logic [31:0]        excess,
  output logic               free,

  // Pulse store writes
  input  logic               pulse_write,
  input  logic [5:0]         pulse_address,
  input  logic [27:0]        pulse_data,

  // Edge record of the claim
  output logic               record_write,
  output logic               record_left,
  output logic               record_right,
  output logic               record_second,
  output logic [4:0]         record_offset,

  // Product of the excess and the current tap
  output logic signed [18:0] product_i,
  output logic signed [18:0] product_q
);

  // ==========================================================================
  // Claim timing
  // ==========================================================================
  // A claim in cycle C enters the scale unit in the same cycle, so its excess
  // is ready in cycle C + 20. Tap 0 is read in cycle C + 18 so that tap and
  // excess meet in cycle C + 21, and a claim 64 cycles later starts exactly
  // after the last tap. The excess therefore needs no second register.
  //
  // The busy count reaches zero in the cycle in which the sample 64 after the
  // peak qualifies. It starts one cycle after the claim decision, which is
  // harmless because the sample right after a peak can never be one.
  localparam int SCALE_LATENCY = cfr_pkg::SCALE_LATENCY;
  localparam int WAIT_CYCLES   = SCALE_LATENCY - 4;
  localparam int TAPS          = 64;
  localparam int BUSY_CYCLES   = TAPS - 2;

  logic [5:0] busy_count;
  logic       waiting;
  logic [4:0] wait_count;
  logic       tap_active;
  logic [5:0] tap_index;
  logic       read_valid;
  logic       read_first;

  assign free = busy_count == 6'd0;

  always_ff @(posedge clk) begin
    if (!reset_n || !active) begin
      busy_count <= '0;
      waiting    <= 1'b0;
      wait_count <= '0;
    end else if (claim) begin
      busy_count <= 6'(BUSY_CYCLES);
      waiting    <= 1'b1;
      wait_count <= 5'(WAIT_CYCLES);
    end else begin
      if (busy_count != 6'd0)
        busy_count <= busy_count - 6'd1;
      if (waiting && wait_count == 5'd0)
        waiting <= 1'b0;
      if (wait_count != 5'd0)
        wait_count <= wait_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !active) begin
      tap_active <= 1'b0;
      tap_index  <= '0;
    end else if (waiting && wait_count == 5'd0) begin
      tap_active <= 1'b1;
      tap_index  <= '0;
    end else if (tap_active) begin
      tap_active <= tap_index != 6'(TAPS - 1);
      tap_index  <= tap_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !active) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= tap_active;
      read_first <= tap_active && tap_index == 6'd0;
    end
  end

  // ==========================================================================
  // Pulse store
  // ==========================================================================
  // Pulse writes only arrive while the datapath is idle, so they never meet
  // a tap read.
  logic [27:0] tap_read;

  cfr_sram_64x28 u_pulse_store (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (pulse_write || tap_active),
    .write_enable (pulse_write),
    .address      (pulse_write ? pulse_address : tap_index),
    .write_data   (pulse_data),
    .read_data    (tap_read)
  );

  // ==========================================================================
  // Complex product
  // ==========================================================================
  // Three real products give the complex one exactly:
  // cI*hI - cQ*hQ = hI*(cI + cQ) - cQ*(hI + hQ) and
  // cI*hQ + cQ*hI = hI*(cI + cQ) + cI*(hQ - hI).
  // The product is forced to zero between pulses, so that a tap register
  // that has never been loaded cannot reach the pulse sum.
  logic               tap_valid;
  logic               tap_first;
  logic               operand_valid;
  logic               product_valid;
  logic [27:0]        tap;

  always_ff @(posedge clk) begin
    if (!reset_n || !active) begin
      tap_valid     <= 1'b0;
      tap_first     <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      tap_valid     <= read_valid;
      tap_first     <= read_first;
      operand_valid <= tap_valid;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge datapath_clk)
    tap <= tap_read;

  // Operands
  logic signed [13:0] tap_i;
  logic signed [13:0] tap_q;
  logic signed [13:0] tap_real;
  logic signed [14:0] tap_sum;
  logic signed [14:0] tap_difference;
  logic signed [15:0] excess_i;
  logic signed [15:0] excess_q;
  logic signed [16:0] excess_sum;

  assign tap_i = tap[13:0];
  assign tap_q = tap[27:14];

  always_ff @(posedge datapath_clk) begin
    tap_real       <= tap_i;
    tap_sum        <= 15'(tap_i) + 15'(tap_q);
    tap_difference <= 15'(tap_q) - 15'(tap_i);
    if (tap_first) begin
      excess_i   <= excess[15:0];
      excess_q   <= excess[31:16];
      excess_sum <= 17'(signed'(excess[15:0])) + 17'(signed'(excess[31:16]));
    end
  end

  // Products
  logic signed [30:0] common;
  logic signed [30:0] real_part;
  logic signed [30:0] imaginary_part;
  logic signed [31:0] sum_real;
  logic signed [31:0] sum_imaginary;

  always_ff @(posedge datapath_clk) begin
    common         <= tap_real * excess_sum;
    real_part      <= excess_q * tap_sum;
    imaginary_part <= excess_i * tap_difference;
  end

  assign sum_real      = 32'(common) - 32'(real_part);
  assign sum_imaginary = 32'(common) + 32'(imaginary_part);

  always_ff @(posedge datapath_clk) begin
    if (product_valid) begin
      product_i <= sum_real[30:12];
      product_q <= sum_imaginary[30:12];
    end else begin
      product_i <= '0;
      product_q <= '0;
    end
  end

  // ==========================================================================
  // Edge record
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (claim) begin
      record_left   <= claim_left;
      record_right  <= claim_right;
      record_second <= claim_second;
      record_offset <= claim_offset;
    end
  end

  assign record_write = tap_first;

endmodule
