// ----------------------------------------------------------------------------
// cfr_stitch_square.sv : exact square of one value
// ----------------------------------------------------------------------------
module cfr_stitch_square #(
  parameter int WIDTH  = 16,
  parameter bit SIGNED = 1'b1
) (
  input  logic [WIDTH-1:0]           value,
  output logic [2*WIDTH-1-SIGNED:0]  square
);

  localparam int MAGNITUDE = WIDTH - SIGNED;
  localparam int OUT       = 2 * WIDTH - SIGNED;

  logic [MAGNITUDE-1:0] magnitude;
  logic                 negative;

  // A negative value is squared as its ones' complement x plus one, that is
  // x*x + 2x + 1, so that no carry chain precedes the partial products.
  if (SIGNED) begin : g_signed
    assign negative  = value[WIDTH-1];
    assign magnitude = value[MAGNITUDE-1:0] ^ {MAGNITUDE{negative}};
  end else begin : g_unsigned
    assign negative  = 1'b0;
    assign magnitude = value;
  end

  // Partial products, each cross term once at double weight
  always_comb begin
    logic [OUT-1:0] row;

    square = negative ? OUT'({magnitude, 1'b1}) : '0;
    for (int k = 0; k < MAGNITUDE; k++) begin
      row        = '0;
      row[2 * k] = magnitude[k];
      for (int j = k + 1; j < MAGNITUDE; j++) begin
        row[k + j + 1] = magnitude[k] & magnitude[j];
      end
      square = square + row;
    end
  end

endmodule
