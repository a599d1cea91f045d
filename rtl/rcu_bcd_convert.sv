// Talsi-RCU BCD conversion

module rcu_bcd_convert (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // BCD to binary
  input  logic         binary_start,
  input  logic [135:0] bcd_in,
  output logic [56:0]  binary_high,
  output logic [56:0]  binary_low,
  output logic         binary_done,

  // binary to BCD
  input  logic         decimal_start,
  input  logic [56:0]  quotient,
  input  logic [59:0]  remainder_fraction,
  output logic [135:0] digits,
  output logic         decimal_done,

  output logic         busy
);

  // ceil(2^114 / 10^17), so quotient * RECIPROCAL / 2^114 is the fraction
  // quotient / 10^17, high by less than 2^-57
  localparam logic [57:0] RECIPROCAL = 58'h2e1dea8c8da92d2;
  localparam logic [19:0] MILLION = 20'd1000000;
  localparam int FRACTION_BITS = 66;
  localparam int STEP_BITS = FRACTION_BITS + 20;

  // Locate the set bits of a constant
  function automatic int count_ones(input logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic int set_bit(input logic [63:0] value, input int index);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        if (count == index) begin
          position = i;
        end
        count++;
      end
    end
    return position;
  endfunction

  localparam logic [13:0] TEN_THOUSAND = 14'd10000;
  localparam logic [26:0] HUNDRED_MILLION = 27'd100000000;
  localparam logic [16:0] THOUSANDTH = 17'd67109;

  localparam int RECIPROCAL_ROWS = count_ones(64'(RECIPROCAL));
  localparam int MILLION_ROWS = count_ones(64'(MILLION));
  localparam int TEN_THOUSAND_ROWS = count_ones(64'(TEN_THOUSAND));
  localparam int HUNDRED_MILLION_ROWS = count_ones(64'(HUNDRED_MILLION));
  localparam int THOUSANDTH_ROWS = count_ones(64'(THOUSANDTH));

  // Build the table of two-digit BCD codes
  function automatic logic [7:0] pair_code(input int value);
    return 8'(((value / 10) << 4) | (value % 10));
  endfunction

  function automatic logic [56:0] top_value(input int digit);
    logic [56:0] value;
    value = 57'd0;
    for (int i = 0; i < digit; i++) begin
      value = value + 57'd10000000000000000;
    end
    return value;
  endfunction

  logic [7:0]  pair_table [100];
  logic [56:0] top_table [16];

  for (genvar v = 0; v < 100; v++) begin : g_pair
    assign pair_table[v] = pair_code(v);
  end

  // Scale the top digit by 10^16, codes above 9 never occur
  for (genvar d = 0; d < 16; d++) begin : g_top
    assign top_table[d] = (d < 10) ? top_value(d) : '0;
  end

  // Sequence both directions
  logic [3:1] binary_stage_q;
  logic [6:1] decimal_stage_q;
  logic       step_active;
  logic       split_active;
  logic       digit_active;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      binary_stage_q <= '0;
      decimal_stage_q <= '0;
    end
    else begin
      binary_stage_q <= {binary_stage_q[2:1], binary_start};
      decimal_stage_q <= {decimal_stage_q[5:1], decimal_start};
    end
  end

  assign step_active = |decimal_stage_q[3:1];
  assign split_active = |decimal_stage_q[4:2];
  assign digit_active = |decimal_stage_q[5:3];
  assign busy = (|binary_stage_q[2:1]) | (|decimal_stage_q[5:1]);
  assign binary_done = binary_stage_q[3];
  assign decimal_done = decimal_stage_q[6];

  // Start only when idle
  assert property (@(posedge clk) !(rst_sync_n && (binary_start || decimal_start) && busy));
  assert property (@(posedge clk) !(rst_sync_n && binary_start && decimal_start));

  // Gate each register group by its stage
  logic group_clk;
  logic pair_clk;
  logic half_clk;
  logic state_clk;
  logic split_clk;
  logic digit_clk;
  logic extract_clk;

  rcu_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (binary_start),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  rcu_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (binary_stage_q[1]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  rcu_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (binary_stage_q[2]),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  rcu_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (decimal_start | step_active),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  rcu_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (split_active),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  rcu_clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (digit_active),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  rcu_clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (step_active),
    .test_enable (scan_en),
    .gated_clk   (extract_clk)
  );

  // BCD to binary, one half of 17 digits per lane
  logic [13:0] group_q [2][4];
  logic [3:0]  top_digit_q [2];
  logic [3:0]  top_digit_pair_q [2];
  logic [26:0] pair_value_q [2][2];
  logic [56:0] half_value_q [2];

  for (genvar h = 0; h < 2; h++) begin : g_binary_lane
    logic [67:0] half_digits;
    logic [13:0] group_next [4];
    logic [26:0] pair_next [2];
    logic [56:0] half_next;

    assign half_digits = bcd_in[68*h+67:68*h];

    // Form groups of four digits
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic [15:0] group_digits;
      logic [6:0]  upper_pair;
      logic [6:0]  lower_pair;

      assign group_digits = half_digits[16*g+15:16*g];
      assign upper_pair = 7'(group_digits[15:12] * 7'd10) + 7'(group_digits[11:8]);
      assign lower_pair = 7'(group_digits[7:4] * 7'd10) + 7'(group_digits[3:0]);
      assign group_next[g] = 14'(upper_pair * 14'd100) + 14'(lower_pair);
    end

    always_ff @(posedge group_clk) begin
      group_q[h][0] <= group_next[0];
      group_q[h][1] <= group_next[1];
      group_q[h][2] <= group_next[2];
      group_q[h][3] <= group_next[3];
      top_digit_q[h] <= half_digits[67:64];
    end

    // Join groups into eight digits
    for (genvar p = 0; p < 2; p++) begin : g_pair_value
      logic [26:0] pair_rows [TEN_THOUSAND_ROWS+1];
      logic [26:0] pair_sum;
      logic [26:0] pair_carry;

      for (genvar r = 0; r < TEN_THOUSAND_ROWS; r++) begin : g_row
        assign pair_rows[r] = 27'(group_q[h][2*p+1]) << set_bit(64'(TEN_THOUSAND), r);
      end

      assign pair_rows[TEN_THOUSAND_ROWS] = 27'(group_q[h][2*p]);

      rcu_compressor_tree #(
        .ROWS  (TEN_THOUSAND_ROWS + 1),
        .WIDTH (27)
      ) u_pair_tree (
        .rows  (pair_rows),
        .sum   (pair_sum),
        .carry (pair_carry)
      );

      rcu_adder #(.WIDTH(27)) u_pair_adder (
        .first     (pair_sum),
        .second    (pair_carry),
        .carry_in  (1'b0),
        .sum       (pair_next[p]),
        .carry_out ()
      );
    end

    always_ff @(posedge pair_clk) begin
      pair_value_q[h][0] <= pair_next[0];
      pair_value_q[h][1] <= pair_next[1];
      top_digit_pair_q[h] <= top_digit_q[h];
    end

    // Join the two eight-digit values and the top digit
    logic [56:0] half_rows [HUNDRED_MILLION_ROWS+2];
    logic [56:0] half_sum;
    logic [56:0] half_carry;

    for (genvar r = 0; r < HUNDRED_MILLION_ROWS; r++) begin : g_half_row
      assign half_rows[r] = 57'(pair_value_q[h][1]) << set_bit(64'(HUNDRED_MILLION), r);
    end

    assign half_rows[HUNDRED_MILLION_ROWS] = 57'(pair_value_q[h][0]);
    assign half_rows[HUNDRED_MILLION_ROWS+1] = top_table[top_digit_pair_q[h]];

    rcu_compressor_tree #(
      .ROWS  (HUNDRED_MILLION_ROWS + 2),
      .WIDTH (57)
    ) u_half_tree (
      .rows  (half_rows),
      .sum   (half_sum),
      .carry (half_carry)
    );

    rcu_adder #(.WIDTH(57)) u_half_adder (
      .first     (half_sum),
      .second    (half_carry),
      .carry_in  (1'b0),
      .sum       (half_next),
      .carry_out ()
    );

    always_ff @(posedge half_clk) begin
      half_value_q[h] <= half_next;
    end
  end

  assign binary_low = half_value_q[0];
  assign binary_high = half_value_q[1];

  // Binary to BCD, lane 1 for the quotient and lane 0 for the remainder.
  // Each lane holds a fraction below one in carry-save form and takes six
  // digits per step by multiplying it with 10^6.
  logic [FRACTION_BITS-1:0] fraction_sum_q [2];
  logic [FRACTION_BITS-1:0] fraction_carry_q [2];
  logic                     fraction_overflow_q [2];
  logic [19:0]              block_q [2];
  logic [9:0]               thousands_q [2];
  logic [9:0]               units_q [2];
  logic [71:0]              lane_digits_q [2];

  // Turn the quotient into a fraction.
  // Truncating each row below 2^-66 loses less than one unit per row, so
  // one unit per row is added back and the fraction stays above the exact
  // value by less than 2^-57 + 29 * 2^-66, well inside 10^-17.
  logic [FRACTION_BITS-1:0] reciprocal_rows [RECIPROCAL_ROWS+1];
  logic [FRACTION_BITS-1:0] quotient_sum;
  logic [FRACTION_BITS-1:0] quotient_carry;

  for (genvar r = 0; r < RECIPROCAL_ROWS; r++) begin : g_reciprocal_row
    logic [113:0] shifted;

    assign shifted = 114'(quotient) << set_bit(64'(RECIPROCAL), r);
    assign reciprocal_rows[r] = shifted[113:48];
  end

  assign reciprocal_rows[RECIPROCAL_ROWS] = FRACTION_BITS'(RECIPROCAL_ROWS);

  rcu_compressor_tree #(
    .ROWS  (RECIPROCAL_ROWS + 1),
    .WIDTH (FRACTION_BITS)
  ) u_reciprocal_tree (
    .rows  (reciprocal_rows),
    .sum   (quotient_sum),
    .carry (quotient_carry)
  );

  for (genvar h = 0; h < 2; h++) begin : g_decimal_lane
    logic [STEP_BITS-1:0]     step_rows [2*MILLION_ROWS+1];
    logic [STEP_BITS-1:0]     step_sum;
    logic [STEP_BITS-1:0]     step_carry;
    logic                     step_overflow;
    logic [19:0]              block_next;
    logic [FRACTION_BITS-1:0] start_sum;
    logic [FRACTION_BITS-1:0] start_carry;
    logic [32:0]              thousands_rows [THOUSANDTH_ROWS];
    logic [32:0]              thousands_sum;
    logic [32:0]              thousands_carry;
    logic [32:0]              thousands_scaled;
    logic [9:0]               thousands_next;
    logic [9:0]               units_next;
    logic [23:0]              six_digits;

    // Load the lane.
    // The remainder fraction is truncated by the array, so one unit of
    // 2^-60 is added to keep it at or above the exact value.
    if (h == 1) begin : g_quotient_start
      assign start_sum = quotient_sum;
      assign start_carry = quotient_carry;
    end
    else begin : g_remainder_start
      assign start_sum = {remainder_fraction, 6'b000000};
      assign start_carry = FRACTION_BITS'(64);
    end

    // Multiply the fraction by 10^6.
    // The sum of the two fraction rows may have carried out of the
    // fraction at the previous step; that carry was already counted in
    // the previous block, so 10^6 is taken off the integer part here.
    for (genvar r = 0; r < MILLION_ROWS; r++) begin : g_step_row
      assign step_rows[2*r] = STEP_BITS'(fraction_sum_q[h]) << set_bit(64'(MILLION), r);
      assign step_rows[2*r+1] = STEP_BITS'(fraction_carry_q[h]) << set_bit(64'(MILLION), r);
    end

    assign step_rows[2*MILLION_ROWS] = fraction_overflow_q[h] ? {20'(-MILLION), FRACTION_BITS'(0)} : '0;

    rcu_compressor_tree #(
      .ROWS  (2 * MILLION_ROWS + 1),
      .WIDTH (STEP_BITS)
    ) u_step_tree (
      .rows  (step_rows),
      .sum   (step_sum),
      .carry (step_carry)
    );

    // Resolve only the carry into the integer part
    rcu_adder #(.WIDTH(FRACTION_BITS)) u_overflow_adder (
      .first     (step_sum[FRACTION_BITS-1:0]),
      .second    (step_carry[FRACTION_BITS-1:0]),
      .carry_in  (1'b0),
      .sum       (),
      .carry_out (step_overflow)
    );

    rcu_adder #(.WIDTH(20)) u_block_adder (
      .first     (step_sum[STEP_BITS-1:FRACTION_BITS]),
      .second    (step_carry[STEP_BITS-1:FRACTION_BITS]),
      .carry_in  (step_overflow),
      .sum       (block_next),
      .carry_out ()
    );

    always_ff @(posedge state_clk) begin
      if (decimal_start) begin
        fraction_sum_q[h] <= start_sum;
        fraction_carry_q[h] <= start_carry;
        fraction_overflow_q[h] <= 1'b0;
      end
      else begin
        fraction_sum_q[h] <= step_sum[FRACTION_BITS-1:0];
        fraction_carry_q[h] <= step_carry[FRACTION_BITS-1:0];
        fraction_overflow_q[h] <= step_overflow;
      end
    end

    always_ff @(posedge extract_clk) begin
      block_q[h] <= block_next;
    end

    // Split the block below 10^6 at 10^3.
    // floor(block / 1000) = floor(floor(block / 8) * THOUSANDTH / 2^23)
    // for every block below 10^6.
    for (genvar r = 0; r < THOUSANDTH_ROWS; r++) begin : g_thousands_row
      assign thousands_rows[r] = 33'(block_q[h][19:3]) << set_bit(64'(THOUSANDTH), r);
    end

    rcu_compressor_tree #(
      .ROWS  (THOUSANDTH_ROWS),
      .WIDTH (33)
    ) u_thousands_tree (
      .rows  (thousands_rows),
      .sum   (thousands_sum),
      .carry (thousands_carry)
    );

    rcu_adder #(.WIDTH(33)) u_thousands_adder (
      .first     (thousands_sum),
      .second    (thousands_carry),
      .carry_in  (1'b0),
      .sum       (thousands_scaled),
      .carry_out ()
    );

    assign thousands_next = thousands_scaled[32:23];
    assign units_next = block_q[h][9:0] - 10'(thousands_next * 10'd1000);

    always_ff @(posedge split_clk) begin
      thousands_q[h] <= thousands_next;
      units_q[h] <= units_next;
    end

    // Convert each part below 1000 to three digits.
    // floor(part / 100) = floor(part * 41 / 2^12) for every part below 1000.
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic [9:0]  part;
      logic [15:0] hundreds_scaled;
      logic [3:0]  hundreds;
      logic [6:0]  remainder;

      assign part = (p == 1) ? thousands_q[h] : units_q[h];
      assign hundreds_scaled = 16'(part * 16'd41);
      assign hundreds = hundreds_scaled[15:12];
      assign remainder = 7'(part - 10'(hundreds * 10'd100));
      assign six_digits[12*p+11:12*p] = {hundreds, pair_table[remainder]};
    end

    always_ff @(posedge digit_clk) begin
      lane_digits_q[h] <= {lane_digits_q[h][47:0], six_digits};
    end
  end

  // Keep the first 17 of the 18 digits of each lane.
  // The eighteenth lies below the precision of the fraction.
  assign digits = {lane_digits_q[1][71:4], lane_digits_q[0][71:4]};

endmodule
