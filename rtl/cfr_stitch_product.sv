// ----------------------------------------------------------------------------
// cfr_stitch_product.sv : pulse tap times excess, two stages
// ----------------------------------------------------------------------------
module cfr_stitch_product (
  input  logic        clk_dsp,
  input  logic [31:0] excess,
  input  logic [35:0] excess_triple,
  input  logic [49:0] digits,
  output logic [37:0] product
);

  // ==========================================================================
  // Rows
  // ==========================================================================
  // Each digit of the tap (cfr_stitch_recode) selects one of c, 2c, 3c and
  // 4c and a sign, so both real products of one output share a single
  // carry-save tree and one carry-propagate adder.
  localparam int WIDTH = 31;
  localparam int ROWS  = 11;

  typedef struct packed {
    logic negative;
    logic four;
    logic three;
    logic two;
    logic one;
  } digit_t;

  // Magnitude digit times c, inverted for a negative digit; the missing +1
  // goes into a spare bit of another row
  function automatic logic [18:0] select(input digit_t digit, input logic [15:0] value,
                                         input logic [17:0] triple, input logic invert);
    logic [18:0] multiple;

    multiple = ({19{digit.one}}   & 19'(signed'(value)))
             | ({19{digit.two}}   & (19'(signed'(value)) << 1))
             | ({19{digit.three}} & 19'(signed'(triple)))
             | ({19{digit.four}}  & (19'(signed'(value)) << 2));
    return (digit.negative ^ invert) ? ~multiple : multiple;
  endfunction

  // ==========================================================================
  // Partial products
  // ==========================================================================
  //   real      = cI hI - cQ hQ
  //   imaginary = cI hQ + cQ hI
  // Every row keeps 19 bits with its sign bit inverted; the constant row
  // takes the sign corrections.
  logic [ROWS-1:0][WIDTH-1:0] rows_real;
  logic [ROWS-1:0][WIDTH-1:0] rows_imaginary;

  always_comb begin
    digit_t [4:0]     digit_i;
    digit_t [4:0]     digit_q;
    logic [WIDTH-1:0] constant;

    digit_i = digits[24:0];
    digit_q = digits[49:25];

    constant = '0;
    for (int k = 0; k < 5; k++) begin
      logic [18:0] ci_hi;
      logic [18:0] cq_hq;
      logic [18:0] ci_hq;
      logic [18:0] cq_hi;

      ci_hi = select(digit_i[k], excess[15:0],  excess_triple[17:0],  1'b0);
      cq_hq = select(digit_q[k], excess[31:16], excess_triple[35:18], 1'b1);
      ci_hq = select(digit_q[k], excess[15:0],  excess_triple[17:0],  1'b0);
      cq_hi = select(digit_i[k], excess[31:16], excess_triple[35:18], 1'b0);

      rows_real[2*k]          = WIDTH'({~ci_hi[18], ci_hi[17:0]}) << (3*k);
      rows_real[2*k+1]        = WIDTH'({~cq_hq[18], cq_hq[17:0]}) << (3*k);
      rows_imaginary[2*k]     = WIDTH'({~ci_hq[18], ci_hq[17:0]}) << (3*k);
      rows_imaginary[2*k+1]   = WIDTH'({~cq_hi[18], cq_hi[17:0]}) << (3*k);
      constant                = constant - (WIDTH'(2) << (18 + 3*k));
    end

    // The +1 of an inverted row of digit k sits in the free low bits of the
    // next row pair, and for the last digit in the constant row
    for (int k = 0; k < 4; k++) begin
      rows_real[2*k+2]      |= WIDTH'(digit_i[k].negative) << (3*k);
      rows_real[2*k+3]      |= WIDTH'(!digit_q[k].negative) << (3*k);
      rows_imaginary[2*k+2] |= WIDTH'(digit_q[k].negative) << (3*k);
      rows_imaginary[2*k+3] |= WIDTH'(digit_i[k].negative) << (3*k);
    end
    rows_real[10]      = constant + (WIDTH'(digit_i[4].negative) << 12) + (WIDTH'(!digit_q[4].negative) << 12);
    rows_imaginary[10] = constant + (WIDTH'(digit_q[4].negative) << 12) + (WIDTH'(digit_i[4].negative) << 12);
  end

  // ==========================================================================
  // Carry-save reduction, register and output
  // ==========================================================================
  // The two carry-save rows are registered before the final adders, so that
  // neither stage needs the large fast adders that a single stage would.
  function automatic logic [2*WIDTH-1:0] reduce(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] level;
    int                         count;

    level = rows;
    count = ROWS;
    while (count > 2) begin
      int next;

      next = 0;
      for (int k = 0; k + 2 < count; k += 3) begin
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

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

  logic [2*WIDTH-1:0] rows_real_saved;
  logic [2*WIDTH-1:0] rows_imaginary_saved;
  logic [WIDTH-1:0]   sum_real;
  logic [WIDTH-1:0]   sum_imaginary;

  always_ff @(posedge clk_dsp) begin
    rows_real_saved      <= reduce(rows_real);
    rows_imaginary_saved <= reduce(rows_imaginary);
  end

  assign sum_real      = rows_real_saved[WIDTH-1:0] + rows_real_saved[2*WIDTH-1:WIDTH];
  assign sum_imaginary = rows_imaginary_saved[WIDTH-1:0] + rows_imaginary_saved[2*WIDTH-1:WIDTH];

  always_ff @(posedge clk_dsp) begin
    product <= {sum_imaginary[30:12], sum_real[30:12]};
  end

endmodule
