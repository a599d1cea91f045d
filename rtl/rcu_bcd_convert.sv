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

  // Constant multipliers in canonical signed digits (value = PLUS - MINUS)
  localparam logic [63:0] RECIPROCAL_PLUS = 64'h040200a909029412;
  localparam logic [63:0] RECIPROCAL_MINUS = 64'h0120220040280140;
  localparam logic [63:0] TEN_THOUSAND_PLUS = 64'h2810;
  localparam logic [63:0] TEN_THOUSAND_MINUS = 64'h0100;
  localparam logic [63:0] HUNDRED_PLUS = 64'h84;
  localparam logic [63:0] HUNDRED_MINUS = 64'h20;
  localparam logic [63:0] MILLION_PLUS = 64'h104240;
  localparam logic [63:0] MILLION_MINUS = 64'h10000;

  localparam int FRACTION_BITS = 63;
  localparam int STEP_BITS = FRACTION_BITS + 7;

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

  // Convert four BCD digits to binary
  function automatic logic [13:0] group_value(input logic [15:0] group_digits);
    logic [6:0] upper_pair;
    logic [6:0] lower_pair;
    upper_pair = 7'(group_digits[15:12] * 7'd10) + 7'(group_digits[11:8]);
    lower_pair = 7'(group_digits[7:4] * 7'd10) + 7'(group_digits[3:0]);
    return 14'(upper_pair * 14'd100) + 14'(lower_pair);
  endfunction

  localparam int RECIPROCAL_ADDS = count_ones(RECIPROCAL_PLUS);
  localparam int RECIPROCAL_SUBTRACTS = count_ones(RECIPROCAL_MINUS);
  localparam int RECIPROCAL_ROWS = RECIPROCAL_ADDS + RECIPROCAL_SUBTRACTS;

  // Build the tables of digit codes
  function automatic logic [7:0] pair_code(input int value);
    return 8'(((value / 10) << 4) | (value % 10));
  endfunction

  logic [7:0] pair_table [128];

  for (genvar v = 0; v < 128; v++) begin : g_pair
    assign pair_table[v] = (v < 100) ? pair_code(v) : 8'h00;
  end

  // Sequence both directions
  logic [4:1] binary_stage_q;
  logic [6:1] decimal_stage_q;
  logic       binary_active;
  logic       step_active;
  logic       digit_active;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      binary_stage_q <= '0;
      decimal_stage_q <= '0;
    end
    else begin
      binary_stage_q <= {binary_stage_q[3:1], binary_start};
      decimal_stage_q <= {decimal_stage_q[5:1], decimal_start};
    end
  end

  assign binary_active = |binary_stage_q[3:1];
  assign step_active = |decimal_stage_q[4:2];
  assign digit_active = |decimal_stage_q[5:3];
  assign busy = (|binary_stage_q[3:1]) | (|decimal_stage_q[5:1]);
  assign binary_done = binary_stage_q[4];
  assign decimal_done = decimal_stage_q[6];

  // Start only when idle
  assert property (@(posedge clk) !(rst_sync_n && (binary_start || decimal_start) && busy));
  assert property (@(posedge clk) !(rst_sync_n && binary_start && decimal_start));

  // Gate each register group by its stage
  logic group_clk;
  logic load_clk;
  logic fraction_clk;
  logic step_clk;
  logic digit_clk;

  rcu_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (binary_start | binary_active),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  rcu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (decimal_start),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  rcu_clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (binary_start | binary_active | decimal_stage_q[1] | step_active),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  rcu_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_active),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  rcu_clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (digit_active),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  // Convert in two lanes of 17 digits, lane 1 for the upper half.
  // From binary, each lane turns its half into a fraction below one that
  // is high by less than 10^-17, then takes six digits per step as the
  // integer parts of the fraction times 10^2, 10^4 and 10^6. To binary,
  // each lane starts from its top five digits and appends four digits per
  // cycle as value * 10^4 + group, on the same 10^4 multiplier.

  // Multiply the quotient by ceil(2^114 / 10^17).
  // Each row is cut below 2^-63 of the product. One unit per added row
  // makes up for the cut, so the fraction stays above the exact value by
  // less than 0.7 * 2^-57 plus 23 units, inside 10^-17 (1.44 * 2^-57).
  // The subtracted rows are inverted and take their increments from the
  // same constant row.
  logic [FRACTION_BITS-1:0] reciprocal_rows [RECIPROCAL_ROWS+1];
  logic [FRACTION_BITS-1:0] quotient_sum;
  logic [FRACTION_BITS-1:0] quotient_carry;

  for (genvar r = 0; r < RECIPROCAL_ADDS; r++) begin : g_reciprocal_add
    logic [114:0] shifted;

    assign shifted = 115'(quotient) << set_bit(RECIPROCAL_PLUS, r);
    assign reciprocal_rows[r] = shifted[113:51];
  end

  for (genvar r = 0; r < RECIPROCAL_SUBTRACTS; r++) begin : g_reciprocal_subtract
    logic [114:0] shifted;

    assign shifted = 115'(quotient) << set_bit(RECIPROCAL_MINUS, r);
    assign reciprocal_rows[RECIPROCAL_ADDS+r] = ~shifted[113:51];
  end

  assign reciprocal_rows[RECIPROCAL_ROWS] = FRACTION_BITS'(RECIPROCAL_ADDS + RECIPROCAL_SUBTRACTS);

  rcu_compressor_tree #(
    .ROWS  (RECIPROCAL_ROWS + 1),
    .WIDTH (FRACTION_BITS)
  ) u_reciprocal_tree (
    .rows  (reciprocal_rows),
    .sum   (quotient_sum),
    .carry (quotient_carry)
  );

  logic [71:0] lane_digits_q [2];
  logic [56:0] lane_value [2];

  for (genvar h = 0; h < 2; h++) begin : g_lane
    logic [FRACTION_BITS-1:0] start_sum_q;
    logic [FRACTION_BITS-1:0] start_carry_q;
    logic [FRACTION_BITS-1:0] fraction_q;
    logic [FRACTION_BITS-1:0] start_fraction;
    logic [STEP_BITS-1:0]     hundred_product;
    logic [STEP_BITS-1:0]     ten_thousand_product;
    logic [STEP_BITS-1:0]     million_product;
    logic [6:0]               hundreds_q;
    logic [6:0]               ten_thousands_q;
    logic [6:0]               millions_q;
    logic [6:0]               middle_pair;
    logic [6:0]               low_pair;
    logic [67:0]              half_digits;
    logic [31:0]              pending_q;
    logic [13:0]              group_q;
    logic [16:0]              head_value;
    logic [13:0]              head_group;
    logic [13:0]              next_group;

    // Form the first value and the groups of four digits
    assign half_digits = bcd_in[68*h+67:68*h];
    assign head_group = group_value(half_digits[63:48]);
    assign head_value = 17'(half_digits[67:64] * 17'd10000) + 17'(head_group);
    assign next_group = group_value(pending_q[31:16]);

    always_ff @(posedge group_clk) begin
      if (binary_start) begin
        group_q <= group_value(half_digits[47:32]);
        pending_q <= half_digits[31:0];
      end
      else begin
        group_q <= next_group;
        pending_q <= {pending_q[15:0], 16'h0000};
      end
    end

    // Load the lane.
    // The remainder fraction is truncated by the array, so one unit of
    // 2^-60 is added to keep it at or above the exact value.
    if (h == 1) begin : g_quotient_load
      always_ff @(posedge load_clk) begin
        start_sum_q <= quotient_sum;
        start_carry_q <= quotient_carry;
      end
    end
    else begin : g_remainder_load
      always_ff @(posedge load_clk) begin
        start_sum_q <= {remainder_fraction, 3'b000};
        start_carry_q <= FRACTION_BITS'(8);
      end
    end

    // Resolve the start fraction, then step it by 10^6
    rcu_adder #(.WIDTH(FRACTION_BITS)) u_start_adder (
      .first     (start_sum_q),
      .second    (start_carry_q),
      .carry_in  (1'b0),
      .sum       (start_fraction),
      .carry_out ()
    );

    rcu_constant_multiplier #(
      .INPUT_BITS  (FRACTION_BITS),
      .OUTPUT_BITS (STEP_BITS),
      .PLUS        (HUNDRED_PLUS),
      .MINUS       (HUNDRED_MINUS),
      .HAS_ADDEND  (1'b0)
    ) u_hundred (
      .value   (fraction_q),
      .addend  ('0),
      .product (hundred_product)
    );

    rcu_constant_multiplier #(
      .INPUT_BITS  (FRACTION_BITS),
      .OUTPUT_BITS (STEP_BITS),
      .PLUS        (TEN_THOUSAND_PLUS),
      .MINUS       (TEN_THOUSAND_MINUS),
      .HAS_ADDEND  (1'b1)
    ) u_ten_thousand (
      .value   (fraction_q),
      .addend  (STEP_BITS'(group_q & {14{binary_active}})),
      .product (ten_thousand_product)
    );

    rcu_constant_multiplier #(
      .INPUT_BITS  (FRACTION_BITS),
      .OUTPUT_BITS (STEP_BITS),
      .PLUS        (MILLION_PLUS),
      .MINUS       (MILLION_MINUS),
      .HAS_ADDEND  (1'b0)
    ) u_million (
      .value   (fraction_q),
      .addend  ('0),
      .product (million_product)
    );

    always_ff @(posedge fraction_clk) begin
      if (binary_start) begin
        fraction_q <= FRACTION_BITS'(head_value);
      end
      else if (binary_active) begin
        fraction_q <= FRACTION_BITS'(ten_thousand_product[56:0]);
      end
      else if (decimal_stage_q[1]) begin
        fraction_q <= start_fraction;
      end
      else begin
        fraction_q <= million_product[FRACTION_BITS-1:0];
      end
    end

    assign lane_value[h] = fraction_q[56:0];

    // Keep the integer parts modulo 128
    always_ff @(posedge step_clk) begin
      hundreds_q <= hundred_product[STEP_BITS-1:FRACTION_BITS];
      ten_thousands_q <= ten_thousand_product[STEP_BITS-1:FRACTION_BITS];
      millions_q <= million_product[STEP_BITS-1:FRACTION_BITS];
    end

    // Take the digit pairs as differences of the integer parts
    assign middle_pair = ten_thousands_q - 7'(hundreds_q * 7'd100);
    assign low_pair = millions_q - 7'(ten_thousands_q * 7'd100);

    always_ff @(posedge digit_clk) begin
      lane_digits_q[h] <= {lane_digits_q[h][47:0], pair_table[hundreds_q], pair_table[middle_pair], pair_table[low_pair]};
    end
  end

  assign binary_low = lane_value[0];
  assign binary_high = lane_value[1];

  // Keep the first 17 of the 18 digits of each lane.
  // The eighteenth lies below the precision of the fraction.
  assign digits = {lane_digits_q[1][71:4], lane_digits_q[0][71:4]};

endmodule
