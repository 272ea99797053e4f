diff -ruN a/rtl/ice_evaluation_controller.sv b/rtl/ice_evaluation_controller.sv
--- a/rtl/ice_evaluation_controller.sv
+++ b/rtl/ice_evaluation_controller.sv
@@ -8,6 +8,7 @@
   parameter int LANES = 4
 ) (
   input  logic             clk,
+  input  logic             controller_clk,
   input  logic             reset_n,
 
   // Frames from the packet unit
@@ -99,7 +100,8 @@
   output logic [1:0]       write_clock_enable,
   output logic [1:0]       grid_clock_enable,
   output logic             gain_memory_clock_enable,
-  output logic             list_clock_enable
+  output logic             list_clock_enable,
+  output logic             evaluation_clock_request
 );
 
   typedef enum logic [1:0] {
@@ -249,7 +251,7 @@
   end
 
   // Phase pulses
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (!reset_n) begin
       tracker_start  <= 1'b0;
       error_clear    <= 1'b0;
@@ -307,7 +309,7 @@
 
   assign point_accept = point_valid && point_ready;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (!reset_n) begin
       issue_count <= '0;
     end else if (start) begin
@@ -318,7 +320,7 @@
   end
 
   // List reads, one ahead of the point that uses them
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (!reset_n) begin
       list_read_enable <= 1'b0;
       list_stage       <= 1'b0;
@@ -335,7 +337,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if ((phase == PHASE_TRACK) && tracker_done) begin
       list_read_address <= 6'd0;
     end else if (point_accept && issue_control) begin
@@ -357,7 +359,7 @@
 
   // Reference flux in issue order. Lanes share one latency, so results
   // return in issue order as well.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (!reset_n) begin
       reference_count <= '0;
       reference_write <= '0;
@@ -380,13 +382,13 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (point_accept && issue_control) begin
       reference_fifo[reference_write] <= list_read_data[63:32];
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (!reset_n) begin
       control_valid <= 1'b0;
     end else begin
@@ -394,7 +396,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (result_control) begin
       control_index     <= result_tag[5:0];
       control_psi       <= result_psi;
@@ -417,7 +419,7 @@
 
   logic clamped_seen;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (!reset_n) begin
       clamped_seen <= 1'b0;
     end else if (start) begin
@@ -460,13 +462,13 @@
     upper_converged
   };
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (finish) begin
       result_flags <= frame_flags;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (!reset_n) begin
       event_upper_det           <= 1'b0;
       event_lower_det           <= 1'b0;
@@ -490,7 +492,7 @@
   // Memory ownership
   // ==========================================================================
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (!reset_n) begin
       list_owned <= 1'b0;
       gain_owned <= 1'b0;
@@ -524,15 +526,21 @@
     assign free_next[copy]    = (copy_state_next[copy] == COPY_FREE);
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge controller_clk) begin
     if (!reset_n) begin
-      lane_in_flight     <= '0;
-      configuration_tail <= '0;
-      notice_pending     <= 1'b1;
+      lane_in_flight <= '0;
     end else begin
       for (int lane = 0; lane < LANES; lane++) begin
         lane_in_flight[lane] <= lane_in_flight[lane] + 3'(lane_assign[lane]) - 3'(lane_result_valid[lane]);
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      configuration_tail <= '0;
+      notice_pending     <= 1'b1;
+    end else begin
       configuration_tail <= {configuration_tail[1:0], configuration_open};
       if (!east_idle) begin
         notice_pending <= 1'b0;
@@ -574,4 +582,14 @@
     end
   end
 
+  // The evaluation gates open with the commit of a frame, a cycle ahead of
+  // the start, and close once the controller is back in idle.
+  logic [1:0] committed_next;
+
+  for (genvar copy = 0; copy < 2; copy++) begin : g_committed_next
+    assign committed_next[copy] = (copy_state_next[copy] == COPY_COMMITTED);
+  end
+
+  assign evaluation_clock_request = (phase_next != PHASE_IDLE) || (|committed_next);
+
 endmodule
diff -ruN a/rtl/ice_grid_buffer.sv b/rtl/ice_grid_buffer.sv
--- a/rtl/ice_grid_buffer.sv
+++ b/rtl/ice_grid_buffer.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module ice_grid_buffer (
-  input  logic         clk,
+  input  logic         read_clk,
   input  logic         reset_n,
   input  logic         scan_en,
   input  logic [1:0]   write_clk,
@@ -97,7 +97,7 @@
   logic [3:1][7:0]  stage_slot_bank;
   logic [3:0][63:0] bank_word;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge read_clk) begin
     if (!reset_n) begin
       stage_valid <= '0;
     end else begin
@@ -105,13 +105,13 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge read_clk) begin
     stage_copy      <= {stage_copy[1], read_copy};
     stage_slot_bank <= {stage_slot_bank[2:1], read_slot_bank};
   end
 
   // Copy select
-  always_ff @(posedge clk) begin
+  always_ff @(posedge read_clk) begin
     if (stage_valid[2]) begin
       for (int bank = 0; bank < 4; bank++) begin
         bank_word[bank] <= capture[stage_copy[2]][bank];
@@ -120,7 +120,7 @@
   end
 
   // Row slot a takes the bank that holds its row
-  always_ff @(posedge clk) begin
+  always_ff @(posedge read_clk) begin
     if (stage_valid[3]) begin
       for (int slot = 0; slot < 4; slot++) begin
         stencil_data[64*slot +: 64] <= bank_word[stage_slot_bank[3][2*slot +: 2]];
diff -ruN a/rtl/ice_packet_unit.sv b/rtl/ice_packet_unit.sv
--- a/rtl/ice_packet_unit.sv
+++ b/rtl/ice_packet_unit.sv
@@ -6,6 +6,7 @@
   import ice_pkg::*;
 (
   input  logic        clk,
+  input  logic        packet_clk,
   input  logic        reset_n,
 
   // West beats from the skid buffer
@@ -14,6 +15,7 @@
   input  logic [63:0] beat_data,
   input  logic        beat_last,
   input  logic        beat_user,
+  input  logic        beat_arriving,
 
   // Grid buffer
   output logic        frame_start,
@@ -60,7 +62,10 @@
   input  logic        lower_not_converged,
   input  logic        clamped,
   input  logic        error_saturated,
-  input  logic        request_saturated
+  input  logic        request_saturated,
+
+  // Coarse clock request for the next cycle
+  output logic        packet_clock_request
 );
 
   typedef enum logic [1:0] {
@@ -276,7 +281,7 @@
   // Flux frames
   // ==========================================================================
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     if (frame_first) begin
       frame_beat <= 10'd1;
     end else if (frame_fire) begin
@@ -301,7 +306,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     if (frame_first || frame_fire) begin
       grid_write_beat <= frame_first ? 10'd0 : frame_beat;
       grid_write_data <= beat_data;
@@ -315,7 +320,7 @@
   // The write and read-back counters are shared, because a header is held
   // while a read-back is open. They load on every header, valid or not, to
   // keep the range check off their enables.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     if (header_accept) begin
       access_target    <= header_target[1:0];
       access_address   <= header_start[7:0];
@@ -339,7 +344,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     if (write_fire || readback_issue) begin
       config_memory_target  <= access_target;
       config_memory_address <= access_address;
@@ -369,6 +374,7 @@
 
   ice_register_file register_file (
     .clk               (clk),
+    .configuration_clk (packet_clk),
     .reset_n           (reset_n),
     .write_enable      (register_write),
     .write_address     (config_memory_address[2:0]),
@@ -419,7 +425,7 @@
 
   assign readback_active_next = read_accept || (readback_active && !(readback_valid && readback_last));
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     if (!reset_n) begin
       readback_active     <= 1'b0;
       readback_header_due <= 1'b0;
@@ -433,7 +439,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     if (header_accept) begin
       readback_start <= header_start[7:0];
       readback_count <= header_count[8:0];
@@ -451,7 +457,7 @@
   // Memory latency
   // Read data arrive two cycles after config_memory_enable, so the word's
   // source and position travel three stages from the issue.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     if (!reset_n) begin
       stage_valid <= '0;
     end else begin
@@ -459,7 +465,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     stage_last[1]    <= readback_issue_last;
     stage_source[1]  <= readback_issue_source;
     stage_address[1] <= access_address[2:0];
@@ -473,7 +479,7 @@
   assign readback_header = {HEADER_CODE, KIND_READBACK, 2'b00, access_target, 8'h00,
                             8'h00, readback_start, 7'b0, readback_count};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     if (!reset_n) begin
       readback_valid <= 1'b0;
     end else begin
@@ -481,7 +487,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     if (stage_valid[3]) begin
       readback_last <= stage_last[3];
       case (stage_source[3])
@@ -492,4 +498,25 @@
     end
   end
 
+  // ==========================================================================
+  // Coarse clock request
+  // ==========================================================================
+
+  // The gate opens for the cycle after a beat enters the skid buffer, and
+  // stays open for two cycles after the last beat, while the access and
+  // read-back pipelines settle.
+  logic [1:0] beat_history;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      beat_history <= '0;
+    end else begin
+      beat_history <= {beat_history[0], beat_valid};
+    end
+  end
+
+  assign packet_clock_request = beat_arriving || beat_valid || (|beat_history)
+                                || readback_active || readback_active_next
+                                || (|stage_valid) || readback_valid;
+
 endmodule
diff -ruN a/rtl/ice_register_file.sv b/rtl/ice_register_file.sv
--- a/rtl/ice_register_file.sv
+++ b/rtl/ice_register_file.sv
@@ -6,6 +6,7 @@
   import ice_pkg::*;
 (
   input  logic        clk,
+  input  logic        configuration_clk,
   input  logic        reset_n,
 
   input  logic        write_enable,
@@ -45,7 +46,7 @@
   assign write_control       = write_enable && write_address == 3'(REGISTER_CONTROL);
   assign write_status        = write_enable && write_address == 3'(REGISTER_STATUS);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge configuration_clk) begin
     if (!reset_n) begin
       upper_window <= UPPER_WINDOW_RESET;
     end else if (write_upper_window) begin
@@ -53,7 +54,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge configuration_clk) begin
     if (!reset_n) begin
       lower_window <= LOWER_WINDOW_RESET;
     end else if (write_lower_window) begin
@@ -61,7 +62,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge configuration_clk) begin
     if (!reset_n) begin
       xpoint_target <= XPOINT_TARGET_RESET;
     end else if (write_xpoint_target) begin
@@ -69,7 +70,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge configuration_clk) begin
     if (!reset_n) begin
       step_tolerance    <= STEP_TOLERANCE_RESET;
       determinant_floor <= '0;
@@ -79,7 +80,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge configuration_clk) begin
     if (!reset_n) begin
       primary_select <= 1'b0;
     end else if (write_control) begin
diff -ruN a/rtl/ice_skid_buffer.sv b/rtl/ice_skid_buffer.sv
--- a/rtl/ice_skid_buffer.sv
+++ b/rtl/ice_skid_buffer.sv
@@ -4,7 +4,8 @@
 
 module ice_skid_buffer #(
   parameter int WIDTH          = 64,
-  parameter bit OUTPUT_IS_PORT = 1'b0
+  parameter bit OUTPUT_IS_PORT = 1'b0,
+  parameter bit LOAD_ON_BEAT   = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -25,6 +26,8 @@
   logic [WIDTH-1:0] skid_data;
   logic             output_load;
   logic             input_fire;
+  logic             output_data_load;
+  logic             skid_data_load;
 
   // Reset selection
   // The side that faces a block port takes the raw port reset, so that its
@@ -35,6 +38,12 @@
   assign output_load = output_ready || !output_valid;
   assign input_fire  = input_valid && input_ready;
 
+  // Data registers
+  // With LOAD_ON_BEAT they load only with a beat, because the source may
+  // drive the data while input_valid is low.
+  assign output_data_load = LOAD_ON_BEAT ? output_load && (skid_valid || input_fire) : output_load;
+  assign skid_data_load   = LOAD_ON_BEAT ? input_fire && !output_load : input_ready;
+
   // Output register
   always_ff @(posedge clk) begin
     if (!valid_reset_n) begin
@@ -45,7 +54,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (output_load) begin
+    if (output_data_load) begin
       output_data <= skid_valid ? skid_data : input_data;
     end
   end
@@ -62,7 +71,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (input_ready) begin
+    if (skid_data_load) begin
       skid_data <= input_data;
     end
   end
diff -ruN a/rtl/morecambe_ice.sv b/rtl/morecambe_ice.sv
--- a/rtl/morecambe_ice.sv
+++ b/rtl/morecambe_ice.sv
@@ -119,6 +119,66 @@
     .gated_clk   (list_clk)
   );
 
+  // Idle-off gates
+  // Their enables are set by the port reset already, so that the registers
+  // behind them take the internal reset at the same edge as in the ungated
+  // design.
+  logic evaluation_clock_request;
+  logic evaluation_clock_enable;
+  logic packet_clock_request;
+  logic packet_clock_enable;
+
+  logic controller_clk;
+  logic scheduler_clk;
+  logic read_clk;
+  logic result_clk;
+  logic packet_clk;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !reset_n) begin
+      evaluation_clock_enable <= 1'b1;
+      packet_clock_enable     <= 1'b1;
+    end else begin
+      evaluation_clock_enable <= evaluation_clock_request;
+      packet_clock_enable     <= packet_clock_request;
+    end
+  end
+
+  ice_clock_gate u_controller_gate (
+    .clk         (clk),
+    .enable      (evaluation_clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (controller_clk)
+  );
+
+  ice_clock_gate u_scheduler_gate (
+    .clk         (clk),
+    .enable      (evaluation_clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (scheduler_clk)
+  );
+
+  ice_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (evaluation_clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  ice_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (evaluation_clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (result_clk)
+  );
+
+  ice_clock_gate u_packet_gate (
+    .clk         (clk),
+    .enable      (packet_clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (packet_clk)
+  );
+
   // ==========================================================================
   // West stream and packet unit
   // ==========================================================================
@@ -129,7 +189,8 @@
 
   ice_skid_buffer #(
     .WIDTH          (66),
-    .OUTPUT_IS_PORT (1'b0)
+    .OUTPUT_IS_PORT (1'b0),
+    .LOAD_ON_BEAT   (1'b1)
   ) u_west_skid (
     .clk          (clk),
     .rst_n        (rst_n),
@@ -184,12 +245,14 @@
 
   ice_packet_unit u_packet (
     .clk                      (clk),
+    .packet_clk               (packet_clk),
     .reset_n                  (reset_n),
     .beat_valid               (beat_valid),
     .beat_ready               (beat_ready),
     .beat_data                (beat_word[63:0]),
     .beat_last                (beat_word[64]),
     .beat_user                (beat_word[65]),
+    .beat_arriving            (west_tvalid && west_tready),
     .frame_start              (frame_start),
     .grid_write_valid         (grid_write_valid),
     .grid_write_beat          (grid_write_beat),
@@ -224,7 +287,8 @@
     .lower_not_converged      (event_lower_not_converged),
     .clamped                  (event_clamped),
     .error_saturated          (event_error_saturated),
-    .request_saturated        (event_request_saturated)
+    .request_saturated        (event_request_saturated),
+    .packet_clock_request     (packet_clock_request)
   );
 
   // ==========================================================================
@@ -293,6 +357,7 @@
     .LANES (LANES)
   ) u_controller (
     .clk                       (clk),
+    .controller_clk            (controller_clk),
     .reset_n                   (reset_n),
     .frame_start               (frame_start),
     .frame_commit              (frame_commit),
@@ -362,7 +427,8 @@
     .write_clock_enable        (write_clock_enable),
     .grid_clock_enable         (grid_clock_enable),
     .gain_memory_clock_enable  (gain_memory_clock_enable),
-    .list_clock_enable         (list_clock_enable)
+    .list_clock_enable         (list_clock_enable),
+    .evaluation_clock_request  (evaluation_clock_request)
   );
 
   // ==========================================================================
@@ -389,7 +455,7 @@
   logic [255:0]     stencil_data;
 
   ice_grid_buffer u_grid (
-    .clk            (clk),
+    .read_clk       (read_clk),
     .reset_n        (reset_n),
     .scan_en        (scan_en),
     .write_clk      (write_clk),
@@ -408,7 +474,7 @@
   ice_stencil_scheduler #(
     .LANES (LANES)
   ) u_scheduler (
-    .clk                 (clk),
+    .clk                 (scheduler_clk),
     .reset_n             (reset_n),
     .newton_point_valid  (newton_point_valid),
     .newton_point_ready  (newton_point_ready),
@@ -472,7 +538,7 @@
   // Result merge
   // Stencils leave at least three cycles apart and every lane has the same
   // latency, so at most one lane presents a result in any cycle.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge result_clk) begin
     if (!reset_n) begin
       result_valid <= 1'b0;
     end else begin
@@ -480,7 +546,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge result_clk) begin
     for (int lane = 0; lane < LANES; lane++) begin
       if (lane_result_valid[lane]) begin
         result_tag    <= lane_tag[lane];
@@ -637,7 +703,7 @@
   );
 
   // Read-back data return two cycles after the read, from that read's target
-  always_ff @(posedge clk) begin
+  always_ff @(posedge packet_clk) begin
     config_read_target <= {config_read_target[0], config_memory_target};
   end
 
