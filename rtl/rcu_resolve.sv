// Talsi-RCU accumulator resolver

module rcu_resolve (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [129:0] sum_row,
  input  logic [129:0] carry_row,
  input  logic         low_carry,
  output logic [127:0] high,
  output logic         done
);

  localparam int BLOCK_BITS = 16;
  localparam int BLOCKS = 128 / BLOCK_BITS;

  logic                  first_clk;
  logic                  second_clk;
  logic                  first_valid_q;
  logic [BLOCK_BITS-1:0] block_sum_q [BLOCKS];
  logic [BLOCKS-1:0]     block_generate_q;
  logic [BLOCKS-1:0]     block_propagate_q;
  logic                  low_carry_q;
  logic [BLOCKS:0]       block_carry;
  logic [127:0]          high_next;
  logic [127:0]          high_q;
  logic                  done_q;

  // Gate each stage by its valid
  rcu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  rcu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid_q),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Add the rows in independent blocks of 16 bits.
  // No carry crosses a block in this stage, so the longest carry chain
  // stays at one block even where synthesis trades depth for area. Bits
  // 128 and 129 hold the accumulator bias of 2^129 and are dropped.
  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    logic [BLOCK_BITS-1:0] first;
    logic [BLOCK_BITS-1:0] second;
    logic [BLOCK_BITS-1:0] sum;
    logic                  carry_out;

    assign first = sum_row[BLOCK_BITS*k +: BLOCK_BITS];
    assign second = carry_row[BLOCK_BITS*k +: BLOCK_BITS];

    rcu_adder #(.WIDTH(BLOCK_BITS)) u_block_adder (
      .first     (first),
      .second    (second),
      .carry_in  (1'b0),
      .sum       (sum),
      .carry_out (carry_out)
    );

    // Register the block sum, its carry out and whether a carry in passes
    always_ff @(posedge first_clk) begin
      block_sum_q[k] <= sum;
      block_generate_q[k] <= carry_out;
      block_propagate_q[k] <= &(first ^ second);
    end
  end

  // Register the pending carry alone, because it comes late through the
  // multiplier's slice adder
  always_ff @(posedge first_clk) begin
    low_carry_q <= low_carry;
  end

  // Pass the carries between blocks, starting from the pending carry
  assign block_carry[0] = low_carry_q;

  for (genvar k = 0; k < BLOCKS; k++) begin : g_carry
    assign block_carry[k+1] = block_generate_q[k] | (block_propagate_q[k] & block_carry[k]);
  end

  // Increment each block sum by its carry in.
  // A bit flips when the carry in is set and every bit below it in the
  // block is one.
  for (genvar k = 0; k < BLOCKS; k++) begin : g_increment
    logic [BLOCK_BITS-1:0] ones_below;

    assign ones_below[0] = 1'b1;

    for (genvar i = 1; i < BLOCK_BITS; i++) begin : g_bit
      assign ones_below[i] = &block_sum_q[k][i-1:0];
    end

    assign high_next[BLOCK_BITS*k +: BLOCK_BITS] = block_sum_q[k] ^ ({BLOCK_BITS{block_carry[k]}} & ones_below);
  end

  always_ff @(posedge second_clk) begin
    high_q <= high_next;
  end

  // Track the two stages
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_valid_q <= 1'b0;
      done_q <= 1'b0;
    end
    else begin
      first_valid_q <= start;
      done_q <= first_valid_q;
    end
  end

  assign high = high_q;
  assign done = done_q;

endmodule
