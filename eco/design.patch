--- a/design.json
+++ b/design.json
@@ -1,18 +1,18 @@
 {
   "top": "papeete_lpm",
   "files": [
-    "rtl/lpm_pkg.sv",
-    "rtl/lpm_clock_gate.sv",
-    "rtl/lpm_sync.sv",
-    "rtl/lpm_reset_sync.sv",
-    "rtl/lpm_node_bank.sv",
-    "rtl/lpm_result_bank.sv",
-    "rtl/lpm_level.sv",
-    "rtl/lpm_ingress.sv",
-    "rtl/lpm_update.sv",
-    "rtl/lpm_result.sv",
-    "rtl/lpm_ring.sv",
-    "rtl/papeete_lpm.sv"
+    "build/poison/src/rtl/lpm_pkg.sv",
+    "build/poison/src/rtl/lpm_clock_gate.sv",
+    "build/poison/src/rtl/lpm_sync.sv",
+    "build/poison/src/rtl/lpm_reset_sync.sv",
+    "build/poison/src/rtl/lpm_node_bank.sv",
+    "build/poison/src/rtl/lpm_result_bank.sv",
+    "build/poison/src/rtl/lpm_level.sv",
+    "build/poison/src/rtl/lpm_ingress.sv",
+    "build/poison/src/rtl/lpm_update.sv",
+    "build/poison/src/rtl/lpm_result.sv",
+    "build/poison/src/rtl/lpm_ring.sv",
+    "build/poison/src/rtl/papeete_lpm.sv"
   ],
   "inc": [],
   "clocks": [
@@ -23,9 +23,10 @@
   "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "papeete_lpm_tb",
-    "files": ["model/lpm_model.sv", "tb/papeete_lpm_tb.sv"],
+    "files": ["build/poison/src/model/lpm_model.sv", "build/poison/src/tb/papeete_lpm_tb.sv"],
     "inc": [],
     "timescale": "1ns/1ps",
+    "defines": ["POISON_REVISION"],
     "plusargs": [
       "+test=directed",
       "+test=random +seed=1",
@@ -37,11 +38,12 @@
       "+test=reset_ring",
       "+test=reset_both",
       "+test=reset_crossing",
-      "+test=workload"
+      "+test=workload",
+      "+test=poison"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/lpm_model.sv",
+  "model": "build/poison/src/model/lpm_model.sv",
   "macros": ["fakeram_256x64", "fakeram7_2048x39"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/papeete_lpm_func.sdc"]},
