--- a/model/morecambe_ice_model_pkg.sv
+++ b/model/morecambe_ice_model_pkg.sv
@@ -19,6 +19,8 @@
   localparam int          RESULT_BEATS         = 15;
   localparam logic [15:0] R_LIMIT              = 16'd31744;
   localparam logic [15:0] Z_LIMIT              = 16'd64512;
+  localparam logic [3:0]  REGISTER_TARGET      = 4'd3;
+  localparam int          STATUS_WORD          = 5;
 
   // Register reset values
   localparam logic [63:0] UPPER_WINDOW_RESET   = {16'd61440, 16'd36864, 16'd28672, 16'd4096};
@@ -34,6 +36,7 @@
   localparam int FLAG_CLAMPED             = 4;
   localparam int FLAG_ERROR_SATURATED     = 5;
   localparam int FLAG_REQUEST_SATURATED   = 6;
+  localparam int FLAG_NEW_CONFIGURATION   = 7;
 
   // Sticky status bits
   localparam int STATUS_UPPER_DET         = 3;
@@ -493,6 +496,25 @@
     return seeds;
   endfunction
 
+  // The first result after reset carries NEW_CONFIGURATION
+  function automatic bit new_configuration_after_reset();
+    return 1'b1;
+  endfunction
+
+  // ==========================================================================
+  // Configuration writes
+  // ==========================================================================
+
+  // Any word but STATUS marks the next evaluated frame. Packets and frames
+  // never interleave on the west stream, so marking at the word is the same
+  // as marking at the packet's last beat.
+  function automatic void configuration_written(input logic [3:0] target,
+                                                input int         address,
+                                                ref bit           new_configuration);
+    if (target != REGISTER_TARGET || address != STATUS_WORD)
+      new_configuration = 1'b1;
+  endfunction
+
   // ==========================================================================
   // Frame evaluation
   // ==========================================================================
@@ -503,6 +525,7 @@
                                          ref logic [63:0]    control_list [64],
                                          input registers_t   registers,
                                          ref seeds_t         seeds,
+                                         ref bit             new_configuration,
                                          input logic [11:0]  sequence_number,
                                          input logic [15:0]  status_before,
                                          output result_t     result);
@@ -569,6 +592,8 @@
     result.frame_flags[FLAG_CLAMPED]           = clamped;
     result.frame_flags[FLAG_ERROR_SATURATED]   = error_saturated;
     result.frame_flags[FLAG_REQUEST_SATURATED] = request_saturated;
+    result.frame_flags[FLAG_NEW_CONFIGURATION] = new_configuration;
+    new_configuration                          = 1'b0;
 
     // Status events
     result.status_events                           = 16'd0;
