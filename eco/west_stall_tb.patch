--- a/tb/morecambe_ice_tb.sv
+++ b/tb/morecambe_ice_tb.sv
@@ -103,6 +103,8 @@
     logic [3:0]  kind;
     int          packet;
     longint      commit_cycle;
+    int          frame;
+    bit          status_word;
   } expected_beat_t;
 
   expected_beat_t expected_queue [$];
@@ -126,6 +128,15 @@
   int                flags_checked;
   int                flag_cases;
 
+  // WEST_STALL as the ports show it, and STATUS words as received
+  west_port_t  west_port;
+  logic [63:0] status_reads [$];
+  bit          sending_result;
+  int          west_stall_events;
+  int          west_held_edges;
+  int          west_stall_checks;
+  int          west_stall_cases;
+
   // ==========================================================================
   // Counters and figures
   // ==========================================================================
@@ -237,7 +248,7 @@
     case (word)
       WORD_TOLERANCE: register_word[word] = {42'd0, data[21:0]};
       WORD_CONTROL:   register_word[word] = {63'd0, data[0]};
-      WORD_STATUS:    status = status & ~data[15:0];
+      WORD_STATUS:    status = status_after_write(status, data);
       default:        register_word[word] = data;
     endcase
   endfunction
@@ -257,7 +268,8 @@
   // ==========================================================================
 
   function automatic void expect_beat(input logic [63:0] data, input bit user, input bit last,
-                                      input logic [3:0] kind, input longint commit_cycle);
+                                      input logic [3:0] kind, input longint commit_cycle,
+                                      input int frame = -1, input bit status_word = 1'b0);
     expected_beat_t beat;
     beat.data         = data;
     beat.user         = user;
@@ -265,6 +277,8 @@
     beat.kind         = kind;
     beat.packet       = packets_expected;
     beat.commit_cycle = commit_cycle;
+    beat.frame        = frame;
+    beat.status_word  = status_word;
     expected_queue.push_back(beat);
     if (last)
       packets_expected++;
@@ -299,7 +313,8 @@
       word = memory_word(target, start + index, known);
       if (!known)
         fail($sformatf("bench reads target %0d word %0d while it is unknown", target, start + index));
-      expect_beat(word, 1'b1, index == count - 1, KIND_READBACK, 0);
+      expect_beat(word, 1'b1, index == count - 1, KIND_READBACK, 0, -1,
+                  target == TARGET_REGISTERS && start + index == WORD_STATUS);
     end
   endtask
 
@@ -317,7 +332,8 @@
              seeds, new_configuration, sequence_count, status, result);
     status = status | result.status_events;
     for (int beat = 0; beat < RESULT_BEATS; beat++)
-      expect_beat(result.beat[beat], 1'b0, beat == RESULT_BEATS - 1, KIND_RESULT, cycle);
+      expect_beat(result.beat[beat], 1'b0, beat == RESULT_BEATS - 1, KIND_RESULT, cycle,
+                  (beat == 0) ? frames_committed : -1);
     result_log.push_back(result);
     if (verbose)
       $display("NOTE cycle %0d: frame %0d committed, flags %02h, upper %04h %04h (%0d), lower %04h %04h (%0d)",
@@ -327,6 +343,31 @@
     frames_committed++;
   endtask
 
+  // WEST_STALL set at this edge. The frame whose evaluation freed the copy
+  // has had its result requested; every later committed frame takes the flag
+  // in its header.
+  task automatic west_stall_set_now();
+    int frame;
+    int outstanding;
+    status = west_stall_set(status);
+    west_stall_events++;
+    note("WEST_STALL set");
+    outstanding = sending_result ? 1 : 0;
+    foreach (expected_queue[index]) begin
+      frame = expected_queue[index].frame;
+      if (frame >= 0) begin
+        outstanding++;
+        if (outstanding > 1) begin
+          status_at_request(result_log[frame], status);
+          expected_queue[index].data = result_log[frame].beat[0];
+        end
+      end
+    end
+    if (outstanding < 2)
+      fail($sformatf("WEST_STALL set with %0d results outstanding, where a frame waits for one of two copies",
+                     outstanding));
+  endtask
+
   // ==========================================================================
   // West parser
   // ==========================================================================
@@ -484,7 +525,8 @@
     if (write_open)
       forget_open_write();
     expected_queue.delete();
-    packet_beat = 0;
+    packet_beat    = 0;
+    sending_result = 1'b0;
     expect_beat({CODE, KIND_NOTICE, 44'd0}, 1'b1, 1'b1, KIND_NOTICE, 0);
     parse_state       = PARSE_DISCARD;
     seeds             = seeds_after_reset();
@@ -544,6 +586,7 @@
   task automatic check_east_beat();
     expected_beat_t expected;
     string          place;
+    int             flag_bit;
     if (expected_queue.size() == 0) begin
       fail($sformatf("unexpected east beat %016h last %0b user %0b", east_tdata, east_tlast, east_tuser));
       return;
@@ -554,9 +597,18 @@
       result_headers.push_back(east_tdata);
       check_flags();
     end
+    if (expected.status_word)
+      status_reads.push_back(east_tdata);
+    if (expected.frame >= 0 || expected.status_word) begin
+      flag_bit = expected.status_word ? STATUS_WEST_STALL : 16 + STATUS_WEST_STALL;
+      west_stall_checks++;
+      if (east_tdata[flag_bit] !== expected.data[flag_bit])
+        fail($sformatf("%s: WEST_STALL %0b, expected %0b", place, east_tdata[flag_bit], expected.data[flag_bit]));
+    end
     if (east_tdata !== expected.data || east_tuser !== expected.user || east_tlast !== expected.last)
       fail($sformatf("%s: expected %016h last %0b user %0b, got %016h last %0b user %0b", place,
                      expected.data, expected.last, expected.user, east_tdata, east_tlast, east_tuser));
+    sending_result = expected.kind == KIND_RESULT && !expected.last;
     beats_checked++;
     packet_beat++;
     if (expected.last) begin
@@ -621,6 +673,14 @@
     if (parse_state != PARSE_WRITE && !write_maybe_held)
       write_open = 1'b0;
 
+    // WEST_STALL, before the beat of this edge is parsed
+    if (reset_acted && rst_n === 1'b1 && west_tvalid === 1'b1 && west_tready !== 1'b1)
+      west_held_edges++;
+    if (west_stall_edge(west_port, west_tvalid === 1'b1, west_tready === 1'b1,
+                        !reset_acted || rst_n !== 1'b1,
+                        parse_state == PARSE_IDLE && west_tuser === 1'b0 && west_tlast === 1'b0))
+      west_stall_set_now();
+
     // West transfer
     west_fired = west_tvalid === 1'b1 && west_tready === 1'b1;
     if (measuring_stall && west_tvalid === 1'b1 && west_tready !== 1'b1)
@@ -891,13 +951,16 @@
     real     idle_start;
     real     idle_end;
     int      frames;
+    int      headers;
 
     cycle_limit = 40000;
     start_run();
     configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
+    write_register_word(WORD_STATUS, {48'd0, STATUS_DEFINED});
     drain();
 
     frames     = 7;
+    headers    = result_headers.size();
     busy_start = $realtime;
     measuring_stall = 1'b1;
     for (int frame = 0; frame < frames; frame++) begin
@@ -914,6 +977,20 @@
     repeat (3000) @(negedge clk);
     idle_end = $realtime;
 
+    // A source that never stops for a free grid copy never sets WEST_STALL
+    send_read(TARGET_REGISTERS, WORD_STATUS, 1);
+    drain();
+    if (result_headers.size() != headers + frames)
+      fail($sformatf("workload: %0d result headers, expected %0d", result_headers.size() - headers, frames));
+    for (int index = headers; index < result_headers.size(); index++)
+      if (result_headers[index][16 + STATUS_WEST_STALL] !== 1'b0)
+        fail($sformatf("workload result %0d carries WEST_STALL", index - headers));
+    if (status_reads.size() == 0 || status_reads[status_reads.size() - 1][STATUS_WEST_STALL] !== 1'b0)
+      fail("workload: STATUS does not read WEST_STALL as 0 after the last frame");
+    if (west_stall_cycles != 0 || west_stall_events != 0)
+      fail($sformatf("workload: west port held for %0d cycles, %0d WEST_STALL events", west_stall_cycles,
+                     west_stall_events));
+
     for (int frame = 0; frame < frames; frame++)
       scenario(logged(frame).frame_flags[1:0] == 2'b11 && logged(frame).frame_flags[6:2] == 5'd0,
                $sformatf("workload frame %0d converges without flags (flags %02h)", frame,
@@ -1146,7 +1223,7 @@
     plasma_t     plasma;
     int          beats;
 
-    cycle_limit = 40000;
+    cycle_limit = 70000;
     start_run();
     configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
 
@@ -1240,6 +1317,7 @@
     join
     drain();
     ready_mode = READY_HIGH;
+    west_stall_backpressure();
   endtask
 
   // ==========================================================================
@@ -1252,7 +1330,7 @@
     int          beats;
     int          forgotten;
 
-    cycle_limit = 40000;
+    cycle_limit = 60000;
     start_run();
     configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
     plasma_map(drive_grid, drifted_plasma(0, 100), driver_state);
@@ -1475,6 +1553,7 @@
     send_frame(drive_grid);
     drain();
     scenario(resets_applied == 13, $sformatf("thirteen resets (%0d)", resets_applied));
+    west_stall_reset();
   endtask
 
   // ==========================================================================
@@ -2132,6 +2211,233 @@
   endtask
 
   // ==========================================================================
+  // WEST_STALL cases
+  // ==========================================================================
+
+  // STATUS bit 10 as received, against the interface rules alone
+  task automatic expect_west_stall(input string name, input bit flag);
+    int reads;
+    drain();
+    reads = status_reads.size();
+    send_read(TARGET_REGISTERS, WORD_STATUS, 1);
+    drain();
+    if (status_reads.size() != reads + 1)
+      fail($sformatf("WEST_STALL case '%s': no STATUS word received", name));
+    else if (status_reads[reads][STATUS_WEST_STALL] !== flag)
+      fail($sformatf("WEST_STALL case '%s': STATUS reads bit %0d as %0b, expected %0b", name,
+                     STATUS_WEST_STALL, status_reads[reads][STATUS_WEST_STALL], flag));
+    west_stall_cases++;
+  endtask
+
+  // Header bit 26 of the results received from index first on
+  task automatic expect_west_stall_headers(input string name, input int first, input bit flags [$]);
+    if (result_headers.size() != first + flags.size()) begin
+      fail($sformatf("WEST_STALL case '%s': %0d results, expected %0d", name, result_headers.size() - first,
+                     flags.size()));
+      return;
+    end
+    foreach (flags[index])
+      if (result_headers[first + index][16 + STATUS_WEST_STALL] !== flags[index])
+        fail($sformatf("WEST_STALL case '%s': result %0d of %0d carries header bit %0d as %0b, expected %0b",
+                       name, index + 1, flags.size(), 16 + STATUS_WEST_STALL,
+                       result_headers[first + index][16 + STATUS_WEST_STALL], flags[index]));
+    west_stall_cases++;
+  endtask
+
+  // Four frames against a held east stream. The first result waits, the
+  // second frame waits for it, the third takes the first copy and the fourth
+  // finds no copy free, so its beats are held until the second frame's
+  // evaluation ends.
+  // With pause set, the source of the fourth frame stops after two beats
+  // and resumes only after its first beat has left, so no beat is held.
+  task automatic stall_four_frames(input int first_map, input bit pause = 1'b0);
+    fork
+      begin
+        for (int frame = 0; frame < 4; frame++) begin
+          plasma_map(drive_grid, drifted_plasma(first_map + frame, 200), driver_state);
+          if (pause && frame == 3) begin
+            for (int beat = 0; beat < 2; beat++)
+              west_beat(grid_beat(drive_grid, beat), 1'b0, 1'b0);
+            idle(2000);
+            scenario(west_tready === 1'b1, "first beat left while the source paused");
+            for (int beat = 2; beat < FRAME_BEATS; beat++)
+              west_beat(grid_beat(drive_grid, beat), beat == FRAME_BEATS - 1, 1'b0);
+          end else begin
+            send_frame(drive_grid);
+          end
+        end
+      end
+      begin
+        wait_until_committed(frames_committed + 3);
+        repeat (300) @(negedge clk);
+        if (pause)
+          scenario(west_tvalid === 1'b0 && west_tready === 1'b0, "fourth frame waits while its source pauses");
+        else
+          scenario(west_tvalid === 1'b1 && west_tready === 1'b0, "fourth frame held at the west port");
+        ready_mode = READY_HIGH;
+      end
+    join
+  endtask
+
+  // East backpressure sets the flag; STATUS writes clear it
+  task automatic west_stall_backpressure();
+    logic [63:0] block [$];
+    int          headers;
+    int          events;
+    int          held;
+
+    drain();
+    ready_mode = READY_HIGH;
+    write_register_word(WORD_STATUS, {48'd0, STATUS_DEFINED});
+    expect_west_stall("cleared before the stall", 1'b0);
+
+    headers    = result_headers.size();
+    events     = west_stall_events;
+    ready_mode = READY_LOW;
+    stall_four_frames(30);
+    drain();
+    scenario(west_stall_events == events + 1, "one held frame start");
+    expect_west_stall_headers("results requested before and after the setting edge", headers,
+                              '{1'b0, 1'b0, 1'b1, 1'b1});
+    expect_west_stall("set by east backpressure", 1'b1);
+
+    write_register_word(WORD_STATUS, {48'd0, STATUS_DEFINED & ~(16'd1 << STATUS_WEST_STALL)});
+    expect_west_stall("STATUS write without bit 10", 1'b1);
+    write_register_word(WORD_STATUS, 64'd1 << STATUS_WEST_STALL);
+    expect_west_stall("STATUS write of bit 10 alone", 1'b0);
+
+    // A frame start that waits with no beat held behind it
+    headers    = result_headers.size();
+    events     = west_stall_events;
+    ready_mode = READY_LOW;
+    stall_four_frames(35, 1'b1);
+    drain();
+    scenario(west_stall_events == events, "no beat held behind a waiting frame start");
+    expect_west_stall_headers("frame start waits while the source pauses", headers, '{1'b0, 1'b0, 1'b0, 1'b0});
+    expect_west_stall("frame start waits while the source pauses", 1'b0);
+
+    // A WRITE held while an evaluation runs
+    held = west_held_edges;
+    send_frame(drive_grid);
+    block.delete();
+    for (int address = 192; address < 208; address++)
+      block.push_back(gain_word(driver_state, 1 << 9));
+    send_write(TARGET_GAIN1, 192, block);
+    scenario(west_held_edges > held + 100, "WRITE held while an evaluation runs");
+    expect_west_stall("WRITE held while an evaluation runs", 1'b0);
+
+    // A READ held while a result is held, with a frame behind it
+    held       = west_held_edges;
+    ready_mode = READY_LOW;
+    fork
+      begin
+        send_frame(drive_grid);
+        send_read(TARGET_CONTROL, 0, 4);
+        send_frame(drive_grid);
+      end
+      begin
+        wait_until_committed(frames_committed + 1);
+        repeat (1200) @(negedge clk);
+        ready_mode = READY_HIGH;
+      end
+    join
+    scenario(west_held_edges > held + 100, "READ held while a result is held");
+    expect_west_stall("READ held while a result is held", 1'b0);
+
+    // Set again after the clear
+    headers    = result_headers.size();
+    ready_mode = READY_LOW;
+    stall_four_frames(40);
+    expect_west_stall("set again after a clear", 1'b1);
+    expect_west_stall_headers("second stall", headers, '{1'b0, 1'b0, 1'b1, 1'b1});
+    $display("BENCH west_stall: %0d events, %0d cases, %0d words checked", west_stall_events, west_stall_cases,
+             west_stall_checks);
+  endtask
+
+  // Reset clears the flag, and the holds after it do not set it
+  task automatic west_stall_reset();
+    logic [63:0] block [$];
+    int          headers;
+    int          held;
+    int          events;
+
+    drain();
+    ready_mode = READY_HIGH;
+    write_register_word(WORD_STATUS, {48'd0, STATUS_DEFINED});
+    ready_mode = READY_LOW;
+    stall_four_frames(50);
+    expect_west_stall("set before the reset", 1'b1);
+
+    // Reset in the middle of a second stall, the flag still set
+    events     = west_stall_events;
+    ready_mode = READY_LOW;
+    fork
+      begin
+        for (int frame = 0; frame < 4; frame++) begin
+          plasma_map(drive_grid, drifted_plasma(60 + frame, 200), driver_state);
+          send_frame(drive_grid);
+        end
+      end
+      begin
+        wait_until_committed(frames_committed + 3);
+        repeat (300) @(negedge clk);
+        scenario(west_tvalid === 1'b1 && west_tready === 1'b0, "fourth frame held as the reset comes");
+        apply_reset();
+        ready_mode = READY_HIGH;
+      end
+    join
+    scenario(west_stall_events == events, "no stall ends before the reset");
+    send_nop();
+    expect_west_stall("first packet after a reset in mid-stall", 1'b0);
+    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
+    headers = result_headers.size();
+    for (int frame = 0; frame < 2; frame++) begin
+      plasma_map(drive_grid, drifted_plasma(64 + frame, 200), driver_state);
+      send_frame(drive_grid);
+    end
+    drain();
+    expect_west_stall_headers("results after a reset in mid-stall", headers, '{1'b0, 1'b0});
+
+    // A WRITE held behind the reset notice
+    ready_mode = READY_LOW;
+    apply_reset();
+    held = west_held_edges;
+    fork
+      begin
+        send_nop();
+        block.delete();
+        for (int address = 192; address < 208; address++)
+          block.push_back(gain_word(driver_state, 1 << 9));
+        send_write(TARGET_GAIN0, 192, block);
+      end
+      begin
+        repeat (300) @(negedge clk);
+        scenario(west_tvalid === 1'b1 && west_tready === 1'b0 && expected_queue.size() == 1,
+                 "WRITE held behind the reset notice");
+        ready_mode = READY_HIGH;
+      end
+    join
+    scenario(west_held_edges > held + 100, "WRITE held behind the reset notice");
+    expect_west_stall("WRITE held behind the reset notice", 1'b0);
+    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
+    headers = result_headers.size();
+    plasma_map(drive_grid, drifted_plasma(66, 200), driver_state);
+    send_frame(drive_grid);
+    drain();
+    expect_west_stall_headers("result after a WRITE held behind the reset notice", headers, '{1'b0});
+    $display("BENCH west_stall: %0d events, %0d cases, %0d words checked", west_stall_events, west_stall_cases,
+             west_stall_checks);
+  endtask
+
+  task automatic test_west_stall();
+    cycle_limit = 60000;
+    start_run();
+    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
+    west_stall_backpressure();
+    west_stall_reset();
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2190,6 +2496,13 @@
     flags_planned       = 0;
     flags_checked       = 0;
     flag_cases          = 0;
+    west_port           = west_port_after_reset();
+    sending_result      = 1'b0;
+    west_stall_events   = 0;
+    west_held_edges     = 0;
+    west_stall_checks   = 0;
+    west_stall_cases    = 0;
+    status_reads.delete();
     expected_queue.delete();
     result_log.delete();
     result_headers.delete();
@@ -2239,6 +2552,7 @@
       "precision":         test_precision();
       "random":            test_random();
       "new_configuration": test_new_configuration();
+      "west_stall":        test_west_stall();
       default:             finish_fail({"unknown test ", test_name});
     endcase
 
@@ -2250,6 +2564,8 @@
 
     $display("BENCH %s seed %0d: %0d frames committed, %0d dropped, %0d resets, %0d cycles, latency up to %0d",
              test_name, seed, frames_committed, frames_dropped, resets_applied, cycle, eval_latency_max);
+    $display("BENCH %s seed %0d: WEST_STALL set %0d times, %0d held edges, %0d headers and STATUS words checked",
+             test_name, seed, west_stall_events, west_held_edges, west_stall_checks);
     if (errors != 0)
       finish_fail($sformatf("%0d errors", errors));
     $display("BENCH checked %0d packets (%0d results, %0d read-backs, %0d notices), %0d beats",
