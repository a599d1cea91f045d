--- a/tb/talsi_rcu_tb.sv
+++ b/tb/talsi_rcu_tb.sv
@@ -693,6 +693,8 @@
   localparam logic [127:0] SIGN = {1'b1, 127'b0};
   localparam int ENTRY_BINARY_ONE = 315;
   localparam int ENTRY_DECIMAL_ONE = 310;
+  localparam int WORD_BINARY_ONE = 2 * ENTRY_BINARY_ONE;
+  localparam int WORD_DECIMAL_ONE = 2 * ENTRY_DECIMAL_ONE;
 
   // Loop bounds held in variables keep Verilator from unrolling the loops that send bench-made cases.
   int bench_operand_count = 18;
@@ -806,6 +808,20 @@
   // ---------------------------------------------------------------------
   // register port
 
+  function automatic string access_name(input logic write);
+    if (write) begin
+      return "write";
+    end
+    return "read";
+  endfunction
+
+  function automatic string access_verb(input logic write);
+    if (write) begin
+      return "write returned";
+    end
+    return "read";
+  endfunction
+
   // One process performs every access in order, so the four-phase sequence is not repeated at each call.
   initial begin
     access_t access;
@@ -837,8 +853,8 @@
         end
         access_data = reg_rdata;
         if (access.check && reg_rdata !== access.expected) begin
-          report_error($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", label, reg_rdata, access.address,
-                                 access.expected));
+          report_error($sformatf("%s: %s 0x%08h at 0x%04h, expected 0x%08h", label,
+                                 access_verb(access.write), reg_rdata, access.address, access.expected));
         end
 
         // drop reg_req, wait for reg_ack to fall, then put junk on the idle port
@@ -919,6 +935,20 @@
     reg_finish(ignored);
   endtask
 
+  // Write and compare what reg_rdata returns with reg_ack.
+  task automatic reg_write_expect(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected,
+                                  input string what);
+    logic [31:0] ignored;
+    queue_access(1'b1, address, data, 1'b1, expected, what, 1'b0);
+    reg_finish(ignored);
+  endtask
+
+  // Clear ERRORS with a write of random data and take the value that it cleared.
+  task automatic clear_errors(output logic [31:0] cleared);
+    reg_start(1'b1, ADDR_ERRORS, $urandom);
+    reg_finish(cleared);
+  endtask
+
   // Poll STATUS until no core-domain access is in flight, then compare it.
   task automatic expect_status(input logic [31:0] expected, input string what);
     logic [31:0] data;
@@ -1001,6 +1031,35 @@
     reg_expect(ADDR_CTRL, {31'b0, valid}, "CTRL after write");
   endtask
 
+  // Store both words of an entry, each clean (0), with a single error (1) or with a double error (2).
+  task automatic store_entry(input int entry, input int low_errors, input int high_errors);
+    logic [127:0] value;
+    int           errors;
+    for (int half = 0; half < 2; half++) begin
+      errors = (half == 0) ? low_errors : high_errors;
+      value = table_image[2 * entry + half];
+      if (errors > 0) begin
+        value = value ^ (128'b1 << (23 + 41 * half));
+      end
+      if (errors > 1) begin
+        value = value ^ (128'b1 << (99 - 29 * half));
+      end
+      write_word(2 * entry + half, value, (errors == 0) ? CMD_WRITE_ENCODED : CMD_WRITE_RAW);
+    end
+  endtask
+
+  // Binary 1.0 reads entry 315 and decimal 1 reads entry 310, either sign; table_error gives rule e.
+  function automatic conversion_t one_conversion(input bit decimal, input bit table_error);
+    conversion_t item;
+    bit          known;
+    item = bench_item(bench_operand((decimal ? 2 : 0) + $urandom_range(1)), 3'($urandom_range(4)), 1'b1, known);
+    return table_error ? without_table(item) : item;
+  endfunction
+
+  function automatic bit error_word(input int word);
+    return word inside {WORD_BINARY_ONE, WORD_BINARY_ONE + 1, WORD_DECIMAL_ONE, WORD_DECIMAL_ONE + 1};
+  endfunction
+
   // ---------------------------------------------------------------------
   // resets
 
@@ -1382,24 +1441,27 @@
     reg_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
     reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after reset");
 
-    // read-only registers ignore writes
+    // read-only registers ignore writes, which return 0
     phase("read-only registers");
-    reg_write(ADDR_ID, 32'hFFFF_FFFF);
-    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
-    reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
+    reg_write_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h0, "ID write");
+    reg_write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS write");
     reg_expect(ADDR_ID, {16'b0, 8'(SLICE_BITS), 8'(REVISION)}, "ID after write");
     expect_status(32'h0, "after write");
+
+    // clear ERRORS while it holds 0
+    phase("ERRORS write after reset");
+    reg_write_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS write after reset");
     reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after write");
 
-    // CTRL keeps bit 0 only
+    // CTRL keeps bit 0 only, and its writes return 0
     phase("CTRL");
-    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
+    reg_write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL write of ones");
     reg_expect(ADDR_CTRL, 32'h1, "CTRL after writing ones");
-    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
+    reg_write_expect(ADDR_CTRL, 32'hFFFF_FFFE, 32'h0, "CTRL write with CTRL at 1");
     reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing bit 0 low");
-    reg_write(ADDR_CTRL, 32'h1);
+    reg_write_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL write of 1");
     reg_expect(ADDR_CTRL, 32'h1, "CTRL after writing 1");
-    reg_write(ADDR_CTRL, 32'h0);
+    reg_write_expect(ADDR_CTRL, 32'h0, 32'h0, "CTRL write of 0");
     reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing 0");
 
     // staging registers
@@ -1436,7 +1498,7 @@
     other = {$urandom, $urandom, $urandom, $urandom};
     stage(other);
     for (int u = 0; u < 8; u++) begin
-      reg_write(unmapped[u], 32'hFFFF_FFFF);
+      reg_write_expect(unmapped[u], 32'hFFFF_FFFF, 32'h0, "unmapped write");
       reg_expect(unmapped[u], 32'h0, "unmapped address");
     end
     expect_staging(other, "staging after unmapped writes");
@@ -1863,6 +1925,102 @@
     run_cases("after the second reset", 0);
   endtask
 
+  // Hold an ERRORS write on reg_req through svc_rst_n, with three errors counted before it and five while
+  // svc_rst_n is low. Trial 0 waits for reg_ack before the reset, trial 1 raises reg_req in the reset, and
+  // trials 2 to 5 start the reset 0 to 3 svc_clk cycles after reg_req, where the core may or may not have
+  // performed the first clear.
+  task automatic svc_reset_clear();
+    logic [31:0] counted_first;
+    logic [31:0] counted_since;
+    logic [31:0] counted_both;
+    logic [31:0] first;
+    logic [31:0] second;
+    bit          acknowledged;
+    int          delay;
+    int          waited;
+    int          repeated;
+    string       seen;
+
+    phase("ERRORS write held through svc_rst_n");
+    store_entry(ENTRY_BINARY_ONE, 1, 0);
+    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS before the held clears");
+    counted_first = errors_value(3, 0, WORD_BINARY_ONE);
+    counted_since = errors_value(5, 0, WORD_BINARY_ONE);
+    counted_both = errors_value(8, 0, WORD_BINARY_ONE);
+    repeated = 0;
+    for (int trial = 0; trial < 6; trial++) begin
+      for (int n = 0; n < 3; n++) begin
+        send(one_conversion(1'b0, 1'b0));
+      end
+      wait_idle("conversions ahead of the held clear");
+      reg_expect(ADDR_ERRORS, counted_first, "ERRORS ahead of the held clear");
+
+      // raise the clear and reset the service domain with reg_req high
+      delay = (trial == 0) ? REG_TIMEOUT : trial - 2;
+      acknowledged = 1'b0;
+      first = 32'h0;
+      @(posedge svc_clk);
+      if (delay < 0) begin
+        svc_rst_n <= 1'b0;
+        repeat (2) @(posedge svc_clk);
+      end
+      reg_we <= 1'b1;
+      reg_addr <= ADDR_ERRORS;
+      reg_wdata <= $urandom;
+      reg_req <= 1'b1;
+      waited = 0;
+      while (waited < delay && !acknowledged) begin
+        @(posedge svc_clk);
+        waited++;
+        if (reg_ack === 1'b1) begin
+          acknowledged = 1'b1;
+          first = reg_rdata;
+        end
+      end
+      if (trial == 0 && !acknowledged) begin
+        fatal("no reg_ack for the ERRORS write ahead of svc_rst_n");
+      end
+      svc_rst_n <= 1'b0;
+      if (delay < 0) begin
+        seen = "reg_req raised 2 svc_clk cycles into svc_rst_n";
+      end else if (acknowledged) begin
+        seen = $sformatf("svc_rst_n %0d svc_clk cycles after reg_req, reg_ack seen", waited);
+      end else begin
+        seen = $sformatf("svc_rst_n %0d svc_clk cycles after reg_req, no reg_ack yet", waited);
+      end
+      phase($sformatf("held clear %0d: %s", trial, seen));
+
+      // count five more while the service domain is in reset
+      repeat (4) @(posedge svc_clk);
+      for (int n = 0; n < 5; n++) begin
+        send(one_conversion(1'b0, 1'b0));
+      end
+      wait_idle("conversions during svc_rst_n");
+      @(posedge svc_clk);
+      svc_rst_n <= 1'b1;
+      queue_access(1'b1, ADDR_ERRORS, 32'h0, 1'b0, '0, "", 1'b1);
+      reg_finish(second);
+
+      // A clear that the core performed is repeated and returns the five alone. One raised in the reset
+      // is performed once, after it.
+      if (acknowledged && first !== counted_first) begin
+        report_error($sformatf("held clear %0d returned 0x%08h ahead of svc_rst_n, expected 0x%08h", trial, first,
+                               counted_first));
+      end
+      if (second === counted_since && delay >= 0) begin
+        repeated++;
+      end else if (acknowledged || second !== counted_both) begin
+        report_error($sformatf("held clear %0d returned 0x%08h after svc_rst_n, expected 0x%08h%s", trial, second,
+                               (delay < 0) ? counted_both : counted_since,
+                               (acknowledged || delay < 0) ? "" : $sformatf(" or 0x%08h", counted_both)));
+      end
+      reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the held clear");
+    end
+    phase($sformatf("%0d of 5 clears raised ahead of svc_rst_n were performed before it and again after it",
+                    repeated));
+    store_entry(ENTRY_BINARY_ONE, 0, 0);
+  endtask
+
   // Conversions run on while svc_rst_n falls during a held CMD 1.
   task automatic test_svc_reset();
     int          trial_entry [4];
@@ -2005,6 +2163,7 @@
       report_error("no conversion completed while svc_rst_n was low");
     end
     reg_expect(ADDR_CTRL, 32'h1, "CTRL after svc_rst_n");
+    svc_reset_clear();
     gap_percent = 0;
     run_cases("every case after the trials", 0);
     print_latency();
@@ -2057,12 +2216,12 @@
     end
   end
 
-  // Read address with rst_n low for length clk cycles. rst_n falls offset cycles after the first clk edge
-  // that follows the rise of reg_req, and that rise lies phase_index steps of clk_period / read_phases
+  // Read or write address with rst_n low for length clk cycles. rst_n falls offset cycles after the first clk
+  // edge that follows the rise of reg_req, and that rise lies phase_index steps of clk_period / read_phases
   // into a clk cycle. The access in the first svc_clk cycle after rst_n rises writes CTRL back to 1.
-  task automatic reset_read_trial(input logic [15:0] address, input logic [31:0] held, input int offset,
-                                  input int length, input int phase_index, output int ack_edge, output bit cleared,
-                                  output realtime request_time);
+  task automatic reset_read_trial(input logic [15:0] address, input logic write, input logic [31:0] held,
+                                  input int offset, input int length, input int phase_index, output int ack_edge,
+                                  output bit cleared, output realtime request_time);
     realtime     target;
     realtime     stretch;
     realtime     fall_time;
@@ -2097,11 +2256,11 @@
         if ($realtime - last_clk_rise < target - 0.002 || $realtime - last_clk_rise > target + 0.002) begin
           fatal($sformatf("reg_req edge at clk phase %0.3f ns, expected %0.3f ns", $realtime - last_clk_rise, target));
         end
-        reg_we <= 1'b0;
+        reg_we <= write;
         reg_addr <= address;
         reg_wdata <= $urandom;
         reg_req <= 1'b1;
-        queue_access(1'b0, address, 32'h0, 1'b0, '0, "", 1'b1);
+        queue_access(write, address, 32'h0, 1'b0, '0, "", 1'b1);
         reg_finish(data);
         ack_edge = $rtoi((ack_rise_time - request_time) / base_period + 0.5);
 
@@ -2130,11 +2289,15 @@
     join
 
     if (data !== held && data !== 32'h0) begin
-      report_error($sformatf("read of 0x%04h with rst_n low %0d cycles from offset %0d at clk phase %0.3f ns gave 0x%08h, expected 0x%08h or 0",
-                             address, length, offset, target, data, held));
+      report_error($sformatf("%s of 0x%04h with rst_n low %0d cycles from offset %0d at clk phase %0.3f ns gave 0x%08h, expected 0x%08h or 0",
+                             access_name(write), address, length, offset, target, data, held));
     end
     cleared = (data !== held);
     reg_expect(ADDR_CTRL, 32'h1, $sformatf("CTRL written first after rst_n (offset %0d, phase %0d)", offset, phase_index));
+    if (write) begin
+      reg_expect(address, 32'h0, $sformatf("ERRORS after a clear that met rst_n (offset %0d, phase %0d)", offset,
+                                           phase_index));
+    end
   endtask
 
   // Count one corrected and one uncorrectable error of entry 315 with a binary 1.0 conversion.
@@ -2153,10 +2316,11 @@
   endtask
 
   // Sweep every offset and phase for one register and one reset length, then compare neighbouring phases.
-  // A read that returns the value before the reset at one phase and the value after it at the next, with
+  // An access that returns the value before the reset at one phase and the value after it at the next, with
   // reg_ack at the same edge, took data that changed within one phase step of the edge that samples it.
   // This simulation has no delays, so such a flip stands in for the mixed word that silicon would return.
-  task automatic reset_read_sweep(input logic [15:0] address, input string name, input int length);
+  task automatic reset_read_sweep(input logic [15:0] address, input logic write, input string name,
+                                  input int length);
     int          ack_edge [64][16];
     bit          cleared [64][16];
     realtime     request_time [64][16];
@@ -2168,11 +2332,13 @@
     real         step;
     string       first_value;
     string       second_value;
+    string       access;
 
+    access = access_name(write);
     offsets = read_offset_last - read_offset_first + 1;
     step = clk_period / real'(read_phases);
-    phase($sformatf("%s read, rst_n low %0d cycles, offsets %0d to %0d, %0d phases (reg_ack edge, B or A for the value before or after the reset)",
-                    name, length, read_offset_first, read_offset_last, read_phases));
+    phase($sformatf("%s %s, rst_n low %0d cycles, offsets %0d to %0d, %0d phases (reg_ack edge, B or A for the value before or after the reset)",
+                    name, access, length, read_offset_first, read_offset_last, read_phases));
     held = 32'h1;
     if (address == ADDR_ERRORS) begin
       count_errors(held);
@@ -2180,14 +2346,14 @@
     for (int o = 0; o < offsets; o++) begin
       line = "";
       for (int p = 0; p < read_phases; p++) begin
-        reset_read_trial(address, held, read_offset_first + o, length, p, ack_edge[o][p], cleared[o][p],
+        reset_read_trial(address, write, held, read_offset_first + o, length, p, ack_edge[o][p], cleared[o][p],
                          request_time[o][p]);
         line = {line, $sformatf(" %0d%s", ack_edge[o][p], cleared[o][p] ? "A" : "B")};
         if (address == ADDR_ERRORS) begin
           count_errors(held);
         end
       end
-      $display("PHASE %s, rst_n %0d cycles, offset %0d:%s", name, length, read_offset_first + o, line);
+      $display("PHASE %s %s, rst_n %0d cycles, offset %0d:%s", name, access, length, read_offset_first + o, line);
     end
 
     // neighbouring phases, the last one next to the first of the offset below
@@ -2199,8 +2365,8 @@
             && cleared[o][p] != cleared[other_offset][other_phase]) begin
           first_value = cleared[o][p] ? "after" : "before";
           second_value = cleared[o][p] ? "before" : "after";
-          report_error($sformatf("%s read, rst_n low %0d cycles: reg_ack %0d svc_clk cycles after reg_req both at offset %0d, phase %0.3f ns (reg_req at %0.3f ns) and at offset %0d, phase %0.3f ns (reg_req at %0.3f ns), with the value %s the reset in the first and %s it in the second, so the read data changed next to the edge that sampled it",
-                                 name, length, ack_edge[o][p], read_offset_first + o, (real'(p) + 0.5) * step,
+          report_error($sformatf("%s %s, rst_n low %0d cycles: reg_ack %0d svc_clk cycles after reg_req both at offset %0d, phase %0.3f ns (reg_req at %0.3f ns) and at offset %0d, phase %0.3f ns (reg_req at %0.3f ns), with the value %s the reset in the first and %s it in the second, so the returned data changed next to the edge that sampled it",
+                                 name, access, length, ack_edge[o][p], read_offset_first + o, (real'(p) + 0.5) * step,
                                  request_time[o][p], read_offset_first + other_offset,
                                  (real'(other_phase) + 0.5) * step, request_time[other_offset][other_phase],
                                  first_value, second_value));
@@ -2227,14 +2393,341 @@
     set_table_valid(1'b1);
     ack_watch = 1'b1;
     for (int n = 0; n < read_length_count; n++) begin
-      reset_read_sweep(ADDR_CTRL, "CTRL", read_lengths[n]);
-      reset_read_sweep(ADDR_ERRORS, "ERRORS", read_lengths[n]);
+      reset_read_sweep(ADDR_CTRL, 1'b0, "CTRL", read_lengths[n]);
+      reset_read_sweep(ADDR_ERRORS, 1'b0, "ERRORS", read_lengths[n]);
     end
     ack_watch = 1'b0;
     expect_status(32'h0, "after the reads");
   endtask
 
   // ---------------------------------------------------------------------
+  // ERRORS clear
+
+  localparam logic [31:0] ID_REVISION_2 = 32'h0000_1402;
+
+  // sweep of a clear against one counted error
+  int clear_lead = 8;
+  int clear_offset_first = -10;
+  int clear_offset_last = 10;
+
+  // Count errors to mid-range and to saturation, clear each, and clear again at 0.
+  task automatic clear_counts();
+    logic [31:0] data;
+    logic [31:0] saturated;
+
+    // mid-range counts, the last error in word 620
+    phase("count to mid-range: 45 binary 1.0 with two corrected words, 37 decimal 1 with one uncorrectable word");
+    store_entry(ENTRY_BINARY_ONE, 1, 1);
+    store_entry(ENTRY_DECIMAL_ONE, 2, 0);
+    for (int n = 0; n < 45; n++) begin
+      send(one_conversion(1'b0, 1'b0));
+    end
+    for (int n = 0; n < 37; n++) begin
+      send(one_conversion(1'b1, 1'b1));
+    end
+    wait_idle("conversions to mid-range counts");
+    reg_expect(ADDR_ERRORS, errors_value(90, 37, WORD_DECIMAL_ONE), "ERRORS at mid-range counts");
+
+    // other writes return 0 and leave the counts alone
+    phase("writes other than ERRORS while ERRORS counts");
+    reg_write_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL write with CTRL at 1");
+    reg_write_expect(ADDR_CMD, command(WORD_BINARY_ONE, CMD_READ_RAW), 32'h0, "CMD 3 write");
+    reg_write_expect(ADDR_DATA0, 32'hFFFF_FFFF, 32'h0, "DATA0 write");
+    reg_write_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h0, "ID write");
+    reg_write_expect(ADDR_ERRORS + 16'h2, 32'hFFFF_FFFF, 32'h0, "write to 0x000E");
+    reg_write_expect(ADDR_ERRORS | 16'h8000, 32'hFFFF_FFFF, 32'h0, "write to 0x800C");
+    reg_expect(ADDR_ERRORS, errors_value(90, 37, WORD_DECIMAL_ONE), "ERRORS after other writes");
+
+    // The CMD 3 above read a word with a single error just before the clear, and must not count in it.
+    phase("clear at mid-range counts");
+    clear_errors(data);
+    if (data !== errors_value(90, 37, WORD_DECIMAL_ONE)) begin
+      report_error($sformatf("ERRORS write at mid-range counts returned 0x%08h, expected 0x%08h", data,
+                             errors_value(90, 37, WORD_DECIMAL_ONE)));
+    end
+    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the clear at mid-range counts");
+
+    // clear at 0
+    phase("clear at 0");
+    clear_errors(data);
+    if (data !== 32'h0) begin
+      report_error($sformatf("ERRORS write at 0 returned 0x%08h", data));
+    end
+    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the clear at 0");
+
+    // both counts past 255
+    phase("clear at saturated counts: 130 conversions of each with two errors");
+    store_entry(ENTRY_DECIMAL_ONE, 2, 2);
+    for (int n = 0; n < 130; n++) begin
+      send(one_conversion(1'b0, 1'b0));
+      send(one_conversion(1'b1, 1'b1));
+    end
+    wait_idle("conversions to saturation");
+    reg_read(ADDR_ERRORS, saturated);
+    if (saturated[15:0] !== 16'hFFFF || saturated[31:27] !== 5'd0
+        || !(int'(saturated[26:16]) inside {WORD_DECIMAL_ONE, WORD_DECIMAL_ONE + 1})) begin
+      report_error($sformatf("ERRORS 0x%08h after 260 errors of each kind, the last in entry %0d", saturated,
+                             ENTRY_DECIMAL_ONE));
+    end
+    clear_errors(data);
+    if (data !== saturated) begin
+      report_error($sformatf("ERRORS write at saturated counts returned 0x%08h, expected 0x%08h", data, saturated));
+    end
+    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after the clear at saturated counts");
+
+    // count from 0 again
+    send(one_conversion(1'b0, 1'b0));
+    wait_idle("conversion after the clear at saturation");
+    reg_read(ADDR_ERRORS, data);
+    if (data[15:0] !== 16'h0002 || data[31:27] !== 5'd0
+        || !(int'(data[26:16]) inside {WORD_BINARY_ONE, WORD_BINARY_ONE + 1})) begin
+      report_error($sformatf("ERRORS 0x%08h after one conversion with two corrected words following the clear",
+                             data));
+    end
+  endtask
+
+  // Raise an ERRORS write at the svc_clk edge clear_lead cycles ahead, placed at clk phase target, and offer
+  // a conversion offset clk cycles after the first clk edge that samples reg_req. Each step of offset moves
+  // the conversion's error by exactly one clk cycle against the clear.
+  task automatic clear_error_trial(input conversion_t item, input int offset, input real target,
+                                   output logic [31:0] cleared);
+    realtime stretch;
+    realtime request_time;
+    realtime send_time;
+    real     base_period;
+
+    // stretch one svc_clk half cycle so that the request edge lies at the chosen clk phase
+    base_period = svc_period;
+    @(posedge svc_clk);
+    stretch = target - ($realtime - last_clk_rise) - real'(clear_lead + 1) * base_period;
+    while (stretch < 0.0) begin
+      stretch += clk_period;
+    end
+    while (stretch >= clk_period) begin
+      stretch -= clk_period;
+    end
+    #0.1;
+    svc_period = base_period + 2.0 * stretch;
+    @(negedge svc_clk);
+    #0.1;
+    svc_period = base_period;
+    @(posedge svc_clk);
+    request_time = $realtime + real'(clear_lead) * base_period;
+
+    // offer the request a quarter cycle after a clk edge, so the driver takes it at the next one
+    send_time = request_time + (clk_period - target) + (real'(offset) - 0.75) * clk_period;
+    if (send_time < $realtime + 0.1) begin
+      fatal($sformatf("offset %0d lies before the start of the trial", offset));
+    end
+
+    fork
+      begin
+        repeat (clear_lead) @(posedge svc_clk);
+        if ($realtime - last_clk_rise < target - 0.002 || $realtime - last_clk_rise > target + 0.002) begin
+          fatal($sformatf("reg_req edge at clk phase %0.3f ns, expected %0.3f ns", $realtime - last_clk_rise, target));
+        end
+        reg_we <= 1'b1;
+        reg_addr <= ADDR_ERRORS;
+        reg_wdata <= $urandom;
+        reg_req <= 1'b1;
+        queue_access(1'b1, ADDR_ERRORS, 32'h0, 1'b0, '0, "", 1'b1);
+        reg_finish(cleared);
+      end
+      begin
+        #(send_time - $realtime);
+        send(item);
+      end
+    join
+    wait_idle("conversion next to a clear");
+  endtask
+
+  // Sweep a conversion with one corrected or one uncorrectable word against a clear. One conversion of each
+  // kind ahead of every trial keeps both counts above 0, so a clear that lost to the count would show.
+  // The error is counted before the clear (B) up to some offset and after it (A) from the next one on, and
+  // that first A is the clk cycle in which the clear and the error meet.
+  task automatic clear_error_sweep(input bit decimal, input int phase_index);
+    logic [31:0] expected;
+    logic [31:0] held;
+    logic [31:0] cleared;
+    logic [31:0] after;
+    logic [31:0] counted;
+    logic [31:0] alone;
+    int          swept_word;
+    int          other_word;
+    int          first_after;
+    real         target;
+    string       kind;
+    string       line;
+
+    swept_word = decimal ? WORD_DECIMAL_ONE : WORD_BINARY_ONE;
+    other_word = decimal ? WORD_BINARY_ONE : WORD_DECIMAL_ONE;
+    if (decimal) begin
+      kind = "uncorrectable";
+    end else begin
+      kind = "corrected";
+    end
+    target = (real'(phase_index) + 0.5) * clk_period / 8.0;
+    first_after = clear_offset_last + 1;
+    line = "";
+    phase($sformatf("clear against one %s error in word %0d, offsets %0d to %0d, reg_req at clk phase %0.3f ns (B or A for the error counted before or after the clear)",
+                    kind, swept_word, clear_offset_first, clear_offset_last, target));
+    clear_errors(after);
+    after = 32'h0;
+    for (int offset = clear_offset_first; offset <= clear_offset_last; offset++) begin
+      // count one error of each kind, the other kind last
+      send(one_conversion(decimal, decimal));
+      send(one_conversion(!decimal, !decimal));
+      wait_idle("conversions ahead of the clear");
+      expected = after;
+      expected[7:0] = expected[7:0] + 8'd1;
+      expected[15:8] = expected[15:8] + 8'd1;
+      expected[26:16] = 11'(other_word);
+      reg_read(ADDR_ERRORS, held);
+      if (held !== expected) begin
+        report_error($sformatf("ERRORS 0x%08h ahead of the clear at offset %0d, expected 0x%08h", held, offset,
+                               expected));
+      end
+
+      clear_error_trial(one_conversion(decimal, decimal), offset, target, cleared);
+      reg_read(ADDR_ERRORS, after);
+
+      // the error counts exactly once, before the clear or after it
+      counted = held + (decimal ? 32'h0000_0100 : 32'h0000_0001);
+      counted[26:16] = 11'(swept_word);
+      alone = errors_value(decimal ? 0 : 1, decimal ? 1 : 0, swept_word);
+      if (cleared === counted && after === 32'h0) begin
+        line = {line, " B"};
+        if (first_after <= clear_offset_last) begin
+          report_error($sformatf("%s error counted before the clear at offset %0d, but after it at offset %0d", kind,
+                                 offset, first_after));
+        end
+      end else if (cleared === held && after === alone) begin
+        line = {line, " A"};
+        if (first_after > clear_offset_last) begin
+          first_after = offset;
+        end
+      end else begin
+        line = {line, " ?"};
+        report_error($sformatf("%s error at offset %0d: the clear returned 0x%08h and ERRORS then read 0x%08h, expected 0x%08h and 0 or 0x%08h and 0x%08h",
+                               kind, offset, cleared, after, counted, held, alone));
+      end
+    end
+    $display("PHASE %s error against the clear:%s", kind, line);
+    if (first_after == clear_offset_first || first_after > clear_offset_last) begin
+      report_error($sformatf("the %s sweep did not cross the clk cycle of the clear", kind));
+    end else begin
+      phase($sformatf("%s error and clear in the same clk cycle at offset %0d", kind, first_after));
+    end
+  endtask
+
+  // Clear ERRORS again and again while conversions count two errors each, about every 16 clk cycles.
+  task automatic clear_during_errors();
+    int          corrected_sent;
+    int          uncorrectable_sent;
+    int          corrected_returned;
+    int          uncorrectable_returned;
+    int          clears;
+    bit          decimal;
+    bit          converting;
+    logic [31:0] cleared;
+
+    store_entry(ENTRY_DECIMAL_ONE, 2, 2);
+    store_entry(ENTRY_BINARY_ONE, 1, 1);
+    clear_errors(cleared);
+    corrected_sent = 0;
+    uncorrectable_sent = 0;
+    for (int n = 0; n < 160; n++) begin
+      decimal = 1'($urandom);
+      send(one_conversion(decimal, decimal));
+      if (decimal) begin
+        uncorrectable_sent += 2;
+      end else begin
+        corrected_sent += 2;
+      end
+    end
+    phase($sformatf("clears while 160 conversions count %0d corrected and %0d uncorrectable errors", corrected_sent,
+                    uncorrectable_sent));
+
+    corrected_returned = 0;
+    uncorrectable_returned = 0;
+    clears = 0;
+    converting = 1'b1;
+    fork
+      begin
+        wait_idle("conversions under clears");
+        converting = 1'b0;
+      end
+      begin
+        while (converting) begin
+          clear_errors(cleared);
+          clears++;
+          if (cleared[31:27] !== 5'd0 || cleared[7:0] === 8'hFF || cleared[15:8] === 8'hFF
+              || (cleared[15:0] === 16'h0 && cleared[26:16] !== 11'd0)
+              || (cleared[15:0] !== 16'h0 && !error_word(int'(cleared[26:16])))) begin
+            report_error($sformatf("clear %0d returned 0x%08h", clears, cleared));
+          end
+          corrected_returned += int'(cleared[7:0]);
+          uncorrectable_returned += int'(cleared[15:8]);
+          repeat ($urandom_range(6)) @(posedge svc_clk);
+        end
+      end
+    join
+
+    // the counts left after the last clear
+    reg_read(ADDR_ERRORS, cleared);
+    corrected_returned += int'(cleared[7:0]);
+    uncorrectable_returned += int'(cleared[15:8]);
+    phase($sformatf("%0d clears and a read returned %0d corrected and %0d uncorrectable errors", clears,
+                    corrected_returned, uncorrectable_returned));
+    if (corrected_returned != corrected_sent || uncorrectable_returned != uncorrectable_sent) begin
+      report_error($sformatf("clears returned %0d corrected and %0d uncorrectable errors of %0d and %0d counted",
+                             corrected_returned, uncorrectable_returned, corrected_sent, uncorrectable_sent));
+    end
+  endtask
+
+  // Read ERRORS, clear it and compare the two, then read 0.
+  task automatic clear_counted(input string what);
+    logic [31:0] held;
+    logic [31:0] cleared;
+    reg_read(ADDR_ERRORS, held);
+    clear_errors(cleared);
+    if (cleared !== held) begin
+      report_error($sformatf("%s: ERRORS write returned 0x%08h, ERRORS read 0x%08h before it", what, cleared, held));
+    end
+    reg_expect(ADDR_ERRORS, 32'h0, $sformatf("%s: ERRORS after the clear", what));
+  endtask
+
+  // Reads that meet rst_n first, then the ERRORS clear.
+  task automatic test_errors_clear();
+    test_reset_read();
+
+    // identification
+    phase("ID of revision 2");
+    reg_expect(ADDR_ID, ID_REVISION_2, "ID");
+
+    // clears that meet rst_n, with one error of each kind counted before each
+    for (int n = 0; n < read_length_count; n++) begin
+      clear_counted("clear ahead of the sweep");
+      ack_watch = 1'b1;
+      reset_read_sweep(ADDR_ERRORS, 1'b1, "ERRORS", read_lengths[n]);
+      ack_watch = 1'b0;
+    end
+    phase("clear after the sweeps");
+    clear_counted("clear after the sweeps");
+
+    clear_counts();
+
+    // one error word in each entry for the same-cycle sweeps
+    store_entry(ENTRY_BINARY_ONE, 1, 0);
+    store_entry(ENTRY_DECIMAL_ONE, 2, 0);
+    clear_error_sweep(1'b0, 2);
+    clear_error_sweep(1'b1, 6);
+
+    clear_during_errors();
+    expect_status(32'h0, "after the clears");
+  endtask
+
+  // ---------------------------------------------------------------------
   // main
 
   initial begin
@@ -2251,7 +2744,7 @@
     if (test_name == "svc_reset" || test_name == "power_on") begin
       svc_period = 5.0;
     end
-    if (test_name == "reset_read") begin
+    if (test_name == "errors_clear") begin
       svc_period = 5.0;
     end
     foreach (entry_used[i]) begin
@@ -2262,7 +2755,7 @@
     read_table();
     clocks_on = 1'b1;
 
-    if (!(test_name inside {"directed", "random", "recheck", "ecc", "regmap", "power_on", "core_reset", "svc_reset", "backpressure", "full_table", "workload", "reset_read"})) begin
+    if (!(test_name inside {"directed", "random", "recheck", "ecc", "regmap", "power_on", "core_reset", "svc_reset", "backpressure", "full_table", "workload", "errors_clear"})) begin
       fatal($sformatf("unknown test '%s'", test_name));
     end
     test_started = 1'b1;
@@ -2372,9 +2865,9 @@
 
   initial begin
     wait (test_started);
-    if (test_name == "reset_read") begin
-      start_watchdog(3.0e5);
-      test_reset_read();
+    if (test_name == "errors_clear") begin
+      start_watchdog(5.0e5);
+      test_errors_clear();
       finish_run();
     end
   end
