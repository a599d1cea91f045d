// Talsi-RCU Booth multiplier

module rcu_multiplier
  import rcu_pkg::*;
#(
  parameter int W = SLICE_BITS
)
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic         pass,
  input  logic [127:0] multiplicand_in,
  input  logic [127:0] multiplier_in,
  input  logic [127:0] addend_in,
  output logic [129:0] sum_row,
  output logic [129:0] carry_row,
  output logic         low_carry,
  output logic [143:0] low_bits
);

  localparam int DIGITS = W / 2;
  localparam int ACC_BITS = 130;
  localparam int TREE_BITS = ACC_BITS + W;
  localparam int LOW_BITS = 144;
  localparam int ROWS = DIGITS + 2;

  logic                 operand_clk;
  logic                 pass_clk;
  logic [127:0]         multiplicand_q;
  logic [128:0]         multiplier_q;
  logic [DIGITS-1:0]    single_q;
  logic [DIGITS-1:0]    double_q;
  logic [DIGITS-1:0]    negative_q;
  logic [DIGITS-1:0]    single_next;
  logic [DIGITS-1:0]    double_next;
  logic [DIGITS-1:0]    negative_next;
  logic [W:0]           slice_next;
  logic [ACC_BITS-1:0]  sum_q;
  logic [ACC_BITS-1:0]  carry_q;
  logic [W-1:0]         retired_sum_q;
  logic [W-1:0]         retired_carry_q;
  logic                 low_carry_q;
  logic [LOW_BITS-W-1:0] low_q;
  logic [129:0]         multiplicand_wide;
  logic [TREE_BITS-1:0] early_first;
  logic [TREE_BITS-1:0] early_second;
  logic [TREE_BITS-1:0] early_third;
  logic [TREE_BITS-1:0] tree_rows [ROWS];
  logic [TREE_BITS-1:0] tree_sum;
  logic [TREE_BITS-1:0] tree_carry;
  logic [W-1:0]         retired_slice;
  logic                 retired_carry;

  // Gate the operand and the pass registers
  rcu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  rcu_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (load | pass),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // Encode the next slice one cycle ahead of its pass
  assign slice_next = load ? {multiplier_in[W-1:0], 1'b0} : multiplier_q[W:0];

  for (genvar i = 0; i < DIGITS; i++) begin : g_encode
    logic [2:0] triplet;

    assign triplet = slice_next[2*i+2:2*i];
    assign negative_next[i] = triplet[2];
    assign single_next[i] = triplet[1] ^ triplet[0];
    assign double_next[i] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
  end

  // Select Booth partial products
  assign multiplicand_wide = {1'b0, multiplicand_q, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [128:0] selected;
    logic [130:0] partial;

    assign selected = ({129{single_q[i]}} & multiplicand_wide[129:1]) | ({129{double_q[i]}} & multiplicand_wide[128:0]);

    // Replace the sign extension by a leading one and the inverted sign.
    // Together with the 2^129 bias held in the accumulator rows, the
    // leading ones make up every sign extension, so all rows stay
    // non-negative and the biased sum always fits the tree.
    assign partial = {1'b1, ~negative_q[i], selected ^ {129{negative_q[i]}}};

    // Place the row and the increment of the row below
    if (i == 0) begin : g_first
      assign tree_rows[i] = TREE_BITS'(partial);
    end
    else begin : g_next
      assign tree_rows[i] = (TREE_BITS'(partial) << (2 * i)) | (TREE_BITS'(negative_q[i-1]) << (2 * i - 2));
    end
  end

  // Compress the accumulator rows and the last increment early.
  // They come straight from registers and are ready long before the
  // partial products, so this level adds no delay to the pass.
  assign early_first = TREE_BITS'(sum_q);
  assign early_second = TREE_BITS'(carry_q);
  assign early_third = TREE_BITS'(negative_q[DIGITS-1]) << (W - 2);
  assign tree_rows[DIGITS] = early_first ^ early_second ^ early_third;
  assign tree_rows[DIGITS+1] = ((early_first & early_second) | (early_first & early_third) | (early_second & early_third)) << 1;

  // Reduce the rows to two
  rcu_compressor_tree #(
    .ROWS  (ROWS),
    .WIDTH (TREE_BITS)
  ) u_tree (
    .rows  (tree_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Resolve the slice retired by the previous pass
  rcu_adder #(.WIDTH(W)) u_retired_adder (
    .first     (retired_sum_q),
    .second    (retired_carry_q),
    .carry_in  (low_carry_q),
    .sum       (retired_slice),
    .carry_out (retired_carry)
  );

  // Hold the multiplicand
  always_ff @(posedge operand_clk) begin
    multiplicand_q <= multiplicand_in;
  end

  // Start a product or retire a slice.
  // The rows start at the addend plus 2^129, a bias that keeps the
  // shifted carry-save value positive while a Booth digit is negative.
  // The retired slice is added one pass later, off the pass path.
  always_ff @(posedge pass_clk) begin
    single_q <= single_next;
    double_q <= double_next;
    negative_q <= negative_next;
    if (load) begin
      multiplier_q <= 129'({multiplier_in, 1'b0} >> W);
      sum_q <= {2'b10, addend_in};
      carry_q <= '0;
      retired_sum_q <= '0;
      retired_carry_q <= '0;
      low_carry_q <= 1'b0;
      low_q <= '0;
    end
    else begin
      multiplier_q <= multiplier_q >> W;
      sum_q <= tree_sum[TREE_BITS-1:W];
      carry_q <= tree_carry[TREE_BITS-1:W];
      retired_sum_q <= tree_sum[W-1:0];
      retired_carry_q <= tree_carry[W-1:0];
      low_carry_q <= retired_carry;
      low_q <= {retired_slice, low_q[LOW_BITS-W-1:W]};
    end
  end

  assign sum_row = sum_q;
  assign carry_row = carry_q;
  assign low_carry = retired_carry;
  assign low_bits = {retired_slice, low_q};

  // Never load and pass together
  assert property (@(posedge clk) !(load && pass));

endmodule
