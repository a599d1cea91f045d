// Power-of-ten table

module rcu_table
  import rcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // conversion reads
  input  logic         rd_en,
  input  logic [10:0]  rd_word,
  output logic         rd_valid,
  output logic [119:0] rd_data,
  output logic         rd_fail,
  output logic         table_valid,

  // register accesses from the crossing
  input  logic         access_start,
  input  logic [3:0]   access_address,
  input  logic         access_write,
  input  logic [31:0]  access_wdata,
  input  logic [127:0] access_staging,
  output logic         access_done,
  output logic [127:0] access_response
);

  logic         is_ctrl;
  logic         is_errors;
  logic         is_cmd;
  logic [1:0]   command;
  logic [10:0]  command_word;
  logic         command_valid;
  logic         table_command;
  logic         command_pending;
  logic         issue;
  logic         command_read_issue;
  logic         command_read_stage1;
  logic         command_read_stage2;
  logic [31:0]  register_value;

  logic [10:0]  sram_word;
  logic         sram_read;
  logic         sram_write;
  logic [7:0]   check;
  logic [127:0] write_data;
  logic [4:0]   sram_enable;
  logic [127:0] sram_read_data [SRAM_COUNT];
  logic [4:0]   read_select;
  logic         read_issued;
  logic [127:0] read_selected;
  logic         read_clk;
  logic [127:0] read_register;

  logic         read_stage1;
  logic         word_clk;
  logic [10:0]  word_stage1;
  logic [10:0]  word_stage2;
  logic         corrected;
  logic         uncorrectable;
  logic         error_event;
  logic         errors_clear;
  logic         error_clk;
  logic [7:0]   corrected_count;
  logic [7:0]   uncorrectable_count;
  logic [10:0]  last_error_word;

  // decode the access
  assign is_ctrl = access_address == ADDR_CTRL[5:2];
  assign is_errors = access_address == ADDR_ERRORS[5:2];
  assign is_cmd = access_address == ADDR_CMD[5:2];
  assign command = access_wdata[1:0];
  assign command_word = access_wdata[26:16];
  assign command_valid = (command != 2'd0) & (command_word < 11'(TABLE_WORDS));
  assign table_command = access_start & is_cmd & access_write & command_valid;

  // hold TABLE_VALID
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_valid <= 1'b0;
    end else if (access_start & is_ctrl & access_write) begin
      table_valid <= access_wdata[0];
    end
  end

  // wait for a cycle without a conversion read
  assign issue = command_pending & ~rd_en;
  assign command_read_issue = issue & (command == CMD_READ_RAW);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      command_pending <= 1'b0;
      command_read_stage1 <= 1'b0;
      command_read_stage2 <= 1'b0;
    end else begin
      if (table_command) begin
        command_pending <= 1'b1;
      end else if (issue) begin
        command_pending <= 1'b0;
      end
      command_read_stage1 <= command_read_issue;
      command_read_stage2 <= command_read_stage1;
    end
  end

  // answer the access
  assign register_value = is_ctrl ? {31'd0, table_valid} :
                          is_errors ? {5'd0, last_error_word, uncorrectable_count, corrected_count} :
                          32'd0;
  assign access_done = (access_start & ~table_command) | (issue & ~command_read_issue) | command_read_stage2;
  assign access_response = command_read_stage2 ? read_register : {96'd0, register_value};

  // select the word and the write data
  // A command that writes at the first edge of a core reset is not acknowledged and is taken
  // again after the reset, so the same word is written twice with the same data.
  assign sram_word = rd_en ? rd_word : command_word;
  assign sram_read = rd_en | command_read_issue;
  assign sram_write = issue & ~command_read_issue;

  rcu_secded_encode encoder (
    .data  (access_staging[119:0]),
    .check (check)
  );

  assign write_data = (command == CMD_WRITE_ENCODED) ? {check, access_staging[119:0]} : access_staging;

  // instantiate the table macros
  for (genvar bank = 0; bank < SRAM_COUNT; bank++) begin : g_bank
    assign sram_enable[bank] = (sram_read | sram_write) & (sram_word[10:8] == 3'(bank));

    rcu_sram sram (
      .clk        (clk),
      .enable     (sram_enable[bank]),
      .write      (sram_write),
      .address    (sram_word[7:0]),
      .write_data (write_data),
      .read_data  (sram_read_data[bank])
    );
  end

  // register the read at once
  // The bank select is kept one-hot so that the output mux is a single AND-OR level.
  // A load at the first edge of a core reset is harmless, because rd_valid and the CMD 3 stages
  // are cleared there and every later use follows a read that loads the register again.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_select <= 5'd0;
    end else begin
      read_select <= sram_enable & {5{sram_read}};
    end
  end

  assign read_issued = |read_select;

  always_comb begin
    read_selected = 128'd0;
    for (int bank = 0; bank < SRAM_COUNT; bank++) begin
      read_selected = read_selected | (sram_read_data[bank] & {128{read_select[bank]}});
    end
  end

  rcu_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_register <= read_selected;
  end

  // correct after the read register
  rcu_secded_decode decoder (
    .codeword      (read_register),
    .data          (rd_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // track conversion reads
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_stage1 <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_stage1 <= rd_en;
      rd_valid <= read_stage1;
    end
  end

  assign rd_fail = rd_valid & uncorrectable;

  rcu_clock_gate word_gate (
    .clk         (clk),
    .enable      (rd_en | read_stage1),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_stage1 <= rd_word;
    word_stage2 <= word_stage1;
  end

  // count errors of conversion reads
  assign error_event = rd_valid & (corrected | uncorrectable);

  // clear the counts on an ERRORS write
  // The response already carries the counts of this cycle, so the write returns what it cleared.
  assign errors_clear = access_start & is_errors & access_write;

  rcu_clock_gate error_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | error_event | errors_clear),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_sync_n) begin
      corrected_count <= 8'd0;
      uncorrectable_count <= 8'd0;
      last_error_word <= 11'd0;
    end else if (errors_clear) begin
      corrected_count <= {7'd0, rd_valid & corrected};
      uncorrectable_count <= {7'd0, rd_valid & uncorrectable};
      last_error_word <= error_event ? word_stage2 : 11'd0;
    end else begin
      if (corrected & (corrected_count != 8'hFF)) begin
        corrected_count <= corrected_count + 8'd1;
      end
      if (uncorrectable & (uncorrectable_count != 8'hFF)) begin
        uncorrectable_count <= uncorrectable_count + 8'd1;
      end
      last_error_word <= word_stage2;
    end
  end

endmodule
