// Scan flush testbench
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int WINDOW = 64;
  localparam int TAIL = 128;
  localparam int MAX_CHAINS = 8;
  localparam int MAX_STREAM = 4096;

  logic         clk = 1'b0;
  logic         svc_clk;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         req_ready;
  logic         rsp_valid;
  logic [127:0] rsp_result;
  logic [3:0]   rsp_flags;
  logic         rsp_table_err;
  logic [5:0]   rsp_tag;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Run both clocks on one waveform
  // A positive +svc_delay (ns) delays svc_clk, so that the lockup latch has to hold.
  real  svc_delay = 0.0;
  logic svc_clk_late = 1'b0;
  initial void'($value$plusargs("svc_delay=%f", svc_delay));
  always #(PERIOD / 2) clk = ~clk;
  always @(clk) svc_clk_late <= #(svc_delay) clk;
  assign svc_clk = svc_delay > 0.0 ? svc_clk_late : clk;

  talsi_rcu dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .svc_clk      (svc_clk),
    .svc_rst_n    (1'b1),
    .req_valid    (1'b0),
    .req_ready    (req_ready),
    .req_operand  (128'd0),
    .req_dir      (1'b0),
    .req_rnd      (3'd0),
    .req_tag      (6'd0),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (1'b0),
    .rsp_result   (rsp_result),
    .rsp_flags    (rsp_flags),
    .rsp_table_err(rsp_table_err),
    .rsp_tag      (rsp_tag),
    .reg_req      (1'b0),
    .reg_ack      (reg_ack),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic stream [MAX_CHAINS][MAX_STREAM];
  int   flops [MAX_CHAINS];
  int   checked [MAX_CHAINS];
  int   mismatches [MAX_CHAINS];
  int   unknowns [MAX_CHAINS];
  int   longest;
  int   stream_length;
  int   cycles;
  int   passed;
  int   failed;
  logic [31:0] lfsr;
  logic expected;

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      flops[chain] = chain_flops(chain);
      if (chain < CHAINS && flops[chain] > longest)
        longest = flops[chain];
    end
    if (CHAINS != MAX_CHAINS || longest <= 0) begin
      $display("scan flush: %0d chains, longest %0d flops, cannot run", CHAINS, longest);
      $display("0 passed, %0d failed", MAX_CHAINS);
      $fatal(1);
    end

    // Build each stream from 0011 runs, a walking one and a pseudo-random tail
    stream_length = (longest + 4) + WINDOW + TAIL;
    if (stream_length > MAX_STREAM) begin
      $display("scan flush: stream of %0d bits exceeds %0d", stream_length, MAX_STREAM);
      $display("0 passed, %0d failed", MAX_CHAINS);
      $fatal(1);
    end
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      lfsr = 32'h1 + 32'h9e37_79b9 * chain;
      for (int bit_index = 0; bit_index < stream_length; bit_index++) begin
        if (bit_index < longest + 4)
          stream[chain][bit_index] = bit_index[1];
        else if (bit_index < longest + 4 + WINDOW)
          stream[chain][bit_index] = (bit_index - longest - 4 == 8 * chain + 3);
        else begin
          stream[chain][bit_index] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    cycles = stream_length + longest;
    $display("scan flush: %0d chains, longest %0d flops, %0d-bit streams, %0d shift cycles, svc_clk %0.2f ns late",
             CHAINS, longest, stream_length, cycles, svc_delay);

    // Shift and compare
    // Inputs change on the falling edge and outputs are sampled 4 ns after the rising edge.
    // The lockup latch is open while its clock is low, so it adds half a cycle and no shift.
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < MAX_CHAINS; chain++)
        scan_in[chain] = cycle < stream_length ? stream[chain][cycle] : 1'b0;
      @(posedge clk);
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < MAX_CHAINS; chain++) begin
        if (cycle + 1 >= flops[chain] && cycle + 1 - flops[chain] < stream_length) begin
          expected = stream[chain][cycle + 1 - flops[chain]] ^ flops[chain][0];
          checked[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3)
              $display("scan flush: chain %0d cycle %0d: scan_out is %b after the flush", chain, cycle, scan_out[chain]);
          end
          else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      @(negedge clk);
      if ((cycle + 1) % 256 == 0)
        $display("scan flush: cycle %0d of %0d", cycle + 1, cycles);
    end

    // Report per chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      if (checked[chain] == stream_length && mismatches[chain] == 0 && unknowns[chain] == 0) begin
        passed++;
        $display("scan flush: chain %0d: %0d flops, %0d lockup latches, %0d bits checked: pass",
                 chain, flops[chain], chain_latches(chain), checked[chain]);
      end
      else begin
        failed++;
        $display("scan flush: chain %0d: %0d flops, %0d lockup latches, %0d bits checked, %0d mismatches, %0d unknown: FAIL",
                 chain, flops[chain], chain_latches(chain), checked[chain], mismatches[chain], unknowns[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
