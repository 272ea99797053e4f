--- a/model/morecambe_ice_model_pkg.sv
+++ b/model/morecambe_ice_model_pkg.sv
@@ -46,6 +46,10 @@
   localparam int STATUS_CLAMPED           = 7;
   localparam int STATUS_ERROR_SATURATED   = 8;
   localparam int STATUS_REQUEST_SATURATED = 9;
+  localparam int STATUS_WEST_STALL        = 10;
+
+  // STATUS bits that hold a flag
+  localparam logic [15:0] STATUS_DEFINED = 16'h07FF;
 
   // ==========================================================================
   // Types
@@ -95,6 +99,13 @@
     bit          primary_select;
   } registers_t;
 
+  // West port as WEST_STALL sees it
+  typedef struct {
+    bit held_frame_start;
+    bit register_frame_start;
+    bit skid_frame_start;
+  } west_port_t;
+
   // Index 0 is the upper search, 1 the lower
   typedef struct {
     bit          valid [2];
@@ -516,6 +527,59 @@
   endfunction
 
   // ==========================================================================
+  // Sticky status
+  // ==========================================================================
+
+  // A STATUS write clears each flag whose data bit is 1
+  function automatic logic [15:0] status_after_write(input logic [15:0] status, input logic [63:0] data);
+    return status & ~data[15:0] & STATUS_DEFINED;
+  endfunction
+
+  function automatic west_port_t west_port_after_reset();
+    west_port_t port;
+    port.held_frame_start     = 1'b0;
+    port.register_frame_start = 1'b0;
+    port.skid_frame_start     = 1'b0;
+    return port;
+  endfunction
+
+  // WEST_STALL from the ports alone. While west_tready is low the input
+  // register and its skid slot are full, so the input register holds the
+  // second last beat transferred. When west_tready is high again at the edge
+  // after a held beat, that register was emptied at the held edge, and the
+  // flag is set if it held a flux frame's first beat. An edge that samples
+  // rst_n low empties both.
+  function automatic bit west_stall_edge(ref west_port_t port, input bit valid, input bit ready,
+                                         input bit reset_low, input bit frame_start);
+    bit event_now;
+    event_now = port.held_frame_start && ready && !reset_low;
+    if (reset_low) begin
+      port = west_port_after_reset();
+      return 1'b0;
+    end
+    port.held_frame_start = valid && !ready && port.register_frame_start;
+    if (valid && ready) begin
+      port.register_frame_start = port.skid_frame_start;
+      port.skid_frame_start     = frame_start;
+    end
+    return event_now;
+  endfunction
+
+  function automatic logic [15:0] west_stall_set(input logic [15:0] status);
+    logic [15:0] result;
+    result                    = status;
+    result[STATUS_WEST_STALL] = 1'b1;
+    return result;
+  endfunction
+
+  // The header takes STATUS in the cycle in which its result is requested.
+  // Only WEST_STALL can change between a frame's last beat and that cycle,
+  // since configuration packets wait while a committed frame does.
+  function automatic void status_at_request(ref result_t result, input logic [15:0] status);
+    result.beat[0][31:16] = (status | result.status_events) & STATUS_DEFINED;
+  endfunction
+
+  // ==========================================================================
   // Frame evaluation
   // ==========================================================================
 
@@ -604,7 +668,7 @@
     result.status_events[STATUS_CLAMPED]           = clamped;
     result.status_events[STATUS_ERROR_SATURATED]   = error_saturated;
     result.status_events[STATUS_REQUEST_SATURATED] = request_saturated;
-    status_after = status_before | result.status_events;
+    status_after = (status_before | result.status_events) & STATUS_DEFINED;
 
     // Result packet
     result.beat[0] = {HEADER_CODE, KIND_RESULT, sequence_number, status_after,
