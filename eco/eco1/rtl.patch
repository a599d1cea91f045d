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
@@ -35,11 +35,17 @@
   logic         is_status;
   logic [3:0]   is_data;
   logic         is_core;
+  logic         is_errors_clear;
+  logic         errors_returned;
   logic         is_word_read;
   logic         local_complete;
   logic         cross_complete;
   logic         complete;
   logic [31:0]  local_value;
+
+  // The release 1.0 read data select is kept as a net of its own, so that
+  // the ECO on the routed release block reads it there.
+  (* keep *) logic [31:0] release_rdata;
   logic         rdata_clk;
   logic [3:0]   data_write;
   logic         load_word;
@@ -65,6 +71,7 @@
   assign is_data[2] = reg_addr == ADDR_DATA2;
   assign is_data[3] = reg_addr == ADDR_DATA3;
   assign is_core = (reg_addr == ADDR_CTRL) | (reg_addr == ADDR_ERRORS) | (reg_addr == ADDR_CMD);
+  assign is_errors_clear = (reg_addr == ADDR_ERRORS) & reg_we;
 
   // recognise a CMD 3 that returns a word
   assign is_word_read = (reg_addr == ADDR_CMD) & reg_we & (reg_wdata[1:0] == CMD_READ_RAW) &
@@ -123,18 +130,25 @@
     .gated_clk   (rdata_clk)
   );
 
-  always_ff @(posedge rdata_clk) begin
+  always_comb begin
     if (!svc_rst_sync_n) begin
-      reg_rdata <= 32'd0;
+      release_rdata = 32'd0;
     end else if (reg_we) begin
-      reg_rdata <= 32'd0;
+      release_rdata = 32'd0;
     end else if (cross_complete) begin
-      reg_rdata <= cross_response[31:0];
+      release_rdata = cross_response[31:0];
     end else begin
-      reg_rdata <= local_value;
+      release_rdata = local_value;
     end
   end
 
+  // return the cleared counts on an ERRORS write
+  assign errors_returned = svc_rst_sync_n & cross_complete & is_errors_clear;
+
+  always_ff @(posedge rdata_clk) begin
+    reg_rdata <= errors_returned ? cross_response[31:0] : release_rdata;
+  end
+
   // load the staging word
   // DATA0 to DATA3 have no reset, so an access held through svc_rst_n finds them unchanged.
   assign load_word = cross_complete & is_word_read;
--- a/rtl/rcu_table.sv
+++ b/rtl/rcu_table.sv
@@ -59,11 +59,20 @@
   logic         corrected;
   logic         uncorrectable;
   logic         error_event;
+  logic         errors_clear;
   logic         error_clk;
   logic [7:0]   corrected_count;
   logic [7:0]   uncorrectable_count;
   logic [10:0]  last_error_word;
 
+  // The release 1.0 next state and gate enable of the error registers are
+  // kept as nets of their own, so that the ECO on the routed release block
+  // reads them there and adds only the clear.
+  (* keep *) logic         release_error_enable;
+  (* keep *) logic [7:0]   release_corrected;
+  (* keep *) logic [7:0]   release_uncorrectable;
+  (* keep *) logic [10:0]  release_word;
+
   // decode the access
   assign is_ctrl = access_address == ADDR_CTRL[5:2];
   assign is_errors = access_address == ADDR_ERRORS[5:2];
@@ -200,27 +209,47 @@
 
   // count errors of conversion reads
   assign error_event = rd_valid & (corrected | uncorrectable);
+  assign release_error_enable = ~rst_sync_n | error_event;
+
+  always_comb begin
+    release_corrected = corrected_count;
+    release_uncorrectable = uncorrectable_count;
+    release_word = last_error_word;
+    if (!rst_sync_n) begin
+      release_corrected = 8'd0;
+      release_uncorrectable = 8'd0;
+      release_word = 11'd0;
+    end else begin
+      if (corrected & (corrected_count != 8'hFF)) begin
+        release_corrected = corrected_count + 8'd1;
+      end
+      if (uncorrectable & (uncorrectable_count != 8'hFF)) begin
+        release_uncorrectable = uncorrectable_count + 8'd1;
+      end
+      release_word = word_stage2;
+    end
+  end
+
+  // clear the counts on an ERRORS write
+  // The response already carries the counts of this cycle, so the write returns what it cleared.
+  assign errors_clear = access_start & is_errors & access_write;
 
   rcu_clock_gate error_gate (
     .clk         (clk),
-    .enable      (~rst_sync_n | error_event),
+    .enable      (release_error_enable | errors_clear),
     .test_enable (scan_en),
     .gated_clk   (error_clk)
   );
 
   always_ff @(posedge error_clk) begin
-    if (!rst_sync_n) begin
-      corrected_count <= 8'd0;
-      uncorrectable_count <= 8'd0;
-      last_error_word <= 11'd0;
+    if (rst_sync_n & errors_clear) begin
+      corrected_count <= {7'd0, rd_valid & corrected};
+      uncorrectable_count <= {7'd0, rd_valid & uncorrectable};
+      last_error_word <= error_event ? word_stage2 : 11'd0;
     end else begin
-      if (corrected & (corrected_count != 8'hFF)) begin
-        corrected_count <= corrected_count + 8'd1;
-      end
-      if (uncorrectable & (uncorrectable_count != 8'hFF)) begin
-        uncorrectable_count <= uncorrectable_count + 8'd1;
-      end
-      last_error_word <= word_stage2;
+      corrected_count <= release_corrected;
+      uncorrectable_count <= release_uncorrectable;
+      last_error_word <= release_word;
     end
   end
 
