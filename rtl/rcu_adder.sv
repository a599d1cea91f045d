// Talsi-RCU prefix adder

module rcu_adder #(
  parameter int WIDTH = 64
)
(
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Position 0 holds the carry in, position i + 1 holds bit i
  logic [WIDTH:0] generate_bits [LEVELS+1];
  logic [WIDTH:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = {first & second, carry_in};
  assign propagate_bits[0] = {first ^ second, 1'b0};

  // Combine groups in a Kogge-Stone tree
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i <= WIDTH; i++) begin : g_position
      if (i >= (1 << l)) begin : g_combine
        localparam int LOWER = i - (1 << l);

        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][LOWER]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][LOWER];
      end
      else begin : g_keep
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  // Form the sum from the carries into each bit
  assign sum = propagate_bits[0][WIDTH:1] ^ generate_bits[LEVELS][WIDTH-1:0];
  assign carry_out = generate_bits[LEVELS][WIDTH];

endmodule
