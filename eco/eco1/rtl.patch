--- a/rtl/rcu_pkg.sv
+++ b/rtl/rcu_pkg.sv
@@ -6,7 +6,7 @@
   localparam int SLICE_BITS = 20;
 
   // identification
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
 
   // rounding directions on req_rnd
   localparam logic [2:0] RND_NEAREST_EVEN = 3'd0;
--- a/rtl/rcu_regport.sv
+++ b/rtl/rcu_regport.sv
@@ -35,6 +35,7 @@
   logic         is_status;
   logic [3:0]   is_data;
   logic         is_core;
+  logic         is_errors_clear;
   logic         is_word_read;
   logic         local_complete;
   logic         cross_complete;
@@ -66,6 +67,9 @@
   assign is_data[3] = reg_addr == ADDR_DATA3;
   assign is_core = (reg_addr == ADDR_CTRL) | (reg_addr == ADDR_ERRORS) | (reg_addr == ADDR_CMD);
 
+  // return the cleared counts on an ERRORS write
+  assign is_errors_clear = (reg_addr == ADDR_ERRORS) & reg_we;
+
   // recognise a CMD 3 that returns a word
   assign is_word_read = (reg_addr == ADDR_CMD) & reg_we & (reg_wdata[1:0] == CMD_READ_RAW) &
                         (reg_wdata[26:16] < 11'(TABLE_WORDS));
@@ -126,7 +130,7 @@
   always_ff @(posedge rdata_clk) begin
     if (!svc_rst_sync_n) begin
       reg_rdata <= 32'd0;
-    end else if (reg_we) begin
+    end else if (reg_we & ~(cross_complete & is_errors_clear)) begin
       reg_rdata <= 32'd0;
     end else if (cross_complete) begin
       reg_rdata <= cross_response[31:0];
--- a/rtl/rcu_table.sv
+++ b/rtl/rcu_table.sv
@@ -59,6 +59,7 @@
   logic         corrected;
   logic         uncorrectable;
   logic         error_event;
+  logic         errors_clear;
   logic         error_clk;
   logic [7:0]   corrected_count;
   logic [7:0]   uncorrectable_count;
@@ -201,9 +202,13 @@
   // count errors of conversion reads
   assign error_event = rd_valid & (corrected | uncorrectable);
 
+  // clear the counts on an ERRORS write
+  // The response already carries the counts of this cycle, so the write returns what it cleared.
+  assign errors_clear = access_start & is_errors & access_write;
+
   rcu_clock_gate error_gate (
     .clk         (clk),
-    .enable      (~rst_sync_n | error_event),
+    .enable      (~rst_sync_n | error_event | errors_clear),
     .test_enable (scan_en),
     .gated_clk   (error_clk)
   );
@@ -213,6 +218,10 @@
       corrected_count <= 8'd0;
       uncorrectable_count <= 8'd0;
       last_error_word <= 11'd0;
+    end else if (errors_clear) begin
+      corrected_count <= {7'd0, rd_valid & corrected};
+      uncorrectable_count <= {7'd0, rd_valid & uncorrectable};
+      last_error_word <= error_event ? word_stage2 : 11'd0;
     end else begin
       if (corrected & (corrected_count != 8'hFF)) begin
         corrected_count <= corrected_count + 8'd1;
