// Decimal128 DPD encode

module rcu_dpd_encode (
  input  logic [135:0] digits,
  output logic [109:0] declets,
  output logic [3:0]   leading_digit
);

  // encode three digits per declet
  for (genvar n = 0; n < 11; n++) begin : g_declet
    rcu_dpd_declet_encode u_declet (
      .digits (digits[12*n+11:12*n]),
      .declet (declets[10*n+9:10*n])
    );
  end

  assign leading_digit = digits[135:132];

endmodule
