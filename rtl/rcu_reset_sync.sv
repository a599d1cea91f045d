// Reset synchroniser

module rcu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // Assert and release on clock edges, because no scan flop of the kit has an
  // asynchronous reset. The reset must therefore be held four cycles with the clock running.
  rcu_sync #(
    .WIDTH (1)
  ) reset_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_n_out)
  );

endmodule
