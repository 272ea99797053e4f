diff -ruN a/rtl/ice_output_unit.sv b/rtl/ice_output_unit.sv
--- a/rtl/ice_output_unit.sv
+++ b/rtl/ice_output_unit.sv
@@ -21,7 +21,7 @@
   input  logic [15:0]        result_lower_z,
   input  logic [31:0]        result_lower_psi,
   input  logic [24*24-1:0]   result_requests,
-  input  logic [9:0]         status,
+  input  logic [10:0]        status,
 
   // Read-back words from the packet unit
   input  logic               readback_valid,
@@ -54,12 +54,12 @@
   logic        result_pending;
   logic [3:0]  result_beat;
   logic [11:0] sequence_number;
-  logic [9:0]  header_status;
+  logic [10:0] header_status;
   logic [3:0]  header_upper_iterations;
   logic [3:0]  header_lower_iterations;
   logic [7:0]  header_flags;
   logic [11:0] header_sequence;
-  logic [9:0]  evaluation_status;
+  logic [10:0] evaluation_status;
   logic [63:0] result_word;
   logic [63:0] beat_words [16];
 
@@ -120,7 +120,7 @@
     beat_words[0] = {HEADER_CODE,
                      KIND_RESULT,
                      header_sequence,
-                     6'b0,
+                     5'b0,
                      header_status,
                      header_upper_iterations,
                      header_lower_iterations,
@@ -279,7 +279,8 @@
     .input_data   (push_word),
     .output_valid (east_tvalid),
     .output_ready (east_tready),
-    .output_data  (east_word)
+    .output_data  (east_word),
+    .input_held   ()
   );
 
   assign east_tdata = east_word[63:0];
diff -ruN a/rtl/ice_packet_unit.sv b/rtl/ice_packet_unit.sv
--- a/rtl/ice_packet_unit.sv
+++ b/rtl/ice_packet_unit.sv
@@ -17,6 +17,9 @@
   input  logic        beat_user,
   input  logic        beat_arriving,
 
+  // A west beat was held in the cycle before (WEST_STALL event stage)
+  input  logic        west_stall_held,
+
   // Grid buffer
   output logic        frame_start,
   output logic        grid_write_valid,
@@ -381,6 +384,7 @@
     .write_data        (config_memory_write_data),
     .read_address      (stage_address[3]),
     .read_data         (register_read_data),
+    .west_stall_event  (west_stall_held && parse_state == PARSE_FRAME),
     .status_events     ({request_saturated,
                          error_saturated,
                          clamped,
diff -ruN a/rtl/ice_pkg.sv b/rtl/ice_pkg.sv
--- a/rtl/ice_pkg.sv
+++ b/rtl/ice_pkg.sv
@@ -54,6 +54,7 @@
   localparam int STATUS_CLAMPED           = 7;
   localparam int STATUS_ERROR_SATURATED   = 8;
   localparam int STATUS_REQUEST_SATURATED = 9;
+  localparam int STATUS_WEST_STALL         = 10;
 
   // Register reset values
   localparam logic [63:0] UPPER_WINDOW_RESET  = {16'd61440, 16'd36864, 16'd28672, 16'd4096};
diff -ruN a/rtl/ice_register_file.sv b/rtl/ice_register_file.sv
--- a/rtl/ice_register_file.sv
+++ b/rtl/ice_register_file.sv
@@ -16,6 +16,7 @@
   output logic [63:0] read_data,
 
   input  logic [9:0]  status_events,
+  input  logic        west_stall_event,
 
   output logic [63:0] upper_window,
   output logic [63:0] lower_window,
@@ -34,6 +35,7 @@
   logic       write_status;
   logic [9:0] status_flags;
   logic [9:0] status_clear;
+  logic       west_stall;
 
   // ==========================================================================
   // Configuration registers
@@ -103,7 +105,17 @@
     end
   end
 
-  assign status = {6'b0, status_flags};
+  // WEST_STALL: a held beat of a flux frame, with the same priority of an
+  // event over a clearing write as the other flags
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      west_stall <= 1'b0;
+    end else begin
+      west_stall <= (west_stall && !(write_status && write_data[STATUS_WEST_STALL])) || west_stall_event;
+    end
+  end
+
+  assign status = {5'b0, west_stall, status_flags};
 
   // ==========================================================================
   // Read port
diff -ruN a/rtl/ice_skid_buffer.sv b/rtl/ice_skid_buffer.sv
--- a/rtl/ice_skid_buffer.sv
+++ b/rtl/ice_skid_buffer.sv
@@ -17,7 +17,10 @@
 
   output logic             output_valid,
   input  logic             output_ready,
-  output logic [WIDTH-1:0] output_data
+  output logic [WIDTH-1:0] output_data,
+
+  // A beat is offered and held while the skid slot is full
+  output logic             input_held
 );
 
   logic             ready_reset_n;
@@ -76,6 +79,10 @@
     end
   end
 
+  // Out of reset, input_ready is low only while the skid slot is full, so
+  // this is the held-beat condition at the input.
+  assign input_held = input_valid && !input_ready && skid_valid;
+
   // Ready flop
   always_ff @(posedge clk) begin
     if (!ready_reset_n) begin
diff -ruN a/rtl/morecambe_ice.sv b/rtl/morecambe_ice.sv
--- a/rtl/morecambe_ice.sv
+++ b/rtl/morecambe_ice.sv
@@ -186,6 +186,8 @@
   logic        beat_valid;
   logic        beat_ready;
   logic [65:0] beat_word;
+  logic        west_beat_held;
+  logic        west_stall_held;
 
   ice_skid_buffer #(
     .WIDTH          (66),
@@ -198,11 +200,19 @@
     .input_valid  (west_tvalid),
     .input_ready  (west_tready),
     .input_data   ({west_tuser, west_tlast, west_tdata}),
+    .input_held   (west_beat_held),
     .output_valid (beat_valid),
     .output_ready (beat_ready),
     .output_data  (beat_word)
   );
 
+  // WEST_STALL event stage: a held west beat, registered beside the west
+  // skid buffer (release 1.5). It takes no reset, since the flag that it
+  // sets is reset and qualified by the parser state.
+  always_ff @(posedge clk) begin
+    west_stall_held <= west_beat_held;
+  end
+
   logic        frame_start;
   logic        frame_commit;
   logic        frame_abort;
@@ -253,6 +263,7 @@
     .beat_last                (beat_word[64]),
     .beat_user                (beat_word[65]),
     .beat_arriving            (west_tvalid && west_tready),
+    .west_stall_held          (west_stall_held),
     .frame_start              (frame_start),
     .grid_write_valid         (grid_write_valid),
     .grid_write_beat          (grid_write_beat),
@@ -734,7 +745,7 @@
     .result_lower_z          (lower_z),
     .result_lower_psi        (result_lower_psi),
     .result_requests         (requests),
-    .status                  (status[9:0]),
+    .status                  (status[10:0]),
     .readback_valid          (readback_valid),
     .readback_data           (readback_data),
     .readback_last           (readback_last),
