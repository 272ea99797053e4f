// ============================================================================
// ice_packet_tb.sv : packet unit testbench
// ============================================================================

module ice_packet_tb;

  import ice_pkg::*;

  localparam logic [3:0] TARGET_BAD = 4'd4;

  typedef logic [65:0] beat_t;

  // ==========================================================================
  // Clock, reset and checks
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_n = 1'b0;
  bit   powered = 1'b0;
  int   checks = 0;
  int   failures = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  // Beats at the first edge come from the power-up state, before any reset.
  always @(posedge clk) begin
    reset_n <= rst_n;
    cycle   <= cycle + 1;
    powered <= 1'b1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        west_tvalid = 1'b0;
  logic        west_tready;
  logic [63:0] west_tdata = '0;
  logic        west_tlast = 1'b0;
  logic        west_tuser = 1'b0;

  logic        beat_valid;
  logic        beat_ready;
  logic [65:0] beat_word;

  logic        frame_start;
  logic        grid_write_valid;
  logic [9:0]  grid_write_beat;
  logic [63:0] grid_write_data;
  logic        frame_commit;
  logic        frame_abort;
  logic        copy_free;
  logic        configuration_allowed;
  logic        east_idle;
  logic        configuration_open;

  logic        config_memory_enable;
  logic        config_memory_write;
  logic [1:0]  config_memory_target;
  logic [7:0]  config_memory_address;
  logic [63:0] config_memory_write_data;
  logic [63:0] config_memory_read_data;

  logic        readback_valid;
  logic [63:0] readback_data;
  logic        readback_last;
  logic        readback_taken;

  logic [63:0] upper_window;
  logic [63:0] lower_window;
  logic [63:0] xpoint_target;
  logic [15:0] step_tolerance;
  logic [5:0]  determinant_floor;
  logic        primary_select;
  logic [15:0] status;

  logic        upper_det = 1'b0;
  logic        lower_det = 1'b0;
  logic        upper_not_converged = 1'b0;
  logic        lower_not_converged = 1'b0;
  logic        clamped = 1'b0;
  logic        error_saturated = 1'b0;
  logic        request_saturated = 1'b0;

  logic [63:0] east_tdata;
  logic        east_tvalid;
  logic        east_tready = 1'b1;
  logic        east_tlast;
  logic        east_tuser;

  ice_skid_buffer #(
    .WIDTH          (66),
    .OUTPUT_IS_PORT (1'b0)
  ) west_skid_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .input_valid  (west_tvalid),
    .input_ready  (west_tready),
    .input_data   ({west_tuser, west_tlast, west_tdata}),
    .output_valid (beat_valid),
    .output_ready (beat_ready),
    .output_data  (beat_word)
  );

  ice_packet_unit dut (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .beat_valid               (beat_valid),
    .beat_ready               (beat_ready),
    .beat_data                (beat_word[63:0]),
    .beat_last                (beat_word[64]),
    .beat_user                (beat_word[65]),
    .frame_start              (frame_start),
    .grid_write_valid         (grid_write_valid),
    .grid_write_beat          (grid_write_beat),
    .grid_write_data          (grid_write_data),
    .frame_commit             (frame_commit),
    .frame_abort              (frame_abort),
    .copy_free                (copy_free),
    .configuration_allowed    (configuration_allowed),
    .east_idle                (east_idle),
    .configuration_open       (configuration_open),
    .config_memory_enable     (config_memory_enable),
    .config_memory_write      (config_memory_write),
    .config_memory_target     (config_memory_target),
    .config_memory_address    (config_memory_address),
    .config_memory_write_data (config_memory_write_data),
    .config_memory_read_data  (config_memory_read_data),
    .readback_valid           (readback_valid),
    .readback_data            (readback_data),
    .readback_last            (readback_last),
    .readback_taken           (readback_taken),
    .upper_window             (upper_window),
    .lower_window             (lower_window),
    .xpoint_target            (xpoint_target),
    .step_tolerance           (step_tolerance),
    .determinant_floor        (determinant_floor),
    .primary_select           (primary_select),
    .status                   (status),
    .upper_det                (upper_det),
    .lower_det                (lower_det),
    .upper_not_converged      (upper_not_converged),
    .lower_not_converged      (lower_not_converged),
    .clamped                  (clamped),
    .error_saturated          (error_saturated),
    .request_saturated        (request_saturated)
  );

  ice_output_unit output_unit (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reset_n                 (reset_n),
    .result_request          (result_request),
    .result_upper_iterations (4'd0),
    .result_lower_iterations (4'd0),
    .result_flags            (7'd0),
    .result_upper_r          (16'd0),
    .result_upper_z          (16'd0),
    .result_upper_psi        (32'd0),
    .result_lower_r          (16'd0),
    .result_lower_z          (16'd0),
    .result_lower_psi        (32'd0),
    .result_requests         ('0),
    .status                  (status[9:0]),
    .readback_valid          (readback_valid),
    .readback_data           (readback_data),
    .readback_last           (readback_last),
    .readback_taken          (readback_taken),
    .east_idle               (east_idle),
    .east_tdata              (east_tdata),
    .east_tvalid             (east_tvalid),
    .east_tready             (east_tready),
    .east_tlast              (east_tlast),
    .east_tuser              (east_tuser)
  );

  // ==========================================================================
  // Memory model
  // ==========================================================================

  logic [63:0] memory [3][256];
  logic [63:0] expected_memory [3][256];
  bit          memory_written [3][256];
  logic [63:0] read_stage;
  logic        read_stage_valid;

  function automatic int depth_of(input int target);
    return target == 2 ? CONTROL_DEPTH : GAIN_DEPTH;
  endfunction

  always @(posedge clk) begin
    read_stage_valid <= 1'b0;
    if (powered && config_memory_enable) begin
      check(config_memory_target != 2'd3, "memory access to the register target");
      check(int'(config_memory_address) < depth_of(config_memory_target), "memory address beyond its depth");
      if (config_memory_write) begin
        memory[config_memory_target][config_memory_address]         <= config_memory_write_data;
        memory_written[config_memory_target][config_memory_address] <= 1'b1;
      end else begin
        read_stage       <= memory[config_memory_target][config_memory_address];
        read_stage_valid <= 1'b1;
      end
    end
    config_memory_read_data <= read_stage_valid ? read_stage : 'x;
  end

  // ==========================================================================
  // Grid buffer and evaluation model
  // ==========================================================================

  // Copy states: 0 free, 1 filling, 2 committed, 3 under evaluation
  int          copy_state [2];
  int          commit_number [2];
  int          commit_counter;
  int          filling_copy;
  logic [63:0] copy_data [2][1024];
  int          evaluation_timer;
  int          evaluation_copy;
  int          evaluation_cycles = 40;
  bit          evaluation_hold = 1'b0;
  logic        committed_waiting;
  logic        evaluating;
  logic        result_request;
  int          frames_committed = 0;
  int          frames_aborted = 0;
  int          evaluations = 0;
  int          expected_frames[$];
  int          evaluation_frame[$];
  bit          evaluation_primary[$];

  assign copy_free         = copy_state[0] == 0 || copy_state[1] == 0;
  assign committed_waiting = copy_state[0] == 2 || copy_state[1] == 2;

  // Registered one cycle later than the copy states, the slowest that the
  // packet unit allows.
  always @(posedge clk) begin
    configuration_allowed <= reset_n && !evaluating && !committed_waiting;
  end

  function automatic int frame_identity(input int copy);
    return int'(copy_data[copy][0][63:48]);
  endfunction

  always @(posedge clk) begin
    result_request <= 1'b0;
    if (!reset_n) begin
      copy_state[0] <= 0;
      copy_state[1] <= 0;
      evaluating    <= 1'b0;
    end else begin
      if (frame_start) begin
        check(copy_free, "frame started with no free copy");
        filling_copy <= copy_state[0] == 0 ? 0 : 1;
        copy_state[copy_state[0] == 0 ? 0 : 1] <= 1;
      end
      if (grid_write_valid) begin
        copy_data[frame_start ? (copy_state[0] == 0 ? 0 : 1) : filling_copy][grid_write_beat] <= grid_write_data;
      end
      if (frame_commit) begin
        check(grid_write_valid && grid_write_beat == 10'd1023, "commit without beat 1023");
        copy_state[filling_copy]    <= 2;
        commit_number[filling_copy] <= commit_counter;
        commit_counter              <= commit_counter + 1;
        frames_committed            <= frames_committed + 1;
      end
      if (frame_abort) begin
        copy_state[filling_copy] <= 0;
        frames_aborted           <= frames_aborted + 1;
      end
      if (evaluating) begin
        check(!config_memory_enable && !configuration_open, "configuration access during an evaluation");
        if (evaluation_timer == 1) begin
          evaluating                  <= 1'b0;
          result_request              <= 1'b1;
          copy_state[evaluation_copy] <= 0;
        end
        evaluation_timer <= evaluation_timer - 1;
      end else if (committed_waiting && !configuration_open && east_idle && !evaluation_hold) begin
        int copy;
        if (copy_state[0] == 2 && copy_state[1] == 2) begin
          copy = commit_number[0] < commit_number[1] ? 0 : 1;
        end else begin
          copy = copy_state[0] == 2 ? 0 : 1;
        end
        evaluating       <= 1'b1;
        evaluation_copy  <= copy;
        evaluation_timer <= evaluation_cycles;
        copy_state[copy] <= 3;
        evaluations      <= evaluations + 1;
        evaluation_frame.push_back(frame_identity(copy));
        evaluation_primary.push_back(primary_select);
        for (int beat = 0; beat < 1024; beat++) begin
          check(copy_data[copy][beat] == frame_word(frame_identity(copy), beat), "grid copy content");
        end
      end
    end
  end

  // ==========================================================================
  // West source
  // ==========================================================================

  beat_t west_queue[$];
  int    west_gap_percent = 0;
  logic  west_accepted = 1'b0;

  always @(posedge clk) begin
    west_accepted <= west_tvalid && west_tready;
  end

  always @(negedge clk) begin
    if (west_tvalid && west_accepted) begin
      void'(west_queue.pop_front());
    end
    if (west_tvalid && !west_accepted) begin
      west_tvalid = 1'b1;
    end else if (west_queue.size() != 0 && $urandom_range(99) >= west_gap_percent) begin
      west_tvalid = 1'b1;
      {west_tuser, west_tlast, west_tdata} = west_queue[0];
    end else begin
      west_tvalid = 1'b0;
    end
  end

  // ==========================================================================
  // East sink
  // ==========================================================================

  beat_t expected_east[$];
  int    east_ready_percent = 100;
  int    east_stall_cycles = 0;
  int    east_beats = 0;
  logic  east_valid_before = 1'b0;
  logic  east_ready_before = 1'b0;
  beat_t east_word_before;

  localparam logic [63:0] NOTICE_WORD = {HEADER_CODE, KIND_NOTICE, 44'h0};

  always @(negedge clk) begin
    if (east_stall_cycles > 0) begin
      east_tready       = 1'b0;
      east_stall_cycles = east_stall_cycles - 1;
    end else begin
      east_tready = $urandom_range(99) < east_ready_percent;
    end
  end

  // Result packets carry the model's zero fields and are checked for their
  // framing only. Read-back beats are compared word by word.
  int result_beats = 0;
  int results = 0;
  bit result_open = 1'b0;

  always @(posedge clk) begin
    if (reset_n && result_open) begin
      check(!dut.header_accept, "header taken while a result packet is open");
    end
    if (result_request) begin
      result_open = 1'b1;
    end
    if (powered && east_tvalid && east_tready && !east_tuser) begin
      east_beats <= east_beats + 1;
      check(result_beats != 0 || east_tdata[63:44] == {HEADER_CODE, KIND_RESULT}, "result header");
      check(east_tlast == (result_beats == RESULT_BEATS - 1), "result east_tlast");
      if (result_beats == RESULT_BEATS - 1) begin
        result_beats = 0;
        results++;
        result_open = 1'b0;
      end else begin
        result_beats++;
      end
    end else if (powered && east_tvalid && east_tready) begin
      check(result_beats == 0, "read-back beat inside a result packet");
      east_beats <= east_beats + 1;
      if (expected_east.size() == 0) begin
        check(1'b0, $sformatf("unexpected east beat %h", east_tdata));
      end else begin
        check({east_tuser, east_tlast, east_tdata} === expected_east[0],
              $sformatf("east beat %h user %b last %b, expected %h",
                        east_tdata, east_tuser, east_tlast, expected_east[0]));
        void'(expected_east.pop_front());
      end
    end
    if (rst_n && east_valid_before && !east_ready_before) begin
      check(east_tvalid && {east_tuser, east_tlast, east_tdata} === east_word_before,
            "east beat changed before transfer");
    end
    east_valid_before <= east_tvalid;
    east_ready_before <= east_tready;
    east_word_before  <= {east_tuser, east_tlast, east_tdata};
    if (!rst_n) begin
      expected_east.delete();
      expected_east.push_back({2'b11, NOTICE_WORD});
      result_beats = 0;
      result_open  = 1'b0;
    end
  end

  // Port handshakes in reset
  logic rst_n_sampled = 1'b0;

  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
  end

  always @(negedge clk) begin
    if (!rst_n_sampled) begin
      check(!west_tready && !east_tvalid, "west_tready or east_tvalid high while rst_n is sampled low");
    end
  end

  // Control outputs known after the first reset
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (reset_n) begin
      reset_done = 1'b1;
    end
    if (reset_done) begin
      check(!$isunknown({west_tready, beat_ready, frame_start, grid_write_valid, frame_commit, frame_abort,
                         configuration_open, config_memory_enable, readback_valid, readback_taken, east_idle,
                         east_tvalid, east_tlast, east_tuser, status}), "control output unknown after reset");
    end
  end

  // A held header is not an open packet
  int held_cycles = 0;

  always @(posedge clk) begin
    if (reset_n && beat_valid && beat_word[65] && !beat_ready && dut.parse_state == 2'd1 && !dut.readback_active) begin
      held_cycles <= held_cycles + 1;
      check(!configuration_open, "held header counted as an open packet");
    end
  end

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  logic [63:0] expected_registers [6];

  function automatic logic [63:0] frame_word(input int identity, input int beat);
    return {16'(identity), 16'(beat), 16'(identity * 7 + beat), 16'(beat ^ 16'h5a5a)};
  endfunction

  function automatic logic [63:0] make_header(input logic [3:0] operation, input logic [3:0] target,
                                              input int start, input int count);
    return {HEADER_CODE, operation, target, 8'h00, 16'(start), 16'(count)};
  endfunction

  task automatic send_beat(input logic user, input logic last, input logic [63:0] data);
    west_queue.push_back({user, last, data});
  endtask

  task automatic send_frame(input int identity, input int last_beat, input int length);
    for (int beat = 0; beat < length; beat++) begin
      send_beat(1'b0, beat == last_beat, frame_word(identity, beat));
    end
  endtask

  // Data beats that would write TOLERANCE if they were parsed as a packet
  function automatic logic [63:0] decoy_word(input int index);
    return index % 2 == 0 ? make_header(OPERATION_WRITE, TARGET_REGISTERS, REGISTER_TOLERANCE, 1) : 64'h3f_fffe;
  endfunction

  // Words 1 to written of a WRITE are applied to the expected contents
  task automatic apply_write(input int target, input int start, input logic [63:0] words[$], input int written);
    for (int index = 0; index < written; index++) begin
      if (target == 3) begin
        apply_register(start + index, words[index]);
      end else begin
        expected_memory[target][start + index] = words[index];
      end
    end
  endtask

  task automatic apply_register(input int address, input logic [63:0] value);
    case (address)
      3: expected_registers[3] = {42'b0, value[21:0]};
      4: expected_registers[4] = {63'b0, value[0]};
      5: expected_registers[5] = expected_registers[5] & ~{54'b0, value[9:0]};
      default: expected_registers[address] = value;
    endcase
  endtask

  // A WRITE of count words with west_tlast on beat last_beat (0 is the header)
  task automatic send_write(input int target, input int start, input int count, input int last_beat,
                            input bit apply = 1'b1);
    logic [63:0] words[$];
    int          written;
    for (int index = 0; index < last_beat; index++) begin
      words.push_back(index < count ? {$urandom, $urandom} : decoy_word(index));
    end
    send_beat(1'b1, last_beat == 0, make_header(OPERATION_WRITE, 4'(target), start, count));
    foreach (words[index]) begin
      send_beat(1'b1, index == last_beat - 1, words[index]);
    end
    written = last_beat < count ? last_beat : count;
    if (apply) begin
      apply_write(target, start, words, written);
    end
  endtask

  task automatic send_write_words(input int target, input int start, input logic [63:0] words[$]);
    send_beat(1'b1, 1'b0, make_header(OPERATION_WRITE, 4'(target), start, words.size()));
    foreach (words[index]) begin
      send_beat(1'b1, index == words.size() - 1, words[index]);
    end
    apply_write(target, start, words, words.size());
  endtask

  task automatic expect_readback(input int target, input int start, input int count);
    expected_east.push_back({2'b10, HEADER_CODE, KIND_READBACK, 4'(target), 8'h00, 16'(start), 16'(count)});
    for (int index = 0; index < count; index++) begin
      logic [63:0] word;
      word = target == 3 ? expected_registers[start + index] : expected_memory[target][start + index];
      expected_east.push_back({1'b1, index == count - 1, word});
    end
  endtask

  task automatic send_read(input int target, input int start, input int count);
    send_beat(1'b1, 1'b1, make_header(OPERATION_READ, 4'(target), start, count));
    expect_readback(target, start, count);
  endtask

  task automatic send_nop();
    send_beat(1'b1, 1'b1, make_header(OPERATION_NOP, 4'd0, 0, 0));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 12) begin
      @(posedge clk);
      if (west_queue.size() == 0 && !west_tvalid && !beat_valid && expected_east.size() == 0
          && !dut.readback_active && east_idle && !evaluating && !committed_waiting) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check_status(input logic [9:0] expected, input string message);
    check(status == {6'b0, expected}, $sformatf("%s: status %h, expected %h", message, status, expected));
  endtask

  task automatic clear_status();
    logic [63:0] words[$];
    words.push_back(64'h3ff);
    send_write_words(3, REGISTER_STATUS, words);
    wait_quiet();
    check_status(10'h000, "status after clear");
  endtask

  task automatic check_registers(input string message);
    check(upper_window == expected_registers[0], {message, ": UPPER_WINDOW"});
    check(lower_window == expected_registers[1], {message, ": LOWER_WINDOW"});
    check(xpoint_target == expected_registers[2], {message, ": XPOINT_TARGET"});
    check({determinant_floor, step_tolerance} == expected_registers[3][21:0], {message, ": TOLERANCE"});
    check(primary_select == expected_registers[4][0], {message, ": CONTROL"});
  endtask

  task automatic reset_registers();
    expected_registers[0] = UPPER_WINDOW_RESET;
    expected_registers[1] = LOWER_WINDOW_RESET;
    expected_registers[2] = XPOINT_TARGET_RESET;
    expected_registers[3] = 64'(STEP_TOLERANCE_RESET);
    expected_registers[4] = '0;
    expected_registers[5] = '0;
  endtask

  // Checks that the written words of a cut WRITE form a prefix of its data
  task automatic check_cut_write(input int target, input int start, input logic [63:0] words[$],
                                 input int least, output int written);
    bit gap;
    written = 0;
    gap     = 1'b0;
    foreach (words[index]) begin
      if (memory[target][start + index] == words[index]) begin
        check(!gap, "words of a cut packet written after a gap");
        written++;
        expected_memory[target][start + index] = words[index];
      end else begin
        gap = 1'b1;
        check(memory[target][start + index] == expected_memory[target][start + index], "word of a cut packet changed");
      end
    end
    check(written >= least, $sformatf("cut packet wrote %0d words, at least %0d expected", written, least));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin : watchdog
    #20ms;
    $fatal(1, "watchdog expired");
  end

  initial begin : tests
    int          written;
    logic [63:0] words[$];

    for (int target = 0; target < 3; target++) begin
      for (int address = 0; address < 256; address++) begin
        memory[target][address]          = {$urandom, $urandom};
        expected_memory[target][address] = memory[target][address];
      end
    end
    reset_registers();

    // Reset and an access in the first cycle after it
    // The source offers a WRITE of CONTROL from the start of the reset, so
    // its header is taken at the first edge at which west_tready can be high.
    // It is discarded through its west_tlast.
    send_beat(1'b1, 1'b0, make_header(OPERATION_WRITE, TARGET_REGISTERS, REGISTER_CONTROL, 1));
    send_beat(1'b1, 1'b1, 64'h1);
    send_write(3, REGISTER_TOLERANCE, 1, 1);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    check(!west_tready, "west_tready high at the edge at which rst_n is first sampled high");
    @(posedge clk);
    check(west_tready && west_tvalid, "first beat not offered in the first cycle after reset");
    wait_quiet();
    check_registers("first packet after reset");
    check_status(10'h000, "status after reset");
    check(east_beats == 1, "reset notice not sent");

    // Registers and status
    words.delete();
    for (int index = 0; index < 5; index++) begin
      words.push_back({$urandom, $urandom});
    end
    send_write_words(3, 0, words);
    wait_quiet();
    check_registers("register write");
    send_read(3, 0, 6);
    wait_quiet();

    // An event wins over a clearing write in the same cycle
    @(negedge clk);
    upper_det = 1'b1;
    lower_det = 1'b1;
    @(negedge clk);
    upper_det = 1'b0;
    lower_det = 1'b0;
    check_status(10'h018, "det events");
    words.delete();
    words.push_back(64'h018);
    send_write_words(3, REGISTER_STATUS, words);
    while (!dut.register_write) begin
      @(negedge clk);
    end
    upper_det = 1'b1;
    @(negedge clk);
    upper_det = 1'b0;
    wait_quiet();
    check_status(10'h008, "event against clear");
    clear_status();

    // Every status event input
    @(negedge clk);
    {request_saturated, error_saturated, clamped, lower_not_converged, upper_not_converged} = 5'h1f;
    @(negedge clk);
    {request_saturated, error_saturated, clamped, lower_not_converged, upper_not_converged} = 5'h00;
    check_status(10'h3e0, "evaluation events");
    expected_registers[5] = 64'h3e0;
    send_read(3, REGISTER_STATUS, 1);
    wait_quiet();
    clear_status();
    expected_registers[5] = '0;

    // Memory writes and reads at the range limits
    send_write(0, 0, 256, 256);
    send_write(1, 250, 6, 6);
    send_write(2, 0, 64, 64);
    send_read(1, 250, 6);
    send_read(2, 0, 64);
    send_read(0, 255, 1);
    send_read(3, 5, 1);
    wait_quiet();
    check_status(10'h000, "valid packets");

    // Header errors
    begin
      logic [63:0] bad_headers[$];
      bad_headers.push_back({16'h1234, OPERATION_WRITE, TARGET_GAIN0, 8'h00, 16'd0, 16'd2});
      bad_headers.push_back({16'hA5C2, OPERATION_NOP, 4'd0, 8'h00, 16'd0, 16'd0});
      bad_headers.push_back(make_header(4'd3, TARGET_GAIN0, 0, 2));
      bad_headers.push_back(make_header(4'd15, TARGET_GAIN1, 0, 2));
      bad_headers.push_back(make_header(OPERATION_WRITE, TARGET_BAD, 0, 2));
      bad_headers.push_back(make_header(OPERATION_WRITE, 4'd15, 0, 2));
      bad_headers.push_back(make_header(OPERATION_READ, 4'd7, 0, 1));
      bad_headers.push_back(make_header(OPERATION_WRITE, TARGET_GAIN0, 0, 0));
      bad_headers.push_back(make_header(OPERATION_READ, TARGET_CONTROL, 3, 0));
      bad_headers.push_back(make_header(OPERATION_WRITE, TARGET_GAIN0, 255, 2));
      bad_headers.push_back(make_header(OPERATION_WRITE, TARGET_GAIN1, 0, 257));
      bad_headers.push_back(make_header(OPERATION_WRITE, TARGET_CONTROL, 60, 5));
      bad_headers.push_back(make_header(OPERATION_READ, TARGET_CONTROL, 64, 1));
      bad_headers.push_back(make_header(OPERATION_WRITE, TARGET_REGISTERS, 5, 2));
      bad_headers.push_back(make_header(OPERATION_READ, TARGET_REGISTERS, 6, 1));
      bad_headers.push_back(make_header(OPERATION_WRITE, TARGET_GAIN0, 16'hffff, 16'hffff));
      bad_headers.push_back(make_header(OPERATION_WRITE, TARGET_GAIN0, 1, 16'hffff));
      foreach (bad_headers[index]) begin
        // Header with data beats that look like headers, then the header alone
        send_beat(1'b1, 1'b0, bad_headers[index]);
        send_beat(1'b1, 1'b0, decoy_word(0));
        send_beat(1'b1, 1'b1, decoy_word(1));
        wait_quiet();
        check_status(10'h002, $sformatf("header error %h", bad_headers[index]));
        check_registers("after a header error");
        clear_status();
        send_beat(1'b1, 1'b1, bad_headers[index]);
        wait_quiet();
        check_status(10'h002, $sformatf("one-beat header error %h", bad_headers[index]));
        clear_status();
      end
    end

    // A NOP ignores target, start and count
    send_beat(1'b1, 1'b1, make_header(OPERATION_NOP, 4'd9, 16'hffff, 16'hffff));
    wait_quiet();
    check_status(10'h000, "NOP with stray fields");

    // Length errors
    send_write(0, 10, 4, 2);
    wait_quiet();
    check_status(10'h004, "WRITE with west_tlast on data beat 2 of 4");
    clear_status();
    send_write(1, 20, 3, 0);
    wait_quiet();
    check_status(10'h004, "WRITE with west_tlast on its header");
    clear_status();
    send_write(2, 30, 3, 6);
    wait_quiet();
    check_status(10'h004, "WRITE longer than its count");
    check_registers("after a long WRITE");
    clear_status();
    send_beat(1'b1, 1'b0, make_header(OPERATION_READ, TARGET_GAIN0, 0, 4));
    send_beat(1'b1, 1'b0, decoy_word(0));
    send_beat(1'b1, 1'b1, make_header(OPERATION_READ, TARGET_GAIN0, 0, 1));
    wait_quiet();
    check_status(10'h004, "READ without west_tlast");
    clear_status();
    send_beat(1'b1, 1'b0, make_header(OPERATION_NOP, 4'd0, 0, 0));
    send_beat(1'b1, 1'b1, decoy_word(1));
    wait_quiet();
    check_status(10'h004, "NOP without west_tlast");
    check_registers("after a long NOP");
    clear_status();
    send_read(0, 10, 4);
    send_read(1, 20, 3);
    send_read(2, 30, 6);
    wait_quiet();

    // Frames
    send_frame(1, 1023, 1024);
    send_frame(2, 0, 1);
    send_frame(3, 1, 2);
    send_frame(4, 500, 501);
    send_frame(5, 1022, 1023);
    send_frame(6, 1023, 1024);
    wait_quiet();
    check(frames_committed == 2 && frames_aborted == 3, "early west_tlast");
    check_status(10'h001, "early west_tlast");
    clear_status();
    send_frame(7, 1024, 1025);
    send_frame(8, 1099, 1100);
    send_frame(9, 1023, 1024);
    wait_quiet();
    check(frames_committed == 3 && frames_aborted == 5, "late west_tlast");
    check(evaluations == 3, "evaluations of good frames");
    check(evaluation_frame[0] == 1 && evaluation_frame[1] == 6 && evaluation_frame[2] == 9, "evaluated frames");
    check_status(10'h001, "late west_tlast");
    clear_status();

    // Configuration held while a committed frame waits
    words.delete();
    words.push_back(64'h0);
    send_write_words(3, REGISTER_CONTROL, words);
    wait_quiet();
    evaluation_hold   = 1'b1;
    evaluation_cycles = 300;
    words.delete();
    words.push_back(64'h1);
    send_frame(10, 1023, 1024);
    send_write_words(3, REGISTER_CONTROL, words);
    send_frame(11, 1023, 1024);
    wait_cycles(1100);
    check(committed_waiting && !evaluating, "frame 10 not waiting");
    check(!primary_select, "WRITE applied while a committed frame waits");
    check(held_cycles > 50, "header not held");
    evaluation_hold = 1'b0;
    wait_cycles(20);
    check(evaluating && !primary_select, "WRITE applied before the evaluation ended");
    wait_quiet();
    check(evaluation_frame[3] == 10 && !evaluation_primary[3], "frame 10 evaluated with the old CONTROL");
    check(evaluation_frame[4] == 11 && evaluation_primary[4], "frame 11 evaluated with the new CONTROL");

    // Header that arrives during an evaluation, and the same for a READ
    send_frame(12, 1023, 1024);
    send_read(0, 0, 8);
    send_frame(13, 1023, 1024);
    wait_quiet();
    check(evaluations == 7, "frames around a READ");
    evaluation_cycles = 40;

    // Read-back under long east backpressure while frames arrive
    east_stall_cycles = 600;
    send_read(0, 0, 256);
    send_frame(14, 1023, 1024);
    wait_cycles(300);
    check(dut.readback_credits == 0, "read-back not paced by credits");
    check(!evaluating, "evaluation started during a read-back");
    wait_quiet();
    check(evaluations == 8, "frame after a stalled read-back");
    east_stall_cycles = 0;

    // Header held while a result packet is open on the east port
    begin
      int held_before;
      int results_before;
      held_before    = held_cycles;
      results_before = results;
      send_frame(17, 1023, 1024);
      wait (evaluating);
      east_stall_cycles = 400;
      send_write(0, 100, 8, 8);
      send_read(0, 100, 8);
      wait_quiet();
      check(held_cycles - held_before > 400, $sformatf("header held for %0d cycles", held_cycles - held_before));
      check(results == results_before + 1, "result packet of frame 17");
    end

    // Random backpressure and gaps
    east_ready_percent = 40;
    west_gap_percent   = 30;
    for (int round = 0; round < 6; round++) begin
      int target;
      int start;
      int count;
      target = $urandom_range(2);
      count  = $urandom_range(1, depth_of(target));
      start  = $urandom_range(depth_of(target) - count);
      send_write(target, start, count, count);
      send_read(target, start, count);
      send_read(3, 0, 6);
    end
    wait_quiet();
    east_ready_percent = 100;
    west_gap_percent   = 0;

    // Reset inside a WRITE, with the source going on
    words.delete();
    for (int index = 0; index < 200; index++) begin
      words.push_back({$urandom, $urandom});
    end
    send_beat(1'b1, 1'b0, make_header(OPERATION_WRITE, TARGET_GAIN1, 0, 200));
    foreach (words[index]) begin
      send_beat(1'b1, index == 199, words[index]);
    end
    wait (west_queue.size() < 100);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reset_registers();
    wait_quiet();
    check_cut_write(1, 0, words, 95, written);
    check(written < 110, $sformatf("%0d words written by a cut packet", written));
    check_status(10'h000, "status after a reset inside a WRITE");
    send_read(1, 0, 200);
    wait_quiet();

    // Reset inside a frame and inside a read-back
    send_frame(15, 1023, 1024);
    wait (west_queue.size() < 400);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_quiet();
    send_frame(16, 1023, 1024);
    wait_quiet();
    check(evaluation_frame[evaluation_frame.size() - 1] == 16, "frame after a reset inside a frame");
    east_ready_percent = 50;
    send_read(0, 0, 256);
    written = east_beats;
    wait (east_beats > written + 100);
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES + 3) @(negedge clk);
    rst_n = 1'b1;
    send_nop();
    send_read(2, 0, 64);
    wait_quiet();
    east_ready_percent = 100;

    $display("ice_packet_tb: %0d passed, %0d failed", checks - failures, failures);
    check(results == evaluations, $sformatf("%0d result packets for %0d evaluations", results, evaluations));
    $display("ice_packet_tb: %0d east beats, %0d cycles with a held header", east_beats, held_cycles);
    if (failures != 0) begin
      $fatal(1, "ice_packet_tb failed");
    end
    $finish;
  end

endmodule
