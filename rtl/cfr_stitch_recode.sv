// ----------------------------------------------------------------------------
// cfr_stitch_recode.sv : radix-8 digits of one pulse tap
// ----------------------------------------------------------------------------
module cfr_stitch_recode (
  input  logic [27:0] tap,
  output logic [49:0] digits
);

  // Each 14-bit part splits into five digits of -4..4, each held as
  // {negative, four, three, two, one}, I in bits 24:0 and Q in bits 49:25.
  // A digit is -4 b3 + 2 b2 + b1 + b0. A negative digit has the magnitude
  // pattern ~b, and the zero digit of 1111 may count as negative, since its
  // inverted row plus one is zero.
  function automatic logic [4:0] recode(input logic [3:0] bits);
    logic [2:0] magnitude;

    magnitude = bits[3] ? ~bits[2:0] : bits[2:0];
    return {bits[3],
            magnitude == 3'b111,
            magnitude == 3'b101 || magnitude == 3'b110,
            magnitude == 3'b011 || magnitude == 3'b100,
            magnitude == 3'b001 || magnitude == 3'b010};
  endfunction

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [15:0] bits;

    assign bits = {tap[14*part + 13], tap[14*part +: 14], 1'b0};

    for (genvar k = 0; k < 5; k++) begin : g_digit
      assign digits[25*part + 5*k +: 5] = recode(bits[3*k +: 4]);
    end
  end

endmodule
