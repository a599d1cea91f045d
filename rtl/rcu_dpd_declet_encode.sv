// DPD declet encoder

module rcu_dpd_declet_encode (
  input  logic [11:0] digits,
  output logic [9:0]  declet
);

  logic a;
  logic b;
  logic c;
  logic d;
  logic e;
  logic f;
  logic g;
  logic h;
  logic i;
  logic j;
  logic k;
  logic m;

  assign {a, b, c, d, e, f, g, h, i, j, k, m} = digits;

  // Encode by the large-digit indicators, canonical form only
  always_comb begin
    case ({a, e, i})
      3'b000:  declet = {b, c, d, f, g, h, 1'b0, j, k, m};
      3'b001:  declet = {b, c, d, f, g, h, 3'b100, m};
      3'b010:  declet = {b, c, d, j, k, h, 3'b101, m};
      3'b100:  declet = {j, k, d, f, g, h, 3'b110, m};
      3'b110:  declet = {j, k, d, 2'b00, h, 3'b111, m};
      3'b101:  declet = {f, g, d, 2'b01, h, 3'b111, m};
      3'b011:  declet = {b, c, d, 2'b10, h, 3'b111, m};
      default: declet = {2'b00, d, 2'b11, h, 3'b111, m};
    endcase
  end

endmodule
