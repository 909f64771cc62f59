Design file of the engineering-change copy: sources under build/eco/src and the vel_round run
diff -ruN base/design.json repo/design.json
--- base/design.json
+++ repo/design.json
@@ -1,21 +1,21 @@
 {
   "top": "balcarce_cf",
   "files": [
-    "rtl/cf_sync.sv",
-    "rtl/cf_reset_sync.sv",
-    "rtl/cf_clock_gate.sv",
-    "rtl/cf_tie_cells.sv",
-    "rtl/cf_sram_512x64.sv",
-    "rtl/cf_iq_input.sv",
-    "rtl/cf_ensemble_pair.sv",
-    "rtl/cf_corner_turn.sv",
-    "rtl/cf_est_rotate.sv",
-    "rtl/cf_estimator.sv",
-    "rtl/cf_coef_copy.sv",
-    "rtl/cf_lane.sv",
-    "rtl/cf_output.sv",
-    "rtl/cf_apb.sv",
-    "rtl/balcarce_cf.sv"
+    "build/eco/src/rtl/cf_sync.sv",
+    "build/eco/src/rtl/cf_reset_sync.sv",
+    "build/eco/src/rtl/cf_clock_gate.sv",
+    "build/eco/src/rtl/cf_tie_cells.sv",
+    "build/eco/src/rtl/cf_sram_512x64.sv",
+    "build/eco/src/rtl/cf_iq_input.sv",
+    "build/eco/src/rtl/cf_ensemble_pair.sv",
+    "build/eco/src/rtl/cf_corner_turn.sv",
+    "build/eco/src/rtl/cf_est_rotate.sv",
+    "build/eco/src/rtl/cf_estimator.sv",
+    "build/eco/src/rtl/cf_coef_copy.sv",
+    "build/eco/src/rtl/cf_lane.sv",
+    "build/eco/src/rtl/cf_output.sv",
+    "build/eco/src/rtl/cf_apb.sv",
+    "build/eco/src/rtl/balcarce_cf.sv"
   ],
   "inc": [],
   "clocks": [
@@ -45,12 +45,12 @@
   "bench": {
     "top": "cf_tb",
     "files": [
-      "tb/cf_tb_pkg.sv",
-      "tb/cf_tb.sv"
+      "build/eco/src/tb/cf_tb_pkg.sv",
+      "build/eco/src/tb/cf_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -64,11 +64,12 @@
       "+test=both_resets",
       "+test=handshake_reset",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=vel_round"
     ]
   },
-  "spec": "doc/interface.rst",
-  "model": "model/cf_model.py",
+  "spec": "build/eco/src/doc/interface.rst",
+  "model": "build/eco/src/model/cf_model.py",
   "macros": [
     "RM_IHPSG13_1P_512x64_c2_bm_bist"
   ],
