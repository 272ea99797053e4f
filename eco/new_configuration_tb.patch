--- a/tb/morecambe_ice_tb.f
+++ b/tb/morecambe_ice_tb.f
@@ -1,34 +1,34 @@
 +define+FUNCTIONAL
-rtl/ice_pkg.sv
-rtl/ice_booth_multiplier.sv
-rtl/ice_clock_gate.sv
-rtl/ice_error_unit.sv
-rtl/ice_evaluation_controller.sv
-rtl/ice_gain_unit.sv
-rtl/ice_grid_buffer.sv
-rtl/ice_lane.sv
-rtl/ice_lane_rounding.sv
-rtl/ice_multiply_accumulate.sv
-rtl/ice_newton_step.sv
-rtl/ice_output_unit.sv
-rtl/ice_packet_unit.sv
-rtl/ice_position_update.sv
-rtl/ice_prefix_adder.sv
-rtl/ice_reciprocal.sv
-rtl/ice_register_file.sv
-rtl/ice_reset_register.sv
-rtl/ice_skid_buffer.sv
-rtl/ice_sram_256x64.sv
-rtl/ice_sram_64x64.sv
-rtl/ice_stencil_scheduler.sv
-rtl/ice_weight_generator.sv
-rtl/ice_xpoint_search.sv
-rtl/ice_xpoint_tracker.sv
-rtl/morecambe_ice.sv
+build/eco/source/rtl/ice_pkg.sv
+build/eco/source/rtl/ice_booth_multiplier.sv
+build/eco/source/rtl/ice_clock_gate.sv
+build/eco/source/rtl/ice_error_unit.sv
+build/eco/source/rtl/ice_evaluation_controller.sv
+build/eco/source/rtl/ice_gain_unit.sv
+build/eco/source/rtl/ice_grid_buffer.sv
+build/eco/source/rtl/ice_lane.sv
+build/eco/source/rtl/ice_lane_rounding.sv
+build/eco/source/rtl/ice_multiply_accumulate.sv
+build/eco/source/rtl/ice_newton_step.sv
+build/eco/source/rtl/ice_output_unit.sv
+build/eco/source/rtl/ice_packet_unit.sv
+build/eco/source/rtl/ice_position_update.sv
+build/eco/source/rtl/ice_prefix_adder.sv
+build/eco/source/rtl/ice_reciprocal.sv
+build/eco/source/rtl/ice_register_file.sv
+build/eco/source/rtl/ice_reset_register.sv
+build/eco/source/rtl/ice_skid_buffer.sv
+build/eco/source/rtl/ice_sram_256x64.sv
+build/eco/source/rtl/ice_sram_64x64.sv
+build/eco/source/rtl/ice_stencil_scheduler.sv
+build/eco/source/rtl/ice_weight_generator.sv
+build/eco/source/rtl/ice_xpoint_search.sv
+build/eco/source/rtl/ice_xpoint_tracker.sv
+build/eco/source/rtl/morecambe_ice.sv
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
-tb/cells/sg13g2_slgcp_1.v
-model/morecambe_ice_model_pkg.sv
-tb/morecambe_ice_tb_pkg.sv
-tb/morecambe_ice_tb.sv
+build/eco/source/tb/cells/sg13g2_slgcp_1.v
+build/eco/source/model/morecambe_ice_model_pkg.sv
+build/eco/source/tb/morecambe_ice_tb_pkg.sv
+build/eco/source/tb/morecambe_ice_tb.sv
--- a/tb/morecambe_ice_tb.sv
+++ b/tb/morecambe_ice_tb.sv
@@ -71,6 +71,7 @@
   logic [63:0] register_word [5];
   logic [15:0] status;
   seeds_t      seeds;
+  bit          new_configuration;
   logic [11:0] sequence_count;
 
   // West packet parser, as the packet unit must see the stream
@@ -84,6 +85,16 @@
   int           write_count;
   int           write_index;
 
+  // A reset cuts an open WRITE. One whose header may be held behind an
+  // evaluation or an east packet stays open after its last beat, until the
+  // east stream has been idle for QUIET_CYCLES or a later beat is transferred.
+  localparam int QUIET_CYCLES = 16;
+
+  bit           write_open;
+  bit           write_maybe_held;
+  int           quiet_cycles;
+  int           words_forgotten;
+
   // Expected east beats
   typedef struct {
     logic [63:0] data;
@@ -98,6 +109,23 @@
   result_t        result_log [$];
   int             packets_expected;
 
+  // Result headers as received, and NEW_CONFIGURATION as the interface
+  // rules give it for some of them
+  typedef struct {
+    string name;
+    int    received_index;
+    int    committed_index;
+    int    position;
+    int    results;
+    bit    flag;
+  } flag_expectation_t;
+
+  logic [63:0]       result_headers [$];
+  flag_expectation_t flag_expectations [$];
+  int                flags_planned;
+  int                flags_checked;
+  int                flag_cases;
+
   // ==========================================================================
   // Counters and figures
   // ==========================================================================
@@ -270,7 +298,7 @@
     for (int index = 0; index < count; index++) begin
       word = memory_word(target, start + index, known);
       if (!known)
-        fail($sformatf("bench reads target %0d word %0d before writing it", target, start + index));
+        fail($sformatf("bench reads target %0d word %0d while it is unknown", target, start + index));
       expect_beat(word, 1'b1, index == count - 1, KIND_READBACK, 0);
     end
   endtask
@@ -279,14 +307,14 @@
     result_t result;
     for (int address = 0; address < 192; address++)
       if (!known_gain0[address] || !known_gain1[address])
-        fail($sformatf("bench evaluates a frame before gain word %0d is written", address));
+        fail($sformatf("bench evaluates a frame while gain word %0d is unknown", address));
     for (int index = 0; index < CONTROL_POINTS; index++) begin
       /* verilator unroll_disable */
       if (!known_control[index])
-        fail($sformatf("bench evaluates a frame before control point %0d is written", index));
+        fail($sformatf("bench evaluates a frame while control point %0d is unknown", index));
     end
     evaluate(frame_grid, shadow_gain0, shadow_gain1, shadow_control, shadow_registers(),
-             seeds, sequence_count, status, result);
+             seeds, new_configuration, sequence_count, status, result);
     status = status | result.status_events;
     for (int beat = 0; beat < RESULT_BEATS; beat++)
       expect_beat(result.beat[beat], 1'b0, beat == RESULT_BEATS - 1, KIND_RESULT, cycle);
@@ -304,6 +332,7 @@
   // ==========================================================================
 
   task automatic write_word(input logic [3:0] target, input int address, input logic [63:0] data);
+    configuration_written(target, address, new_configuration);
     case (target)
       TARGET_GAIN0: begin
         shadow_gain0[address] = data;
@@ -361,17 +390,21 @@
         if (last) begin
           status[FLAG_LENGTH_ERROR] = 1'b1;
         end else begin
-          write_target = target;
-          write_start  = start;
-          write_count  = count;
-          write_index  = 0;
-          parse_state  = PARSE_WRITE;
+          write_target     = target;
+          write_start      = start;
+          write_count      = count;
+          write_index      = 0;
+          write_open       = 1'b1;
+          write_maybe_held = quiet_cycles < QUIET_CYCLES;
+          parse_state      = PARSE_WRITE;
         end
       end
     endcase
   endtask
 
   task automatic parse_beat(input logic [63:0] data, input bit last, input bit user);
+    if (parse_state != PARSE_WRITE)
+      write_open = 1'b0;
     case (parse_state)
       PARSE_IDLE: begin
         if (!user) begin
@@ -430,18 +463,81 @@
   // Reset of the shadow state
   // ==========================================================================
 
+  // A cut WRITE may have written any leading part of its data (Interface
+  // Datasheet, section 8.6), so its words are unknown until written again.
+  task automatic forget_open_write();
+    for (int index = 0; index < write_index; index++) begin
+      case (write_target)
+        TARGET_GAIN0:   known_gain0[write_start + index]   = 1'b0;
+        TARGET_GAIN1:   known_gain1[write_start + index]   = 1'b0;
+        TARGET_CONTROL: known_control[write_start + index] = 1'b0;
+        default:        ;
+      endcase
+      if (write_target != TARGET_REGISTERS)
+        words_forgotten++;
+    end
+    write_open       = 1'b0;
+    write_maybe_held = 1'b0;
+  endtask
+
   task automatic shadow_reset();
+    if (write_open)
+      forget_open_write();
     expected_queue.delete();
     packet_beat = 0;
     expect_beat({CODE, KIND_NOTICE, 44'd0}, 1'b1, 1'b1, KIND_NOTICE, 0);
-    parse_state    = PARSE_DISCARD;
-    seeds          = seeds_after_reset();
-    sequence_count = 12'd0;
+    parse_state       = PARSE_DISCARD;
+    seeds             = seeds_after_reset();
+    new_configuration = new_configuration_after_reset();
+    sequence_count    = 12'd0;
     reset_registers();
     resets_applied++;
   endtask
 
   // ==========================================================================
+  // NEW_CONFIGURATION expectations
+  // ==========================================================================
+
+  // Flags for the results of the frames just sent, from the interface rules
+  // and not from the model
+  function automatic void expect_flags(input string name, input bit flags [$]);
+    flag_expectation_t expectation;
+    foreach (flags[index]) begin
+      expectation.name            = name;
+      expectation.received_index  = flags_planned;
+      expectation.committed_index = frames_committed - flags.size() + index;
+      expectation.position        = index + 1;
+      expectation.results         = flags.size();
+      expectation.flag            = flags[index];
+      flag_expectations.push_back(expectation);
+      flags_planned++;
+    end
+    flag_cases++;
+  endfunction
+
+  // Each received result header against its expectation, and the model's
+  // prediction against the same rule
+  task automatic check_flags();
+    flag_expectation_t expectation;
+    logic [63:0]       received;
+    bit                predicted;
+    while (flags_checked < flag_expectations.size() &&
+           flag_expectations[flags_checked].received_index < result_headers.size()) begin
+      expectation = flag_expectations[flags_checked];
+      received    = result_headers[expectation.received_index];
+      predicted   = result_log[expectation.committed_index].frame_flags[FLAG_NEW_CONFIGURATION];
+      if (received[FLAG_NEW_CONFIGURATION] !== expectation.flag)
+        fail($sformatf("NEW_CONFIGURATION case '%s': result %0d of %0d (sequence %0d) carries %0b, expected %0b",
+                       expectation.name, expectation.position, expectation.results, received[43:32],
+                       received[FLAG_NEW_CONFIGURATION], expectation.flag));
+      if (predicted !== expectation.flag)
+        fail($sformatf("NEW_CONFIGURATION case '%s': the model predicts %0b for result %0d of %0d, expected %0b",
+                       expectation.name, predicted, expectation.position, expectation.results, expectation.flag));
+      flags_checked++;
+    end
+  endtask
+
+  // ==========================================================================
   // East monitor
   // ==========================================================================
 
@@ -454,6 +550,10 @@
     end
     expected = expected_queue.pop_front();
     place    = $sformatf("east beat %0d of %s packet %0d", packet_beat, kind_name(expected.kind), expected.packet);
+    if (packet_beat == 0 && east_tuser === 1'b0) begin
+      result_headers.push_back(east_tdata);
+      check_flags();
+    end
     if (east_tdata !== expected.data || east_tuser !== expected.user || east_tlast !== expected.last)
       fail($sformatf("%s: expected %016h last %0b user %0b, got %016h last %0b user %0b", place,
                      expected.data, expected.last, expected.user, east_tdata, east_tlast, east_tuser));
@@ -509,6 +609,18 @@
       last_east_time = $realtime;
     end
 
+    // East stream idle
+    if (reset_acted && rst_n === 1'b1 && expected_queue.size() == 0 && packet_beat == 0) begin
+      if (quiet_cycles < QUIET_CYCLES)
+        quiet_cycles++;
+    end else begin
+      quiet_cycles = 0;
+    end
+    if (quiet_cycles >= QUIET_CYCLES)
+      write_maybe_held = 1'b0;
+    if (parse_state != PARSE_WRITE && !write_maybe_held)
+      write_open = 1'b0;
+
     // West transfer
     west_fired = west_tvalid === 1'b1 && west_tready === 1'b1;
     if (measuring_stall && west_tvalid === 1'b1 && west_tready !== 1'b1)
@@ -1138,6 +1250,7 @@
     logic [63:0] block [$];
     plasma_t     plasma;
     int          beats;
+    int          forgotten;
 
     cycle_limit = 40000;
     start_run();
@@ -1177,7 +1290,8 @@
     block[104] = 64'h1;
     block[105] = header(OPERATION_READ, TARGET_GAIN0, 16'd0, 16'd1);
     block[106] = header(OPERATION_WRITE, TARGET_GAIN1, 16'd0, 16'd1);
-    beats = west_beats_total;
+    beats     = west_beats_total;
+    forgotten = words_forgotten;
     fork
       send_write(TARGET_GAIN0, 0, block);
       begin
@@ -1186,9 +1300,12 @@
       end
     join
     send_nop();
-    send_read(TARGET_GAIN0, 0, 256);
+    scenario(words_forgotten == forgotten + 100, "a WRITE cut after 100 data beats");
+    send_read(TARGET_GAIN0, 100, 156);
     send_read(TARGET_CONTROL, 0, 4);
     send_read(TARGET_REGISTERS, 0, 6);
+    send_write(TARGET_GAIN0, 0, block);
+    send_read(TARGET_GAIN0, 0, 256);
 
     // Mid-configuration with the source reset too: it stops and flushes
     note("mid-configuration with the source reset too");
@@ -1198,7 +1315,8 @@
       block.push_back(control_entry(16'(random_range(driver_state, 4096, 28000)),
                                     16'(random_range(driver_state, 4096, 60000)), index));
     end
-    beats = west_beats_total;
+    beats     = west_beats_total;
+    forgotten = words_forgotten;
     fork
       send_write(TARGET_CONTROL, 0, block);
       begin
@@ -1212,6 +1330,9 @@
       end
     join
     send_nop();
+    scenario(words_forgotten == forgotten + 30, "a WRITE cut after 30 data beats");
+    send_read(TARGET_CONTROL, 30, 34);
+    send_write(TARGET_CONTROL, 0, block);
     send_read(TARGET_CONTROL, 0, 64);
     configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
 
@@ -1292,6 +1413,60 @@
     end
     drain();
 
+    // WRITE header held behind an evaluation with its first data beat. The
+    // words after the cut keep their old values until the source writes the
+    // cut packet again in full.
+    note("held WRITE header");
+    plasma_map(drive_grid, drifted_plasma(15, 100), driver_state);
+    send_frame(drive_grid);
+    block.delete();
+    for (int address = 220; address < 223; address++)
+      block.push_back(~shadow_gain0[address]);
+    beats     = west_beats_total;
+    forgotten = words_forgotten;
+    fork
+      send_write(TARGET_GAIN0, 220, block);
+      begin
+        wait_until_west_beats(beats + 2);
+        repeat (20) @(negedge clk);
+        scenario(west_beats_total == beats + 2 && west_tready === 1'b0 &&
+                 expected_queue.size() == RESULT_BEATS && packet_beat == 0,
+                 "WRITE header and first data beat held behind an evaluation");
+        apply_reset();
+      end
+    join
+    send_nop();
+    scenario(words_forgotten == forgotten + 1, "the held data beat's word unknown after the reset");
+    send_read(TARGET_GAIN0, 221, 2);
+    send_write(TARGET_GAIN0, 220, block);
+    send_read(TARGET_GAIN0, 220, 3);
+    drain();
+
+    // WRITE cut after one and after two data beats with nothing in flight
+    note("WRITE cut with nothing in flight");
+    for (int taken = 1; taken <= 2; taken++) begin
+      block.delete();
+      for (int address = 230; address < 234; address++)
+        block.push_back(~shadow_gain0[address]);
+      beats     = west_beats_total;
+      forgotten = words_forgotten;
+      fork
+        send_write(TARGET_GAIN0, 230, block);
+        begin
+          wait_until_west_beats(beats + 1 + taken);
+          scenario(expected_queue.size() == 0 && packet_beat == 0, "WRITE cut with nothing in flight");
+          apply_reset();
+        end
+      join
+      send_nop();
+      scenario(words_forgotten == forgotten + taken,
+               $sformatf("%0d data beats of a cut WRITE unknown after the reset", taken));
+      send_read(TARGET_GAIN0, 230 + taken, 4 - taken);
+      send_write(TARGET_GAIN0, 230, block);
+      send_read(TARGET_GAIN0, 230, 4);
+      drain();
+    end
+
     // Registers are back at their reset values, the memories are not
     note("registers are back at their reset values");
     send_read(TARGET_REGISTERS, 0, 6);
@@ -1299,7 +1474,7 @@
     plasma_map(drive_grid, drifted_plasma(7, 100), driver_state);
     send_frame(drive_grid);
     drain();
-    scenario(resets_applied == 10, $sformatf("ten resets (%0d)", resets_applied));
+    scenario(resets_applied == 13, $sformatf("thirteen resets (%0d)", resets_applied));
   endtask
 
   // ==========================================================================
@@ -1784,6 +1959,179 @@
   endtask
 
   // ==========================================================================
+  // Test: new_configuration
+  // ==========================================================================
+
+  task automatic test_new_configuration();
+    logic [63:0] block [$];
+    int          beats;
+
+    cycle_limit = 80000;
+    start_run();
+    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
+    plasma_map(drive_grid, nominal_plasma(), driver_state);
+    send_frame(drive_grid);
+    expect_flags("first result after reset, configured after it", '{1'b1});
+
+    // One packet alone before each frame, each written word unchanged or
+    // unused where it can be, so that only the write itself marks the frame
+    send_nop();
+    send_frame(drive_grid);
+    expect_flags("NOP", '{1'b0});
+
+    block.delete();
+    for (int address = 10; address < 14; address++)
+      block.push_back(gain_word(driver_state, 1 << 9));
+    send_write(TARGET_GAIN0, 10, block);
+    send_frame(drive_grid);
+    expect_flags("gain memory 0 write", '{1'b1});
+
+    send_read(TARGET_REGISTERS, 0, 6);
+    send_frame(drive_grid);
+    expect_flags("READ", '{1'b0});
+
+    block.delete();
+    block.push_back(gain_word(driver_state, 1 << 9));
+    send_write(TARGET_GAIN1, 250, block);
+    send_frame(drive_grid);
+    expect_flags("gain memory 1 write to an unused word", '{1'b1});
+
+    write_register_word(WORD_STATUS, 64'hFFFF);
+    send_frame(drive_grid);
+    expect_flags("STATUS write", '{1'b0});
+
+    block.delete();
+    for (int index = 58; index < 64; index++)
+      block.push_back((index < 60) ? shadow_control[index] : control_entry(16'(index), 16'(index), index));
+    send_write(TARGET_CONTROL, 58, block);
+    send_frame(drive_grid);
+    expect_flags("control-point list write", '{1'b1});
+
+    send_raw('{64'h5AC3_1000_0000_0001, 64'h1234});
+    send_raw('{header(OPERATION_WRITE, TARGET_CONTROL, 16'd62, 16'd4), 64'h1, 64'h2, 64'h3, 64'h4});
+    send_raw('{header(OPERATION_WRITE, 4'd4, 16'd0, 16'd1), 64'h5});
+    send_frame(drive_grid);
+    expect_flags("refused headers", '{1'b0});
+
+    write_register_word(WORD_TOLERANCE, register_word[WORD_TOLERANCE]);
+    send_frame(drive_grid);
+    expect_flags("TOLERANCE write", '{1'b1});
+
+    send_raw('{header(OPERATION_WRITE, TARGET_GAIN0, 16'd20, 16'd2)});
+    send_frame(drive_grid);
+    expect_flags("WRITE header with west_tlast", '{1'b0});
+
+    block.delete();
+    block.push_back(register_word[WORD_CONTROL]);
+    block.push_back(64'hFFFF);
+    send_write(TARGET_REGISTERS, WORD_CONTROL, block);
+    send_frame(drive_grid);
+    expect_flags("CONTROL and STATUS in one packet", '{1'b1});
+
+    // Two writes, one flag
+    block.delete();
+    for (int address = 0; address < 4; address++)
+      block.push_back(gain_word(driver_state, 1 << 9));
+    send_write(TARGET_GAIN1, 0, block);
+    write_register_word(WORD_XPOINT_TARGET, register_word[WORD_XPOINT_TARGET]);
+    send_frame(drive_grid);
+    send_frame(drive_grid);
+    expect_flags("two writes before one frame", '{1'b1, 1'b0});
+
+    // Length errors after data beats
+    send_raw('{header(OPERATION_WRITE, TARGET_GAIN1, 16'd100, 16'd4), gain_word(driver_state, 1 << 9),
+               gain_word(driver_state, 1 << 9)});
+    send_frame(drive_grid);
+    expect_flags("WRITE cut short after two of four data beats", '{1'b1});
+
+    send_raw('{header(OPERATION_WRITE, TARGET_GAIN0, 16'd200, 16'd1), 64'h7, 64'h8});
+    send_frame(drive_grid);
+    expect_flags("WRITE with west_tlast after its last data beat", '{1'b1});
+
+    // Dropped frames pass the flag on
+    write_register_word(WORD_LOWER_WINDOW, register_word[WORD_LOWER_WINDOW]);
+    send_frame(drive_grid, 3);
+    send_frame(drive_grid, 1027);
+    send_frame(drive_grid);
+    expect_flags("write, then frames dropped for their length", '{1'b1});
+
+    // A one-word write held behind one result and one committed frame.
+    // Both of its beats may be transferred before west_tready falls.
+    drain();
+    ready_mode = READY_LOW;
+    fork
+      begin
+        send_frame(drive_grid);
+        send_frame(drive_grid);
+        scenario(result_headers.size() == flags_planned, "the first result is held while the write is offered");
+        write_register_word(WORD_CONTROL, register_word[WORD_CONTROL]);
+        send_frame(drive_grid);
+      end
+      begin
+        wait_until_committed(frames_committed + 2);
+        repeat (400) @(negedge clk);
+        ready_mode = READY_HIGH;
+      end
+    join
+    expect_flags("write while one frame is evaluated and a second waits", '{1'b0, 1'b0, 1'b1});
+
+    // A write behind a frame under evaluation
+    drain();
+    send_frame(drive_grid);
+    scenario(result_headers.size() == flags_planned, "the write follows a frame under evaluation");
+    block.delete();
+    for (int address = 40; address < 48; address++)
+      block.push_back(gain_word(driver_state, 1 << 9));
+    send_write(TARGET_GAIN0, 40, block);
+    send_frame(drive_grid);
+    expect_flags("write while a frame is evaluated", '{1'b0, 1'b1});
+
+    // Reset of the minimum length in mid-frame, with an evaluation running
+    // and nothing written since the last result. The source finishes the
+    // frame, whose tail is discarded, then sends its NOP.
+    drain();
+    send_frame(drive_grid);
+    beats = west_beats_total;
+    fork
+      send_frame(drive_grid);
+      begin
+        wait_until_west_beats(beats + 300);
+        scenario(result_headers.size() == flags_planned, "reset while a frame is evaluated");
+        apply_reset();
+      end
+    join
+    send_nop();
+    send_frame(drive_grid);
+    expect_flags("first result after a reset in mid-frame", '{1'b1});
+
+    // Reset in mid-result with the west stream idle; the NOP that follows
+    // is the flush packet and is discarded
+    drain();
+    ready_mode    = READY_RANDOM;
+    ready_percent = 25;
+    send_frame(drive_grid);
+    expect_flags("second result after a reset", '{1'b0});
+    beats = east_beats_total;
+    wait_until_east_beats(beats + 5);
+    ready_mode = READY_HIGH;
+    scenario(result_headers.size() == flags_planned && packet_beat != 0, "reset in mid-result");
+    apply_reset();
+    send_nop();
+    send_frame(drive_grid);
+    send_frame(drive_grid);
+    expect_flags("results after a reset in mid-result", '{1'b1, 1'b0});
+    drain();
+
+    check_flags();
+    if (flags_checked != flag_expectations.size())
+      fail($sformatf("NEW_CONFIGURATION case '%s': result %0d of %0d never arrived",
+                     flag_expectations[flags_checked].name, flag_expectations[flags_checked].position,
+                     flag_expectations[flags_checked].results));
+    $display("BENCH new_configuration: %0d cases, %0d of %0d results checked", flag_cases, flags_checked,
+             flag_expectations.size());
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -1832,10 +2180,20 @@
     write_start         = 0;
     write_count         = 0;
     write_index         = 0;
+    write_open          = 1'b0;
+    write_maybe_held    = 1'b0;
+    quiet_cycles        = 0;
+    words_forgotten     = 0;
     sequence_count      = 12'd0;
     seeds               = seeds_after_reset();
+    new_configuration   = new_configuration_after_reset();
+    flags_planned       = 0;
+    flags_checked       = 0;
+    flag_cases          = 0;
     expected_queue.delete();
     result_log.delete();
+    result_headers.delete();
+    flag_expectations.delete();
     linear_map(drive_grid, 0, 0, 0);
     linear_map(scratch_grid, 0, 0, 0);
     linear_map(frame_grid, 0, 0, 0);
@@ -1870,17 +2228,18 @@
       fail("register reset values differ from the model's");
 
     case (test_name)
-      "workload":     test_workload();
-      "config":       test_config();
-      "bad_packets":  test_bad_packets();
-      "backpressure": test_backpressure();
-      "reset":        test_reset();
-      "edges":        test_edges();
-      "newton":       test_newton();
-      "maps":         test_maps();
-      "precision":    test_precision();
-      "random":       test_random();
-      default:        finish_fail({"unknown test ", test_name});
+      "workload":          test_workload();
+      "config":            test_config();
+      "bad_packets":       test_bad_packets();
+      "backpressure":      test_backpressure();
+      "reset":             test_reset();
+      "edges":             test_edges();
+      "newton":            test_newton();
+      "maps":              test_maps();
+      "precision":         test_precision();
+      "random":            test_random();
+      "new_configuration": test_new_configuration();
+      default:             finish_fail({"unknown test ", test_name});
     endcase
 
     // Nothing more may arrive
--- a/tb/morecambe_ice_tb_pkg.sv
+++ b/tb/morecambe_ice_tb_pkg.sv
@@ -299,10 +299,12 @@
 
   function automatic void evaluate(ref grid_t grid, ref logic [63:0] gain0 [256], ref logic [63:0] gain1 [256],
                                    ref logic [63:0] control_list [64], input registers_t registers,
-                                   ref seeds_t seeds, input logic [11:0] sequence_number,
-                                   input logic [15:0] status_before, output result_t result);
+                                   ref seeds_t seeds, ref bit new_configuration,
+                                   input logic [11:0] sequence_number, input logic [15:0] status_before,
+                                   output result_t result);
     /* verilator no_inline_task */
-    evaluate_frame(grid, gain0, gain1, control_list, registers, seeds, sequence_number, status_before, result);
+    evaluate_frame(grid, gain0, gain1, control_list, registers, seeds, new_configuration, sequence_number,
+                   status_before, result);
   endfunction
 
   // Upper and lower X-point of a map, searched from the window centres
