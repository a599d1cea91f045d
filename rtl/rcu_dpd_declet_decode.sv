// DPD declet decoder

module rcu_dpd_declet_decode (
  input  logic [9:0]  declet,
  output logic [11:0] digits
);

  logic p;
  logic q;
  logic r;
  logic s;
  logic t;
  logic u;
  logic v;
  logic w;
  logic x;
  logic y;

  assign {p, q, r, s, t, u, v, w, x, y} = declet;

  // Decode by the indicator bits. The last pattern ignores p and q, which is how the 24
  // non-canonical declets decode.
  always_comb begin
    casez ({v, w, x, s, t})
      5'b0????: digits = {1'b0, p, q, r, 1'b0, s, t, u, 1'b0, w, x, y};
      5'b100??: digits = {1'b0, p, q, r, 1'b0, s, t, u, 3'b100, y};
      5'b101??: digits = {1'b0, p, q, r, 3'b100, u, 1'b0, s, t, y};
      5'b110??: digits = {3'b100, r, 1'b0, s, t, u, 1'b0, p, q, y};
      5'b11100: digits = {3'b100, r, 3'b100, u, 1'b0, p, q, y};
      5'b11101: digits = {3'b100, r, 1'b0, p, q, u, 3'b100, y};
      5'b11110: digits = {1'b0, p, q, r, 3'b100, u, 3'b100, y};
      default:  digits = {3'b100, r, 3'b100, u, 3'b100, y};
    endcase
  end

endmodule
