// ============================================================================
// morecambe_ice_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module morecambe_ice_tb;

  import morecambe_ice_model_pkg::*;
  import morecambe_ice_tb_pkg::*;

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
  // Shadow state
  // ==========================================================================

  logic [63:0] shadow_gain0 [256];
  logic [63:0] shadow_gain1 [256];
  logic [63:0] shadow_control [64];
  bit          known_gain0 [256];
  bit          known_gain1 [256];
  bit          known_control [64];
  logic [63:0] register_word [5];
  logic [15:0] status;
  seeds_t      seeds;
  logic [11:0] sequence_count;

  // West packet parser, as the packet unit must see the stream
  typedef enum int {PARSE_IDLE, PARSE_FRAME, PARSE_WRITE, PARSE_DISCARD} parse_state_t;

  parse_state_t parse_state;
  grid_t        frame_grid;
  int           frame_beat;
  logic [3:0]   write_target;
  int           write_start;
  int           write_count;
  int           write_index;

  // Expected east beats
  typedef struct {
    logic [63:0] data;
    bit          user;
    bit          last;
    logic [3:0]  kind;
    int          packet;
    longint      commit_cycle;
  } expected_beat_t;

  expected_beat_t expected_queue [$];
  result_t        result_log [$];
  int             packets_expected;

  // ==========================================================================
  // Counters and figures
  // ==========================================================================

  longint cycle;
  longint cycle_limit;
  int     errors;
  int     beats_checked;
  int     results_checked;
  int     readbacks_checked;
  int     notices_checked;
  int     packet_beat;
  int     east_beats_total;
  int     west_beats_total;
  int     frames_committed;
  int     frames_dropped;
  int     resets_applied;
  bit     reset_acted;
  bit     low_previous;
  bit     east_waiting;
  logic [63:0] east_waiting_data;
  logic        east_waiting_last;
  logic        east_waiting_user;
  bit     west_fired;
  bit     measuring_stall;
  longint west_stall_cycles;
  longint eval_latency_max;
  real    last_east_time;

  // Stimulus controls
  int          ready_mode;
  int          ready_percent;
  int          bubble_percent;
  bit          west_abort;
  int unsigned driver_state;
  int unsigned ready_state;
  int unsigned bubble_state;
  string       test_name;
  int          seed;
  bit          verbose;
  bit          trace;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_fail(input string reason);
    $display("BENCH checked %0d packets (%0d results, %0d read-backs, %0d notices), %0d beats",
             results_checked + readbacks_checked + notices_checked, results_checked,
             readbacks_checked, notices_checked, beats_checked);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic fail(input string message);
    $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
    errors++;
    if (errors >= 6)
      finish_fail("too many errors");
  endtask

  task automatic note(input string message);
    if (verbose)
      $display("NOTE cycle %0d: %s", cycle, message);
  endtask

  // A scenario check guards the purpose of a test, not the design
  task automatic scenario(input bit condition, input string message);
    if (!condition)
      fail({"scenario not reached: ", message});
  endtask

  function automatic string kind_name(input logic [3:0] kind);
    case (kind)
      KIND_RESULT:   return "result";
      KIND_READBACK: return "read-back";
      KIND_NOTICE:   return "reset notice";
      default:       return "unknown";
    endcase
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic registers_t shadow_registers();
    registers_t registers;
    registers.upper_window      = register_word[WORD_UPPER_WINDOW];
    registers.lower_window      = register_word[WORD_LOWER_WINDOW];
    registers.xpoint_target     = register_word[WORD_XPOINT_TARGET];
    registers.step_tolerance    = register_word[WORD_TOLERANCE][15:0];
    registers.determinant_floor = register_word[WORD_TOLERANCE][21:16];
    registers.primary_select    = register_word[WORD_CONTROL][0];
    return registers;
  endfunction

  function automatic logic [63:0] read_register(input int word);
    if (word == WORD_STATUS)
      return {48'd0, status};
    return register_word[word];
  endfunction

  function automatic void write_register(input int word, input logic [63:0] data);
    case (word)
      WORD_TOLERANCE: register_word[word] = {42'd0, data[21:0]};
      WORD_CONTROL:   register_word[word] = {63'd0, data[0]};
      WORD_STATUS:    status = status & ~data[15:0];
      default:        register_word[word] = data;
    endcase
  endfunction

  // Reset values as the register map states them
  function automatic void reset_registers();
    register_word[WORD_UPPER_WINDOW]  = window_word(4.0, 28.0, 36.0, 60.0);
    register_word[WORD_LOWER_WINDOW]  = window_word(4.0, 28.0, 3.0, 27.0);
    register_word[WORD_XPOINT_TARGET] = {fixed(15.0), fixed(16.0), fixed(48.0), fixed(16.0)};
    register_word[WORD_TOLERANCE]     = 64'h0000_0000_0000_0002;
    register_word[WORD_CONTROL]       = 64'd0;
    status                            = 16'd0;
  endfunction

  // ==========================================================================
  // Expected packets
  // ==========================================================================

  function automatic void expect_beat(input logic [63:0] data, input bit user, input bit last,
                                      input logic [3:0] kind, input longint commit_cycle);
    expected_beat_t beat;
    beat.data         = data;
    beat.user         = user;
    beat.last         = last;
    beat.kind         = kind;
    beat.packet       = packets_expected;
    beat.commit_cycle = commit_cycle;
    expected_queue.push_back(beat);
    if (last)
      packets_expected++;
  endfunction

  function automatic logic [63:0] memory_word(input logic [3:0] target, input int address, output bit known);
    case (target)
      TARGET_GAIN0: begin
        known = known_gain0[address];
        return shadow_gain0[address];
      end
      TARGET_GAIN1: begin
        known = known_gain1[address];
        return shadow_gain1[address];
      end
      TARGET_CONTROL: begin
        known = known_control[address];
        return shadow_control[address];
      end
      default: begin
        known = 1'b1;
        return read_register(address);
      end
    endcase
  endfunction

  task automatic expect_readback(input logic [3:0] target, input int start, input int count);
    logic [63:0] word;
    bit          known;
    expect_beat({CODE, KIND_READBACK, target, 8'd0, 16'(start), 16'(count)}, 1'b1, 1'b0, KIND_READBACK, 0);
    for (int index = 0; index < count; index++) begin
      word = memory_word(target, start + index, known);
      if (!known)
        fail($sformatf("bench reads target %0d word %0d before writing it", target, start + index));
      expect_beat(word, 1'b1, index == count - 1, KIND_READBACK, 0);
    end
  endtask

  task automatic commit_frame();
    result_t result;
    for (int address = 0; address < 192; address++)
      if (!known_gain0[address] || !known_gain1[address])
        fail($sformatf("bench evaluates a frame before gain word %0d is written", address));
    for (int index = 0; index < CONTROL_POINTS; index++) begin
      /* verilator unroll_disable */
      if (!known_control[index])
        fail($sformatf("bench evaluates a frame before control point %0d is written", index));
    end
    evaluate(frame_grid, shadow_gain0, shadow_gain1, shadow_control, shadow_registers(),
             seeds, sequence_count, status, result);
    status = status | result.status_events;
    for (int beat = 0; beat < RESULT_BEATS; beat++)
      expect_beat(result.beat[beat], 1'b0, beat == RESULT_BEATS - 1, KIND_RESULT, cycle);
    result_log.push_back(result);
    if (verbose)
      $display("NOTE cycle %0d: frame %0d committed, flags %02h, upper %04h %04h (%0d), lower %04h %04h (%0d)",
               cycle, frames_committed, result.frame_flags, result.search[0].r, result.search[0].z,
               result.search[0].iterations, result.search[1].r, result.search[1].z, result.search[1].iterations);
    sequence_count = sequence_count + 12'd1;
    frames_committed++;
  endtask

  // ==========================================================================
  // West parser
  // ==========================================================================

  task automatic write_word(input logic [3:0] target, input int address, input logic [63:0] data);
    case (target)
      TARGET_GAIN0: begin
        shadow_gain0[address] = data;
        known_gain0[address]  = 1'b1;
      end
      TARGET_GAIN1: begin
        shadow_gain1[address] = data;
        known_gain1[address]  = 1'b1;
      end
      TARGET_CONTROL: begin
        shadow_control[address] = data;
        known_control[address]  = 1'b1;
      end
      default: write_register(address, data);
    endcase
  endtask

  task automatic parse_header(input logic [63:0] data, input bit last);
    logic [3:0] operation;
    logic [3:0] target;
    int         start;
    int         count;
    bit         valid;

    operation = data[47:44];
    target    = data[43:40];
    start     = int'(data[31:16]);
    count     = int'(data[15:0]);
    valid     = (data[63:48] == CODE) && (operation <= OPERATION_READ);
    if (valid && operation != OPERATION_NOP)
      valid = (target <= TARGET_REGISTERS) && (count >= 1) && (start + count <= target_depth(target));

    if (!valid) begin
      status[FLAG_HEADER_ERROR] = 1'b1;
      parse_state = last ? PARSE_IDLE : PARSE_DISCARD;
      return;
    end

    case (operation)
      OPERATION_NOP: begin
        if (!last) begin
          status[FLAG_LENGTH_ERROR] = 1'b1;
          parse_state = PARSE_DISCARD;
        end
      end
      OPERATION_READ: begin
        if (last) begin
          expect_readback(target, start, count);
        end else begin
          status[FLAG_LENGTH_ERROR] = 1'b1;
          parse_state = PARSE_DISCARD;
        end
      end
      default: begin
        if (last) begin
          status[FLAG_LENGTH_ERROR] = 1'b1;
        end else begin
          write_target = target;
          write_start  = start;
          write_count  = count;
          write_index  = 0;
          parse_state  = PARSE_WRITE;
        end
      end
    endcase
  endtask

  task automatic parse_beat(input logic [63:0] data, input bit last, input bit user);
    case (parse_state)
      PARSE_IDLE: begin
        if (!user) begin
          frame_grid[0][0] = data[31:0];
          frame_grid[0][1] = data[63:32];
          frame_beat       = 1;
          if (last) begin
            status[FLAG_FRAME_ERROR] = 1'b1;
            frames_dropped++;
          end else begin
            parse_state = PARSE_FRAME;
          end
        end else begin
          parse_header(data, last);
        end
      end
      PARSE_FRAME: begin
        frame_grid[frame_beat / 16][2 * (frame_beat % 16)]     = data[31:0];
        frame_grid[frame_beat / 16][2 * (frame_beat % 16) + 1] = data[63:32];
        if (last) begin
          if (frame_beat == FRAME_BEATS - 1) begin
            commit_frame();
          end else begin
            status[FLAG_FRAME_ERROR] = 1'b1;
            frames_dropped++;
          end
          parse_state = PARSE_IDLE;
        end else if (frame_beat == FRAME_BEATS - 1) begin
          status[FLAG_FRAME_ERROR] = 1'b1;
          frames_dropped++;
          parse_state = PARSE_DISCARD;
        end else begin
          frame_beat++;
        end
      end
      PARSE_WRITE: begin
        write_word(write_target, write_start + write_index, data);
        write_index++;
        if (last) begin
          if (write_index < write_count)
            status[FLAG_LENGTH_ERROR] = 1'b1;
          parse_state = PARSE_IDLE;
        end else if (write_index == write_count) begin
          status[FLAG_LENGTH_ERROR] = 1'b1;
          parse_state = PARSE_DISCARD;
        end
      end
      default: begin
        if (last)
          parse_state = PARSE_IDLE;
      end
    endcase
  endtask

  // ==========================================================================
  // Reset of the shadow state
  // ==========================================================================

  task automatic shadow_reset();
    expected_queue.delete();
    packet_beat = 0;
    expect_beat({CODE, KIND_NOTICE, 44'd0}, 1'b1, 1'b1, KIND_NOTICE, 0);
    parse_state    = PARSE_DISCARD;
    seeds          = seeds_after_reset();
    sequence_count = 12'd0;
    reset_registers();
    resets_applied++;
  endtask

  // ==========================================================================
  // East monitor
  // ==========================================================================

  task automatic check_east_beat();
    expected_beat_t expected;
    string          place;
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected east beat %016h last %0b user %0b", east_tdata, east_tlast, east_tuser));
      return;
    end
    expected = expected_queue.pop_front();
    place    = $sformatf("east beat %0d of %s packet %0d", packet_beat, kind_name(expected.kind), expected.packet);
    if (east_tdata !== expected.data || east_tuser !== expected.user || east_tlast !== expected.last)
      fail($sformatf("%s: expected %016h last %0b user %0b, got %016h last %0b user %0b", place,
                     expected.data, expected.last, expected.user, east_tdata, east_tlast, east_tuser));
    beats_checked++;
    packet_beat++;
    if (expected.last) begin
      packet_beat = 0;
      case (expected.kind)
        KIND_RESULT: begin
          results_checked++;
          if (cycle - expected.commit_cycle > eval_latency_max)
            eval_latency_max = cycle - expected.commit_cycle;
        end
        KIND_READBACK: readbacks_checked++;
        default:       notices_checked++;
      endcase
    end
  endtask

  // Everything is sampled at the rising edge, before the design's own
  // registers update, and every input is driven at the falling edge.
  always @(posedge clk) begin
    cycle = cycle + 1;

    // Outputs held low after every edge that samples rst_n low
    if (reset_acted && low_previous) begin
      if (west_tready !== 1'b0)
        fail("west_tready not low after an edge that sampled rst_n low");
      if (east_tvalid !== 1'b0)
        fail("east_tvalid not low after an edge that sampled rst_n low");
    end else if (reset_acted) begin
      if ($isunknown(west_tready) || $isunknown(east_tvalid))
        fail("west_tready or east_tvalid unknown after reset");
    end

    // East beat held until transferred
    if (reset_acted && east_waiting && !low_previous) begin
      if (east_tvalid !== 1'b1)
        fail("east_tvalid fell before the beat was transferred");
      else if (east_tdata !== east_waiting_data || east_tlast !== east_waiting_last ||
               east_tuser !== east_waiting_user)
        fail("east beat changed before it was transferred");
    end
    east_waiting      = reset_acted && east_tvalid === 1'b1 && east_tready !== 1'b1;
    east_waiting_data = east_tdata;
    east_waiting_last = east_tlast;
    east_waiting_user = east_tuser;

    // East transfer
    if (reset_acted && east_tvalid === 1'b1 && east_tready === 1'b1) begin
      check_east_beat();
      east_beats_total++;
      last_east_time = $realtime;
    end

    // West transfer
    west_fired = west_tvalid === 1'b1 && west_tready === 1'b1;
    if (measuring_stall && west_tvalid === 1'b1 && west_tready !== 1'b1)
      west_stall_cycles++;
    if (trace && west_fired && (west_tuser || west_tlast))
      $display("TRACE cycle %0d: west %016h last %0b user %0b rst_n %0b", cycle, west_tdata, west_tlast,
               west_tuser, rst_n);
    if (trace && reset_acted && east_tvalid === 1'b1 && east_tready === 1'b1)
      $display("TRACE cycle %0d: east %016h last %0b user %0b", cycle, east_tdata, east_tlast, east_tuser);
    if (west_fired) begin
      west_beats_total++;
      if (reset_acted && rst_n === 1'b1)
        parse_beat(west_tdata, west_tlast, west_tuser);
    end

    // Reset
    if (rst_n !== 1'b1 && !low_previous)
      shadow_reset();
    if (rst_n !== 1'b1)
      reset_acted = 1'b1;
    low_previous        = rst_n !== 1'b1;

    if (cycle > cycle_limit)
      finish_fail($sformatf("watchdog: %0d cycles", cycle));
  end

  // ==========================================================================
  // East ready
  // ==========================================================================

  always @(negedge clk) begin
    case (ready_mode)
      READY_LOW:    east_tready = 1'b0;
      READY_RANDOM: east_tready = (next_random(ready_state) % 100) < ready_percent;
      default:      east_tready = 1'b1;
    endcase
  end

  // ==========================================================================
  // West driver
  // ==========================================================================

  // Every task returns at a falling edge.
  task automatic west_beat(input logic [63:0] data, input bit last, input bit user);
    if (west_abort)
      return;
    while (bubble_percent > 0 && (next_random(bubble_state) % 100) < bubble_percent) begin
      west_tvalid = 1'b0;
      @(negedge clk);
    end
    west_tdata  = data;
    west_tlast  = last;
    west_tuser  = user;
    west_tvalid = 1'b1;
    @(negedge clk);
    while (!west_fired && !west_abort)
      @(negedge clk);
    west_tvalid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    west_tvalid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [63:0] grid_beat(ref grid_t grid, input int beat);
    int z;
    int r;
    z = (beat / 16) % 64;
    r = 2 * (beat % 16);
    return {grid[z][r + 1], grid[z][r]};
  endfunction

  // Frame with west_tlast on beat last_beat; 1023 is a good frame
  task automatic send_frame(ref grid_t grid, input int last_beat = FRAME_BEATS - 1, input bit later_user = 1'b0);
    for (int beat = 0; beat <= last_beat; beat++)
      west_beat(grid_beat(grid, beat), beat == last_beat, (beat > 0) ? later_user : 1'b0);
  endtask

  task automatic send_write(input logic [3:0] target, input int start, input logic [63:0] words [$],
                            input bit data_user = 1'b1);
    west_beat(header(OPERATION_WRITE, target, 16'(start), 16'(words.size())), 1'b0, 1'b1);
    foreach (words[index])
      west_beat(words[index], index == words.size() - 1, data_user);
  endtask

  task automatic send_read(input logic [3:0] target, input int start, input int count);
    west_beat(header(OPERATION_READ, target, 16'(start), 16'(count)), 1'b1, 1'b1);
  endtask

  task automatic send_nop();
    west_beat(header(OPERATION_NOP, 4'd0, 16'd0, 16'd0), 1'b1, 1'b1);
  endtask

  // Configuration packet of any shape, west_tlast on the final beat only
  task automatic send_raw(input logic [63:0] beats [$]);
    foreach (beats[index])
      west_beat(beats[index], index == beats.size() - 1, 1'b1);
  endtask

  task automatic write_register_word(input int word, input logic [63:0] data);
    logic [63:0] words [$];
    words.push_back(data);
    send_write(TARGET_REGISTERS, word, words);
  endtask

  // Waits until every expected east packet has been received
  task automatic drain(input int timeout = 20000);
    int waited;
    waited = 0;
    west_tvalid = 1'b0;
    while (expected_queue.size() != 0 || packet_beat != 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout)
        finish_fail($sformatf("drain timed out with %0d east beats outstanding", expected_queue.size()));
    end
    repeat (4) @(negedge clk);
  endtask

  // Holds rst_n low for exactly eight rising edges and returns in the
  // first cycle after the reset ends.
  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_until_west_beats(input int target);
    while (west_beats_total < target)
      @(negedge clk);
  endtask

  task automatic wait_until_east_beats(input int target);
    while (east_beats_total < target)
      @(negedge clk);
  endtask

  task automatic wait_until_committed(input int target);
    while (frames_committed < target)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Configuration builders
  // ==========================================================================

  grid_t drive_grid;
  grid_t scratch_grid;

  task automatic write_gains(input int magnitude, input int words);
    logic [63:0] block [$];
    for (int memory = 0; memory < 2; memory++) begin
      block.delete();
      for (int address = 0; address < words; address++)
        block.push_back(gain_word(driver_state, magnitude));
      send_write(memory == 0 ? TARGET_GAIN0 : TARGET_GAIN1, 0, block);
    end
  endtask

  // Control points on an ellipse through both X-points, with reference flux
  // set so that the nominal errors are small offsets
  task automatic write_plasma_control_list(input plasma_t plasma, input registers_t registers, input int spread);
    logic [63:0]    block [$];
    search_result_t upper;
    search_result_t lower;
    lane_result_t   lane;
    int             psi_x;
    real            angle;
    real            r;
    real            z;
    logic [15:0]    fixed_r;
    logic [15:0]    fixed_z;

    plasma.noise = 0;
    plasma_map(scratch_grid, plasma, driver_state);
    locate_xpoints(scratch_grid, registers, upper, lower);
    if (registers.primary_select)
      lane = flux_at(scratch_grid, lower.r, lower.z);
    else
      lane = flux_at(scratch_grid, upper.r, upper.z);
    psi_x = lane.psi;
    for (int index = 0; index < 64; index++) begin
      /* verilator unroll_disable */
      angle   = 6.283185307 * (real'(index) + random_real(driver_state, -0.3, 0.3)) / 60.0;
      r       = plasma.radius + 9.0 * $cos(angle);
      z       = plasma.z_mid + plasma.half_gap * 0.97 * $sin(angle);
      fixed_r = fixed(r);
      fixed_z = fixed(z);
      lane    = flux_at(scratch_grid, fixed_r, fixed_z);
      block.push_back(control_entry(fixed_r, fixed_z,
                                    lane.psi - psi_x + random_range(driver_state, -spread, spread)));
    end
    send_write(TARGET_CONTROL, 0, block);
  endtask

  function automatic logic [63:0] xpoint_target_word(ref grid_t grid, input registers_t registers);
    search_result_t upper;
    search_result_t lower;
    locate_xpoints(grid, registers, upper, lower);
    return {lower.z, lower.r, upper.z, upper.r};
  endfunction

  // Gains, control points and registers for the nominal plasma
  task automatic configure_standard(input int gain_magnitude, input logic [63:0] tolerance);
    logic [63:0] block [$];
    registers_t  registers;
    plasma_t     plasma;

    write_gains(gain_magnitude, 256);
    plasma = nominal_plasma();
    registers = shadow_registers();
    registers.step_tolerance    = tolerance[15:0];
    registers.determinant_floor = tolerance[21:16];
    registers.primary_select    = 1'b0;
    write_plasma_control_list(plasma, registers, 1 << 19);
    plasma_map(scratch_grid, plasma, driver_state);
    block.push_back(window_word(4.0, 28.0, 36.0, 60.0));
    block.push_back(window_word(4.0, 28.0, 3.0, 27.0));
    block.push_back(xpoint_target_word(scratch_grid, registers) + 64'h0003_0002_0001_0004);
    block.push_back(tolerance);
    block.push_back(64'd0);
    send_write(TARGET_REGISTERS, 0, block);
  endtask

  function automatic plasma_t drifted_plasma(input int frame, input int noise);
    plasma_t plasma;
    plasma          = nominal_plasma();
    plasma.radius   = plasma.radius + 0.35 * $sin(0.9 * real'(frame));
    plasma.z_mid    = plasma.z_mid + 0.25 * $cos(1.3 * real'(frame));
    plasma.half_gap = plasma.half_gap + 0.1 * real'(frame % 3);
    plasma.vertical = plasma.vertical * (1.0 + 0.03 * real'(frame % 4));
    plasma.offset   = plasma.offset + 5000.0 * real'(frame);
    plasma.noise    = noise;
    return plasma;
  endfunction

  // Result of the n-th committed frame, counted from the first of this run
  function automatic result_t logged(input int index);
    return result_log[index];
  endfunction

  // ==========================================================================
  // Run start
  // ==========================================================================

  task automatic start_run();
    rst_n       = 1'b0;
    west_tvalid = 1'b0;
    west_tdata  = 64'd0;
    west_tlast  = 1'b0;
    west_tuser  = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    send_nop();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    plasma_t plasma;
    real     busy_start;
    real     busy_end;
    real     idle_start;
    real     idle_end;
    int      frames;

    cycle_limit = 40000;
    start_run();
    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
    drain();

    frames     = 7;
    busy_start = $realtime;
    measuring_stall = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      plasma = drifted_plasma(frame, 300);
      plasma_map(drive_grid, plasma, driver_state);
      send_frame(drive_grid);
    end
    measuring_stall = 1'b0;
    drain();
    busy_end = last_east_time;

    repeat (200) @(negedge clk);
    idle_start = $realtime;
    repeat (3000) @(negedge clk);
    idle_end = $realtime;

    for (int frame = 0; frame < frames; frame++)
      scenario(logged(frame).frame_flags[1:0] == 2'b11 && logged(frame).frame_flags[6:2] == 5'd0,
               $sformatf("workload frame %0d converges without flags (flags %02h)", frame,
                         logged(frame).frame_flags));

    $display("FIGURE eval_latency_cycles %0d", eval_latency_max);
    $display("FIGURE west_stall_cycles %0d", west_stall_cycles);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // ==========================================================================
  // Test: config
  // ==========================================================================

  task automatic test_config();
    logic [63:0] block [$];
    plasma_t     plasma;

    cycle_limit = 20000;
    start_run();

    // Both gain memories, every word
    for (int address = 0; address < 256; address++)
      block.push_back({next_random(driver_state), next_random(driver_state)});
    send_write(TARGET_GAIN0, 0, block);
    block.delete();
    for (int address = 0; address < 128; address++)
      block.push_back({next_random(driver_state), next_random(driver_state)});
    send_write(TARGET_GAIN1, 0, block);
    block.delete();
    for (int address = 128; address < 256; address++)
      block.push_back({next_random(driver_state), next_random(driver_state)});
    send_write(TARGET_GAIN1, 128, block);

    // Control-point list
    block.delete();
    for (int index = 0; index < 64; index++) begin
      /* verilator unroll_disable */
      block.push_back(control_entry(16'(random_range(driver_state, 2048, 30720)),
                                    16'(random_range(driver_state, 2048, 62000)),
                                    int'(next_random(driver_state))));
    end
    send_write(TARGET_CONTROL, 0, block);

    // Registers, reserved bits set on TOLERANCE and CONTROL
    block.delete();
    block.push_back(window_word(5.5, 27.25, 38.0, 58.5));
    block.push_back(window_word(6.0, 26.0, 4.5, 25.0));
    block.push_back(window_word(16.0, 48.0, 16.5, 15.5));
    block.push_back(64'hFFFF_FFFF_FFCC_0005);
    block.push_back(64'hFFFF_FFFF_FFFF_FFFE);
    send_write(TARGET_REGISTERS, 0, block);
    send_read(TARGET_REGISTERS, 0, 6);
    write_register_word(WORD_CONTROL, 64'h8000_0000_0000_0001);
    send_read(TARGET_REGISTERS, WORD_CONTROL, 1);

    // Read every word back
    send_read(TARGET_GAIN0, 0, 256);
    send_read(TARGET_GAIN1, 0, 256);
    send_read(TARGET_CONTROL, 0, 64);
    send_read(TARGET_GAIN0, 255, 1);
    send_read(TARGET_CONTROL, 63, 1);
    send_read(TARGET_REGISTERS, WORD_TOLERANCE, 1);
    send_nop();

    // Sticky flags and write-one-to-clear
    drain();
    block.delete();
    block.push_back(64'h5AC3_1000_0000_0001);
    send_raw(block);
    block.delete();
    block.push_back(header(OPERATION_WRITE, TARGET_CONTROL, 16'd0, 16'd1));
    send_raw(block);
    plasma_map(drive_grid, nominal_plasma(), driver_state);
    send_frame(drive_grid, 2);
    send_read(TARGET_REGISTERS, WORD_STATUS, 1);
    write_register_word(WORD_STATUS, 64'hFFFF_FFFF_FFFF_0002);
    send_read(TARGET_REGISTERS, WORD_STATUS, 1);
    write_register_word(WORD_STATUS, 64'h0000_0000_0000_FFFF);
    send_read(TARGET_REGISTERS, 0, 6);

    // Two writes to one address, and overlapping ranges
    block.delete();
    block.push_back(64'h0123_4567_89AB_CDEF);
    send_write(TARGET_CONTROL, 5, block);
    block.delete();
    block.push_back(64'hFEDC_BA98_7654_3210);
    send_write(TARGET_CONTROL, 5, block);
    send_read(TARGET_CONTROL, 5, 1);
    block.delete();
    for (int index = 0; index < 10; index++)
      block.push_back({32'hAAAA_0000 + index, 32'h5555_0000 + index});
    send_write(TARGET_GAIN0, 10, block);
    block.delete();
    for (int index = 0; index < 10; index++)
      block.push_back({32'hCCCC_0000 + index, 32'h3333_0000 + index});
    send_write(TARGET_GAIN0, 15, block);
    send_read(TARGET_GAIN0, 10, 15);
    write_register_word(WORD_XPOINT_TARGET, 64'h1111_2222_3333_4444);
    write_register_word(WORD_XPOINT_TARGET, window_word(16.25, 47.75, 16.0, 15.25));
    send_read(TARGET_REGISTERS, WORD_XPOINT_TARGET, 1);

    // An evaluation under the new registers, then the status it leaves
    plasma = nominal_plasma();
    write_plasma_control_list(plasma, shadow_registers(), 1 << 20);
    plasma_map(drive_grid, plasma, driver_state);
    send_frame(drive_grid);
    send_read(TARGET_REGISTERS, 0, 6);
    send_read(TARGET_GAIN1, 250, 6);
    drain();
  endtask

  // ==========================================================================
  // Test: bad_packets
  // ==========================================================================

  task automatic status_read_clear();
    send_read(TARGET_REGISTERS, WORD_STATUS, 1);
    write_register_word(WORD_STATUS, 64'hFFFF);
  endtask

  // A configuration packet of any shape, then the flags it left
  task automatic bad_header(input logic [63:0] beats [$]);
    send_raw(beats);
    status_read_clear();
  endtask

  task automatic test_bad_packets();
    logic [63:0] block [$];
    plasma_t     plasma;

    cycle_limit = 30000;
    start_run();
    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
    plasma = nominal_plasma();
    plasma_map(drive_grid, plasma, driver_state);
    send_frame(drive_grid);

    // Frames with early and late west_tlast, each flag read and cleared
    drain();
    send_frame(drive_grid, 500);
    status_read_clear();
    send_frame(drive_grid, 0);
    status_read_clear();
    send_frame(drive_grid, 1022);
    status_read_clear();
    send_frame(drive_grid, 1027);
    status_read_clear();
    send_frame(drive_grid, 1024);
    plasma = drifted_plasma(1, 100);
    plasma_map(drive_grid, plasma, driver_state);
    send_frame(drive_grid);
    drain();
    status_read_clear();

    // Header errors: code, operation, target
    bad_header('{64'h5AC3_1300_0000_0001});
    bad_header('{64'hA5C2_2300_0000_0001, header(OPERATION_WRITE, TARGET_REGISTERS, 16'd4, 16'd1),
                 64'h1, 64'h0000_0000_0000_0001});
    bad_header('{64'h25C3_0000_0000_0000});
    bad_header('{header(4'd3, TARGET_GAIN0, 16'd0, 16'd1)});
    bad_header('{header(4'hF, TARGET_GAIN0, 16'd0, 16'd2), 64'h1, 64'h2});
    bad_header('{header(OPERATION_WRITE, 4'd4, 16'd0, 16'd1), 64'h77});
    bad_header('{header(OPERATION_READ, 4'hF, 16'd0, 16'd1)});

    // Header errors: start and count out of range
    bad_header('{header(OPERATION_WRITE, TARGET_GAIN0, 16'd0, 16'd0), 64'h5});
    bad_header('{header(OPERATION_READ, TARGET_CONTROL, 16'd3, 16'd0)});
    bad_header('{header(OPERATION_READ, TARGET_GAIN1, 16'd200, 16'd57)});
    bad_header('{header(OPERATION_WRITE, TARGET_CONTROL, 16'd60, 16'd5), 64'h1, 64'h2, 64'h3, 64'h4, 64'h5});
    bad_header('{header(OPERATION_READ, TARGET_REGISTERS, 16'd6, 16'd1)});
    bad_header('{header(OPERATION_WRITE, TARGET_REGISTERS, 16'd0, 16'd7), 64'h1, 64'h2, 64'h3, 64'h4,
                 64'h5, 64'h6, 64'h7});
    bad_header('{header(OPERATION_READ, TARGET_GAIN0, 16'hFFFF, 16'd2)});
    bad_header('{header(OPERATION_WRITE, TARGET_CONTROL, 16'd1, 16'hFFFF), 64'h9});
    bad_header('{header(OPERATION_READ, TARGET_GAIN0, 16'd0, 16'd257)});

    // Valid boundary cases, and a NOP whose other fields are ignored
    send_read(TARGET_GAIN0, 255, 1);
    send_read(TARGET_CONTROL, 63, 1);
    send_read(TARGET_REGISTERS, WORD_STATUS, 1);
    send_read(TARGET_GAIN1, 0, 256);
    bad_header('{header(OPERATION_NOP, 4'h9, 16'hFFFF, 16'hFFFF)});

    // Length mismatches
    bad_header('{header(OPERATION_WRITE, TARGET_CONTROL, 16'd10, 16'd10),
                 control_entry(16'd1000, 16'd2000, 3), control_entry(16'd1100, 16'd2100, 4),
                 control_entry(16'd1200, 16'd2200, 5), control_entry(16'd1300, 16'd2300, 6)});
    bad_header('{header(OPERATION_WRITE, TARGET_GAIN1, 16'd20, 16'd5)});
    bad_header('{header(OPERATION_WRITE, TARGET_REGISTERS, 16'd4, 16'd1), 64'h1,
                 header(OPERATION_WRITE, TARGET_REGISTERS, 16'd3, 16'd1), 64'h0000_0000_003F_FFFF});
    bad_header('{header(OPERATION_READ, TARGET_CONTROL, 16'd0, 16'd4), 64'h0, 64'h1});
    bad_header('{header(OPERATION_NOP, 4'd0, 16'd0, 16'd0), header(OPERATION_READ, TARGET_GAIN0, 16'd0, 16'd1)});
    send_read(TARGET_CONTROL, 8, 8);
    send_read(TARGET_GAIN1, 18, 9);
    send_read(TARGET_REGISTERS, 0, 6);

    // A dropped frame directly followed by a STATUS write that clears it
    drain();
    send_frame(drive_grid, 3);
    write_register_word(WORD_STATUS, 64'hFFFF);
    send_read(TARGET_REGISTERS, WORD_STATUS, 1);

    // Good traffic afterwards, west_tuser set on later beats
    write_register_word(WORD_CONTROL, 64'h0);
    write_plasma_control_list(nominal_plasma(), shadow_registers(), 1 << 19);
    block.delete();
    for (int address = 0; address < 4; address++)
      block.push_back(gain_word(driver_state, 1 << 9));
    send_write(TARGET_GAIN1, 60, block, 1'b0);
    for (int frame = 2; frame < 4; frame++) begin
      plasma = drifted_plasma(frame, 100);
      plasma_map(drive_grid, plasma, driver_state);
      send_frame(drive_grid, FRAME_BEATS - 1, 1'b1);
    end
    send_read(TARGET_REGISTERS, 0, 6);
    drain();
    scenario(frames_dropped == 6, $sformatf("six frames dropped (%0d)", frames_dropped));
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    logic [63:0] block [$];
    plasma_t     plasma;
    int          beats;

    cycle_limit = 40000;
    start_run();
    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});

    // Random east_tready and west bubbles
    ready_mode     = READY_RANDOM;
    ready_percent  = 55;
    bubble_percent = 10;
    for (int frame = 0; frame < 3; frame++) begin
      plasma_map(drive_grid, drifted_plasma(frame, 200), driver_state);
      send_frame(drive_grid);
      if (frame == 1)
        send_read(TARGET_CONTROL, 0, 20);
    end
    drain();
    bubble_percent = 0;

    // A long read-back held by east_tready while frames arrive
    ready_mode = READY_HIGH;
    beats      = east_beats_total;
    send_read(TARGET_GAIN0, 0, 256);
    wait_until_east_beats(beats + 10);
    ready_mode = READY_LOW;
    fork
      begin
        for (int frame = 3; frame < 5; frame++) begin
          plasma_map(drive_grid, drifted_plasma(frame, 200), driver_state);
          send_frame(drive_grid);
        end
      end
      begin
        repeat (1500) @(negedge clk);
        ready_mode = READY_HIGH;
      end
    join
    drain();

    // Configuration behind a committed frame while its predecessor's
    // result is held; it must apply to the third frame alone
    ready_mode = READY_LOW;
    fork
      begin
        plasma_map(drive_grid, drifted_plasma(5, 200), driver_state);
        send_frame(drive_grid);
        plasma_map(drive_grid, drifted_plasma(6, 200), driver_state);
        send_frame(drive_grid);
        block.delete();
        for (int address = 0; address < 192; address++)
          block.push_back(gain_word(driver_state, 1 << 11));
        send_write(TARGET_GAIN1, 0, block);
        write_register_word(WORD_CONTROL, 64'h1);
        plasma_map(drive_grid, drifted_plasma(7, 200), driver_state);
        send_frame(drive_grid);
      end
      begin
        wait_until_committed(frames_committed + 2);
        repeat (400) @(negedge clk);
        ready_mode = READY_HIGH;
      end
    join
    drain();

    // Gain write directly behind a frame's last beat, east_tready high
    plasma_map(drive_grid, drifted_plasma(10, 200), driver_state);
    send_frame(drive_grid);
    block.delete();
    for (int address = 0; address < 256; address++)
      block.push_back(gain_word(driver_state, 1 << 10));
    send_write(TARGET_GAIN0, 0, block);
    write_register_word(WORD_CONTROL, 64'h0);
    plasma_map(drive_grid, drifted_plasma(11, 200), driver_state);
    send_frame(drive_grid);
    drain();

    // Read-back against result order
    ready_mode = READY_LOW;
    fork
      begin
        plasma_map(drive_grid, drifted_plasma(8, 200), driver_state);
        send_frame(drive_grid);
        send_read(TARGET_REGISTERS, 0, 6);
        send_read(TARGET_CONTROL, 0, 10);
        plasma_map(drive_grid, drifted_plasma(9, 200), driver_state);
        send_frame(drive_grid);
      end
      begin
        wait_until_committed(frames_committed + 1);
        repeat (1000) @(negedge clk);
        ready_mode    = READY_RANDOM;
        ready_percent = 30;
      end
    join
    drain();
    ready_mode = READY_HIGH;
  endtask

  // ==========================================================================
  // Test: reset
  // ==========================================================================

  task automatic test_reset();
    logic [63:0] block [$];
    plasma_t     plasma;
    int          beats;

    cycle_limit = 40000;
    start_run();
    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
    plasma_map(drive_grid, drifted_plasma(0, 100), driver_state);
    send_frame(drive_grid);
    drain();

    // Mid-frame; the source carries on and the tail is discarded
    note("mid-frame");
    beats = west_beats_total;
    fork
      begin
        plasma_map(drive_grid, drifted_plasma(1, 100), driver_state);
        send_frame(drive_grid);
      end
      begin
        wait_until_west_beats(beats + 500);
        apply_reset();
      end
    join
    send_nop();
    send_read(TARGET_REGISTERS, 0, 6);
    plasma_map(drive_grid, drifted_plasma(2, 100), driver_state);
    send_frame(drive_grid);
    drain();

    // Mid-configuration; the tail carries header codes that must not run
    note("mid-configuration");
    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
    block.delete();
    for (int address = 0; address < 256; address++)
      block.push_back(gain_word(driver_state, 1 << 9));
    block[101] = header(OPERATION_WRITE, TARGET_CONTROL, 16'd0, 16'd1);
    block[102] = control_entry(16'd0, 16'd0, 32'h7FFF_FFFF);
    block[103] = header(OPERATION_WRITE, TARGET_REGISTERS, 16'd4, 16'd1);
    block[104] = 64'h1;
    block[105] = header(OPERATION_READ, TARGET_GAIN0, 16'd0, 16'd1);
    block[106] = header(OPERATION_WRITE, TARGET_GAIN1, 16'd0, 16'd1);
    beats = west_beats_total;
    fork
      send_write(TARGET_GAIN0, 0, block);
      begin
        wait_until_west_beats(beats + 101);
        apply_reset();
      end
    join
    send_nop();
    send_read(TARGET_GAIN0, 0, 256);
    send_read(TARGET_CONTROL, 0, 4);
    send_read(TARGET_REGISTERS, 0, 6);

    // Mid-configuration with the source reset too: it stops and flushes
    note("mid-configuration with the source reset too");
    block.delete();
    for (int index = 0; index < 64; index++) begin
      /* verilator unroll_disable */
      block.push_back(control_entry(16'(random_range(driver_state, 4096, 28000)),
                                    16'(random_range(driver_state, 4096, 60000)), index));
    end
    beats = west_beats_total;
    fork
      send_write(TARGET_CONTROL, 0, block);
      begin
        wait_until_west_beats(beats + 31);
        west_abort = 1'b1;
        rst_n      = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        west_abort = 1'b0;
      end
    join
    send_nop();
    send_read(TARGET_CONTROL, 0, 64);
    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});

    // Mid-evaluation
    note("mid-evaluation");
    plasma_map(drive_grid, drifted_plasma(3, 100), driver_state);
    send_frame(drive_grid);
    drain();
    plasma_map(drive_grid, drifted_plasma(4, 100), driver_state);
    send_frame(drive_grid);
    repeat (150) @(negedge clk);
    apply_reset();
    send_nop();
    configure_standard(1 << 9, {42'd0, 6'd16, 16'd3});
    plasma_map(drive_grid, drifted_plasma(5, 100), driver_state);
    send_frame(drive_grid);
    drain();

    // Mid-result packet, west_tvalid held high through the reset
    note("mid-result packet");
    ready_mode    = READY_RANDOM;
    ready_percent = 25;
    plasma_map(drive_grid, drifted_plasma(6, 100), driver_state);
    send_frame(drive_grid);
    beats = east_beats_total;
    fork
      begin
        wait_until_east_beats(beats + 5);
        ready_mode = READY_HIGH;
        apply_reset();
      end
      begin
        repeat (3) @(negedge clk);
        send_nop();
      end
    join
    send_nop();
    drain();

    // Mid-read-back
    note("mid-read-back");
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    send_read(TARGET_GAIN1, 0, 180);
    beats = east_beats_total;
    wait_until_east_beats(beats + 40);
    apply_reset();
    send_nop();
    ready_mode = READY_HIGH;

    // Reset first sampled one edge before, at and one edge after the edge
    // that transfers a frame's first beat. That frame is discarded whole.
    note("reset around a frame's first beat");
    for (int offset = -1; offset <= 1; offset++) begin
      drain();
      plasma_map(drive_grid, drifted_plasma(8 + offset, 100), driver_state);
      fork
        begin
          if (offset < 0)
            @(negedge clk);
          send_frame(drive_grid);
        end
        begin
          if (offset >= 0)
            #(period_ns / 8.0);
          if (offset > 0) begin
            @(negedge clk);
            #(period_ns / 8.0);
          end
          scenario(offset < 0 || (west_tvalid === 1'b1 && west_tready === 1'b1),
                   "west beat offered as rst_n falls");
          apply_reset();
        end
      join
      send_nop();
      plasma_map(drive_grid, drifted_plasma(12 + offset, 100), driver_state);
      send_frame(drive_grid);
    end
    drain();

    // Registers are back at their reset values, the memories are not
    note("registers are back at their reset values");
    send_read(TARGET_REGISTERS, 0, 6);
    send_read(TARGET_GAIN0, 0, 8);
    plasma_map(drive_grid, drifted_plasma(7, 100), driver_state);
    send_frame(drive_grid);
    drain();
    scenario(resets_applied == 10, $sformatf("ten resets (%0d)", resets_applied));
  endtask

  // ==========================================================================
  // Test: edges
  // ==========================================================================

  task automatic edge_control_list(input bit beyond);
    logic [63:0] block [$];
    logic [15:0] r;
    logic [15:0] z;
    for (int index = 0; index < 64; index++) begin
      /* verilator unroll_disable */
      case (index % 8)
        0: begin r = 16'(random_range(driver_state, 0, 1023));      z = 16'(random_range(driver_state, 0, 64512)); end
        1: begin r = 16'(random_range(driver_state, 30720, 31744)); z = 16'(random_range(driver_state, 0, 64512)); end
        2: begin r = 16'(random_range(driver_state, 0, 31744));     z = 16'(random_range(driver_state, 0, 1023)); end
        3: begin r = 16'(random_range(driver_state, 0, 31744));     z = 16'(random_range(driver_state, 63488, 64512)); end
        4: begin r = 16'd31744;                                     z = 16'd64512; end
        5: begin r = 16'd0;                                         z = 16'(random_range(driver_state, 0, 64512)); end
        6: begin r = 16'(random_range(driver_state, 0, 31744));     z = 16'd0; end
        default: begin
          r = 16'(random_range(driver_state, 1024, 30720));
          z = 16'(random_range(driver_state, 1024, 63488));
        end
      endcase
      if (beyond) begin
        case (index % 6)
          0: r = 16'd31745;
          1: z = 16'd64513;
          2: r = 16'hFFFF;
          3: z = 16'hFFFF;
          4: begin r = 16'(random_range(driver_state, 31745, 65535)); z = 16'(random_range(driver_state, 64513, 65535)); end
          default: ;
        endcase
      end
      block.push_back(control_entry(r, z, random_range(driver_state, -(1 << 22), 1 << 22)));
    end
    send_write(TARGET_CONTROL, 0, block);
  endtask

  task automatic test_edges();
    plasma_t        plasma;
    search_result_t upper;
    search_result_t lower;
    int             first;

    cycle_limit = 30000;
    start_run();
    configure_standard(1 << 9, {42'd0, 6'd8, 16'd3});
    first = frames_committed;

    // Control points on and beyond the grid edges
    edge_control_list(1'b1);
    plasma = nominal_plasma();
    plasma_map(drive_grid, plasma, driver_state);
    send_frame(drive_grid);
    edge_control_list(1'b0);
    send_frame(drive_grid);
    send_read(TARGET_REGISTERS, WORD_STATUS, 1);
    write_register_word(WORD_STATUS, 64'hFFFF);

    // Steps past every window edge, the upper one ending beyond Z = 64
    write_register_word(WORD_UPPER_WINDOW, window_word(4.0, 28.0, 48.0, 62.0));
    quadratic_map(drive_grid, 40.0, 66.0, 16384.0, 16384.0, 0.0);
    send_frame(drive_grid);
    quadratic_map(drive_grid, -8.0, -5.0, 16384.0, 16384.0, 0.0);
    send_frame(drive_grid);
    quadratic_map(drive_grid, 16.5, 130.0, 16384.0, 4096.0, -1.0e9);
    send_frame(drive_grid);

    // A window reaching beyond the grid, so that Newton points are clamped
    write_register_word(WORD_UPPER_WINDOW, window_word(18.0, 40.0, 40.0, 60.0));
    quadratic_map(drive_grid, 33.0, 50.0, 16384.0, 16384.0, 0.0);
    send_frame(drive_grid);
    drain();

    scenario(logged(first).frame_flags[FLAG_CLAMPED] && !logged(first + 1).frame_flags[FLAG_CLAMPED],
             "edge points clamp only when beyond the grid");
    upper = logged(first + 2).search[0];
    lower = logged(first + 2).search[1];
    scenario(upper.r == fixed(28.0) && upper.z == fixed(62.0) && lower.r == fixed(28.0) && lower.z == fixed(27.0),
             $sformatf("steps past the maxima end on them (%h %h %h %h)", upper.r, upper.z, lower.r, lower.z));
    upper = logged(first + 3).search[0];
    lower = logged(first + 3).search[1];
    scenario(upper.r == fixed(4.0) && upper.z == fixed(48.0) && lower.r == fixed(4.0) && lower.z == fixed(3.0),
             $sformatf("steps past the minima end on them (%h %h %h %h)", upper.r, upper.z, lower.r, lower.z));
    upper = logged(first + 4).search[0];
    scenario(upper.z == fixed(62.0), "saturated step ends on the upper maximum");
    scenario(logged(first + 5).frame_flags[FLAG_CLAMPED], "a Newton point beyond the grid is clamped");
  endtask

  // ==========================================================================
  // Test: newton
  // ==========================================================================

  task automatic test_newton();
    plasma_t plasma;
    int      first;

    cycle_limit = 30000;
    start_run();
    configure_standard(1 << 9, {42'd0, 6'd12, 16'd2});
    write_register_word(WORD_UPPER_WINDOW, window_word(8.0, 28.0, 40.0, 60.0));
    write_register_word(WORD_LOWER_WINDOW, window_word(6.0, 28.0, 2.0, 26.0));
    first = frames_committed;

    // No saddle in either window, then a saddle in both
    quadratic_map(drive_grid, 16.0, 32.0, 65536.0, -65536.0, 0.0);
    send_frame(drive_grid);
    plasma        = nominal_plasma();
    plasma.radius = 13.0;
    plasma_map(drive_grid, plasma, driver_state);
    send_frame(drive_grid);
    plasma.radius = plasma.radius + 0.2;
    plasma.z_mid  = plasma.z_mid - 0.1;
    plasma_map(drive_grid, plasma, driver_state);
    send_frame(drive_grid);

    // Window rewritten so that the converged seed lies outside it
    write_register_word(WORD_UPPER_WINDOW, window_word(4.0, 28.0, 50.0, 60.0));
    send_frame(drive_grid);
    write_register_word(WORD_UPPER_WINDOW, window_word(4.0, 28.0, 36.0, 60.0));
    send_frame(drive_grid);

    // Determinant below the floor, a wide tolerance, and a zero tolerance
    write_register_word(WORD_TOLERANCE, {42'd0, 6'd40, 16'd2});
    send_frame(drive_grid);
    write_register_word(WORD_TOLERANCE, {42'd0, 6'd12, 16'd4096});
    write_register_word(WORD_CONTROL, 64'h1);
    send_frame(drive_grid);
    write_register_word(WORD_TOLERANCE, {42'd0, 6'd0, 16'd0});
    send_frame(drive_grid);
    send_read(TARGET_REGISTERS, 0, 6);
    drain();

    scenario(logged(first).frame_flags[3:0] == 4'b1100 && logged(first).beat[0][15:8] == 8'h00,
             "a bowl ends both searches on the determinant at once");
    scenario(logged(first).beat[1][31:0] == {fixed(50.0), fixed(18.0)} &&
             logged(first).beat[2][31:0] == {fixed(14.0), fixed(17.0)},
             "the first search after reset starts at the centre of the rewritten window");
    scenario(logged(first + 1).frame_flags[1:0] == 2'b11 && logged(first + 1).search[0].iterations >= 4'd2,
             "the saddle converges from the window centre");
    scenario(logged(first + 2).frame_flags[1:0] == 2'b11 &&
             logged(first + 2).search[0].iterations < logged(first + 1).search[0].iterations,
             "the converged seed shortens the next search");
    scenario(logged(first + 3).search[0].z == fixed(50.0) && !logged(first + 3).search[0].converged,
             "the rewritten window clamps the seed");
    scenario(logged(first + 4).search[0].converged, "the restored window converges again");
    scenario(logged(first + 5).frame_flags[3:2] == 2'b11 && logged(first + 5).beat[0][15:8] == 8'h00,
             "a determinant below the floor ends both searches");
    scenario(logged(first + 6).search[0].iterations == 4'd1 && logged(first + 6).search[1].iterations == 4'd1,
             "a wide tolerance converges after one update");
  endtask

  // ==========================================================================
  // Test: maps
  // ==========================================================================

  task automatic test_maps();
    logic [63:0] block [$];
    bit          used_t [1024];
    bit          used_u [1024];
    int          index;
    int          t;
    int          u;
    int          offset;
    int          first;
    int          flat_value [$];
    bit          all_used;

    cycle_limit = 60000;
    start_run();
    configure_standard(1 << 9, {42'd0, 6'd0, 16'd2});
    foreach (used_t[fraction]) begin
      used_t[fraction] = 1'b0;
      used_u[fraction] = 1'b0;
    end
    first = frames_committed;

    for (int frame = 0; frame < 18; frame++) begin
      block.delete();
      for (int point = 0; point < 60; point++) begin
        /* verilator unroll_disable */
        index = frame * 60 + point;
        t     = index % 1024;
        u     = (index * 397 + 501) % 1024;
        used_t[t] = 1'b1;
        used_u[u] = 1'b1;
        block.push_back(control_entry(16'(random_range(driver_state, 0, 30) * 1024 + u),
                                      16'(random_range(driver_state, 0, 62) * 1024 + t),
                                      random_range(driver_state, -(1 << 23) + 1, (1 << 23) - 1)));
      end
      send_write(TARGET_CONTROL, 0, block);

      case ((frame / 3) % 6)
        0: offset = 1 << 30;
        1: offset = -(1 << 30);
        2: offset = 32'sh7FFF_FFFF;
        3: offset = 32'sh8000_0000;
        4: offset = 0;
        default: offset = random_range(driver_state, -(1 << 28), 1 << 28);
      endcase
      case (frame % 3)
        0: begin
          linear_map(drive_grid, offset, 0, 0);
          flat_value.push_back(offset);
        end
        1: begin
          linear_map(drive_grid, offset / 4, random_range(driver_state, -(1 << 16), 1 << 16), 0);
          flat_value.push_back(0);
        end
        default: begin
          linear_map(drive_grid, offset / 4, random_range(driver_state, -(1 << 20), 1 << 20),
                     random_range(driver_state, -(1 << 16), 1 << 16));
          flat_value.push_back(0);
        end
      endcase
      send_frame(drive_grid);
    end
    drain(40000);

    all_used = 1'b1;
    foreach (used_t[fraction])
      all_used = all_used & used_t[fraction] & used_u[fraction];
    scenario(all_used, "every fraction of t and u is used");
    for (int frame = 0; frame < 18; frame += 3)
      scenario(logged(first + frame).xpoint_psi[0] == flat_value[frame] &&
               logged(first + frame).frame_flags[3:2] == 2'b11,
               $sformatf("flat map %0d gives its own value and no saddle", frame));
  endtask

  // ==========================================================================
  // Test: precision
  // ==========================================================================

  task automatic write_readout_gains();
    logic [63:0] block [$];
    for (int memory = 0; memory < 2; memory++) begin
      block.delete();
      for (int address = 0; address < 256; address++)
        block.push_back(readout_gain_word(memory, address));
      send_write(memory == 0 ? TARGET_GAIN0 : TARGET_GAIN1, 0, block);
    end
  endtask

  // Flat map, so that both searches fail at once and the next ones start
  // from the window centres
  task automatic send_flat_frame();
    linear_map(drive_grid, random_range(driver_state, -(1 << 20), 1 << 20), 0, 0);
    send_frame(drive_grid);
  endtask

  function automatic newton_step_t step_at(input logic [15:0] r, input logic [15:0] z, input int zz_change);
    lane_result_t lane;
    lane        = flux_at(drive_grid, r, z);
    lane.psi_zz = lane.psi_zz + zz_change;
    return newton_step(lane, register_word[WORD_TOLERANCE][21:16]);
  endfunction

  function automatic bit zz_sensitive(input logic [15:0] r, input logic [15:0] z);
    newton_step_t step;
    newton_step_t lowered;
    step    = step_at(r, z, 0);
    lowered = step_at(r, z, -1);
    return !step.determinant_fail && !lowered.determinant_fail &&
           (step.step_r != lowered.step_r || step.step_z != lowered.step_z);
  endfunction

  task automatic test_precision();
    logic [63:0]  block [$];
    logic [31:0]  point;
    int           position;
    int           first;
    int           radial;
    int           slope;
    bit           aimed;
    newton_step_t step;
    int           tolerance;
    real          centre;

    cycle_limit = 120000;
    start_run();
    write_readout_gains();
    first = frames_committed;

    // Points at which one sample's least significant bit moves the flux,
    // each listed twice so that both lanes evaluate it
    for (int frame = 0; frame < 16; frame++) begin
      random_map(drive_grid, driver_state, 1 << 19);
      block.delete();
      for (int pair = 0; pair < 32; pair++) begin
        /* verilator unroll_disable */
        position = (frame * 32 + pair) % 16;
        point    = lsb_sensitive_point(drive_grid, position / 4, position % 4, driver_state);
        block.push_back(control_entry(point[15:0], point[31:16], 0));
        block.push_back(control_entry(point[15:0], point[31:16], 0));
      end
      send_write(TARGET_CONTROL, 0, block);
      send_frame(drive_grid);
    end

    // First Newton step from a second-derivative sum on a positive tie,
    // with a tolerance wide enough to stop after that step
    write_register_word(WORD_UPPER_WINDOW, window_word(12.0, 20.0, 36.5, 44.5));
    write_register_word(WORD_LOWER_WINDOW, window_word(12.0, 20.0, 16.5, 24.5));
    write_register_word(WORD_TOLERANCE, {42'd0, 6'd0, 16'hFFFF});
    for (int trial = 0; trial < 3; trial++) begin
      send_flat_frame();
      aimed = 1'b0;
      for (int attempt = 0; attempt < 50 && !aimed; attempt++) begin
        radial = random_range(driver_state, 1000, 5000);
        slope  = random_range(driver_state, 3, 12) * ((random_range(driver_state, 0, 1) == 0) ? 1 : -1);
        tie_saddle_map(drive_grid, radial, slope, random_range(driver_state, -(1 << 20), 1 << 20), 16, 40, 20);
        aimed = zz_sensitive(fixed(16.0), fixed(40.5)) && zz_sensitive(fixed(16.0), fixed(20.5));
      end
      scenario(aimed, "a tied second-derivative sum moves both first steps");
      send_frame(drive_grid);
    end

    // First radial step just beyond the step tolerance, with bit 1 of the
    // step clear
    write_register_word(WORD_UPPER_WINDOW, window_word(10.0, 22.0, 40.0, 48.0));
    write_register_word(WORD_LOWER_WINDOW, window_word(4.0, 28.0, 3.0, 27.0));
    for (int trial = 0; trial < 4; trial++) begin
      send_flat_frame();
      aimed     = 1'b0;
      tolerance = 0;
      for (int attempt = 0; attempt < 200 && !aimed; attempt++) begin
        centre = 16.0 + random_real(driver_state, 0.3, 4.0);
        offset_saddle_map(drive_grid, centre, random_real(driver_state, 500.0, 4000.0),
                          random_real(driver_state, 100.0, 500.0), 44.0, 15.0);
        step      = step_at(fixed(16.0), fixed(44.0), 0);
        tolerance = -int'(step.step_r) - 1 - (trial % 2);
        aimed     = !step.determinant_fail && step.step_r < -17'sd3 && step.step_r[1] == 1'b0 &&
                    (step.step_z < 0 ? -int'(step.step_z) : int'(step.step_z)) <= tolerance;
      end
      scenario(aimed, "a radial step one or two counts beyond the tolerance");
      write_register_word(WORD_TOLERANCE, {42'd0, 6'd0, 16'(tolerance)});
      send_frame(drive_grid);
    end
    send_read(TARGET_REGISTERS, 0, 6);
    drain();

    for (int trial = 0; trial < 4; trial++)
      scenario(logged(first + 23 + 2 * trial).search[0].iterations >= 4'd2,
               $sformatf("step beyond the tolerance does not end search %0d", trial));
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  task automatic random_registers();
    logic [63:0] block [$];
    int          low;
    int          high;
    logic [15:0] bound [4];
    for (int word = 0; word < 2; word++) begin
      for (int axis = 0; axis < 2; axis++) begin
        low  = random_range(driver_state, 0, (axis == 0) ? 20000 : 40000);
        high = random_range(driver_state, low, (axis == 0) ? 36000 : 65535);
        bound[2 * axis]     = 16'(low);
        bound[2 * axis + 1] = 16'(high);
      end
      block.push_back({bound[3], bound[2], bound[1], bound[0]});
    end
    block.push_back({next_random(driver_state), next_random(driver_state)});
    block.push_back({next_random(driver_state), 10'(next_random(driver_state)),
                     6'(random_range(driver_state, 0, 40)), 16'(random_range(driver_state, 0, 64))});
    block.push_back({next_random(driver_state), next_random(driver_state)});
    send_write(TARGET_REGISTERS, 0, block);
  endtask

  task automatic random_frame();
    plasma_t plasma;
    case (random_range(driver_state, 0, 5))
      0: random_map(drive_grid, driver_state, 0);
      1: random_map(drive_grid, driver_state, 1 << 20);
      2: quadratic_map(drive_grid, random_real(driver_state, -10.0, 45.0), random_real(driver_state, -20.0, 80.0),
                       random_real(driver_state, -1.0e5, 1.0e5), random_real(driver_state, -1.0e5, 1.0e5),
                       random_real(driver_state, -1.0e8, 1.0e8));
      3: linear_map(drive_grid, random_range(driver_state, -(1 << 28), 1 << 28),
                    random_range(driver_state, -(1 << 21), 1 << 21), random_range(driver_state, -(1 << 21), 1 << 21));
      default: begin
        plasma          = nominal_plasma();
        plasma.radius   = random_real(driver_state, 12.0, 20.0);
        plasma.z_mid    = random_real(driver_state, 28.0, 36.0);
        plasma.half_gap = random_real(driver_state, 12.0, 22.0);
        plasma.radial   = random_real(driver_state, 1.0e4, 3.0e5);
        plasma.vertical = random_real(driver_state, 1.0e4, 3.0e5);
        plasma.coupling = random_real(driver_state, -3.0e4, 3.0e4);
        plasma.noise    = random_range(driver_state, 0, 5000);
        plasma_map(drive_grid, plasma, driver_state);
      end
    endcase
    send_frame(drive_grid);
  endtask

  task automatic random_bad_packet();
    logic [63:0] block [$];
    logic [63:0] first;
    first = {next_random(driver_state), next_random(driver_state)};
    case (random_range(driver_state, 0, 3))
      0: first[63:48] = CODE ^ 16'(1 << random_range(driver_state, 0, 15));
      1: first = header(4'(random_range(driver_state, 3, 15)), 4'(random_range(driver_state, 0, 3)), 16'd0, 16'd1);
      2: first = header(OPERATION_READ, 4'(random_range(driver_state, 4, 15)), 16'd0, 16'd1);
      default: first = header(OPERATION_WRITE, TARGET_CONTROL, 16'(random_range(driver_state, 1, 64)), 16'd64);
    endcase
    block.push_back(first);
    repeat (random_range(driver_state, 0, 3))
      block.push_back({next_random(driver_state), next_random(driver_state)});
    send_raw(block);
  endtask

  task automatic test_random();
    logic [63:0] block [$];
    int          frames;
    int          action;
    int          target;
    int          start;
    int          count;
    bit          reset_done;

    cycle_limit = 40000;
    start_run();
    write_gains(random_range(driver_state, 0, 1) == 0 ? (1 << 10) : 32767, 256);
    edge_control_list(random_range(driver_state, 0, 1) == 1);
    random_registers();
    ready_mode     = READY_RANDOM;
    ready_percent  = random_range(driver_state, 20, 100);
    bubble_percent = random_range(driver_state, 0, 30);

    frames     = 0;
    reset_done = 1'b0;
    while (frames < 5) begin
      action = random_range(driver_state, 0, 99);
      if (action < 40) begin
        random_frame();
        frames++;
      end else if (action < 52) begin
        target = random_range(driver_state, 0, 3);
        count  = random_range(driver_state, 1, 8);
        start  = random_range(driver_state, 0, target_depth(4'(target)) - count);
        if (target == int'(TARGET_REGISTERS)) begin
          random_registers();
        end else begin
          block.delete();
          for (int index = 0; index < count; index++)
            block.push_back({next_random(driver_state), next_random(driver_state)});
          send_write(4'(target), start, block);
        end
      end else if (action < 66) begin
        target = random_range(driver_state, 0, 3);
        count  = random_range(driver_state, 1, 16);
        start  = random_range(driver_state, 0, ((target == int'(TARGET_REGISTERS)) ? 6 : 60) - ((target == 3) ? 6 : 16));
        if (target == int'(TARGET_REGISTERS))
          count = random_range(driver_state, 1, 6 - start);
        send_read(4'(target), start, count);
      end else if (action < 72) begin
        write_register_word(WORD_STATUS, {48'd0, 16'(next_random(driver_state))});
      end else if (action < 82) begin
        random_bad_packet();
      end else if (action < 88) begin
        drain();
        send_frame(drive_grid, random_range(driver_state, 0, 1100));
      end else if (action < 94) begin
        ready_percent  = random_range(driver_state, 20, 100);
        bubble_percent = random_range(driver_state, 0, 30);
      end else if (!reset_done) begin
        reset_done = 1'b1;
        random_frame();
        frames++;
        repeat (random_range(driver_state, 0, 1200)) @(negedge clk);
        apply_reset();
        send_nop();
        random_registers();
      end
    end
    send_read(TARGET_REGISTERS, 0, 6);
    drain();
    bubble_percent = 0;
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  registers_t reference_registers;
  registers_t bench_registers;

  initial begin
    rst_n               = 1'b0;
    west_tvalid         = 1'b0;
    west_tdata          = 64'd0;
    west_tlast          = 1'b0;
    west_tuser          = 1'b0;
    east_tready         = 1'b1;
    cycle               = 0;
    cycle_limit         = 100000;
    errors              = 0;
    beats_checked       = 0;
    results_checked     = 0;
    readbacks_checked   = 0;
    notices_checked     = 0;
    packet_beat         = 0;
    packets_expected    = 0;
    east_beats_total    = 0;
    west_beats_total    = 0;
    frames_committed    = 0;
    frames_dropped      = 0;
    resets_applied      = 0;
    reset_acted         = 1'b0;
    low_previous        = 1'b0;
    east_waiting        = 1'b0;
    east_waiting_data   = 64'd0;
    east_waiting_last   = 1'b0;
    east_waiting_user   = 1'b0;
    west_fired          = 1'b0;
    measuring_stall     = 1'b0;
    west_stall_cycles   = 0;
    eval_latency_max    = 0;
    last_east_time      = 0.0;
    ready_mode          = READY_HIGH;
    ready_percent       = 100;
    bubble_percent      = 0;
    west_abort          = 1'b0;
    parse_state         = PARSE_DISCARD;
    frame_beat          = 0;
    write_target        = 4'd0;
    write_start         = 0;
    write_count         = 0;
    write_index         = 0;
    sequence_count      = 12'd0;
    seeds               = seeds_after_reset();
    expected_queue.delete();
    result_log.delete();
    linear_map(drive_grid, 0, 0, 0);
    linear_map(scratch_grid, 0, 0, 0);
    linear_map(frame_grid, 0, 0, 0);
    foreach (known_gain0[address]) begin
      known_gain0[address] = 1'b0;
      known_gain1[address] = 1'b0;
    end
    foreach (known_control[index])
      known_control[index] = 1'b0;
    reset_registers();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose       = $test$plusargs("verbose");
    trace         = $test$plusargs("trace");
    $timeformat(-9, 3, " ns", 0);
    driver_state = seed_state(seed, 1);
    ready_state  = seed_state(seed, 2);
    bubble_state = seed_state(seed, 3);

    // Register reset values against the model's own
    reference_registers = registers_after_reset();
    bench_registers     = shadow_registers();
    if (bench_registers.upper_window != reference_registers.upper_window ||
        bench_registers.lower_window != reference_registers.lower_window ||
        bench_registers.xpoint_target != reference_registers.xpoint_target ||
        bench_registers.step_tolerance != reference_registers.step_tolerance ||
        bench_registers.determinant_floor != reference_registers.determinant_floor ||
        bench_registers.primary_select != reference_registers.primary_select)
      fail("register reset values differ from the model's");

    case (test_name)
      "workload":     test_workload();
      "config":       test_config();
      "bad_packets":  test_bad_packets();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "edges":        test_edges();
      "newton":       test_newton();
      "maps":         test_maps();
      "precision":    test_precision();
      "random":       test_random();
      default:        finish_fail({"unknown test ", test_name});
    endcase

    // Nothing more may arrive
    ready_mode = READY_HIGH;
    repeat (200) @(negedge clk);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d expected east beats never arrived", expected_queue.size()));

    $display("BENCH %s seed %0d: %0d frames committed, %0d dropped, %0d resets, %0d cycles, latency up to %0d",
             test_name, seed, frames_committed, frames_dropped, resets_applied, cycle, eval_latency_max);
    if (errors != 0)
      finish_fail($sformatf("%0d errors", errors));
    $display("BENCH checked %0d packets (%0d results, %0d read-backs, %0d notices), %0d beats",
             results_checked + readbacks_checked + notices_checked, results_checked,
             readbacks_checked, notices_checked, beats_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
