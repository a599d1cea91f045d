// Decimal128 DPD decode

module rcu_dpd_decode (
  input  logic [127:0]       operand,
  output logic               sign,
  output logic               is_zero,
  output logic               is_inf,
  output logic               is_nan,
  output logic               is_snan,
  output logic [135:0]       digits,
  output logic signed [13:0] exponent,
  output logic [5:0]         digit_count
);

  logic [4:0] combination;
  logic [11:0] continuation;
  logic large_digit;
  logic special;
  logic [1:0] exponent_msbs;
  logic [13:0] biased;
  logic [33:0] digit_nonzero;
  logic coefficient_zero;
  logic [5:0] leading_zero_digits;

  // split fields
  assign sign = operand[127];
  assign combination = operand[126:122];
  assign continuation = operand[121:110];

  // classify from the combination field
  assign large_digit = combination[4:3] == 2'b11;
  assign special = combination[4:1] == 4'b1111;
  assign is_inf = special & ~combination[0];
  assign is_nan = special & combination[0];
  assign is_snan = is_nan & operand[121];
  assign is_zero = ~special & coefficient_zero;

  // take the leading digit and exponent
  assign digits[135:132] = large_digit ? {3'b100, combination[0]} : {1'b0, combination[2:0]};
  assign exponent_msbs = large_digit ? combination[2:1] : combination[4:3];
  assign biased = {exponent_msbs, continuation};
  assign exponent = signed'(biased) - 14'sd6176;

  // decode the eleven declets
  for (genvar n = 0; n < 11; n++) begin : g_declet
    rcu_dpd_declet_decode u_declet (
      .declet (operand[10*n+9:10*n]),
      .digits (digits[12*n+11:12*n])
    );
  end

  // count significant digits
  for (genvar n = 0; n < 34; n++) begin : g_nonzero
    assign digit_nonzero[n] = digits[4*n+3:4*n] != 4'd0;
  end

  rcu_leading_zeros #(
    .LEVELS (6)
  ) u_leading_zeros (
    .bits  ({digit_nonzero, 30'd0}),
    .zero  (coefficient_zero),
    .count (leading_zero_digits)
  );

  assign digit_count = coefficient_zero ? 6'd0 : 6'd34 - leading_zero_digits;

endmodule
