// ----------------------------------------------------------------------------
// cfr_stitch_square.sv : exact sum of squares in carry-save form
// ----------------------------------------------------------------------------
module cfr_stitch_square #(
  parameter int VALUES = 2,
  parameter int WIDTH  = 16,
  parameter bit SIGNED = 1'b1
) (
  input  logic [VALUES-1:0][WIDTH-1:0] value,
  output logic [2*WIDTH-1:0]           sum,
  output logic [2*WIDTH-1:0]           carry
);

  localparam int MAGNITUDE = WIDTH - SIGNED;
  localparam int OUT       = 2 * WIDTH;
  localparam int PER_VALUE = MAGNITUDE + SIGNED;
  localparam int ROWS      = VALUES * PER_VALUE;

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // A negative value is squared as its ones' complement a plus one, that is
  // a*a + 2a + 1, so that no carry chain precedes the partial products. Each
  // cross term of a*a appears once at double weight.
  logic [ROWS-1:0][OUT-1:0] rows;

  for (genvar v = 0; v < VALUES; v++) begin : g_value
    logic                 negative;
    logic [MAGNITUDE-1:0] magnitude;

    assign negative  = SIGNED && value[v][WIDTH-1];
    assign magnitude = value[v][MAGNITUDE-1:0] ^ {MAGNITUDE{negative}};

    for (genvar k = 0; k < MAGNITUDE; k++) begin : g_row
      for (genvar bit_index = 0; bit_index < OUT; bit_index++) begin : g_bit
        if (bit_index == 2 * k) begin : g_square
          assign rows[v * PER_VALUE + k][bit_index] = magnitude[k];
        end else if (bit_index > 2 * k + 1 && bit_index - k - 1 < MAGNITUDE) begin : g_cross
          assign rows[v * PER_VALUE + k][bit_index] = magnitude[k] & magnitude[bit_index - k - 1];
        end else begin : g_zero
          assign rows[v * PER_VALUE + k][bit_index] = 1'b0;
        end
      end
    end

    if (SIGNED) begin : g_negative
      assign rows[v * PER_VALUE + MAGNITUDE] = negative ? OUT'({magnitude, 1'b1}) : '0;
    end
  end

  // ==========================================================================
  // Carry-save reduction
  // ==========================================================================
  function automatic logic [2*OUT-1:0] reduce(input logic [ROWS-1:0][OUT-1:0] partial);
    logic [ROWS-1:0][OUT-1:0] level;
    int                       count;

    level = partial;
    count = ROWS;
    while (count > 2) begin
      int next;

      next = 0;
      for (int k = 0; k + 2 < count; k += 3) begin
        logic [OUT-1:0] a;
        logic [OUT-1:0] b;
        logic [OUT-1:0] c;

        a             = level[k];
        b             = level[k+1];
        c             = level[k+2];
        level[next]   = a ^ b ^ c;
        level[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next += 2;
      end
      for (int k = count - count % 3; k < count; k++) begin
        level[next] = level[k];
        next++;
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  assign {carry, sum} = reduce(rows);

endmodule
