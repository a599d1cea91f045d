// Rounding

module rcu_round
  import rcu_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  // steps, one cycle each, in this order
  input  logic               locate,
  input  logic               extract,
  input  logic               scale_fraction,
  input  logic               decide,
  input  logic               finish_decimal,

  // conversion
  input  logic               to_binary,
  input  logic [2:0]         rnd,
  input  logic               sign,
  input  logic               recheck,
  input  logic [240:0]       product,
  input  logic signed [15:0] binary_exponent,
  input  logic signed [15:0] entry_exponent,
  input  logic [5:0]         scale_shift,
  input  logic signed [13:0] power,
  input  logic signed [13:0] coefficient_exponent,
  input  logic [6:0]         operand_zeros,
  input  logic [135:0]       digits,

  // decision
  output logic               need_recheck,
  output logic               inexact,

  // decimal result
  output logic [112:0]       integer_part,
  output logic [135:0]       dec_digits,
  output logic signed [13:0] dec_exponent,

  // binary result
  output logic [112:0]       bin_significand,
  output logic [14:0]        bin_exponent,
  output logic               overflow,
  output logic               underflow
);

  localparam logic [112:0] TEN_33 = 113'd1000000000000000000000000000000000;
  localparam int ULP_SUBNORMAL = -16494;

  logic               locate_clk;
  logic               extract_clk;
  logic               decide_clk;

  // locate
  logic               increment;
  logic               adjusted;
  logic [3:0]         last_digit;
  logic signed [13:0] decimal_exponent;
  logic [2:0]         lead_offset;
  logic signed [16:0] lead;
  logic signed [16:0] product_exponent;
  logic signed [16:0] value_exponent;
  logic signed [16:0] subnormal_position;
  logic signed [16:0] binary_position;
  logic               subnormal;
  logic [7:0]         position_next;
  logic [7:0]         position;
  logic               fine_grid;
  logic               deep_tiny;
  logic               early_overflow;
  logic signed [16:0] ulp_exponent;

  // extract
  logic [8:0]         align_shift;
  logic [243:0]       fraction;
  logic [247:0]       tenfold;
  logic               at_least_ten_33;
  logic [8:0]         window_start;
  logic [8:0]         window_start_adjusted;
  logic [8:0]         window_end;

  // decide
  logic [8:0]         ones_start;
  logic [243:0]       ones_mask;
  logic               below_nonzero;
  logic               top_ones;
  logic               window;
  logic [1:0]         round_bits;
  logic signed [16:0] grid_gamma;
  logic signed [16:0] grid_base;
  logic signed [16:0] grid_exponent;
  logic signed [14:0] used_power;
  logic signed [14:0] five_power;
  logic               boundary_possible;
  logic               boundary;
  logic [2:0]         boundary_sum;
  logic [1:0]         corrected_bits;
  logic               carry;
  logic               half;
  logic               sticky;
  logic               least;
  logic               round_away;
  logic               fine_away;
  logic               reaches_normal;
  logic [113:0]       integer_up;
  logic [113:0]       rounded_up;
  logic signed [16:0] ulp_up;
  logic               too_large_keep;
  logic               too_large_up;

  // finish
  logic               finish_clk;
  logic [135:0]       combined;
  logic [33:0]        nine;
  logic [33:0]        carry_in;
  logic [135:0]       incremented;
  logic               past_limit;
  logic [135:0]       renormalized;
  logic signed [13:0] renormalized_exponent;
  logic [33:0]        trailing_match;
  logic [33:0]        digit_nine;
  logic [33:0]        digit_zero;
  logic [33:0]        match_digit;
  logic               match_last;
  logic               last_nine;
  logic               last_zero;
  logic               all_nines;
  logic signed [13:0] exponent_keep;
  logic signed [13:0] exponent_up;
  logic [5:0]         strip_limit_next;
  logic [5:0]         strip_limit_up_next;
  logic [5:0]         strip_limit;
  logic [5:0]         strip_limit_up;
  logic [5:0]         trailing_digits;
  logic [5:0]         strip_next;
  logic [135:0]       finish_digits;
  logic signed [13:0] finish_exponent;
  logic [5:0]         strip;
  logic               round_carry;
  logic [14:0]        biased_keep;
  logic [14:0]        biased_up;
  logic               tiny;

  // Gate each step's registers
  rcu_clock_gate locate_gate (
    .clk         (clk),
    .enable      (locate),
    .test_enable (scan_en),
    .gated_clk   (locate_clk)
  );

  rcu_clock_gate extract_gate (
    .clk         (clk),
    .enable      (extract | scale_fraction),
    .test_enable (scan_en),
    .gated_clk   (extract_clk)
  );

  rcu_clock_gate finish_gate (
    .clk         (clk),
    .enable      (finish_decimal),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  rcu_clock_gate decide_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  // Find the leading bit of a decimal-to-binary product (bit 235 to 240)
  always_comb begin
    if (product[240]) lead_offset = 3'd5;
    else if (product[239]) lead_offset = 3'd4;
    else if (product[238]) lead_offset = 3'd3;
    else if (product[237]) lead_offset = 3'd2;
    else if (product[236]) lead_offset = 3'd1;
    else lead_offset = 3'd0;
  end

  // Place the rounding position.
  // Binary to decimal: value = P / 2^r with r = 239 - e2 - E_k - sh (one less after a recheck).
  // Decimal to binary: value = P * 2^G with G = E_k + sh - 127 (one more after a recheck).
  assign lead = 17'sd235 + 17'(signed'({1'b0, lead_offset}));
  assign product_exponent = 17'(entry_exponent) + 17'(signed'({1'b0, scale_shift})) - 17'sd127 + 17'(signed'({1'b0, recheck}));
  assign value_exponent = lead + product_exponent;
  assign subnormal = value_exponent < -17'sd16382;
  assign subnormal_position = 17'(ULP_SUBNORMAL) - product_exponent;
  assign binary_position = 17'sd239 - 17'(binary_exponent) - 17'(entry_exponent) - 17'(signed'({1'b0, scale_shift})) - 17'(signed'({1'b0, recheck}));

  always_comb begin
    if (!to_binary) begin
      position_next = binary_position[7:0];
    end
    else if (!subnormal) begin
      position_next = 8'(lead - 17'sd112);
    end
    else if (subnormal_position > 17'sd243) begin
      position_next = 8'd243;
    end
    else begin
      position_next = subnormal_position[7:0];
    end
  end

  always_ff @(posedge locate_clk) begin
    position <= position_next;
    fine_grid <= to_binary & (value_exponent == -17'sd16383);
    deep_tiny <= to_binary & (value_exponent < -17'sd16383);
    early_overflow <= to_binary & (value_exponent > 17'sd16383);
    ulp_exponent <= subnormal ? 17'(ULP_SUBNORMAL) : value_exponent - 17'sd112;
  end

  // Sum the exponent terms of the exactness test ahead of the decision
  assign grid_gamma = to_binary ? -ulp_exponent : 17'(binary_exponent) - 17'sd112;

  always_ff @(posedge extract_clk) begin
    if (extract) begin
      grid_base <= grid_gamma + 17'(signed'({1'b0, operand_zeros})) + (fine_grid ? 17'sd2 : 17'sd1);
    end
  end

  // Split the product at the rounding position. The fraction is kept
  // left-aligned (its top bit at 243), so the times-ten step and the window
  // test work on fixed bit positions instead of shifting by the position.
  assign align_shift = 9'd244 - 9'(position);

  rcu_adder #(
    .WIDTH (248)
  ) tenfold_adder (
    .first     ({1'b0, fraction, 3'd0}),
    .second    ({3'd0, fraction, 1'd0}),
    .carry_in  (1'b0),
    .sum       (tenfold),
    .carry_out ()
  );

  // Compare the integer part with 10^33 by a subtraction
  rcu_adder #(
    .WIDTH (113)
  ) limit_adder (
    .first     (integer_part),
    .second    (~TEN_33),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (at_least_ten_33)
  );

  // Adjust the digit count on the unrounded product, times ten below 10^33
  always_ff @(posedge extract_clk) begin
    if (extract) begin
      integer_part <= 113'(product >> position);
      fraction <= 244'({3'd0, product} << align_shift);
      window_start <= (recheck ? 9'd2 : 9'd115) + align_shift;
      window_start_adjusted <= (recheck ? 9'd6 : 9'd118) + align_shift;
      window_end <= (align_shift < 9'd2) ? 9'd241 + align_shift : (fine_grid ? 9'd242 : 9'd243);
      adjusted <= 1'b0;
      last_digit <= 4'd0;
    end
    else begin
      adjusted <= ~to_binary & ~at_least_ten_33;
      if (~to_binary & ~at_least_ten_33) begin
        fraction <= tenfold[243:0];
        last_digit <= tenfold[247:244];
      end
    end
  end

  // Check the window below each boundary: bits from the product's error
  // bound (115, 118, 2 or 6 of the product) up to the grid, all zero or all one
  assign ones_start = adjusted ? window_start_adjusted : window_start;

  for (genvar b = 0; b < 244; b++) begin : g_window
    assign ones_mask[b] = (9'(b) >= ones_start) & (9'(b) < window_end);
  end

  assign below_nonzero = fine_grid ? |fraction[241:0] : |fraction[242:0];
  assign top_ones = &(fraction | ~ones_mask);
  assign window = ~below_nonzero | top_ones;

  // Take the half and quarter bits
  assign round_bits[1] = fraction[243];
  assign round_bits[0] = fine_grid ? fraction[242] : 1'b0;

  // Decide whether the value is exactly on the boundary above the product.
  // A power of five 5^f with f >= 0 puts the value on the grid when
  // gamma + pi + tz(X) + grid shift >= 0. Below zero, a value still in the
  // window after the recheck lies on the boundary while 5^-f <= 5^48, and
  // never does beyond that. A decimal operand's own exponent q gives f,
  // because its coefficient shift to 34 digits adds only powers of ten.
  assign used_power = 15'(power) + 15'(signed'({1'b0, adjusted}));
  assign five_power = to_binary ? 15'(coefficient_exponent) : used_power;
  assign grid_exponent = grid_base + 17'(used_power);
  assign boundary_possible = (five_power >= 15'sd0) ? (grid_exponent >= 17'sd0) : (recheck & (five_power >= -15'sd48));
  assign boundary = window & boundary_possible;

  // Round on the boundary or on the product with a nonzero tail
  assign boundary_sum = {1'b0, round_bits} + (below_nonzero ? (fine_grid ? 3'd1 : 3'd2) : 3'd0);
  assign carry = boundary & boundary_sum[2];
  assign corrected_bits = boundary ? boundary_sum[1:0] : round_bits;
  assign half = corrected_bits[1];
  assign sticky = ~boundary | corrected_bits[0];
  assign least = adjusted ? last_digit[0] : integer_part[0];

  always_comb begin
    case (rnd)
      RND_NEAREST_EVEN: round_away = half & (sticky | least);
      RND_UP:           round_away = ~sign & (half | sticky);
      RND_DOWN:         round_away = sign & (half | sticky);
      RND_NEAREST_AWAY: round_away = half;
      default:          round_away = 1'b0;
    endcase
  end

  // Round once more at 113 bits for tininess in the top subnormal binade
  always_comb begin
    case (rnd)
      RND_NEAREST_EVEN: fine_away = corrected_bits[0] & (~boundary | corrected_bits[1]);
      RND_UP:           fine_away = ~sign & (corrected_bits[0] | ~boundary);
      RND_DOWN:         fine_away = sign & (corrected_bits[0] | ~boundary);
      RND_NEAREST_AWAY: fine_away = corrected_bits[0];
      default:          fine_away = 1'b0;
    endcase
  end

  assign reaches_normal = (&integer_part[111:0]) & corrected_bits[1] & fine_away;

  // Form the rounded-up binary significand beside the decision
  rcu_adder #(
    .WIDTH (113)
  ) increment_adder (
    .first     (integer_part),
    .second    (113'd0),
    .carry_in  (1'b1),
    .sum       (integer_up[112:0]),
    .carry_out (integer_up[113])
  );

  assign ulp_up = integer_up[113] ? ulp_exponent + 17'sd1 : ulp_exponent;

  // Bound the strip by -q ahead of the finish, for q and for q + 1 after a renormalisation
  assign strip_limit_next = (used_power <= 15'sd0) ? 6'd0 : (used_power >= 15'sd34) ? 6'd34 : 6'(used_power);
  assign strip_limit_up_next = (used_power <= 15'sd1) ? 6'd0 : (used_power >= 15'sd35) ? 6'd34 : 6'(used_power - 15'sd1);

  always_ff @(posedge decide_clk) begin
    exponent_keep <= decimal_exponent;
    exponent_up <= decimal_exponent + 14'sd1;
    strip_limit <= strip_limit_next;
    strip_limit_up <= strip_limit_up_next;
    need_recheck <= window & ~boundary & ~recheck;
    increment <= carry | round_away;
    inexact <= half | sticky;
    tiny <= deep_tiny | (fine_grid & ~reaches_normal);
    rounded_up <= integer_up;
    too_large_keep <= early_overflow | (ulp_exponent > 17'sd16271);
    too_large_up <= early_overflow | (ulp_up > 17'sd16271);
    biased_keep <= 15'(ulp_exponent + 17'sd16495);
    biased_up <= 15'(ulp_up + 17'sd16495);
  end

  assign decimal_exponent = 14'(-used_power);

  // Append the digit of the adjust and add the increment in BCD
  assign combined = adjusted ? {digits[131:0], last_digit} : digits;

  for (genvar d = 0; d < 34; d++) begin : g_digit
    assign nine[d] = combined[4*d+3:4*d] == 4'd9;
    assign digit_nine[d] = digits[4*d+3:4*d] == 4'd9;
    assign digit_zero[d] = digits[4*d+3:4*d] == 4'd0;
    if (d == 0) begin : g_lowest
      assign carry_in[d] = increment;
    end
    else begin : g_upper
      assign carry_in[d] = increment & (&nine[d-1:0]);
    end
    assign incremented[4*d+3:4*d] = ~carry_in[d] ? combined[4*d+3:4*d] :
                                    nine[d] ? 4'd0 : combined[4*d+3:4*d] + 4'd1;
  end

  // Renormalise a carry to 10^34 into 10^33 with q + 1. Test the digits
  // ahead of the append, so the adjust select stays off the carry test.
  assign last_nine = last_digit == 4'd9;
  assign last_zero = last_digit == 4'd0;
  assign all_nines = adjusted ? (last_nine & (&digit_nine[32:0])) : (&digit_nine);
  assign past_limit = increment & all_nines;
  assign renormalized = past_limit ? {4'd1, 132'd0} : incremented;
  assign renormalized_exponent = past_limit ? exponent_up : exponent_keep;

  // Strip trailing zeros of an exact result while q < 0. An increment turns
  // the trailing nines into zeros and the next digit nonzero, so count those
  // on the digits before the increment to keep its carry off this path.
  assign match_digit = increment ? digit_nine : digit_zero;
  assign match_last = increment ? last_nine : last_zero;
  assign trailing_match = adjusted ? {match_digit[32:0], match_last} : match_digit;

  always_comb begin
    trailing_digits = 6'd34;
    for (int d = 33; d >= 0; d--) begin
      if (!trailing_match[d]) begin
        trailing_digits = 6'(d);
      end
    end
  end

  always_comb begin
    if (inexact) begin
      strip_next = 6'd0;
    end
    else if (past_limit) begin
      strip_next = strip_limit_up;
    end
    else if (trailing_digits > strip_limit) begin
      strip_next = strip_limit;
    end
    else begin
      strip_next = trailing_digits;
    end
  end

  always_ff @(posedge finish_clk) begin
    finish_digits <= renormalized;
    finish_exponent <= renormalized_exponent;
    strip <= strip_next;
  end

  assign dec_digits = finish_digits >> {strip, 2'b00};
  assign dec_exponent = finish_exponent + 14'(signed'({1'b0, strip}));

  // Finish the binary result
  assign round_carry = increment & rounded_up[113];
  assign bin_significand = round_carry ? {1'b1, 112'd0} : increment ? rounded_up[112:0] : integer_part;
  assign bin_exponent = ~bin_significand[112] ? 15'd0 : round_carry ? biased_up : biased_keep;
  assign overflow = increment ? too_large_up : too_large_keep;
  assign underflow = tiny & inexact;

endmodule
