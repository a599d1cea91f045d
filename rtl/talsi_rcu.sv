// Talsi-RCU top

module talsi_rcu
  import rcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         svc_clk,
  input  logic         svc_rst_n,

  // request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_operand,
  input  logic         req_dir,
  input  logic [2:0]   req_rnd,
  input  logic [5:0]   req_tag,

  // result
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_result,
  output logic [3:0]   rsp_flags,
  output logic         rsp_table_err,
  output logic [5:0]   rsp_tag,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst_sync_n;
  logic         svc_rst_sync_n;

  logic         cross_start;
  logic [3:0]   cross_address;
  logic         cross_write;
  logic [31:0]  cross_wdata;
  logic [127:0] cross_staging;
  logic         cross_idle;
  logic         cross_done;
  logic [127:0] cross_response;
  logic         cross_busy;
  logic         core_in_reset;

  logic         access_start;
  logic [3:0]   access_address;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic [127:0] access_staging;
  logic         access_done;
  logic [127:0] access_response;

  // the sequencer's side of the table (names are the sequencer's choice)
  logic         table_rd_en;
  logic [10:0]  table_rd_word;
  logic         table_rd_valid;
  logic [119:0] table_rd_data;
  logic         table_rd_fail;
  logic         table_valid;

  // synchronise the resets
  rcu_reset_sync core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (rst_sync_n)
  );

  rcu_reset_sync service_reset_sync (
    .clk         (svc_clk),
    .reset_n_in  (svc_rst_n),
    .reset_n_out (svc_rst_sync_n)
  );

  // register port
  rcu_regport regport (
    .svc_clk             (svc_clk),
    .svc_rst_sync_n      (svc_rst_sync_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .cross_start         (cross_start),
    .cross_address       (cross_address),
    .cross_write         (cross_write),
    .cross_wdata         (cross_wdata),
    .cross_staging       (cross_staging),
    .cross_idle          (cross_idle),
    .cross_done          (cross_done),
    .cross_response      (cross_response),
    .cross_busy          (cross_busy),
    .core_in_reset       (core_in_reset)
  );

  // crossing
  rcu_cdc_handshake crossing (
    .scan_en              (scan_en),
    .svc_clk              (svc_clk),
    .svc_rst_n            (svc_rst_n),
    .svc_rst_sync_n       (svc_rst_sync_n),
    .cross_start          (cross_start),
    .cross_address        (cross_address),
    .cross_write          (cross_write),
    .cross_wdata          (cross_wdata),
    .cross_staging        (cross_staging),
    .cross_idle           (cross_idle),
    .cross_done           (cross_done),
    .cross_response       (cross_response),
    .cross_busy           (cross_busy),
    .core_in_reset        (core_in_reset),
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .access_start         (access_start),
    .access_address       (access_address),
    .access_write         (access_write),
    .access_wdata         (access_wdata),
    .access_staging       (access_staging),
    .access_done          (access_done),
    .access_response      (access_response)
  );

  // power-of-ten table
  rcu_table power_table (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .rd_en                (table_rd_en),
    .rd_word              (table_rd_word),
    .rd_valid             (table_rd_valid),
    .rd_data              (table_rd_data),
    .rd_fail              (table_rd_fail),
    .table_valid          (table_valid),
    .access_start         (access_start),
    .access_address       (access_address),
    .access_write         (access_write),
    .access_wdata         (access_wdata),
    .access_staging       (access_staging),
    .access_done          (access_done),
    .access_response      (access_response)
  );

  logic [127:0] operand;
  logic         bin_sign;
  logic         bin_zero;
  logic         bin_inf;
  logic         bin_nan;
  logic         bin_snan;
  logic [112:0] bin_significand;
  logic signed [15:0] bin_exponent;
  logic         dec_sign;
  logic         dec_zero;
  logic         dec_inf;
  logic         dec_nan;
  logic         dec_snan;
  logic [135:0] dec_digits;
  logic signed [13:0] dec_exponent;
  logic [5:0]   dec_count;

  logic         estimate_advance;
  logic         to_binary;
  logic signed [15:0] binary_exponent;
  logic signed [13:0] decimal_exponent;
  logic [5:0]   digit_count;
  logic [9:0]   entry;
  logic         certain_overflow;
  logic         certain_underflow;
  logic signed [13:0] power;
  logic [3:0]   small_power;
  logic signed [15:0] entry_exponent;

  logic         load_operand;
  logic         load_operand_low;
  logic         load_operand_high;
  logic [112:0] significand;
  logic [113:0] reciprocal;
  logic         load_low_word;
  logic         load_high_word;
  logic         save_scale_shift;
  logic         save_low_product;
  logic         save_high_scale;
  logic [2:0]   product_select;
  logic [49:0]  ten_power;
  logic [127:0] multiplicand;
  logic [127:0] multiplier;
  logic [127:0] addend;
  logic [240:0] long_product;
  logic [5:0]   scale_shift;
  logic [6:0]   operand_zeros;

  logic         array_load;
  logic         array_pass;
  logic [129:0] sum_row;
  logic [129:0] carry_row;
  logic         low_carry;
  logic [143:0] low_bits;
  logic         resolve_start;
  logic         resolve_done;
  logic [127:0] resolved;

  logic         binary_start;
  logic [135:0] coefficient;
  logic         binary_done;
  logic [56:0]  coefficient_high;
  logic [56:0]  coefficient_low;
  logic         decimal_start;
  logic         decimal_done;
  logic         converter_busy;
  logic [135:0] converted_digits;

  logic         locate;
  logic         extract;
  logic         scale_fraction;
  logic         decide;
  logic         finish_decimal;
  logic         recheck;
  logic         sign;
  logic [2:0]   rnd;
  logic         need_recheck;
  logic         inexact;
  logic [112:0] integer_part;
  logic [135:0] round_digits;
  logic signed [13:0] round_exponent;
  logic [112:0] round_significand;
  logic [14:0]  round_biased;
  logic         round_overflow;
  logic         round_underflow;

  logic         pack_to_binary;
  logic         pack_sign;
  logic [1:0]   pack_kind;
  logic [135:0] pack_digits;
  logic signed [13:0] pack_exponent;
  logic [112:0] pack_significand;
  logic [14:0]  pack_biased;
  logic [127:0] packed_result;

  // sequencer
  rcu_control control (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_operand        (req_operand),
    .req_dir            (req_dir),
    .req_rnd            (req_rnd),
    .req_tag            (req_tag),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_result         (rsp_result),
    .rsp_flags          (rsp_flags),
    .rsp_table_err      (rsp_table_err),
    .rsp_tag            (rsp_tag),
    .operand            (operand),
    .significand        (significand),
    .bin_sign           (bin_sign),
    .bin_zero           (bin_zero),
    .bin_inf            (bin_inf),
    .bin_nan            (bin_nan),
    .bin_snan           (bin_snan),
    .bin_significand_in (bin_significand),
    .bin_exponent_in    (bin_exponent),
    .dec_sign           (dec_sign),
    .dec_zero           (dec_zero),
    .dec_inf            (dec_inf),
    .dec_nan            (dec_nan),
    .dec_snan           (dec_snan),
    .dec_digits_in      (dec_digits),
    .dec_exponent_in    (dec_exponent),
    .dec_count_in       (dec_count),
    .estimate_advance   (estimate_advance),
    .to_binary          (to_binary),
    .binary_exponent    (binary_exponent),
    .decimal_exponent   (decimal_exponent),
    .digit_count        (digit_count),
    .entry              (entry),
    .certain_overflow   (certain_overflow),
    .certain_underflow  (certain_underflow),
    .table_rd_en        (table_rd_en),
    .table_rd_word      (table_rd_word),
    .table_rd_valid     (table_rd_valid),
    .table_rd_fail      (table_rd_fail),
    .table_valid        (table_valid),
    .load_operand       (load_operand),
    .load_operand_low   (load_operand_low),
    .load_operand_high  (load_operand_high),
    .load_low_word      (load_low_word),
    .load_high_word     (load_high_word),
    .save_scale_shift   (save_scale_shift),
    .save_low_product   (save_low_product),
    .save_high_scale    (save_high_scale),
    .product_select     (product_select),
    .array_load         (array_load),
    .array_pass         (array_pass),
    .resolve_start      (resolve_start),
    .resolve_done       (resolve_done),
    .binary_start       (binary_start),
    .coefficient        (coefficient),
    .binary_done        (binary_done),
    .decimal_start      (decimal_start),
    .decimal_done       (decimal_done),
    .converter_busy     (converter_busy),
    .locate             (locate),
    .extract            (extract),
    .scale_fraction     (scale_fraction),
    .decide             (decide),
    .finish_decimal     (finish_decimal),
    .recheck            (recheck),
    .sign               (sign),
    .rnd                (rnd),
    .need_recheck       (need_recheck),
    .round_digits       (round_digits),
    .round_exponent     (round_exponent),
    .round_significand  (round_significand),
    .round_biased       (round_biased),
    .round_overflow     (round_overflow),
    .round_underflow    (round_underflow),
    .round_inexact      (inexact),
    .pack_to_binary     (pack_to_binary),
    .pack_sign          (pack_sign),
    .pack_kind          (pack_kind),
    .pack_digits        (pack_digits),
    .pack_exponent      (pack_exponent),
    .pack_significand   (pack_significand),
    .pack_biased        (pack_biased),
    .packed_result      (packed_result)
  );

  // operand fields
  rcu_unpack unpack (
    .operand     (operand),
    .sign        (bin_sign),
    .is_zero     (bin_zero),
    .is_inf      (bin_inf),
    .is_nan      (bin_nan),
    .is_snan     (bin_snan),
    .significand (bin_significand),
    .exponent    (bin_exponent)
  );

  rcu_dpd_decode dpd_decode (
    .operand     (operand),
    .sign        (dec_sign),
    .is_zero     (dec_zero),
    .is_inf      (dec_inf),
    .is_nan      (dec_nan),
    .is_snan     (dec_snan),
    .digits      (dec_digits),
    .exponent    (dec_exponent),
    .digit_count (dec_count)
  );

  // exponent estimator
  rcu_exp_estimate estimate (
    .clk               (clk),
    .scan_en           (scan_en),
    .advance           (estimate_advance),
    .to_binary         (to_binary),
    .binary_exponent   (binary_exponent),
    .decimal_exponent  (decimal_exponent),
    .digit_count       (digit_count),
    .entry             (entry),
    .certain_overflow  (certain_overflow),
    .certain_underflow (certain_underflow),
    .power             (power),
    .small_power       (small_power),
    .entry_exponent    (entry_exponent)
  );

  // product operands
  rcu_pow10 pow10 (
    .ten_index   (small_power),
    .ten_power   (ten_power),
    .five_index  (6'd0),
    .five_high   (),
    .five_low    (),
    .reciprocal  (reciprocal),
    .norm_high   (128'd0),
    .norm_low    (128'd0),
    .norm_result (),
    .norm_shift  ()
  );

  rcu_operands operands (
    .clk              (clk),
    .scan_en          (scan_en),
    .load_operand     (load_operand),
    .operand_in       (significand),
    .load_operand_low (load_operand_low),
    .load_operand_high (load_operand_high),
    .load_low_word    (load_low_word),
    .load_high_word   (load_high_word),
    .table_data       (table_rd_data),
    .save_scale_shift (save_scale_shift),
    .save_low_product (save_low_product),
    .save_high_scale  (save_high_scale),
    .select           (product_select),
    .ten_power        (ten_power),
    .small_power      (small_power),
    .coefficient_high (coefficient_high),
    .coefficient_low  (coefficient_low),
    .integer_part     (integer_part),
    .reciprocal       (reciprocal),
    .resolved         (resolved),
    .low_bits         (low_bits),
    .multiplicand     (multiplicand),
    .multiplier       (multiplier),
    .addend           (addend),
    .long_product     (long_product),
    .scale_shift      (scale_shift),
    .operand_zeros    (operand_zeros)
  );

  // multiplier array
  rcu_multiplier array (
    .clk             (clk),
    .scan_en         (scan_en),
    .load            (array_load),
    .pass            (array_pass),
    .multiplicand_in (multiplicand),
    .multiplier_in   (multiplier),
    .addend_in       (addend),
    .sum_row         (sum_row),
    .carry_row       (carry_row),
    .low_carry       (low_carry),
    .low_bits        (low_bits)
  );

  rcu_resolve resolve (
    .clk       (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en   (scan_en),
    .start     (resolve_start),
    .sum_row   (sum_row),
    .carry_row (carry_row),
    .low_carry (low_carry),
    .high      (resolved),
    .done      (resolve_done)
  );

  // BCD conversion
  rcu_bcd_convert bcd_convert (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .binary_start       (binary_start),
    .bcd_in             (coefficient),
    .binary_high        (coefficient_high),
    .binary_low         (coefficient_low),
    .binary_done        (binary_done),
    .decimal_start      (decimal_start),
    .quotient           (long_product[226:170]),
    .remainder_fraction (long_product[169:110]),
    .digits             (converted_digits),
    .decimal_done       (decimal_done),
    .busy               (converter_busy)
  );

  // rounding
  rcu_round round (
    .clk              (clk),
    .scan_en          (scan_en),
    .locate           (locate),
    .extract          (extract),
    .scale_fraction   (scale_fraction),
    .decide           (decide),
    .finish_decimal   (finish_decimal),
    .to_binary        (to_binary),
    .rnd              (rnd),
    .sign             (sign),
    .recheck          (recheck),
    .product          (long_product),
    .binary_exponent  (binary_exponent),
    .entry_exponent   (entry_exponent),
    .scale_shift      (scale_shift),
    .power            (power),
    .coefficient_exponent (decimal_exponent),
    .operand_zeros    (operand_zeros),
    .digits           (converted_digits),
    .need_recheck     (need_recheck),
    .inexact          (inexact),
    .integer_part     (integer_part),
    .dec_digits       (round_digits),
    .dec_exponent     (round_exponent),
    .bin_significand  (round_significand),
    .bin_exponent     (round_biased),
    .overflow         (round_overflow),
    .underflow        (round_underflow)
  );

  // result fields
  rcu_pack pack (
    .to_binary       (pack_to_binary),
    .sign            (pack_sign),
    .kind            (pack_kind),
    .dec_digits      (pack_digits),
    .dec_exponent    (pack_exponent),
    .bin_significand (pack_significand),
    .bin_exponent    (pack_biased),
    .result          (packed_result)
  );

  // The scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
