// ============================================================================
// contracts_tb.sv : minimum resets swept across evaluation and frames
// ============================================================================

`timescale 1ns/1ps

module contracts_tb;

  import morecambe_ice_model_pkg::*;
  import morecambe_ice_tb_pkg::*;

  // Edges from the edge at which the multiply-accumulate units take the
  // last term of the third pass to the edge that transfers the first beat
  // of the result packet, with east_tready high. It follows from the
  // pipeline (three accumulator stages, completion, the report phase, the
  // output unit and the east skid buffer), not from the data.
  localparam int LAST_TERM_TO_RESULT = 7;
  localparam int PASS_CYCLES         = 64;
  localparam int SWEEP_REACH         = 6;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real  period_ns;
  logic clk;

  initial begin
    period_ns = 6.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n;
  logic [63:0] west_tdata;
  logic        west_tvalid;
  logic        west_tready;
  logic        west_tlast;
  logic        west_tuser;
  logic [63:0] east_tdata;
  logic        east_tvalid;
  logic        east_tready;
  logic        east_tlast;
  logic        east_tuser;
  logic [15:0] scan_out;

  morecambe_ice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_tdata  (west_tdata),
    .west_tvalid (west_tvalid),
    .west_tready (west_tready),
    .west_tlast  (west_tlast),
    .west_tuser  (west_tuser),
    .east_tdata  (east_tdata),
    .east_tvalid (east_tvalid),
    .east_tready (east_tready),
    .east_tlast  (east_tlast),
    .east_tuser  (east_tuser),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic        user;
    logic        last;
  } beat_t;

  // East beats since the last reset began, and those of the reset before
  beat_t       east_log [$];
  beat_t       previous_log [$];

  longint      cycle;
  longint      cycle_limit;
  int          errors;
  bit          failed;
  int          resets;
  int          trials;
  bit          low_previous;
  bit          reset_acted;
  bit          east_waiting;
  beat_t       east_waiting_beat;
  bit          west_fired;
  longint      west_first_cycle;
  longint      west_last_cycle;
  bit          west_inside;
  longint      east_first_cycle;
  bit          east_first_seen;
  int          ready_percent;
  int unsigned driver_state;
  int unsigned ready_state;
  string       test_name;
  int          seed;

  grid_t       frame_grid;
  logic [63:0] gain0 [256];
  logic [63:0] gain1 [256];
  logic [63:0] control_list [64];
  result_t     first_result;
  result_t     second_result;
  longint      second_latency;

  initial begin
    rst_n            = 1'b0;
    west_tdata       = 64'd0;
    west_tvalid      = 1'b0;
    west_tlast       = 1'b0;
    west_tuser       = 1'b0;
    east_tready      = 1'b1;
    cycle            = 0;
    cycle_limit      = 180000;
    errors           = 0;
    failed           = 1'b0;
    resets           = 0;
    trials           = 0;
    low_previous     = 1'b0;
    reset_acted      = 1'b0;
    east_waiting     = 1'b0;
    west_fired       = 1'b0;
    west_first_cycle = 0;
    west_last_cycle  = 0;
    west_inside      = 1'b0;
    east_first_cycle = 0;
    east_first_seen  = 1'b0;
    ready_percent    = 100;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_fail(input string reason);
    failed = 1'b1;
    $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20)
      finish_fail("too many errors");
  endtask

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Sampled at the rising edge, before the design's registers update
  always @(posedge clk) begin
    beat_t beat;
    cycle++;

    if (reset_acted && low_previous) begin
      if (west_tready !== 1'b0 || east_tvalid !== 1'b0)
        fail("west_tready or east_tvalid not low after an edge that sampled rst_n low");
    end else if (reset_acted) begin
      if ($isunknown(west_tready) || $isunknown(east_tvalid))
        fail("west_tready or east_tvalid unknown after reset");
    end

    if (reset_acted && east_waiting && !low_previous) begin
      if (east_tvalid !== 1'b1 || east_tdata !== east_waiting_beat.data ||
          east_tlast !== east_waiting_beat.last || east_tuser !== east_waiting_beat.user)
        fail("east beat withdrawn or changed before it was transferred");
    end
    east_waiting           = reset_acted && east_tvalid === 1'b1 && east_tready !== 1'b1;
    east_waiting_beat.data = east_tdata;
    east_waiting_beat.last = east_tlast;
    east_waiting_beat.user = east_tuser;

    if (reset_acted && east_tvalid === 1'b1 && east_tready === 1'b1) begin
      beat.data = east_tdata;
      beat.user = east_tuser;
      beat.last = east_tlast;
      east_log.push_back(beat);
      if (!east_first_seen && east_tuser === 1'b0) begin
        east_first_seen  = 1'b1;
        east_first_cycle = cycle;
      end
    end

    // Frame beats as the source sends them, whether taken or discarded
    west_fired = west_tvalid === 1'b1 && west_tready === 1'b1;
    if (west_fired && !west_inside && west_tuser === 1'b0)
      west_first_cycle = cycle;
    if (west_fired && west_tlast === 1'b1 && west_tuser === 1'b0)
      west_last_cycle = cycle;
    if (west_fired)
      west_inside = west_tlast !== 1'b1;

    if (rst_n !== 1'b1 && !low_previous) begin
      previous_log = east_log;
      east_log.delete();
      resets++;
    end
    if (rst_n !== 1'b1)
      reset_acted = 1'b1;
    low_previous = rst_n !== 1'b1;

    if (cycle > cycle_limit)
      finish_fail($sformatf("watchdog: %0d cycles", cycle));
  end

  always @(negedge clk) begin
    if (ready_percent >= 100)
      east_tready = 1'b1;
    else
      east_tready = (next_random(ready_state) % 100) < ready_percent;
  end

  // ==========================================================================
  // West driver
  // ==========================================================================

  // Every task returns at a falling edge.
  task automatic west_beat(input logic [63:0] data, input bit last, input bit user);
    west_tdata  = data;
    west_tlast  = last;
    west_tuser  = user;
    west_tvalid = 1'b1;
    @(negedge clk);
    while (!west_fired)
      @(negedge clk);
    west_tvalid = 1'b0;
  endtask

  task automatic send_frame();
    int z;
    int r;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      z = beat / 16;
      r = 2 * (beat % 16);
      west_beat({frame_grid[z][r + 1], frame_grid[z][r]}, beat == FRAME_BEATS - 1, 1'b0);
    end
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

  // Holds rst_n low for exactly eight rising edges, the specified minimum
  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // Returns at the falling edge after rising edge number target - 1, so
  // that a reset applied there is first sampled at edge target.
  task automatic wait_for_edge(input longint target);
    while (cycle < target - 1)
      @(negedge clk);
    if (cycle != target - 1)
      fail($sformatf("edge %0d already passed", target));
  endtask

  task automatic wait_for_beats(input int count, input int timeout);
    int waited;
    waited = 0;
    while (east_log.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > timeout)
        finish_fail($sformatf("%0d east beats after %0d cycles, %0d expected", east_log.size(), timeout, count));
    end
  endtask

  // ==========================================================================
  // Expected packets
  // ==========================================================================

  function automatic beat_t make_beat(input logic [63:0] data, input logic user, input logic last);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    return beat;
  endfunction

  function automatic beat_t notice_beat();
    return make_beat({CODE, KIND_NOTICE, 44'd0}, 1'b1, 1'b1);
  endfunction

  function automatic beat_t result_beat(ref result_t result, input int index);
    return make_beat(result.beat[index], 1'b0, index == 14);
  endfunction

  // Compares a log with the expected beats, of which the last `optional`
  // may be cut off by a reset
  task automatic compare_log(ref beat_t log [$], ref beat_t expected [$], input int optional, input string place);
    int required;
    required = expected.size() - optional;
    if (log.size() < required || log.size() > expected.size()) begin
      fail($sformatf("%s: %0d east beats, expected %0d to %0d", place, log.size(), required, expected.size()));
      return;
    end
    foreach (log[index]) begin
      if (log[index] !== expected[index]) begin
        fail($sformatf("%s: east beat %0d is %016h user %0b last %0b, expected %016h user %0b last %0b",
                       place, index, log[index].data, log[index].user, log[index].last,
                       expected[index].data, expected[index].user, expected[index].last));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Random gains and control points inside the grid, written once. Reset
  // leaves the memories as they are and returns every register to its
  // reset value, so each evaluation that follows a reset is the same.
  task automatic configure();
    logic [63:0] block [$];
    plasma_t     plasma;
    registers_t  registers;
    seeds_t      seeds;
    logic [15:0] status;

    plasma          = nominal_plasma();
    plasma.z_mid    = 35.0;
    plasma.half_gap = 13.0;
    plasma_map(frame_grid, plasma, driver_state);
    for (int address = 0; address < 256; address++) begin
      gain0[address] = gain_word(driver_state, 1 << 10);
      gain1[address] = gain_word(driver_state, 1 << 10);
    end
    for (int index = 0; index < 64; index++) begin
      control_list[index] = control_entry(16'(random_range(driver_state, 2048, 30720)),
                                          16'(random_range(driver_state, 2048, 62464)), 0);
      control_list[index][63:32] = flux_at(frame_grid, control_list[index][15:0], control_list[index][31:16]).psi
                                   - 1000000 + random_range(driver_state, -(1 << 20), 1 << 20);
    end

    block.delete();
    for (int address = 0; address < 256; address++)
      block.push_back(gain0[address]);
    send_write(TARGET_GAIN0, 0, block);
    block.delete();
    for (int address = 0; address < 256; address++)
      block.push_back(gain1[address]);
    send_write(TARGET_GAIN1, 0, block);
    block.delete();
    for (int index = 0; index < 64; index++)
      block.push_back(control_list[index]);
    send_write(TARGET_CONTROL, 0, block);

    // The first two evaluations after a reset, as the model gives them
    registers = registers_after_reset();
    seeds     = seeds_after_reset();
    status    = 16'd0;
    evaluate(frame_grid, gain0, gain1, control_list, registers, seeds, 12'd0, status, first_result);
    status    = status | first_result.status_events;
    evaluate(frame_grid, gain0, gain1, control_list, registers, seeds, 12'd1, status, second_result);
  endtask

  // ==========================================================================
  // Evaluations after a reset
  // ==========================================================================

  // A reset, the flush, and one evaluation that must give the first result
  task automatic reset_and_evaluate(input string place);
    beat_t expected [$];
    apply_reset();
    send_nop();
    send_frame();
    wait_for_beats(16, 4000);
    idle(20);
    expected.push_back(notice_beat());
    for (int index = 0; index < 15; index++)
      expected.push_back(result_beat(first_result, index));
    compare_log(east_log, expected, 0, place);
  endtask

  // Edge at which a frame started at this falling edge transfers its first
  // beat, with west_tready high
  function automatic longint second_frame_edge();
    return cycle + 1;
  endfunction

  // The reset that cuts the second evaluation may come after some of its
  // result beats, never before the first result is complete.
  task automatic check_cut(input string place);
    beat_t expected [$];
    expected.push_back(notice_beat());
    for (int index = 0; index < 15; index++)
      expected.push_back(result_beat(first_result, index));
    for (int index = 0; index < 15; index++)
      expected.push_back(result_beat(second_result, index));
    compare_log(previous_log, expected, 15, place);
    trials++;
  endtask

  // ==========================================================================
  // Golden run
  // ==========================================================================

  // Both evaluations after a reset, with the second frame sent alone, give
  // the model's results and the latency that places the sweeps.
  task automatic golden();
    beat_t  expected [$];
    longint first_edge;

    reset_and_evaluate("first evaluation after reset");
    first_edge      = second_frame_edge();
    east_first_seen = 1'b0;
    send_frame();
    if (west_last_cycle != first_edge + FRAME_BEATS - 1)
      fail($sformatf("frame's last beat at edge %0d, expected %0d", west_last_cycle, first_edge + FRAME_BEATS - 1));
    wait_for_beats(31, 4000);
    idle(20);
    second_latency = east_first_cycle - west_last_cycle;
    $display("BENCH second evaluation: first result beat %0d edges after the frame's last beat", second_latency);
    expected.push_back(notice_beat());
    for (int index = 0; index < 15; index++)
      expected.push_back(result_beat(first_result, index));
    for (int index = 0; index < 15; index++)
      expected.push_back(result_beat(second_result, index));
    compare_log(east_log, expected, 0, "second evaluation after reset");
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  // Reset first sampled at each edge from reach before to reach after the
  // last term of each of the three gain passes of the second evaluation
  task automatic sweep_gain();
    longint first_edge;
    longint last_term;
    for (int pass = 0; pass < 3; pass++) begin
      for (int offset = -SWEEP_REACH; offset <= SWEEP_REACH; offset++) begin
        reset_and_evaluate($sformatf("evaluation before the cut at pass %0d offset %0d", pass, offset));
        first_edge = second_frame_edge();
        last_term  = first_edge + FRAME_BEATS - 1 + second_latency - LAST_TERM_TO_RESULT
                     - PASS_CYCLES * (2 - pass);
        fork
          send_frame();
          begin
            wait_for_edge(last_term + offset);
            apply_reset();
          end
        join
        check_cut($sformatf("cut at pass %0d offset %0d", pass, offset));
      end
    end
  endtask

  // Reset first sampled at each edge around the second frame's first and
  // last beats. A reset before a beat makes the source wait and then finish
  // the frame, which the flush discards.
  task automatic sweep_frame(input bit at_commit, input int edges_before, input int edges_after);
    longint first_edge;
    longint target;
    for (int offset = -edges_before; offset <= edges_after; offset++) begin
      reset_and_evaluate($sformatf("evaluation before the cut at %s offset %0d",
                                   at_commit ? "commit" : "first beat", offset));
      first_edge = second_frame_edge();
      target     = first_edge + offset + (at_commit ? FRAME_BEATS - 1 : 0);
      if (offset < 0 && !at_commit) begin
        fork
          apply_reset();
          begin
            repeat (-offset) @(negedge clk);
            send_frame();
          end
        join
      end else begin
        fork
          send_frame();
          begin
            wait_for_edge(target);
            apply_reset();
          end
        join
      end
      if (offset >= 0 && (at_commit ? west_last_cycle : west_first_cycle) != target - offset)
        fail($sformatf("frame beat at edge %0d, not %0d", at_commit ? west_last_cycle : west_first_cycle,
                       target - offset));
      check_cut($sformatf("cut at %s offset %0d", at_commit ? "commit" : "first beat", offset));
    end
  endtask

  // Reset in a write of the unused gain words and in a read-back of them
  // under east backpressure
  task automatic sweep_configuration();
    logic [63:0] block [$];
    longint      header_edge;
    beat_t       expected [$];
    int          received;

    expected.push_back(notice_beat());
    for (int index = 0; index < 15; index++)
      expected.push_back(result_beat(first_result, index));
    for (int offset = 0; offset < 4; offset++) begin
      reset_and_evaluate($sformatf("evaluation before the write cut at offset %0d", offset));
      block.delete();
      for (int address = 192; address < 256; address++)
        block.push_back(gain1[address]);
      header_edge = cycle + 1;
      fork
        send_write(TARGET_GAIN1, 192, block);
        begin
          wait_for_edge(header_edge + 10 + offset);
          apply_reset();
        end
      join
      compare_log(previous_log, expected, 0, $sformatf("write cut at offset %0d", offset));
      trials++;
    end

    for (int offset = 0; offset < 4; offset++) begin
      reset_and_evaluate($sformatf("evaluation before the read-back cut at offset %0d", offset));
      ready_percent = 40;
      received      = east_log.size();
      send_read(TARGET_GAIN1, 192, 64);
      wait_for_beats(received + 8 + offset, 2000);
      ready_percent = 100;
      apply_reset();
      expected.delete();
      expected.push_back(notice_beat());
      for (int index = 0; index < 15; index++)
        expected.push_back(result_beat(first_result, index));
      expected.push_back(make_beat({CODE, KIND_READBACK, TARGET_GAIN1, 8'h00, 16'd192, 16'd64}, 1'b1, 1'b0));
      for (int address = 192; address < 256; address++)
        expected.push_back(make_beat(gain1[address], 1'b1, address == 255));
      compare_log(previous_log, expected, 65, $sformatf("read-back cut at offset %0d", offset));
      trials++;
    end
  endtask

  // Registers at their reset values and the memories unchanged by every reset
  task automatic check_after_resets();
    beat_t expected [$];
    logic [63:0] reset_words [6];

    reset_words[0] = window_word(4.0, 28.0, 36.0, 60.0);
    reset_words[1] = window_word(4.0, 28.0, 3.0, 27.0);
    reset_words[2] = {fixed(15.0), fixed(16.0), fixed(48.0), fixed(16.0)};
    reset_words[3] = 64'h0000_0000_0000_0002;
    reset_words[4] = 64'd0;
    reset_words[5] = 64'(first_result.status_events);

    reset_and_evaluate("evaluation after the last cut");
    send_read(TARGET_REGISTERS, 0, 6);
    send_read(TARGET_CONTROL, 0, 64);
    send_read(TARGET_GAIN0, 0, 192);
    wait_for_beats(16 + 7 + 65 + 193, 4000);
    idle(20);
    expected.push_back(notice_beat());
    for (int index = 0; index < 15; index++)
      expected.push_back(result_beat(first_result, index));
    expected.push_back(make_beat({CODE, KIND_READBACK, TARGET_REGISTERS, 8'h00, 16'd0, 16'd6}, 1'b1, 1'b0));
    for (int word = 0; word < 6; word++)
      expected.push_back(make_beat(reset_words[word], 1'b1, word == 5));
    expected.push_back(make_beat({CODE, KIND_READBACK, TARGET_CONTROL, 8'h00, 16'd0, 16'd64}, 1'b1, 1'b0));
    for (int index = 0; index < 64; index++)
      expected.push_back(make_beat(control_list[index], 1'b1, index == 63));
    expected.push_back(make_beat({CODE, KIND_READBACK, TARGET_GAIN0, 8'h00, 16'd0, 16'd192}, 1'b1, 1'b0));
    for (int address = 0; address < 192; address++)
      expected.push_back(make_beat(gain0[address], 1'b1, address == 191));
    compare_log(east_log, expected, 0, "read-back after the resets");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "gain";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    driver_state = seed_state(seed, 1);
    ready_state  = seed_state(seed, 2);
    cycle_limit  = (test_name == "gain") ? 180000 : 100000;

    // First reset from whatever state the simulator starts in
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    send_nop();
    configure();
    golden();

    case (test_name)
      "gain": begin
        sweep_gain();
      end
      "frames": begin
        sweep_frame(1'b0, 3, 3);
        sweep_frame(1'b1, 4, 6);
        sweep_configuration();
      end
      default: finish_fail({"unknown test ", test_name});
    endcase
    check_after_resets();

    $display("BENCH %s seed %0d: %0d cuts, %0d resets, %0d cycles", test_name, seed, trials, resets, cycle);
    if (errors != 0)
      finish_fail($sformatf("%0d errors", errors));
    else if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
