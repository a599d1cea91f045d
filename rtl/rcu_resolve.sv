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

  logic         first_clk;
  logic         second_clk;
  logic         first_valid_q;
  logic [63:0]  lower_q;
  logic         lower_carry_q;
  logic         lower_ones_q;
  logic         low_carry_q;
  logic [63:0]  upper_sum_q;
  logic [63:0]  upper_carry_q;
  logic [63:0]  lower_next;
  logic         lower_carry_next;
  logic [63:0]  lower_final;
  logic         middle_carry;
  logic [63:0]  upper_next;
  logic [127:0] high_q;
  logic         done_q;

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

  // Add the lower half of the rows.
  // Bits 128 and 129 of the rows are dropped: they hold the accumulator
  // bias of 2^129 and its overflow, never part of the product.
  rcu_adder #(.WIDTH(64)) u_lower_adder (
    .first     (sum_row[63:0]),
    .second    (carry_row[63:0]),
    .carry_in  (1'b0),
    .sum       (lower_next),
    .carry_out (lower_carry_next)
  );

  // Register the pending carry alone and add it in the second stage.
  // It comes late through the multiplier's slice adder, and the lower
  // sum is all ones exactly when the rows have no common bit there.
  always_ff @(posedge first_clk) begin
    lower_q <= lower_next;
    lower_carry_q <= lower_carry_next;
    lower_ones_q <= &(sum_row[63:0] ^ carry_row[63:0]);
    low_carry_q <= low_carry;
    upper_sum_q <= sum_row[127:64];
    upper_carry_q <= carry_row[127:64];
  end

  // Add the pending carry to the lower half
  assign lower_final = lower_q + 64'(low_carry_q);
  assign middle_carry = lower_carry_q | (low_carry_q & lower_ones_q);

  // Add the upper half, dropping the carry beyond 2^128
  rcu_adder #(.WIDTH(64)) u_upper_adder (
    .first     (upper_sum_q),
    .second    (upper_carry_q),
    .carry_in  (middle_carry),
    .sum       (upper_next),
    .carry_out ()
  );

  always_ff @(posedge second_clk) begin
    high_q <= {upper_next, lower_final};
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
