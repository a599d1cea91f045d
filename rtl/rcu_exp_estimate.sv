// Exponent estimator

module rcu_exp_estimate (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               to_binary,
  input  logic signed [15:0] binary_exponent,
  input  logic signed [13:0] decimal_exponent,
  input  logic [5:0]         digit_count,
  output logic [9:0]         entry,
  output logic               certain_overflow,
  output logic               certain_underflow,
  output logic signed [13:0] power,
  output logic [3:0]         small_power,
  output logic signed [15:0] entry_exponent
);

  localparam logic signed [32:0] LOG10_2 = 33'sd1292913986;
  localparam logic signed [32:0] MINUS_LOG10_2 = -33'sd1292913986;
  localparam logic signed [48:0] ENTRY_OFFSET = 49'sh13B0FFFFFFFF;
  localparam logic signed [21:0] LOG2_TEN16 = 22'sd1741647;
  localparam logic signed [31:0] ENTRY_EXPONENT_OFFSET = -32'sd545135511;

  logic               estimate_clk;
  logic signed [48:0] decimal_estimate_wide;
  logic signed [48:0] binary_entry_wide;
  logic signed [14:0] adjusted_exponent;
  logic signed [14:0] decimal_entry_wide;
  logic signed [13:0] decimal_estimate;
  logic signed [14:0] adjusted_exponent_q;
  logic               to_binary_q;
  logic signed [31:0] entry_exponent_wide;
  logic signed [31:0] entry_high_product;
  logic signed [31:0] entry_low_product;

  // Gate the three stages together, because the fields stay put for a conversion
  rcu_clock_gate estimate_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  // Estimate D = floor(e2 * log10(2)), and the entry 315 - ceil(D / 16) from a product of its own
  assign decimal_estimate_wide = binary_exponent * LOG10_2;
  assign binary_entry_wide = binary_exponent * MINUS_LOG10_2 + ENTRY_OFFSET;

  // Adjusted exponent a = q + n - 1, entry floor((a - 33) / 16) + 313
  assign adjusted_exponent = 15'(decimal_exponent) + 15'(signed'({1'b0, digit_count})) - 15'sd1;
  assign decimal_entry_wide = 15'(decimal_exponent) + 15'(signed'({1'b0, digit_count})) + 15'sd4974;

  always_ff @(posedge estimate_clk) begin
    decimal_estimate <= decimal_estimate_wide[45:32];
    adjusted_exponent_q <= adjusted_exponent;
    to_binary_q <= to_binary;
    entry <= to_binary ? decimal_entry_wide[13:4] : binary_entry_wide[45:36];
    certain_overflow <= to_binary & (adjusted_exponent >= 15'sd4933);
    certain_underflow <= to_binary & (adjusted_exponent <= -15'sd4967);
  end

  // Power of ten, and the binary exponent of the entry E_k = floor(16k * log2(10)) with k = i - 313.
  // E_k is needed only when the first product is placed, so its product takes two stages.
  always_ff @(posedge estimate_clk) begin
    power <= to_binary_q ? 14'(adjusted_exponent_q - 15'sd33) : 14'sd32 - decimal_estimate;
    small_power <= to_binary_q ? 4'(adjusted_exponent_q - 15'sd33) : 4'(14'sd32 - decimal_estimate);
    entry_high_product <= signed'({27'd0, entry[9:5]}) * LOG2_TEN16;
    entry_low_product <= signed'({27'd0, entry[4:0]}) * LOG2_TEN16 + ENTRY_EXPONENT_OFFSET;
  end

  // Add the partial products
  rcu_adder #(
    .WIDTH (32)
  ) entry_exponent_adder (
    .first     (entry_high_product <<< 5),
    .second    (entry_low_product),
    .carry_in  (1'b0),
    .sum       (entry_exponent_wide),
    .carry_out ()
  );

  always_ff @(posedge estimate_clk) begin
    entry_exponent <= entry_exponent_wide[30:15];
  end

endmodule
