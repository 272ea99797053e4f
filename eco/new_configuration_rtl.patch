diff -ruN a/rtl/ice_evaluation_controller.sv b/rtl/ice_evaluation_controller.sv
--- a/rtl/ice_evaluation_controller.sv
+++ b/rtl/ice_evaluation_controller.sv
@@ -21,6 +21,7 @@
 
   // Stream state
   input  logic             configuration_open,
+  input  logic             configuration_write,
   input  logic             east_idle,
   output logic             configuration_allowed,
 
@@ -77,7 +78,7 @@
 
   // Result packet
   output logic             result_request,
-  output logic [6:0]       result_flags,
+  output logic [7:0]       result_flags,
   output logic [31:0]      result_upper_psi,
   output logic [31:0]      result_lower_psi,
 
@@ -426,9 +427,30 @@
     end
   end
 
-  logic [6:0] frame_flags;
+  // A configuration word is held until no frame is committed or evaluated,
+  // so the next evaluation to finish is the first whose frame followed it.
+  logic new_configuration;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      new_configuration <= 1'b1;
+    end else if (finish) begin
+      new_configuration <= 1'b0;
+    end else if (configuration_write) begin
+      new_configuration <= 1'b1;
+    end
+  end
+
+  // The flag rests on the packet unit holding every configuration word
+  // until no frame is filling, committed or evaluated.
+  assert property (@(posedge clk) disable iff (!reset_n)
+                   1'b1 |=> !configuration_write
+                            || ((phase == PHASE_IDLE) && (&copy_is_free)));
+
+  logic [7:0] frame_flags;
 
   assign frame_flags = {
+    new_configuration,
     request_saturated,
     error_saturated,
     clamped_seen,
diff -ruN a/rtl/ice_output_unit.sv b/rtl/ice_output_unit.sv
--- a/rtl/ice_output_unit.sv
+++ b/rtl/ice_output_unit.sv
@@ -13,7 +13,7 @@
   input  logic               result_request,
   input  logic [3:0]         result_upper_iterations,
   input  logic [3:0]         result_lower_iterations,
-  input  logic [6:0]         result_flags,
+  input  logic [7:0]         result_flags,
   input  logic [15:0]        result_upper_r,
   input  logic [15:0]        result_upper_z,
   input  logic [31:0]        result_upper_psi,
@@ -57,7 +57,7 @@
   logic [9:0]  header_status;
   logic [3:0]  header_upper_iterations;
   logic [3:0]  header_lower_iterations;
-  logic [6:0]  header_flags;
+  logic [7:0]  header_flags;
   logic [11:0] header_sequence;
   logic [9:0]  evaluation_status;
   logic [63:0] result_word;
@@ -124,7 +124,6 @@
                      header_status,
                      header_upper_iterations,
                      header_lower_iterations,
-                     1'b0,
                      header_flags};
     beat_words[1] = {result_upper_psi, result_upper_z, result_upper_r};
     beat_words[2] = {result_lower_psi, result_lower_z, result_lower_r};
diff -ruN a/rtl/ice_packet_unit.sv b/rtl/ice_packet_unit.sv
--- a/rtl/ice_packet_unit.sv
+++ b/rtl/ice_packet_unit.sv
@@ -28,6 +28,7 @@
   input  logic        configuration_allowed,
   input  logic        east_idle,
   output logic        configuration_open,
+  output logic        configuration_write,
 
   // Configuration memory access
   output logic        config_memory_enable,
@@ -348,6 +349,11 @@
     end
   end
 
+  // Any data word but a STATUS write marks the next result
+  assign configuration_write = write_fire
+                               && !(access_target == TARGET_REGISTER_FILE
+                                    && access_address == 8'(REGISTER_STATUS));
+
   // A packet stays open until its last write has reached the memory.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/rtl/ice_stencil_scheduler.sv b/rtl/ice_stencil_scheduler.sv
--- a/rtl/ice_stencil_scheduler.sv
+++ b/rtl/ice_stencil_scheduler.sv
@@ -289,9 +289,11 @@
   // Checks
   // ==========================================================================
 
+  // Checked one edge after it is sampled, because reset_n holds its
+  // power-up value at the first edge
   lane_takes_stencil : assert property (
     @(posedge clk) disable iff (!reset_n)
-    !((stencil_beat == 2'd0) && |(stencil_load & ~lane_ready))
+    1'b1 |=> !((stencil_beat == 2'd0) && |(stencil_load & ~lane_ready))
   );
 
 endmodule
diff -ruN a/rtl/ice_xpoint_search.sv b/rtl/ice_xpoint_search.sv
--- a/rtl/ice_xpoint_search.sv
+++ b/rtl/ice_xpoint_search.sv
@@ -158,10 +158,13 @@
 
   // One lane result and one step per iteration, so the estimate registers
   // load at most once per iteration.
+  // The first two are checked one edge after they are sampled, because
+  // reset_n is itself a register and holds its power-up value at the first
+  // edge.
   assert property (@(posedge clk) disable iff (!reset_n)
-                   point_result |-> point_waiting);
+                   1'b1 |=> !point_result || point_waiting);
   assert property (@(posedge clk) disable iff (!reset_n)
-                   step_valid |-> (state == SEARCH_STEP) || start);
+                   1'b1 |=> !step_valid || (state == SEARCH_STEP) || start);
   assert property (@(posedge clk) disable iff (!reset_n)
                    update_commit |=> (state != SEARCH_STEP));
 
diff -ruN a/rtl/morecambe_ice.sv b/rtl/morecambe_ice.sv
--- a/rtl/morecambe_ice.sv
+++ b/rtl/morecambe_ice.sv
@@ -151,6 +151,7 @@
   logic        copy_free;
   logic        configuration_allowed;
   logic        configuration_open;
+  logic        configuration_write;
   logic        east_idle;
 
   logic        config_memory_enable;
@@ -199,6 +200,7 @@
     .configuration_allowed    (configuration_allowed),
     .east_idle                (east_idle),
     .configuration_open       (configuration_open),
+    .configuration_write      (configuration_write),
     .config_memory_enable     (config_memory_enable),
     .config_memory_write      (config_memory_write),
     .config_memory_target     (config_memory_target),
@@ -283,7 +285,7 @@
   logic             request_saturated;
 
   logic             result_request;
-  logic [6:0]       result_flags;
+  logic [7:0]       result_flags;
   logic [31:0]      result_upper_psi;
   logic [31:0]      result_lower_psi;
 
@@ -300,6 +302,7 @@
     .grid_write_enable         (grid_write_enable),
     .grid_write_copy           (grid_write_copy),
     .configuration_open        (configuration_open),
+    .configuration_write       (configuration_write),
     .east_idle                 (east_idle),
     .configuration_allowed     (configuration_allowed),
     .primary_select            (primary_select),
