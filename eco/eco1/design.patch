--- a/design.json
+++ b/design.json
@@ -1,35 +1,35 @@
 {
   "top": "talsi_rcu",
   "files": [
-    "rtl/rcu_pkg.sv",
-    "rtl/rcu_adder.sv",
-    "rtl/rcu_bcd_convert.sv",
-    "rtl/rcu_cdc_handshake.sv",
-    "rtl/rcu_clock_gate.sv",
-    "rtl/rcu_compressor_tree.sv",
-    "rtl/rcu_constant_multiplier.sv",
-    "rtl/rcu_control.sv",
-    "rtl/rcu_dpd_declet_decode.sv",
-    "rtl/rcu_dpd_declet_encode.sv",
-    "rtl/rcu_dpd_decode.sv",
-    "rtl/rcu_dpd_encode.sv",
-    "rtl/rcu_exp_estimate.sv",
-    "rtl/rcu_leading_zeros.sv",
-    "rtl/rcu_multiplier.sv",
-    "rtl/rcu_operands.sv",
-    "rtl/rcu_pack.sv",
-    "rtl/rcu_pow10.sv",
-    "rtl/rcu_regport.sv",
-    "rtl/rcu_reset_sync.sv",
-    "rtl/rcu_resolve.sv",
-    "rtl/rcu_round.sv",
-    "rtl/rcu_secded_decode.sv",
-    "rtl/rcu_secded_encode.sv",
-    "rtl/rcu_sram.sv",
-    "rtl/rcu_sync.sv",
-    "rtl/rcu_table.sv",
-    "rtl/rcu_unpack.sv",
-    "rtl/talsi_rcu.sv"
+    "build/eco1/src/rtl/rcu_pkg.sv",
+    "build/eco1/src/rtl/rcu_adder.sv",
+    "build/eco1/src/rtl/rcu_bcd_convert.sv",
+    "build/eco1/src/rtl/rcu_cdc_handshake.sv",
+    "build/eco1/src/rtl/rcu_clock_gate.sv",
+    "build/eco1/src/rtl/rcu_compressor_tree.sv",
+    "build/eco1/src/rtl/rcu_constant_multiplier.sv",
+    "build/eco1/src/rtl/rcu_control.sv",
+    "build/eco1/src/rtl/rcu_dpd_declet_decode.sv",
+    "build/eco1/src/rtl/rcu_dpd_declet_encode.sv",
+    "build/eco1/src/rtl/rcu_dpd_decode.sv",
+    "build/eco1/src/rtl/rcu_dpd_encode.sv",
+    "build/eco1/src/rtl/rcu_exp_estimate.sv",
+    "build/eco1/src/rtl/rcu_leading_zeros.sv",
+    "build/eco1/src/rtl/rcu_multiplier.sv",
+    "build/eco1/src/rtl/rcu_operands.sv",
+    "build/eco1/src/rtl/rcu_pack.sv",
+    "build/eco1/src/rtl/rcu_pow10.sv",
+    "build/eco1/src/rtl/rcu_regport.sv",
+    "build/eco1/src/rtl/rcu_reset_sync.sv",
+    "build/eco1/src/rtl/rcu_resolve.sv",
+    "build/eco1/src/rtl/rcu_round.sv",
+    "build/eco1/src/rtl/rcu_secded_decode.sv",
+    "build/eco1/src/rtl/rcu_secded_encode.sv",
+    "build/eco1/src/rtl/rcu_sram.sv",
+    "build/eco1/src/rtl/rcu_sync.sv",
+    "build/eco1/src/rtl/rcu_table.sv",
+    "build/eco1/src/rtl/rcu_unpack.sv",
+    "build/eco1/src/rtl/talsi_rcu.sv"
   ],
   "inc": [],
   "clocks": [
@@ -59,7 +59,7 @@
   "bench": {
     "top": "talsi_rcu_tb",
     "files": [
-      "tb/talsi_rcu_tb.sv"
+      "build/eco1/src/tb/talsi_rcu_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -79,7 +79,7 @@
       "+test=backpressure",
       "+test=full_table",
       "+test=workload",
-      "+test=reset_read"
+      "+test=errors_clear"
     ]
   },
   "spec": "doc/plan.rst",
