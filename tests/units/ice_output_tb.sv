// ============================================================================
// ice_output_tb.sv : output unit testbench
// ============================================================================

module ice_output_tb;

  import ice_pkg::*;

  typedef logic [65:0] beat_t;

  localparam logic [63:0] NOTICE_WORD = {HEADER_CODE, KIND_NOTICE, 44'h0};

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

  logic             result_request = 1'b0;
  logic [3:0]       result_upper_iterations;
  logic [3:0]       result_lower_iterations;
  logic [6:0]       result_flags;
  logic [15:0]      result_upper_r;
  logic [15:0]      result_upper_z;
  logic [31:0]      result_upper_psi;
  logic [15:0]      result_lower_r;
  logic [15:0]      result_lower_z;
  logic [31:0]      result_lower_psi;
  logic [24*24-1:0] result_requests;
  logic [9:0]       status;

  logic             readback_valid = 1'b0;
  logic [63:0]      readback_data;
  logic             readback_last;
  logic             readback_taken;
  logic             east_idle;

  logic [63:0]      east_tdata;
  logic             east_tvalid;
  logic             east_tready = 1'b1;
  logic             east_tlast;
  logic             east_tuser;

  ice_output_unit dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reset_n                 (reset_n),
    .result_request          (result_request),
    .result_upper_iterations (result_upper_iterations),
    .result_lower_iterations (result_lower_iterations),
    .result_flags            (result_flags),
    .result_upper_r          (result_upper_r),
    .result_upper_z          (result_upper_z),
    .result_upper_psi        (result_upper_psi),
    .result_lower_r          (result_lower_r),
    .result_lower_z          (result_lower_z),
    .result_lower_psi        (result_lower_psi),
    .result_requests         (result_requests),
    .status                  (status),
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
  // Result source
  // ==========================================================================

  beat_t expected_east[$];
  int    sequence_number = 0;

  task automatic randomize_result();
    result_upper_iterations = 4'($urandom_range(8));
    result_lower_iterations = 4'($urandom_range(8));
    result_flags            = 7'($urandom);
    result_upper_r          = 16'($urandom);
    result_upper_z          = 16'($urandom);
    result_upper_psi        = $urandom;
    result_lower_r          = 16'($urandom);
    result_lower_z          = 16'($urandom);
    result_lower_psi        = $urandom;
    status                  = 10'($urandom);
    for (int word = 0; word < 18; word++) begin
      result_requests[32*word +: 32] = $urandom;
    end
  endtask

  function automatic logic [15:0] merged_status();
    logic [15:0] merged;
    merged                            = {6'b0, status};
    merged[STATUS_UPPER_DET]         |= result_flags[2];
    merged[STATUS_LOWER_DET]         |= result_flags[3];
    merged[STATUS_UPPER_NOT_CONV]    |= !result_flags[0];
    merged[STATUS_LOWER_NOT_CONV]    |= !result_flags[1];
    merged[STATUS_CLAMPED]           |= result_flags[4];
    merged[STATUS_ERROR_SATURATED]   |= result_flags[5];
    merged[STATUS_REQUEST_SATURATED] |= result_flags[6];
    return merged;
  endfunction

  // Pulses result_request at the next edge and queues the packet
  task automatic request_result();
    logic [23:0] even_request;
    logic [23:0] odd_request;
    @(negedge clk);
    result_request = 1'b1;
    expected_east.push_back({2'b00, HEADER_CODE, KIND_RESULT, 12'(sequence_number), merged_status(),
                             result_upper_iterations, result_lower_iterations, 1'b0, result_flags});
    expected_east.push_back({2'b00, result_upper_psi, result_upper_z, result_upper_r});
    expected_east.push_back({2'b00, result_lower_psi, result_lower_z, result_lower_r});
    for (int pair = 0; pair < 12; pair++) begin
      even_request = result_requests[48*pair +: 24];
      odd_request  = result_requests[48*pair + 24 +: 24];
      expected_east.push_back({1'b0, pair == 11,
                               {{8{odd_request[23]}}, odd_request},
                               {{8{even_request[23]}}, even_request}});
    end
    sequence_number = (sequence_number + 1) % 4096;
    @(negedge clk);
    result_request = 1'b0;
    // Fields may change once the packet is under way, but not its status
    // and flags, which the unit takes at the request.
    status       = 10'($urandom);
    result_flags = 7'($urandom);
  endtask

  // ==========================================================================
  // Read-back source
  // ==========================================================================

  // Words take four cycles from a credit to readback_valid, as in the
  // packet unit.
  beat_t readback_queue[$];
  int    readback_credits = 4;
  int    readback_gap_percent = 0;
  logic  [64:0] readback_delay [4];
  logic  [3:0]  readback_delay_valid = '0;

  always @(posedge clk) begin
    bit issue;
    issue = reset_n && readback_credits > 0 && readback_queue.size() != 0 && $urandom_range(99) >= readback_gap_percent;
    if (!reset_n) begin
      readback_credits     = 4;
      readback_delay_valid <= '0;
      readback_valid       <= 1'b0;
    end else begin
      readback_credits = readback_credits - int'(issue) + int'(readback_taken);
      check(readback_credits >= 0 && readback_credits <= 4, "read-back credits out of range");
      readback_delay_valid <= {readback_delay_valid[2:0], issue};
      readback_delay[0]    <= issue ? readback_queue[0][64:0] : 'x;
      for (int stage = 1; stage < 4; stage++) begin
        readback_delay[stage] <= readback_delay[stage-1];
      end
      readback_valid <= readback_delay_valid[3];
      {readback_last, readback_data} <= readback_delay[3];
    end
    if (issue) begin
      void'(readback_queue.pop_front());
    end
    if (reset_n) begin
      check(dut.queue_count <= 3'd4, "read-back queue overflow");
    end
  end

  task automatic send_readback(input int count);
    logic [63:0] word;
    word = {HEADER_CODE, KIND_READBACK, 4'd1, 8'h00, 16'd0, 16'(count)};
    readback_queue.push_back({2'b10, word});
    expected_east.push_back({2'b10, word});
    for (int index = 0; index < count; index++) begin
      word = {$urandom, $urandom};
      readback_queue.push_back({1'b1, index == count - 1, word});
      expected_east.push_back({1'b1, index == count - 1, word});
    end
  endtask

  // ==========================================================================
  // East sink
  // ==========================================================================

  int    east_ready_percent = 100;
  int    east_stall_cycles = 0;
  int    east_beats = 0;
  int    notice_cycle = 0;
  int    reset_release_cycle = 0;
  logic  east_valid_before = 1'b0;
  logic  east_ready_before = 1'b0;
  beat_t east_word_before;
  bit    packet_open = 1'b0;
  bit    request_seen = 1'b0;
  int    open_cycles = 0;

  always @(negedge clk) begin
    if (east_stall_cycles > 0) begin
      east_tready       = 1'b0;
      east_stall_cycles = east_stall_cycles - 1;
    end else begin
      east_tready = $urandom_range(99) < east_ready_percent;
    end
  end

  always @(posedge clk) begin
    if (powered && east_tvalid && east_tready) begin
      east_beats <= east_beats + 1;
      if ({east_tuser, east_tlast, east_tdata} == {2'b11, NOTICE_WORD}) begin
        notice_cycle <= cycle;
      end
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
      sequence_number = 0;
    end
  end

  // east_idle stays low from the cycle after a request, or while a packet
  // is queued or open, until its last beat is transferred.
  always @(posedge clk) begin
    if (reset_n && (packet_open || request_seen)) begin
      check(!east_idle, "east_idle high while a packet is open");
      open_cycles <= open_cycles + 1;
    end
    if (!reset_n) begin
      packet_open  = 1'b0;
      request_seen = 1'b0;
    end else begin
      request_seen = result_request;
      if (result_request || readback_valid || dut.queue_count != 0 || east_tvalid) begin
        packet_open = 1'b1;
      end
      if (east_tvalid && east_tready && east_tlast) begin
        packet_open = 1'b0;
      end
    end
  end

  // Control outputs known after the first reset
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (reset_n) begin
      reset_done = 1'b1;
    end
    if (reset_done) begin
      check(!$isunknown({east_tvalid, east_tlast, east_tuser, east_idle, readback_taken}),
            "control output unknown after reset");
    end
  end

  // Port handshakes in reset
  logic rst_n_sampled = 1'b0;

  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
  end

  always @(negedge clk) begin
    if (!rst_n_sampled) begin
      check(!east_tvalid, "east_tvalid high while rst_n is sampled low");
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      if (expected_east.size() == 0 && readback_queue.size() == 0 && east_idle) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    readback_queue.delete();
  endtask

  initial begin : watchdog
    #50ms;
    $fatal(1, "watchdog expired");
  end

  initial begin : tests
    int base;

    randomize_result();

    // Reset notice, and a request in the first cycle after reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    reset_release_cycle = cycle;
    request_result();
    wait_quiet();
    check(notice_cycle == reset_release_cycle + 3, $sformatf("notice at cycle %0d, reset released at %0d",
                                                             notice_cycle, reset_release_cycle));
    check(east_beats == 16, "notice and first result");

    // Notice held by a long stall
    east_stall_cycles = 300;
    apply_reset(RESET_CYCLES);
    wait_cycles(200);
    check(east_tvalid && !east_idle, "notice not offered");
    wait_quiet();

    // Result packets under random backpressure
    east_ready_percent = 30;
    for (int round = 0; round < 40; round++) begin
      randomize_result();
      request_result();
      wait_quiet();
    end

    // Read-back under long backpressure, then random
    east_ready_percent = 100;
    east_stall_cycles  = 500;
    send_readback(256);
    wait_cycles(400);
    check(dut.queue_count == 3'd4 && readback_credits == 0, "read-back not stalled at four words");
    wait_quiet();
    east_ready_percent   = 35;
    readback_gap_percent = 40;
    for (int round = 0; round < 20; round++) begin
      send_readback($urandom_range(1, 64));
      wait_quiet();
      randomize_result();
      request_result();
      wait_quiet();
    end

    // A request during a read-back waits for its last beat
    send_readback(100);
    wait (east_beats > 0 && expected_east.size() < 90);
    randomize_result();
    request_result();
    wait_quiet();
    readback_gap_percent = 0;

    // Reset inside a result packet and inside a read-back
    east_ready_percent = 50;
    randomize_result();
    request_result();
    wait (expected_east.size() < 9);
    apply_reset(RESET_CYCLES);
    wait_quiet();
    send_readback(200);
    wait (expected_east.size() < 120);
    apply_reset(RESET_CYCLES);
    randomize_result();
    request_result();
    wait_quiet();

    // Sequence number wraps at 4096
    east_ready_percent = 100;
    for (int round = 0; round < 4100; round++) begin
      request_result();
      wait (east_idle == 1'b0);
      wait (east_idle == 1'b1);
    end
    wait_quiet();
    check(sequence_number == 4101 % 4096, "sequence count");

    $display("ice_output_tb: %0d passed, %0d failed", checks - failures, failures);
    $display("ice_output_tb: %0d east beats, %0d cycles with east packets open", east_beats, open_cycles);
    if (failures != 0) begin
      $fatal(1, "ice_output_tb failed");
    end
    $finish;
  end

endmodule
