// Leading-zero counter

module rcu_leading_zeros #(
  parameter int LEVELS = 7
) (
  input  logic [2**LEVELS-1:0] bits,
  output logic                 zero,
  output logic [LEVELS-1:0]    count
);

  if (LEVELS == 1) begin : g_leaf
    assign zero = ~(bits[1] | bits[0]);
    assign count = ~bits[1];
  end else begin : g_node
    localparam int HALF = 2**(LEVELS-1);

    logic upper_zero;
    logic lower_zero;
    logic [LEVELS-2:0] upper_count;
    logic [LEVELS-2:0] lower_count;

    // count each half
    rcu_leading_zeros #(
      .LEVELS (LEVELS-1)
    ) u_upper (
      .bits  (bits[2*HALF-1:HALF]),
      .zero  (upper_zero),
      .count (upper_count)
    );

    rcu_leading_zeros #(
      .LEVELS (LEVELS-1)
    ) u_lower (
      .bits  (bits[HALF-1:0]),
      .zero  (lower_zero),
      .count (lower_count)
    );

    // merge
    assign zero = upper_zero & lower_zero;
    assign count = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};
  end

endmodule
