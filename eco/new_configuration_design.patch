--- a/design.json
+++ b/design.json
@@ -1,32 +1,32 @@
 {
   "top": "morecambe_ice",
   "files": [
-    "rtl/ice_pkg.sv",
-    "rtl/ice_booth_multiplier.sv",
-    "rtl/ice_clock_gate.sv",
-    "rtl/ice_error_unit.sv",
-    "rtl/ice_evaluation_controller.sv",
-    "rtl/ice_gain_unit.sv",
-    "rtl/ice_grid_buffer.sv",
-    "rtl/ice_lane.sv",
-    "rtl/ice_lane_rounding.sv",
-    "rtl/ice_multiply_accumulate.sv",
-    "rtl/ice_newton_step.sv",
-    "rtl/ice_output_unit.sv",
-    "rtl/ice_packet_unit.sv",
-    "rtl/ice_position_update.sv",
-    "rtl/ice_prefix_adder.sv",
-    "rtl/ice_reciprocal.sv",
-    "rtl/ice_register_file.sv",
-    "rtl/ice_reset_register.sv",
-    "rtl/ice_skid_buffer.sv",
-    "rtl/ice_sram_256x64.sv",
-    "rtl/ice_sram_64x64.sv",
-    "rtl/ice_stencil_scheduler.sv",
-    "rtl/ice_weight_generator.sv",
-    "rtl/ice_xpoint_search.sv",
-    "rtl/ice_xpoint_tracker.sv",
-    "rtl/morecambe_ice.sv"
+    "build/eco/source/rtl/ice_pkg.sv",
+    "build/eco/source/rtl/ice_booth_multiplier.sv",
+    "build/eco/source/rtl/ice_clock_gate.sv",
+    "build/eco/source/rtl/ice_error_unit.sv",
+    "build/eco/source/rtl/ice_evaluation_controller.sv",
+    "build/eco/source/rtl/ice_gain_unit.sv",
+    "build/eco/source/rtl/ice_grid_buffer.sv",
+    "build/eco/source/rtl/ice_lane.sv",
+    "build/eco/source/rtl/ice_lane_rounding.sv",
+    "build/eco/source/rtl/ice_multiply_accumulate.sv",
+    "build/eco/source/rtl/ice_newton_step.sv",
+    "build/eco/source/rtl/ice_output_unit.sv",
+    "build/eco/source/rtl/ice_packet_unit.sv",
+    "build/eco/source/rtl/ice_position_update.sv",
+    "build/eco/source/rtl/ice_prefix_adder.sv",
+    "build/eco/source/rtl/ice_reciprocal.sv",
+    "build/eco/source/rtl/ice_register_file.sv",
+    "build/eco/source/rtl/ice_reset_register.sv",
+    "build/eco/source/rtl/ice_skid_buffer.sv",
+    "build/eco/source/rtl/ice_sram_256x64.sv",
+    "build/eco/source/rtl/ice_sram_64x64.sv",
+    "build/eco/source/rtl/ice_stencil_scheduler.sv",
+    "build/eco/source/rtl/ice_weight_generator.sv",
+    "build/eco/source/rtl/ice_xpoint_search.sv",
+    "build/eco/source/rtl/ice_xpoint_tracker.sv",
+    "build/eco/source/rtl/morecambe_ice.sv"
   ],
   "inc": [],
   "clocks": [
@@ -44,9 +44,9 @@
   "bench": {
     "top": "morecambe_ice_tb",
     "files": [
-      "model/morecambe_ice_model_pkg.sv",
-      "tb/morecambe_ice_tb_pkg.sv",
-      "tb/morecambe_ice_tb.sv"
+      "build/eco/source/model/morecambe_ice_model_pkg.sv",
+      "build/eco/source/tb/morecambe_ice_tb_pkg.sv",
+      "build/eco/source/tb/morecambe_ice_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -62,11 +62,12 @@
       "+test=maps",
       "+test=precision",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=new_configuration"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/morecambe_ice_model_pkg.sv",
+  "model": "build/eco/source/model/morecambe_ice_model_pkg.sv",
   "macros": [
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
     "RM_IHPSG13_1P_64x64_c2_bm_bist"
