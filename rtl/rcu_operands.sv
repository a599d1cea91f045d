// Product operands and scale

module rcu_operands
  import rcu_pkg::*;
#(
  parameter int W = SLICE_BITS
)
(
  input  logic               clk,
  input  logic               scan_en,

  // register loads
  input  logic               load_operand,
  input  logic [112:0]       operand_in,
  input  logic               load_operand_low,
  input  logic               load_operand_high,
  input  logic               load_low_word,
  input  logic               load_high_word,
  input  logic [119:0]       table_data,
  input  logic               save_scale_shift,
  input  logic               save_low_product,
  input  logic               save_high_scale,

  // product to start
  input  logic [2:0]         select,
  input  logic [49:0]        ten_power,
  input  logic [3:0]         small_power,
  input  logic [56:0]        coefficient_high,
  input  logic [56:0]        coefficient_low,
  input  logic [112:0]       integer_part,
  input  logic [113:0]       reciprocal,

  // product of the array
  input  logic [127:0]       resolved,
  input  logic [143:0]       low_bits,

  output logic [127:0]       multiplicand,
  output logic [127:0]       multiplier,
  output logic [127:0]       addend,
  output logic [240:0]       long_product,
  output logic [5:0]         scale_shift,
  output logic [6:0]         operand_zeros
);

  // product selections
  localparam logic [2:0] SELECT_ENTRY_SCALE = 3'd0;
  localparam logic [2:0] SELECT_FIRST = 3'd1;
  localparam logic [2:0] SELECT_LOW_WORD = 3'd2;
  localparam logic [2:0] SELECT_HIGH_WORD = 3'd3;
  localparam logic [2:0] SELECT_LOW_SCALE = 3'd4;
  localparam logic [2:0] SELECT_HIGH_SCALE = 3'd5;
  localparam logic [2:0] SELECT_COEFFICIENT = 3'd6;
  localparam logic [2:0] SELECT_RECIPROCAL = 3'd7;

  localparam logic [56:0] TEN_17 = 57'd100000000000000000;

  // retired bits of a 10^j product and of a 113-bit product
  localparam int SHORT_LOW = ((50 + 1) / W + 1) * W;
  localparam int LONG_LOW = ((113 + 1) / W + 1) * W;
  localparam int COEFFICIENT_LOW = ((57 + 1) / W + 1) * W;

  logic          operand_clk;
  logic          low_word_clk;
  logic          high_word_clk;
  logic          shift_clk;
  logic          low_product_clk;
  logic          high_scale_clk;

  logic [112:0]  operand;
  logic [119:0]  low_word;
  logic [119:0]  high_word;
  logic [119:0]  low_product;
  logic [127:0]  high_scale;
  logic [177:0]  short_product;
  logic [5:0]    bit_count;
  logic [5:0]    shift_now;
  logic [5:0]    shift;
  logic [1:0]    source;
  logic [177:0]  shift_source;
  logic [127:0]  normalized;
  logic [127:0]  reversed;
  logic [112:0]  operand_next;
  logic          operand_enable;

  // Gate each register group
  assign operand_enable = load_operand | load_operand_low | load_operand_high;

  rcu_clock_gate operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  rcu_clock_gate low_word_gate (
    .clk         (clk),
    .enable      (load_low_word),
    .test_enable (scan_en),
    .gated_clk   (low_word_clk)
  );

  rcu_clock_gate high_word_gate (
    .clk         (clk),
    .enable      (load_high_word),
    .test_enable (scan_en),
    .gated_clk   (high_word_clk)
  );

  rcu_clock_gate shift_gate (
    .clk         (clk),
    .enable      (save_scale_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  rcu_clock_gate low_product_gate (
    .clk         (clk),
    .enable      (save_low_product),
    .test_enable (scan_en),
    .gated_clk   (low_product_clk)
  );

  rcu_clock_gate high_scale_gate (
    .clk         (clk),
    .enable      (save_high_scale),
    .test_enable (scan_en),
    .gated_clk   (high_scale_clk)
  );

  // Load the operand whole, or a converted coefficient in two parts: the
  // retired bits when its resolve starts, the resolved high part two cycles later
  always_comb begin
    if (load_operand) begin
      operand_next = operand_in;
    end
    else if (load_operand_low) begin
      operand_next = {operand[112:COEFFICIENT_LOW], low_bits[143 -: COEFFICIENT_LOW]};
    end
    else begin
      operand_next = {resolved[112-COEFFICIENT_LOW:0], operand[COEFFICIENT_LOW-1:0]};
    end
  end

  always_ff @(posedge operand_clk) begin
    operand <= operand_next;
  end

  // Count the trailing zeros of the operand, as leading zeros of the reversed bits
  for (genvar b = 0; b < 113; b++) begin : g_reverse
    assign reversed[127-b] = operand[b];
  end

  assign reversed[14:0] = '0;

  rcu_leading_zeros #(
    .LEVELS (7)
  ) trailing_zeros (
    .bits  (reversed),
    .zero  (),
    .count (operand_zeros)
  );

  // Hold the entry words
  always_ff @(posedge low_word_clk) begin
    low_word <= table_data;
  end

  always_ff @(posedge high_word_clk) begin
    high_word <= table_data;
  end

  // Reassemble the products of the array
  assign short_product = {resolved[177-SHORT_LOW:0], low_bits[143 -: SHORT_LOW]};
  assign long_product = {resolved[240-LONG_LOW:0], low_bits[143 -: LONG_LOW]};

  // Normalise a scale to 128 bits. T128 * 10^j has bit_count(10^j) + 127 or + 128 bits,
  // so the shift is bit_count - 1 or bit_count.
  always_comb begin
    case (small_power)
      4'd0:    bit_count = 6'd1;
      4'd1:    bit_count = 6'd4;
      4'd2:    bit_count = 6'd7;
      4'd3:    bit_count = 6'd10;
      4'd4:    bit_count = 6'd14;
      4'd5:    bit_count = 6'd17;
      4'd6:    bit_count = 6'd20;
      4'd7:    bit_count = 6'd24;
      4'd8:    bit_count = 6'd27;
      4'd9:    bit_count = 6'd30;
      4'd10:   bit_count = 6'd34;
      4'd11:   bit_count = 6'd37;
      4'd12:   bit_count = 6'd40;
      4'd13:   bit_count = 6'd44;
      4'd14:   bit_count = 6'd47;
      default: bit_count = 6'd50;
    endcase
  end

  assign shift_now = short_product[8'd127 + 8'(bit_count)] ? bit_count : bit_count - 6'd1;

  always_ff @(posedge shift_clk) begin
    scale_shift <= shift_now;
  end

  // Save the low 120 bits of T_lo * 10^j, and the high half of the recheck scale
  always_ff @(posedge low_product_clk) begin
    low_product <= short_product[119:0];
  end

  always_ff @(posedge high_scale_clk) begin
    high_scale <= normalized;
  end

  // Pick the source of the normaliser. With S = T_k * 10^j = V * 2^120 + low_product,
  // the recheck scale is S * 2^(15 - shift), 256 bits: its high half is
  // bits [240+shift:113+shift] of S and its low half bits [112+shift:shift-15].
  always_comb begin
    if (save_high_scale) begin
      source = 2'd2;
    end
    else if (select == SELECT_LOW_SCALE) begin
      source = 2'd1;
    end
    else begin
      source = 2'd0;
    end
  end

  always_comb begin
    case (source)
      2'd1:    shift_source = {short_product[42:0], low_product, 15'd0};
      2'd2:    shift_source = {1'b0, short_product[169:0], low_product[119:113]};
      default: shift_source = short_product;
    endcase
  end

  assign shift = (source == 2'd0) ? shift_now : scale_shift;
  assign normalized = 128'(shift_source >> shift);

  // Select the operands of the next product
  always_comb begin
    multiplicand = '0;
    multiplier = '0;
    addend = '0;
    case (select)
      SELECT_ENTRY_SCALE: begin
        multiplicand = {high_word, low_word[119:112]};
        multiplier = 128'(ten_power);
      end
      SELECT_FIRST: begin
        multiplicand = normalized;
        multiplier = 128'(operand);
      end
      SELECT_LOW_WORD: begin
        multiplicand = 128'(low_word);
        multiplier = 128'(ten_power);
      end
      SELECT_HIGH_WORD: begin
        multiplicand = 128'(high_word);
        multiplier = 128'(ten_power);
        addend = 128'(short_product[169:120]);
      end
      SELECT_LOW_SCALE: begin
        multiplicand = normalized;
        multiplier = 128'(operand);
      end
      SELECT_HIGH_SCALE: begin
        multiplicand = high_scale;
        multiplier = 128'(operand);
        addend = 128'(long_product[240:128]);
      end
      SELECT_COEFFICIENT: begin
        multiplicand = 128'(TEN_17);
        multiplier = 128'(coefficient_high);
        addend = 128'(coefficient_low);
      end
      SELECT_RECIPROCAL: begin
        multiplicand = 128'(integer_part);
        multiplier = 128'(reciprocal);
      end
    endcase
  end

endmodule
