// Talsi-RCU power-of-ten constants and normaliser

module rcu_pow10 (
  input  logic [3:0]   ten_index,
  output logic [49:0]  ten_power,
  input  logic [5:0]   five_index,
  output logic [111:0] five_high,
  output logic [34:0]  five_low,
  output logic [113:0] reciprocal,
  input  logic [127:0] norm_high,
  input  logic [127:0] norm_low,
  output logic [127:0] norm_result,
  output logic [6:0]   norm_shift
);

  // Build the constant tables at elaboration
  function automatic logic [49:0] power_of_ten(input int exponent);
    logic [49:0] value;
    value = 50'd1;
    for (int i = 0; i < exponent; i++) begin
      value = value * 50'd10;
    end
    return value;
  endfunction

  function automatic logic [111:0] power_of_five(input int exponent);
    logic [111:0] value;
    value = 112'd1;
    for (int i = 0; i < exponent; i++) begin
      value = value * 112'd5;
    end
    return value;
  endfunction

  logic [49:0]  ten_table [16];
  logic [34:0]  five_low_table [16];
  logic [111:0] five_high_table [4];

  for (genvar j = 0; j < 16; j++) begin : g_small
    assign ten_table[j] = power_of_ten(j);
    assign five_low_table[j] = 35'(power_of_five(j));
  end

  for (genvar a = 0; a < 4; a++) begin : g_large
    assign five_high_table[a] = power_of_five(16 * a);
  end

  assign ten_power = ten_table[ten_index];
  assign five_low = five_low_table[five_index[3:0]];
  assign five_high = five_high_table[five_index[5:4]];

  // Split the coefficient by 10^17 with ceil(2^170 / 10^17)
  assign reciprocal = 114'h2e1dea8c8da92d12426fbfae7eb53;

  // Count leading zeros of the high part in a tree of halves.
  // Node n of level l covers 2^l bits; its count is valid when any bit is set.
  logic [127:0] node_any [8];
  logic [6:0]   node_count [8][128];

  for (genvar n = 0; n < 128; n++) begin : g_leaf
    assign node_any[0][n] = norm_high[n];
    assign node_count[0][n] = 7'd0;
  end

  for (genvar l = 1; l < 8; l++) begin : g_level
    for (genvar n = 0; n < (128 >> l); n++) begin : g_node
      logic upper_any;
      logic lower_any;

      assign upper_any = node_any[l-1][2*n+1];
      assign lower_any = node_any[l-1][2*n];
      assign node_any[l][n] = upper_any | lower_any;
      assign node_count[l][n] = upper_any ? node_count[l-1][2*n+1] : (node_count[l-1][2*n] | 7'(1 << (l - 1)));
    end

    for (genvar n = 128 >> l; n < 128; n++) begin : g_unused
      assign node_any[l][n] = 1'b0;
      assign node_count[l][n] = 7'd0;
    end
  end

  assign norm_shift = node_count[7][0];

  // Shift left, largest step first because its select settles first
  logic [254:0] shift_stage [8];

  assign shift_stage[7] = {norm_high, norm_low[127:1]};

  for (genvar s = 6; s >= 0; s--) begin : g_shift
    assign shift_stage[s] = norm_shift[s] ? (shift_stage[s+1] << (1 << s)) : shift_stage[s+1];
  end

  assign norm_result = shift_stage[0][254:127];

endmodule
