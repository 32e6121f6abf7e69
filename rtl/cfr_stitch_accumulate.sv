// ----------------------------------------------------------------------------
// cfr_stitch_accumulate.sv : sum of one position's record products
// ----------------------------------------------------------------------------
module cfr_stitch_accumulate (
  input  logic        clk_dsp,
  input  logic        enable,
  input  logic        first,
  input  logic [37:0] product,
  output logic [33:0] clipped
);

  // Up to four products of 19 bits sum to 21 bits. The total is clipped to
  // 17 bits, which leaves every corrected sample unchanged.
  localparam logic signed [20:0] HIGH = 21'sd65535;
  localparam logic signed [20:0] LOW  = -21'sd65536;

  logic [20:0] total [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [20:0] value;

    always_ff @(posedge clk_dsp) begin
      if (enable) begin
        total[part] <= (first ? 21'd0 : total[part]) + 21'(signed'(product[19*part +: 19]));
      end
    end

    assign value = signed'(total[part]);
    assign clipped[17*part +: 17] = value > HIGH ? 17'h0FFFF : value < LOW ? 17'h10000 : value[16:0];
  end

endmodule
