// Binary128 unpack

module rcu_unpack (
  input  logic [127:0]       operand,
  output logic               sign,
  output logic               is_zero,
  output logic               is_inf,
  output logic               is_nan,
  output logic               is_snan,
  output logic [112:0]       significand,
  output logic signed [15:0] exponent
);

  logic [14:0] biased;
  logic [111:0] fraction;
  logic exponent_zero;
  logic exponent_ones;
  logic fraction_zero;
  logic [6:0] shift;
  logic [1:0] select_32;
  logic [1:0] select_8;
  logic [1:0] select_2;
  logic [111:0] shifted_32;
  logic [111:0] shifted_8;
  logic [111:0] shifted_2;
  logic [111:0] normalized;

  // split fields
  assign sign = operand[127];
  assign biased = operand[126:112];
  assign fraction = operand[111:0];

  // classify
  assign exponent_zero = biased == 15'd0;
  assign exponent_ones = &biased;
  assign is_zero = exponent_zero & fraction_zero;
  assign is_inf = exponent_ones & fraction_zero;
  assign is_nan = exponent_ones & ~fraction_zero;
  assign is_snan = is_nan & ~fraction[111];

  // count leading zeros of the fraction
  rcu_leading_zeros #(
    .LEVELS (7)
  ) u_leading_zeros (
    .bits  ({fraction, 16'd0}),
    .zero  (fraction_zero),
    .count (shift)
  );

  // normalize subnormals so that bit 112 is set
  // Shift in radix-4 steps, high count bits first, because this maps to fewer and faster cells
  // than a binary barrel shifter and the low count bits arrive last.
  assign select_32 = shift[6:5];
  assign select_8 = shift[4:3];
  assign select_2 = shift[2:1];

  always_comb begin
    case (select_32)
      2'd0:    shifted_32 = fraction;
      2'd1:    shifted_32 = fraction << 32;
      2'd2:    shifted_32 = fraction << 64;
      default: shifted_32 = fraction << 96;
    endcase
  end

  always_comb begin
    case (select_8)
      2'd0:    shifted_8 = shifted_32;
      2'd1:    shifted_8 = shifted_32 << 8;
      2'd2:    shifted_8 = shifted_32 << 16;
      default: shifted_8 = shifted_32 << 24;
    endcase
  end

  always_comb begin
    case (select_2)
      2'd0:    shifted_2 = shifted_8;
      2'd1:    shifted_2 = shifted_8 << 2;
      2'd2:    shifted_2 = shifted_8 << 4;
      default: shifted_2 = shifted_8 << 6;
    endcase
  end

  assign normalized = shift[0] ? shifted_2 << 1 : shifted_2;

  assign significand = exponent_zero ? {normalized, 1'b0} : {1'b1, fraction};

  // unbias the exponent, value = significand * 2^(exponent - 112)
  assign exponent = exponent_zero ? -16'sd16383 - signed'({9'd0, shift}) : signed'({1'b0, biased}) - 16'sd16383;

endmodule
