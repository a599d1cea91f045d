// Result pack

module rcu_pack (
  input  logic               to_binary,
  input  logic               sign,
  input  logic [1:0]         kind,
  input  logic [135:0]       dec_digits,
  input  logic signed [13:0] dec_exponent,
  input  logic [112:0]       bin_significand,
  input  logic [14:0]        bin_exponent,
  output logic [127:0]       result
);

  localparam logic [1:0] KIND_FINITE = 2'd0;
  localparam logic [1:0] KIND_INFINITY = 2'd1;

  localparam logic [127:0] BINARY_QNAN = {32'h7FFF8000, 96'd0};
  localparam logic [127:0] DECIMAL_QNAN = {32'h7C000000, 96'd0};

  logic [109:0] declets;
  logic [3:0] leading_digit;
  logic [13:0] biased;
  logic [4:0] combination;
  logic [127:0] binary_result;
  logic [127:0] decimal_result;

  // build the binary128 result
  assign binary_result = kind == KIND_FINITE ? {sign, bin_exponent, bin_significand[111:0]}
                       : kind == KIND_INFINITY ? {sign, 15'h7FFF, 112'd0}
                       : BINARY_QNAN;

  // encode the coefficient
  rcu_dpd_encode u_encode (
    .digits        (dec_digits),
    .declets       (declets),
    .leading_digit (leading_digit)
  );

  // form the combination field from the leading digit and exponent MSBs
  assign biased = unsigned'(dec_exponent + 14'sd6176);
  assign combination = leading_digit[3] ? {2'b11, biased[13:12], leading_digit[0]} : {biased[13:12], leading_digit[2:0]};

  // build the decimal128 result
  assign decimal_result = kind == KIND_FINITE ? {sign, combination, biased[11:0], declets}
                        : kind == KIND_INFINITY ? {sign, 5'b11110, 122'd0}
                        : DECIMAL_QNAN;

  // select the format
  assign result = to_binary ? binary_result : decimal_result;

endmodule
