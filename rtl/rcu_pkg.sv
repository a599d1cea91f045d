// Talsi-RCU package

package rcu_pkg;

  // multiplier slice per pass
  localparam int SLICE_BITS = 20;

  // identification
  localparam int REVISION = 1;

  // rounding directions on req_rnd
  localparam logic [2:0] RND_NEAREST_EVEN = 3'd0;
  localparam logic [2:0] RND_TOWARD_ZERO  = 3'd1;
  localparam logic [2:0] RND_UP           = 3'd2;
  localparam logic [2:0] RND_DOWN         = 3'd3;
  localparam logic [2:0] RND_NEAREST_AWAY = 3'd4;

  // req_dir
  localparam logic DIR_BIN_TO_DEC = 1'b0;
  localparam logic DIR_DEC_TO_BIN = 1'b1;

  // rsp_flags bit positions
  localparam int FLAG_INVALID   = 3;
  localparam int FLAG_OVERFLOW  = 2;
  localparam int FLAG_UNDERFLOW = 1;
  localparam int FLAG_INEXACT   = 0;

  // power-of-ten table
  localparam int TABLE_ENTRIES  = 626;
  localparam int TABLE_K_MIN    = -313;
  localparam int TABLE_WORDS    = 1280;
  localparam int WORD_DATA_BITS = 120;
  localparam int WORD_CHECK_BITS = 8;
  localparam int SRAM_COUNT     = 5;
  localparam int SRAM_ROWS      = 256;

  // register byte addresses
  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CTRL   = 16'h0008;
  localparam logic [15:0] ADDR_ERRORS = 16'h000C;
  localparam logic [15:0] ADDR_DATA0  = 16'h0014;
  localparam logic [15:0] ADDR_DATA1  = 16'h0018;
  localparam logic [15:0] ADDR_DATA2  = 16'h001C;
  localparam logic [15:0] ADDR_DATA3  = 16'h0020;
  localparam logic [15:0] ADDR_CMD    = 16'h0024;

  // table commands in CMD[1:0]
  localparam logic [1:0] CMD_WRITE_ENCODED = 2'd1;
  localparam logic [1:0] CMD_WRITE_RAW     = 2'd2;
  localparam logic [1:0] CMD_READ_RAW      = 2'd3;

endpackage
