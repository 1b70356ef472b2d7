--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "bm3d_ht",
   "files": [
-    "build/eco/src/rtl/clock_gate.sv",
-    "build/eco/src/rtl/synchronizer.sv",
-    "build/eco/src/rtl/reset_synchronizer.sv",
-    "build/eco/src/rtl/reset_register.sv",
-    "build/eco/src/rtl/sram_64x256.sv",
-    "build/eco/src/rtl/sram_256x128.sv",
-    "build/eco/src/rtl/patch_input.sv",
-    "build/eco/src/rtl/distance_engine.sv",
-    "build/eco/src/rtl/patch_selector.sv",
-    "build/eco/src/rtl/dct_forward.sv",
-    "build/eco/src/rtl/stack_threshold.sv",
-    "build/eco/src/rtl/dct_inverse.sv",
-    "build/eco/src/rtl/group_control.sv",
-    "build/eco/src/rtl/group_pipeline.sv",
-    "build/eco/src/rtl/bank_controller.sv",
-    "build/eco/src/rtl/aggregation.sv",
-    "build/eco/src/rtl/band_output.sv",
-    "build/eco/src/rtl/apb_registers.sv",
-    "build/eco/src/rtl/config_sync.sv",
-    "build/eco/src/rtl/bm3d_ht.sv"
+    "build/eco13/src/rtl/clock_gate.sv",
+    "build/eco13/src/rtl/synchronizer.sv",
+    "build/eco13/src/rtl/reset_synchronizer.sv",
+    "build/eco13/src/rtl/reset_register.sv",
+    "build/eco13/src/rtl/sram_64x256.sv",
+    "build/eco13/src/rtl/sram_256x128.sv",
+    "build/eco13/src/rtl/patch_input.sv",
+    "build/eco13/src/rtl/distance_engine.sv",
+    "build/eco13/src/rtl/patch_selector.sv",
+    "build/eco13/src/rtl/dct_forward.sv",
+    "build/eco13/src/rtl/stack_threshold.sv",
+    "build/eco13/src/rtl/dct_inverse.sv",
+    "build/eco13/src/rtl/group_control.sv",
+    "build/eco13/src/rtl/group_pipeline.sv",
+    "build/eco13/src/rtl/bank_controller.sv",
+    "build/eco13/src/rtl/aggregation.sv",
+    "build/eco13/src/rtl/band_output.sv",
+    "build/eco13/src/rtl/apb_registers.sv",
+    "build/eco13/src/rtl/config_sync.sv",
+    "build/eco13/src/rtl/bm3d_ht.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,11 +50,11 @@
   "bench": {
     "top": "bm3d_ht_tb",
     "files": [
-      "build/eco/src/tb/bm3d_ht_tb.sv"
+      "build/eco13/src/tb/bm3d_ht_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/eco13/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -68,11 +68,12 @@
       "+test=edges",
       "+test=extremes",
       "+test=registers",
-      "+test=flat_areas"
+      "+test=flat_areas",
+      "+test=reset_overlap"
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/eco/src/model/bm3d_ht.py",
+  "model": "build/eco13/src/model/bm3d_ht.py",
   "macros": [
     "fakeram7_64x256",
     "fakeram_256x128"
