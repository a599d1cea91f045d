// SEC-DED decoder

module rcu_secded_decode (
  input  logic [127:0] codeword,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  // Find the Hsiao column of one data bit, in the encoder's order
  function automatic logic [7:0] column(input int data_bit);
    int index;
    int weight;
    index = 0;
    column = '0;
    for (int target = 3; target <= 7; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target) begin
          if (index == data_bit) begin
            column = value[7:0];
          end
          index++;
        end
      end
    end
  endfunction

  logic [7:0] recomputed;
  logic [7:0] syndrome;
  logic [119:0] flip;

  // recompute the syndrome
  rcu_secded_encode u_encode (
    .data  (codeword[119:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ codeword[127:120];

  // locate a single data-bit error
  for (genvar d = 0; d < 120; d++) begin : g_flip
    localparam logic [7:0] COLUMN = column(d);
    assign flip[d] = syndrome == COLUMN;
  end

  assign data = codeword[119:0] ^ flip;

  // Every odd syndrome is a check column (weight 1) or one of the 120 data columns, so odd parity
  // alone marks a correctable single error.
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 8'd0) & ~(^syndrome);

endmodule
