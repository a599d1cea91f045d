// Service register port

module rcu_regport
  import rcu_pkg::*;
(
  input  logic         svc_clk,
  input  logic         svc_rst_sync_n,
  input  logic         scan_en,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // crossing
  output logic         cross_start,
  output logic [3:0]   cross_address,
  output logic         cross_write,
  output logic [31:0]  cross_wdata,
  output logic [127:0] cross_staging,
  input  logic         cross_idle,
  input  logic         cross_done,
  input  logic [127:0] cross_response,
  input  logic         cross_busy,
  input  logic         core_in_reset
);

  logic         request_seen;
  logic         waiting;
  logic         pending;
  logic         is_id;
  logic         is_status;
  logic [3:0]   is_data;
  logic         is_core;
  logic         is_errors_clear;
  logic         is_word_read;
  logic         local_complete;
  logic         cross_complete;
  logic         complete;
  logic [31:0]  local_value;
  logic         rdata_clk;
  logic [3:0]   data_write;
  logic         load_word;
  logic [31:0]  data [4];

  // sample the request
  // The answer comes from registers one edge after this sample, so no port path is combinational.
  always_ff @(posedge svc_clk) begin
    if (!svc_rst_sync_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  assign pending = request_seen & ~waiting & ~reg_ack;

  // decode the address
  assign is_id = reg_addr == ADDR_ID;
  assign is_status = reg_addr == ADDR_STATUS;
  assign is_data[0] = reg_addr == ADDR_DATA0;
  assign is_data[1] = reg_addr == ADDR_DATA1;
  assign is_data[2] = reg_addr == ADDR_DATA2;
  assign is_data[3] = reg_addr == ADDR_DATA3;
  assign is_core = (reg_addr == ADDR_CTRL) | (reg_addr == ADDR_ERRORS) | (reg_addr == ADDR_CMD);
  assign is_errors_clear = (reg_addr == ADDR_ERRORS) & reg_we;

  // recognise a CMD 3 that returns a word
  assign is_word_read = (reg_addr == ADDR_CMD) & reg_we & (reg_wdata[1:0] == CMD_READ_RAW) &
                        (reg_wdata[26:16] < 11'(TABLE_WORDS));

  // cross for core-domain registers
  assign cross_start = pending & is_core & cross_idle;
  assign cross_address = reg_addr[5:2];
  assign cross_write = reg_we;
  assign cross_wdata = reg_wdata;
  assign cross_staging = {data[3], data[2], data[1], data[0]};

  // complete the access
  assign local_complete = pending & ~is_core;
  assign cross_complete = waiting & cross_done;
  assign complete = local_complete | cross_complete;

  always_ff @(posedge svc_clk) begin
    if (!svc_rst_sync_n) begin
      waiting <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (cross_start) begin
        waiting <= 1'b1;
      end else if (cross_complete) begin
        waiting <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (~request_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // select the read data
  always_comb begin
    local_value = 32'd0;
    if (is_id) begin
      local_value = {16'd0, 8'(SLICE_BITS), 8'(REVISION)};
    end
    if (is_status) begin
      local_value = {30'd0, cross_busy, core_in_reset};
    end
    for (int index = 0; index < 4; index++) begin
      if (is_data[index]) begin
        local_value = data[index];
      end
    end
  end

  rcu_clock_gate rdata_gate (
    .clk         (svc_clk),
    .enable      (~svc_rst_sync_n | complete),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // An ERRORS write returns the counts that it cleared.
  always_ff @(posedge rdata_clk) begin
    if (!svc_rst_sync_n) begin
      reg_rdata <= 32'd0;
    end else if (cross_complete & is_errors_clear) begin
      reg_rdata <= cross_response[31:0];
    end else if (reg_we) begin
      reg_rdata <= 32'd0;
    end else if (cross_complete) begin
      reg_rdata <= cross_response[31:0];
    end else begin
      reg_rdata <= local_value;
    end
  end

  // load the staging word
  // DATA0 to DATA3 have no reset, so an access held through svc_rst_n finds them unchanged.
  // Both loads are gated with the synchronised reset, because a completion decoded from the
  // state before the reset is still seen at the first reset edge, where reg_ack is cleared.
  assign load_word = svc_rst_sync_n & cross_complete & is_word_read;

  for (genvar index = 0; index < 4; index++) begin : g_data
    logic        data_clk;
    logic [31:0] word;

    assign data_write[index] = svc_rst_sync_n & local_complete & reg_we & is_data[index];

    rcu_clock_gate data_gate (
      .clk         (svc_clk),
      .enable      (data_write[index] | load_word),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (load_word) begin
        word <= cross_response[32 * index +: 32];
      end else begin
        word <= reg_wdata;
      end
    end

    assign data[index] = word;
  end

endmodule
