--- a/tb/morecambe_ice_tb.sv
+++ b/tb/morecambe_ice_tb.sv
@@ -138,6 +138,7 @@
   int     readbacks_checked;
   int     notices_checked;
   int     packet_beat;
+  int     result_sequence;
   int     east_beats_total;
   int     west_beats_total;
   int     frames_committed;
@@ -550,6 +551,11 @@
     end
     expected = expected_queue.pop_front();
     place    = $sformatf("east beat %0d of %s packet %0d", packet_beat, kind_name(expected.kind), expected.packet);
+    if (expected.kind == KIND_RESULT) begin
+      if (packet_beat == 0)
+        result_sequence = int'(expected.data[43:32]);
+      place = {place, $sformatf(" (sequence %0d)", result_sequence)};
+    end
     if (packet_beat == 0 && east_tuser === 1'b0) begin
       result_headers.push_back(east_tdata);
       check_flags();
@@ -1959,6 +1965,76 @@
   endtask
 
   // ==========================================================================
+  // Test: commit_order
+  // ==========================================================================
+
+  // The receiver takes one result at a time, and only after the two frames
+  // behind it have committed and the next frame is held. Every frame from
+  // the third on then commits while the other copy holds an older committed
+  // frame, which must still be evaluated first.
+  task automatic test_commit_order();
+    cycle_limit = 40000;
+    start_run();
+    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
+    commit_order_frames();
+  endtask
+
+  // The backpressure run repeats these frames after its own, since the
+  // bench list holds no further run.
+  task automatic commit_order_frames();
+    int frames;
+    int first_frame;
+    int first_result;
+    int held_releases;
+    bit sent_all;
+
+    drain();
+    cycle_limit = cycle + 20000;
+
+    frames        = 8;
+    first_frame   = frames_committed;
+    first_result  = results_checked;
+    held_releases = 0;
+    sent_all      = 1'b0;
+    ready_mode    = READY_LOW;
+    fork
+      // Frames back to back
+      begin
+        for (int frame = 0; frame < frames; frame++) begin
+          plasma_map(drive_grid, drifted_plasma(frame, 300), driver_state);
+          send_frame(drive_grid);
+        end
+        sent_all = 1'b1;
+      end
+
+      // Receiver
+      begin
+        for (int result = 0; result < frames; result++) begin
+          while (east_tvalid !== 1'b1)
+            @(negedge clk);
+          while (!sent_all && !(frames_committed >= first_frame + result + 3 &&
+                                west_tvalid === 1'b1 && west_tready === 1'b0))
+            @(negedge clk);
+          if (!sent_all)
+            held_releases++;
+
+          // Oldest pending result only
+          ready_mode = READY_HIGH;
+          while (results_checked < first_result + result + 1)
+            @(negedge clk);
+          ready_mode = READY_LOW;
+        end
+      end
+    join
+    ready_mode = READY_HIGH;
+    drain();
+
+    scenario(held_releases == frames - 3,
+             $sformatf("%0d results released with both copies committed and a frame held (%0d)",
+                       frames - 3, held_releases));
+  endtask
+
+  // ==========================================================================
   // Test: new_configuration
   // ==========================================================================
 
@@ -2153,6 +2229,7 @@
     readbacks_checked   = 0;
     notices_checked     = 0;
     packet_beat         = 0;
+    result_sequence     = 0;
     packets_expected    = 0;
     east_beats_total    = 0;
     west_beats_total    = 0;
@@ -2231,7 +2308,11 @@
       "workload":          test_workload();
       "config":            test_config();
       "bad_packets":       test_bad_packets();
-      "backpressure":      test_backpressure();
+      "backpressure": begin
+        test_backpressure();
+        commit_order_frames();
+      end
+      "commit_order":      test_commit_order();
       "reset":             test_reset();
       "edges":             test_edges();
       "newton":            test_newton();
