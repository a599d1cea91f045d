// Talsi-RCU carry-save compressor tree

module rcu_compressor_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 64
)
(
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Count the rows left after each level of 4:2 and 3:2 compressors
  function automatic int rows_at_level(input int count, input int level);
    int remaining;
    remaining = count;
    for (int l = 0; l < level; l++) begin
      remaining = 2 * (remaining / 4) + ((remaining % 4 == 3) ? 2 : remaining % 4);
    end
    return remaining;
  endfunction

  function automatic int reduction_levels(input int count);
    int level;
    level = 0;
    while (rows_at_level(count, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = reduction_levels(ROWS);
  localparam int SLOTS = (ROWS < 2) ? 2 : ROWS;

  logic [WIDTH-1:0] level_rows [LEVELS+1][SLOTS];

  for (genvar r = 0; r < SLOTS; r++) begin : g_input
    if (r < ROWS) begin : g_row
      assign level_rows[0][r] = rows[r];
    end
    else begin : g_empty
      assign level_rows[0][r] = '0;
    end
  end

  // Reduce the rows level by level.
  // Carries beyond WIDTH are dropped, so the caller sizes WIDTH to hold
  // the sum of its non-negative rows. Each 4:2 compressor forms the parity of its four inputs in two XOR
  // levels and passes its first carry sideways, so a level costs three
  // XOR delays instead of the four of two full-adder levels.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_at_level(ROWS, l);
    localparam int QUADS = IN_ROWS / 4;
    localparam int LEFT = IN_ROWS % 4;
    localparam int OUT_ROWS = rows_at_level(ROWS, l + 1);

    for (genvar g = 0; g < QUADS; g++) begin : g_quad
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] fourth;
      logic [WIDTH-1:0] low_pair;
      logic [WIDTH-1:0] high_pair;
      logic [WIDTH-1:0] parity;
      logic [WIDTH-1:0] lateral_out;
      logic [WIDTH-1:0] lateral_in;
      logic [WIDTH-1:0] majority;

      assign first = level_rows[l][4*g];
      assign second = level_rows[l][4*g+1];
      assign third = level_rows[l][4*g+2];
      assign fourth = level_rows[l][4*g+3];
      assign low_pair = first ^ second;
      assign high_pair = third ^ fourth;
      assign parity = low_pair ^ high_pair;
      assign lateral_out = (low_pair & third) | (~low_pair & first);
      assign lateral_in = lateral_out << 1;
      assign majority = (parity & lateral_in) | (~parity & fourth);
      assign level_rows[l+1][2*g] = parity ^ lateral_in;
      assign level_rows[l+1][2*g+1] = majority << 1;
    end

    if (LEFT == 3) begin : g_triple
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = level_rows[l][4*QUADS];
      assign second = level_rows[l][4*QUADS+1];
      assign third = level_rows[l][4*QUADS+2];
      assign level_rows[l+1][2*QUADS] = first ^ second ^ third;
      assign level_rows[l+1][2*QUADS+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end
    else begin : g_through
      for (genvar r = 0; r < LEFT; r++) begin : g_row
        assign level_rows[l+1][2*QUADS+r] = level_rows[l][4*QUADS+r];
      end
    end

    for (genvar r = OUT_ROWS; r < SLOTS; r++) begin : g_unused
      assign level_rows[l+1][r] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
