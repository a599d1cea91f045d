// SEC-DED encoder

module rcu_secded_encode (
  input  logic [119:0] data,
  output logic [7:0]   check
);

  // Build the parity mask of one check bit from the Hsiao columns. Data bit d takes the d-th
  // byte of weight 3, then 5, then 7, each run in increasing order.
  function automatic logic [119:0] parity_mask(input int row);
    int index;
    int weight;
    index = 0;
    parity_mask = '0;
    for (int target = 3; target <= 7; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target) begin
          parity_mask[index] = ((value >> row) & 1) == 1;
          index++;
        end
      end
    end
  endfunction

  // form the check bits
  for (genvar row = 0; row < 8; row++) begin : g_check
    localparam logic [119:0] MASK = parity_mask(row);
    assign check[row] = ^(data & MASK);
  end

endmodule
