// ============================================================================
// gate_compare_tb.sv : gated design against release 1.1 in lockstep
// ============================================================================

`timescale 1ns/1ps

module gate_compare_tb;

  import morecambe_ice_model_pkg::*;
  import morecambe_ice_tb_pkg::*;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  logic clk;

  initial begin
    clk = 1'b0;
    forever #3.125 clk = ~clk;
  end

  logic        rst_n;
  logic [63:0] west_tdata;
  logic        west_tvalid;
  logic        west_tlast;
  logic        west_tuser;
  logic        east_tready;

  typedef struct packed {
    logic        west_tready;
    logic [63:0] east_tdata;
    logic        east_tvalid;
    logic        east_tlast;
    logic        east_tuser;
    logic [15:0] scan_out;
  } outputs_t;

  outputs_t gated;
  outputs_t reference_out;
  outputs_t model_out;

  // ==========================================================================
  // Designs
  // ==========================================================================

  // Release 1.3 or one of its mutants
  morecambe_ice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_tdata  (west_tdata),
    .west_tvalid (west_tvalid),
    .west_tready (gated.west_tready),
    .west_tlast  (west_tlast),
    .west_tuser  (west_tuser),
    .east_tdata  (gated.east_tdata),
    .east_tvalid (gated.east_tvalid),
    .east_tready (east_tready),
    .east_tlast  (gated.east_tlast),
    .east_tuser  (gated.east_tuser),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (gated.scan_out)
  );

  // Release 1.1
  release_1_1_morecambe_ice reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_tdata  (west_tdata),
    .west_tvalid (west_tvalid),
    .west_tready (reference_out.west_tready),
    .west_tlast  (west_tlast),
    .west_tuser  (west_tuser),
    .east_tdata  (reference_out.east_tdata),
    .east_tvalid (reference_out.east_tvalid),
    .east_tready (east_tready),
    .east_tlast  (reference_out.east_tlast),
    .east_tuser  (reference_out.east_tuser),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (reference_out.scan_out)
  );

`ifdef GATE_MODEL
  // Flattened copy of the gated design that carries the gate properties and
  // their invariants as run-time checks
  gate_model_morecambe_ice model (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_tdata  (west_tdata),
    .west_tvalid (west_tvalid),
    .west_tready (model_out.west_tready),
    .west_tlast  (west_tlast),
    .west_tuser  (west_tuser),
    .east_tdata  (model_out.east_tdata),
    .east_tvalid (model_out.east_tvalid),
    .east_tready (east_tready),
    .east_tlast  (model_out.east_tlast),
    .east_tuser  (model_out.east_tuser),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (model_out.scan_out)
  );
`endif

  // ==========================================================================
  // Run state
  // ==========================================================================

  localparam int EPISODES = 10;
  localparam int OFFSETS  = 9;
  localparam int KINDS    = 5;

  localparam int KIND_RESET = 0;
  localparam int KIND_FRAME = 1;
  localparam int KIND_WRITE = 2;
  localparam int KIND_READ  = 3;
  localparam int KIND_NOP   = 4;

  localparam int ENABLES = 2;

  longint      cycle;
  longint      trial_cycle;
  int          trial;
  int          episode_now;
  int          kind_now;
  int          offset_now;
  int          mismatches;
  int          model_mismatches;
  longint      register_checks;
  longint      qualified_checks;
  int          injections;
  int          skipped;
  int          stall_cycles;
  bit          comparing;
  int          low_edges;
  bit          stop_on_mismatch;
  bit          west_abort;
  bit          west_busy;
  bit          injection_due;
  bit          counting_stall;
  bit          injected;
  bit          in_trial;
  int          ready_percent;
  int unsigned ready_state;
  int unsigned data_state;
  string       pass_name;
  string       closings_file;
  int          survey_handle;
  grid_t       frame_grid;
  int          covered [ENABLES][OFFSETS][KINDS];
  int          only_trial;

  task automatic finish_run();
    int missing;
    missing = 0;
    if (pass_name == "inject") begin
      for (int enable = 0; enable < ENABLES; enable++)
        for (int offset = 0; offset < OFFSETS; offset++)
          for (int kind = 0; kind < KINDS; kind++)
            if (covered[enable][offset][kind] == 0) begin
              missing++;
              $display("COMPARE UNCOVERED enable %0d offset %0d kind %0d", enable, offset, kind);
            end
    end
    $display("COMPARE pass %s trials %0d injections %0d skipped %0d cycles %0d", pass_name, trial, injections,
             skipped, cycle);
    $display("COMPARE register checks %0d always %0d while valid", register_checks, qualified_checks);
    $display("COMPARE mismatches %0d model %0d stall %0d uncovered %0d", mismatches, model_mismatches,
             stall_cycles, missing);
    if (mismatches == 0 && model_mismatches == 0 && stall_cycles == 0 && missing == 0) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
      $error("comparison failed");
    end
    $finish;
  endtask

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= 20)
      $display("MISMATCH cycle %0d trial %0d episode %0d kind %0d offset %0d at %0d: %s",
               cycle, trial, episode_now, kind_now, offset_now, trial_cycle, what);
    if (stop_on_mismatch)
      finish_run();
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // A bit that release 1.1 leaves unknown, after a random start of the gated
  // design, is not compared.
  function automatic bit differs(input logic [255:0] gated_value, input logic [255:0] reference_value);
    return !$isunknown(reference_value) && gated_value !== reference_value;
  endfunction

  // Ports in every cycle, and the registers behind the new gates, from the
  // second edge of the power-up reset on. The values seen at an edge are
  // those that the edge before it left.
  always @(posedge clk) begin
    cycle       = cycle + 1;
    trial_cycle = trial_cycle + 1;
    if (rst_n === 1'b0 && low_edges < 3)
      low_edges++;
    if (low_edges == 3)
      comparing = 1'b1;
    if (comparing) begin
      if (differs(gated.west_tready, reference_out.west_tready))
        mismatch($sformatf("west_tready %b against %b", gated.west_tready, reference_out.west_tready));
      if (differs(gated.east_tvalid, reference_out.east_tvalid))
        mismatch($sformatf("east_tvalid %b against %b", gated.east_tvalid, reference_out.east_tvalid));
      if (gated.east_tvalid === 1'b1 || reference_out.east_tvalid === 1'b1) begin
        if (differs(gated.east_tdata, reference_out.east_tdata))
          mismatch($sformatf("east_tdata %h against %h", gated.east_tdata, reference_out.east_tdata));
        if (differs(gated.east_tlast, reference_out.east_tlast))
          mismatch("east_tlast");
        if (differs(gated.east_tuser, reference_out.east_tuser))
          mismatch("east_tuser");
      end
      if (differs(gated.scan_out, reference_out.scan_out))
        mismatch("scan_out");
`ifdef GATE_MODEL
      if (differs({gated.west_tready, gated.east_tvalid, gated.scan_out},
                  {model_out.west_tready, model_out.east_tvalid, model_out.scan_out})
          || ((gated.east_tvalid === 1'b1 || model_out.east_tvalid === 1'b1)
              && differs({gated.east_tdata, gated.east_tlast, gated.east_tuser},
                         {model_out.east_tdata, model_out.east_tlast, model_out.east_tuser}))) begin
        model_mismatches++;
        if (model_mismatches <= 5)
          $display("MODEL MISMATCH cycle %0d: the property model's ports differ from the gated design", cycle);
      end
`endif
      `include "gate_compare_registers.svh"
    end
  end

  // Back-to-back frames must never stall once the first of them has begun.
  // Its first beat may wait behind a held header, as in release 1.1.
  bit stall_started;

  always @(posedge clk) begin
    if (!counting_stall)
      stall_started = 1'b0;
    else if (west_tvalid === 1'b1 && west_tuser === 1'b0 && gated.west_tready === 1'b1)
      stall_started = 1'b1;
    else if (stall_started && !west_abort && rst_n === 1'b1 && west_tvalid === 1'b1 && west_tuser === 1'b0
             && gated.west_tready !== 1'b1) begin
      stall_cycles++;
      if (stall_cycles <= 5)
        $display("STALL cycle %0d trial %0d episode %0d kind %0d offset %0d at %0d", cycle, trial, episode_now,
                 kind_now, offset_now, trial_cycle);
    end
  end

  // ==========================================================================
  // Gate closings
  // ==========================================================================

  // A closing is recorded as the first edge that the gate holds back, one
  // after the edge at which its enable falls. Gates that share an enable
  // close together and are recorded once. An injection at offset k is
  // sampled first at edge k from the closing.
  logic [ENABLES-1:0] enable_now;
  logic [ENABLES-1:0] enable_before;

  assign enable_now = {dut.evaluation_clock_enable, dut.packet_clock_enable};

  always @(posedge clk) begin
    #0.1;
    if (pass_name == "survey" && in_trial) begin
      for (int enable = 0; enable < ENABLES; enable++) begin
        if (enable_before[enable] === 1'b1 && enable_now[enable] === 1'b0)
          $fdisplay(survey_handle, "%0d %0d %0d", episode_now, enable, trial_cycle + 1);
      end
    end
    enable_before = enable_now;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  always @(negedge clk) begin
    if (ready_percent >= 100)
      east_tready = 1'b1;
    else
      east_tready = (next_random(ready_state) % 100) < ready_percent;
  end

  // Every task returns at a falling edge.
  task automatic west_beat(input logic [63:0] data, input bit last, input bit user);
    if (west_abort)
      return;
    west_tdata  = data;
    west_tlast  = last;
    west_tuser  = user;
    west_tvalid = 1'b1;
    @(posedge clk);
    while (!(gated.west_tready === 1'b1) && !west_abort)
      @(posedge clk);
    @(negedge clk);
    west_tvalid = 1'b0;
    // The source drives data while valid is low.
    west_tdata  = {next_random(data_state), next_random(data_state)};
    west_tlast  = next_random(data_state) % 2;
  endtask

  function automatic logic [63:0] grid_beat(input int beat);
    int z;
    int r;
    z = (beat / 16) % 64;
    r = 2 * (beat % 16);
    return {frame_grid[z][r + 1], frame_grid[z][r]};
  endfunction

  // A packet of the episode waits while an injection is due, so that the
  // injection finds the port free.
  task automatic claim();
    while (injection_due && !west_abort)
      @(negedge clk);
    west_busy = 1'b1;
  endtask

  task automatic release_port();
    west_busy = 1'b0;
  endtask

  task automatic send_frame(input int number);
    plasma_t plasma;
    plasma        = nominal_plasma();
    plasma.z_mid  = plasma.z_mid + 0.1 * real'(number % 5);
    plasma.radius = plasma.radius - 0.05 * real'(number % 7);
    plasma_map(frame_grid, plasma, data_state);
    for (int beat = 0; beat < FRAME_BEATS; beat++)
      west_beat(grid_beat(beat), beat == FRAME_BEATS - 1, 1'b0);
  endtask

  task automatic send_write(input logic [3:0] target, input int start, input logic [63:0] words [$]);
    west_beat(header(OPERATION_WRITE, target, 16'(start), 16'(words.size())), 1'b0, 1'b1);
    foreach (words[index])
      west_beat(words[index], index == words.size() - 1, 1'b1);
  endtask

  task automatic send_read(input logic [3:0] target, input int start, input int count);
    west_beat(header(OPERATION_READ, target, 16'(start), 16'(count)), 1'b1, 1'b1);
  endtask

  task automatic send_nop();
    west_beat(header(OPERATION_NOP, 4'd0, 16'd0, 16'd0), 1'b1, 1'b1);
  endtask

  task automatic idle(input int cycles);
    west_tvalid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Gains and control points as the power-up configuration wrote them, so
  // that a rewrite leaves the memories as they were
  logic [63:0] gain_words [2][256];
  logic [63:0] control_words [64];

  task automatic write_gains(input int memory, input int start, input int count);
    logic [63:0] words [$];
    for (int address = start; address < start + count; address++)
      words.push_back(gain_words[memory][address]);
    send_write(memory == 0 ? TARGET_GAIN0 : TARGET_GAIN1, start, words);
  endtask

  task automatic write_register(input int word, input logic [63:0] data);
    logic [63:0] words [$];
    words.push_back(data);
    send_write(TARGET_REGISTERS, word, words);
  endtask

  task automatic configure_memories();
    logic [63:0] words [$];
    int unsigned state;
    state = seed_state(1, 7);
    for (int memory = 0; memory < 2; memory++)
      for (int address = 0; address < 256; address++)
        gain_words[memory][address] = gain_word(state, 1 << 9);
    for (int point = 0; point < 64; point++)
      control_words[point] = control_entry(16'(random_range(state, 4 * 1024, 28 * 1024)),
                                           16'(random_range(state, 8 * 1024, 56 * 1024)),
                                           random_range(state, -100000, 100000) + 1000000);
    write_gains(0, 0, 256);
    write_gains(1, 0, 256);
    foreach (control_words[point])
      words.push_back(control_words[point]);
    send_write(TARGET_CONTROL, 0, words);
  endtask

  // ==========================================================================
  // Episodes
  // ==========================================================================

  task automatic reset_block(input int edges);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // Waits until both designs are quiet: no east beat, both enables low and
  // no west packet for 32 cycles, or a time limit
  task automatic drain(input int limit);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 32 && waited < limit) begin
      @(negedge clk);
      waited++;
      if (gated.east_tvalid !== 1'b1 && reference_out.east_tvalid !== 1'b1 && enable_now === '0 && !west_busy)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic episode(input int number);
    logic [63:0] words [$];
    case (number)
      0: begin
        // One frame and its evaluation
        claim(); send_frame(1); release_port();
      end
      1: begin
        // Register writes, a cycle apart and then far apart
        claim(); write_register(WORD_TOLERANCE, {42'd0, 6'd16, 16'd3}); release_port();
        claim(); write_register(WORD_CONTROL, 64'd0); release_port();
        idle(12);
        claim(); write_register(WORD_STATUS, 64'd0); release_port();
      end
      2: begin
        // Gain rewrites
        claim(); write_gains(0, 0, 4); release_port();
        claim(); write_gains(1, 252, 4); release_port();
      end
      3: begin
        // Read-backs under east back-pressure
        ready_percent = 40;
        claim(); send_read(TARGET_GAIN1, 0, 8); release_port();
        claim(); send_read(TARGET_REGISTERS, 0, 6); release_port();
        idle(40);
        claim(); send_read(TARGET_CONTROL, 60, 4); release_port();
      end
      4: begin
        claim(); send_nop(); release_port();
      end
      5: begin
        // Header held behind an evaluation, then a read-back
        claim(); send_frame(2); release_port();
        claim(); write_register(WORD_CONTROL, 64'd1); release_port();
        claim(); send_read(TARGET_CONTROL, 0, 2); release_port();
      end
      6: begin
        // Result under east back-pressure
        ready_percent = 30;
        claim(); send_frame(3); release_port();
      end
      7: begin
        // Back-to-back frames, which must not stall unless an injection
        // came first
        counting_stall = !injected;
        claim();
        for (int frame = 4; frame < 8; frame++)
          send_frame(frame);
        release_port();
        counting_stall = 1'b0;
      end
      8: begin
        // Bad header and a short frame, each discarded up to its last beat
        claim();
        west_beat({16'h1234, 48'd0}, 1'b0, 1'b1);
        west_beat(64'd0, 1'b1, 1'b1);
        release_port();
        claim();
        for (int beat = 0; beat < 5; beat++)
          west_beat(64'(beat), beat == 4, 1'b0);
        release_port();
      end
      9: begin
        // Read-back and a frame straight after it
        claim(); send_read(TARGET_REGISTERS, 0, 3); release_port();
        claim(); send_frame(8); release_port();
      end
      default: begin
      end
    endcase
  endtask

  task automatic inject(input int kind);
    injected       = 1'b1;
    counting_stall = 1'b0;
    case (kind)
      KIND_RESET: begin
        west_abort = 1'b1;
        rst_n      = 1'b0;
        repeat (8) @(negedge clk);
        rst_n      = 1'b1;
        west_abort = 1'b0;
        @(negedge clk);
        west_busy = 1'b1;
        send_nop();
        send_read(TARGET_REGISTERS, 3, 2);
        west_busy = 1'b0;
      end
      KIND_FRAME: begin
        send_frame(9);
      end
      KIND_WRITE: begin
        write_register(WORD_TOLERANCE, {42'd0, 6'd12, 16'd5});
      end
      KIND_READ: begin
        send_read(TARGET_REGISTERS, 0, 6);
      end
      KIND_NOP: begin
        send_nop();
      end
      default: begin
      end
    endcase
  endtask

  // A trial starts with a minimum reset, a flush and then the episode. At
  // cycle at of the trial, a reset or the first beat of a packet is
  // injected. A packet injection that finds an episode packet in progress
  // is skipped.
  task automatic run_trial(input int number, input int enable, input int kind, input int offset,
                           input longint at);
    trial++;
    if (only_trial != 0 && trial != only_trial)
      return;
    episode_now    = number;
    kind_now       = kind;
    offset_now     = offset;
    ready_percent  = 100;
    ready_state    = seed_state(number, 3);
    data_state     = seed_state(number, 5);
    west_abort     = 1'b0;
    west_busy      = 1'b0;
    injection_due  = 1'b0;
    counting_stall = 1'b0;
    injected       = 1'b0;
    trial_cycle    = 0;
    in_trial       = 1'b1;
    fork
      begin
        // The port stays quiet after the reset, so that first beats can be
        // injected at every offset from the closings that follow it.
        reset_block(8);
        idle(24);
        claim(); send_nop(); release_port();
        episode(number);
      end
      begin
        if (at >= 0) begin
          // The beat is driven after the falling edge ahead of edge at.
          while (trial_cycle < at - 1)
            @(negedge clk);
          if (kind == KIND_RESET) begin
            injection_due = 1'b1;
            injections++;
            covered[enable][offset][kind]++;
            inject(kind);
            injection_due = 1'b0;
          end else begin
            injection_due = 1'b1;
            if (west_busy) begin
              skipped++;
              $display("SKIP episode %0d enable %0d offset %0d kind %0d at %0d", number, enable, offset, kind, at);
              injection_due = 1'b0;
            end else begin
              west_busy = 1'b1;
              injections++;
              covered[enable][offset][kind]++;
              inject(kind);
              west_busy = 1'b0;
              injection_due = 1'b0;
            end
          end
        end
      end
    join
    drain(20000);
    in_trial = 1'b0;
  endtask

  // ==========================================================================
  // Passes
  // ==========================================================================

  initial begin
    int     handle;
    int     count;
    int     episode_read;
    int     enable_read;
    longint cycle_read;
    longint closings [EPISODES][ENABLES][$];

    rst_n            = 1'b0;
    west_tvalid      = 1'b0;
    west_tdata       = '0;
    west_tlast       = 1'b0;
    west_tuser       = 1'b0;
    east_tready      = 1'b1;
    ready_percent    = 100;
    cycle            = 0;
    trial            = 0;
    comparing        = 1'b0;
    low_edges        = 0;
    counting_stall   = 1'b0;
    injected         = 1'b0;
    west_busy        = 1'b0;
    injection_due    = 1'b0;
    data_state       = seed_state(0, 5);
    stop_on_mismatch = $test$plusargs("stop_on_mismatch");
    if (!$value$plusargs("pass=%s", pass_name))
      pass_name = "survey";
    // One trial alone, to look at it again
    if (!$value$plusargs("trial=%d", only_trial))
      only_trial = 0;
    if (!$value$plusargs("closings=%s", closings_file))
      closings_file = "closings.txt";

    // Power-up reset, configuration and a first frame
    reset_block(8);
    send_nop();
    configure_memories();
    drain(20000);

    if (pass_name == "powerup") begin
      send_read(TARGET_REGISTERS, 0, 6);
      drain(20000);
      send_frame(10);
      drain(20000);
    end else if (pass_name == "survey") begin
      survey_handle = $fopen(closings_file, "w");
      for (int number = 0; number < EPISODES; number++)
        run_trial(number, 0, 0, 0, -1);
      $fclose(survey_handle);
    end else begin
      handle = $fopen(closings_file, "r");
      if (handle == 0) begin
        $display("COMPARE FAIL no closings file %s", closings_file);
        $error("no closings");
        $finish;
      end
      while ($fscanf(handle, "%d %d %d", episode_read, enable_read, cycle_read) == 3)
        closings[episode_read][enable_read].push_back(cycle_read);
      $fclose(handle);
      count = 0;
      for (int number = 0; number < EPISODES; number++)
        for (int enable = 0; enable < ENABLES; enable++)
          count += closings[number][enable].size();
      $display("COMPARE closings %0d, offsets 0 to %0d, kinds %0d", count, OFFSETS - 1, KINDS);
      for (int number = 0; number < EPISODES; number++)
        for (int enable = 0; enable < ENABLES; enable++)
          foreach (closings[number][enable][index])
            for (int offset = 0; offset < OFFSETS; offset++)
              for (int kind = 0; kind < KINDS; kind++)
                run_trial(number, enable, kind, offset, closings[number][enable][index] + offset);
    end
    finish_run();
  end

  // A power-up run starts the gated design from a random state in which
  // every reset register behind a new gate differs from its reset value.
  initial begin
    if ($test$plusargs("pass=powerup")) begin
      `include "gate_compare_start.svh"
    end
  end

  // Watchdog
  initial begin
    #1s;
    $display("COMPARE FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
