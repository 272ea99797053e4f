// ============================================================================
// ice_tracker_tb.sv : X-point tracker unit testbench
// ============================================================================

module ice_tracker_tb;

  import ice_pkg::*;

  localparam longint SCHEDULER_CYCLES = 6;
  localparam longint LANE_CYCLES      = 20;
  localparam longint RESULT_SPACING   = 3;
  localparam longint ITERATION_LIMIT  = 40;
  localparam int     RANDOM_FRAMES    = 300;

  int errors;
  int frames;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic reset_n;

  always #5 clk = ~clk;

  logic        start;
  logic [63:0] upper_window;
  logic [63:0] lower_window;
  logic [15:0] step_tolerance;
  logic [5:0]  determinant_floor;
  logic        point_valid;
  logic        point_ready;
  logic [15:0] point_r;
  logic [15:0] point_z;
  logic [7:0]  point_tag;
  logic        result_valid;
  logic [7:0]  result_tag;
  logic [31:0] result_psi;
  logic [31:0] result_psi_r;
  logic [31:0] result_psi_z;
  logic [31:0] result_psi_rr;
  logic [31:0] result_psi_rz;
  logic [31:0] result_psi_zz;
  logic        done;
  logic [15:0] upper_r;
  logic [15:0] upper_z;
  logic [15:0] lower_r;
  logic [15:0] lower_z;
  logic [3:0]  upper_iterations;
  logic [3:0]  lower_iterations;
  logic        upper_converged;
  logic        lower_converged;
  logic        upper_determinant_fail;
  logic        lower_determinant_fail;

  ice_xpoint_tracker dut (.*);

  // ==========================================================================
  // Flux maps
  // ==========================================================================

  // A map is a quadratic with a fixed Hessian (per grid unit squared) about
  // the point (centre_r, centre_z) in 6.10 units. The gradient is scaled by
  // gradient_gain / 4, so a gain of 8 makes every Newton step twice too long.
  typedef struct {
    longint hessian_rr;
    longint hessian_rz;
    longint hessian_zz;
    longint centre_r;
    longint centre_z;
    longint gradient_gain;
  } flux_map_t;

  flux_map_t map_of [2];

  function automatic longint limit(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic void lane_results(input flux_map_t map, input int unsigned r, input int unsigned z,
                                       output logic [31:0] psi_r, output logic [31:0] psi_z,
                                       output logic [31:0] psi_rr, output logic [31:0] psi_rz,
                                       output logic [31:0] psi_zz);
    longint offset_r;
    longint offset_z;
    offset_r = longint'(r) - map.centre_r;
    offset_z = longint'(z) - map.centre_z;
    psi_r  = 32'(limit(((map.hessian_rr * offset_r + map.hessian_rz * offset_z) * map.gradient_gain) >>> 12, 32));
    psi_z  = 32'(limit(((map.hessian_rz * offset_r + map.hessian_zz * offset_z) * map.gradient_gain) >>> 12, 32));
    psi_rr = 32'(limit(map.hessian_rr, 32));
    psi_rz = 32'(limit(map.hessian_rz, 32));
    psi_zz = 32'(limit(map.hessian_zz, 32));
  endfunction

  // ==========================================================================
  // Reference computation
  // ==========================================================================

  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    if (value >= 0) return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic void reference_step(input logic [31:0] psi_r, input logic [31:0] psi_z,
                                         input logic [31:0] psi_rr, input logic [31:0] psi_rz,
                                         input logic [31:0] psi_zz, input int floor_exponent,
                                         output bit fail, output int step_r, output int step_z);
    logic signed [79:0] determinant;
    logic signed [79:0] numerator_r;
    logic signed [79:0] numerator_z;
    logic signed [79:0] magnitude;
    logic signed [79:0] scaled_r;
    logic signed [79:0] scaled_z;
    longint             mantissa;
    longint             quotient;
    int                 position;

    determinant = 80'($signed(psi_rr)) * 80'($signed(psi_zz)) - 80'($signed(psi_rz)) * 80'($signed(psi_rz));
    numerator_r = 80'($signed(psi_zz)) * 80'($signed(psi_r)) - 80'($signed(psi_rz)) * 80'($signed(psi_z));
    numerator_z = 80'($signed(psi_rr)) * 80'($signed(psi_z)) - 80'($signed(psi_rz)) * 80'($signed(psi_r));
    fail   = 1'b0;
    step_r = 0;
    step_z = 0;
    if (determinant >= 0) begin
      fail = 1'b1;
      return;
    end
    magnitude = -determinant;
    if (magnitude < (80'sd1 <<< floor_exponent)) begin
      fail = 1'b1;
      return;
    end
    position = 0;
    for (int index = 0; index < 80; index++) begin
      if (magnitude[index]) position = index;
    end
    if (position >= 11) mantissa = longint'(magnitude >>> (position - 11));
    else mantissa = longint'(magnitude <<< (11 - position));
    if (mantissa < 2048 || mantissa > 4095) $error("reference mantissa %0d out of range", mantissa);
    quotient = (longint'(1) <<< 24) - 1;
    quotient = quotient / mantissa;
    if (position >= 9) begin
      scaled_r = numerator_r >>> (position - 9);
      scaled_z = numerator_z >>> (position - 9);
    end else begin
      scaled_r = numerator_r <<< (9 - position);
      scaled_z = numerator_z <<< (9 - position);
    end
    if (scaled_r > 80'sd131071) scaled_r = 80'sd131071;
    if (scaled_r < -80'sd131072) scaled_r = -80'sd131072;
    if (scaled_z > 80'sd131071) scaled_z = 80'sd131071;
    if (scaled_z < -80'sd131072) scaled_z = -80'sd131072;
    step_r = int'(limit(-round_shift(longint'(scaled_r) * quotient, 12), 17));
    step_z = int'(limit(-round_shift(longint'(scaled_z) * quotient, 12), 17));
  endfunction

  function automatic int clamp_component(input longint value, input longint minimum, input longint maximum);
    if (value < minimum) return int'(minimum);
    if (value > maximum) return int'(maximum);
    return int'(value);
  endfunction

  typedef struct {
    int position_r;
    int position_z;
    int iterations;
    bit converged;
    bit determinant_fail;
  } search_outcome_t;

  bit              seed_valid_of [2];
  int              seed_r_of     [2];
  int              seed_z_of     [2];
  search_outcome_t expected_of   [2];

  task automatic reference_search(input int search, input logic [63:0] window, input int tolerance,
                                  input int floor_exponent);
    longint      minimum_r;
    longint      maximum_r;
    longint      minimum_z;
    longint      maximum_z;
    int          position_r;
    int          position_z;
    int          step_r;
    int          step_z;
    bit          fail;
    logic [31:0] psi_r;
    logic [31:0] psi_z;
    logic [31:0] psi_rr;
    logic [31:0] psi_rz;
    logic [31:0] psi_zz;
    search_outcome_t outcome;

    minimum_r = longint'(window[15:0]);
    maximum_r = longint'(window[31:16]);
    minimum_z = longint'(window[47:32]);
    maximum_z = longint'(window[63:48]);
    if (seed_valid_of[search]) begin
      position_r = clamp_component(longint'(seed_r_of[search]), minimum_r, maximum_r);
      position_z = clamp_component(longint'(seed_z_of[search]), minimum_z, maximum_z);
    end else begin
      position_r = int'((minimum_r + maximum_r) / 2);
      position_z = int'((minimum_z + maximum_z) / 2);
    end
    outcome = '{position_r, position_z, 0, 1'b0, 1'b0};
    forever begin
      lane_results(map_of[search], 32'(position_r), 32'(position_z), psi_r, psi_z, psi_rr, psi_rz, psi_zz);
      reference_step(psi_r, psi_z, psi_rr, psi_rz, psi_zz, floor_exponent, fail, step_r, step_z);
      if (fail) begin
        outcome.determinant_fail = 1'b1;
        break;
      end
      position_r = clamp_component(longint'(position_r) - longint'(step_r), minimum_r, maximum_r);
      position_z = clamp_component(longint'(position_z) - longint'(step_z), minimum_z, maximum_z);
      outcome.iterations++;
      if (step_r <= tolerance && step_r >= -tolerance && step_z <= tolerance && step_z >= -tolerance) begin
        outcome.converged = 1'b1;
        break;
      end
      if (outcome.iterations == MAX_ITERATIONS) break;
    end
    outcome.position_r  = position_r;
    outcome.position_z  = position_z;
    expected_of[search] = outcome;
    seed_valid_of[search] = outcome.converged;
    seed_r_of[search]     = position_r;
    seed_z_of[search]     = position_z;
  endtask

  // ==========================================================================
  // Scheduler and lane stand-in
  // ==========================================================================

  typedef struct {
    longint      due;
    logic [7:0]  tag;
    logic [31:0] psi_r;
    logic [31:0] psi_z;
    logic [31:0] psi_rr;
    logic [31:0] psi_rz;
    logic [31:0] psi_zz;
  } lane_job_t;

  lane_job_t job_queue [$];
  longint    cycle;
  longint    last_due;
  int        ready_percent;
  int        noise_percent;
  int        accepted_count [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Requests are taken at the edge and turned into lane jobs
  always @(posedge clk) begin
    if (reset_n && point_valid && point_ready) begin
      lane_job_t job;
      int        search;
      search = int'(point_tag[0]);
      if (point_tag[7:6] != TAG_NEWTON) $error("point tag %h is not a Newton tag", point_tag);
      job.due = cycle + SCHEDULER_CYCLES + LANE_CYCLES;
      if (job.due < last_due + RESULT_SPACING) job.due = last_due + RESULT_SPACING;
      last_due = job.due;
      job.tag  = point_tag;
      lane_results(map_of[search], 32'(point_r), 32'(point_z), job.psi_r, job.psi_z, job.psi_rr, job.psi_rz, job.psi_zz);
      job_queue.push_back(job);
      accepted_count[search]++;
    end
  end

  // Lane results and unrelated results in free cycles
  always @(posedge clk) begin
    result_valid  <= 1'b0;
    result_tag    <= 'x;
    result_psi_r  <= 'x;
    result_psi_z  <= 'x;
    result_psi_rr <= 'x;
    result_psi_rz <= 'x;
    result_psi_zz <= 'x;
    point_ready   <= ($urandom_range(99) < ready_percent);
    if (job_queue.size() != 0 && job_queue[0].due == cycle + 1) begin
      lane_job_t job;
      job = job_queue.pop_front();
      result_valid  <= 1'b1;
      result_tag    <= job.tag;
      result_psi    <= $urandom;
      result_psi_r  <= job.psi_r;
      result_psi_z  <= job.psi_z;
      result_psi_rr <= job.psi_rr;
      result_psi_rz <= job.psi_rz;
      result_psi_zz <= job.psi_zz;
    end else if ($urandom_range(99) < noise_percent) begin
      result_valid  <= 1'b1;
      result_tag    <= {($urandom_range(1) == 0) ? TAG_FLUX : TAG_CONTROL, 6'($urandom)};
      result_psi    <= $urandom;
      result_psi_r  <= $urandom;
      result_psi_z  <= $urandom;
      result_psi_rr <= $urandom;
      result_psi_rz <= $urandom;
      result_psi_zz <= $urandom;
    end
  end

  // ==========================================================================
  // Iteration timing
  // ==========================================================================

  // An estimate is committed by the seed load and by every update.
  longint last_commit    [2];
  longint longest_cycles;
  bit     measure;
  int     commit_count   [2];

  always @(posedge clk) begin
    bit commit [2];
    commit[0] = dut.upper_search.seeding || dut.upper_search.update_commit;
    commit[1] = dut.lower_search.seeding || dut.lower_search.update_commit;
    for (int search = 0; search < 2; search++) begin
      if (reset_n && commit[search]) begin
        if (!(search == 0 ? dut.upper_search.seeding : dut.lower_search.seeding)) begin
          longint interval;
          interval = cycle - last_commit[search];
          if (measure && interval > longest_cycles) longest_cycles = interval;
          if (measure && interval > ITERATION_LIMIT) begin
            errors++;
            $error("search %0d: %0d cycles from commit to commit", search, interval);
          end
        end
        last_commit[search] = cycle;
        commit_count[search]++;
      end
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic logic [63:0] window_of(input int minimum_r, input int maximum_r,
                                            input int minimum_z, input int maximum_z);
    return {16'(maximum_z), 16'(minimum_z), 16'(maximum_r), 16'(minimum_r)};
  endfunction

  task automatic check_search(input string name, input int search, input logic [15:0] position_r,
                              input logic [15:0] position_z, input logic [3:0] iterations,
                              input logic converged, input logic determinant_fail);
    search_outcome_t expected;
    expected = expected_of[search];
    if (position_r !== 16'(expected.position_r) || position_z !== 16'(expected.position_z)
        || iterations !== 4'(expected.iterations) || converged !== expected.converged
        || determinant_fail !== expected.determinant_fail) begin
      errors++;
      $error("frame %0d %s: got (%0d, %0d) %0d iterations converged %b det %b, expected (%0d, %0d) %0d iterations converged %b det %b",
             frames, name, position_r, position_z, iterations, converged, determinant_fail,
             expected.position_r, expected.position_z, expected.iterations, expected.converged,
             expected.determinant_fail);
    end
  endtask

  task automatic run_frame(input logic [63:0] window_upper, input logic [63:0] window_lower,
                           input int tolerance, input int floor_exponent);
    int updates [2];
    int accepted_before [2];
    reference_search(0, window_upper, tolerance, floor_exponent);
    reference_search(1, window_lower, tolerance, floor_exponent);
    accepted_before = accepted_count;
    @(negedge clk);
    upper_window      = window_upper;
    lower_window      = window_lower;
    step_tolerance    = 16'(tolerance);
    determinant_floor = 6'(floor_exponent);
    start             = 1'b1;
    @(negedge clk);
    start = 1'b0;
    @(negedge clk);
    if (done !== 1'b0) $error("done is high after start");
    fork
      begin
        wait (done === 1'b1);
      end
      begin
        repeat (2000) @(posedge clk);
        $error("frame %0d: no done", frames);
        $fatal(1, "tracker hangs");
      end
    join_any
    disable fork;
    @(posedge clk);
    check_search("upper", 0, upper_r, upper_z, upper_iterations, upper_converged, upper_determinant_fail);
    check_search("lower", 1, lower_r, lower_z, lower_iterations, lower_converged, lower_determinant_fail);
    for (int search = 0; search < 2; search++) begin
      updates[search] = accepted_count[search] - accepted_before[search];
      if (updates[search] != expected_of[search].iterations + int'(expected_of[search].determinant_fail)) begin
        errors++;
        $error("frame %0d search %0d: %0d points for %0d updates", frames, search, updates[search],
               expected_of[search].iterations);
      end
    end
    frames++;
  endtask

  function automatic flux_map_t saddle(input longint centre_r, input longint centre_z,
                                       input longint curvature_r, input longint curvature_z,
                                       input longint cross_curvature);
    return '{curvature_r, cross_curvature, -curvature_z, centre_r, centre_z, 4};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [63:0] window_upper_reset;
  logic [63:0] window_lower_reset;

  initial begin
    errors         = 0;
    frames         = 0;
    last_due       = 0;
    ready_percent  = 100;
    noise_percent  = 0;
    measure        = 1'b1;
    longest_cycles = 0;
    accepted_count = '{0, 0};
    commit_count   = '{0, 0};
    seed_valid_of  = '{1'b0, 1'b0};
    window_upper_reset = UPPER_WINDOW_RESET;
    window_lower_reset = LOWER_WINDOW_RESET;
    start          = 1'b0;
    reset_n        = 1'b0;
    upper_window   = window_upper_reset;
    lower_window   = window_lower_reset;
    step_tolerance = STEP_TOLERANCE_RESET;
    determinant_floor = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    if (done !== 1'b0 || point_valid !== 1'b0) $error("control outputs after reset: done %b point_valid %b", done, point_valid);

    // Convergence from the window centres, then from the converged seeds
    map_of[0] = saddle(14 * 1024 + 307, 50 * 1024 + 717, 40000, 30000, 5000);
    map_of[1] = saddle(17 * 1024 + 205, 14 * 1024 + 102, 1 << 20, 1 << 19, -(1 << 17));
    run_frame(window_upper_reset, window_lower_reset, 2, 0);
    run_frame(window_upper_reset, window_lower_reset, 2, 0);

    // A window rewrite clamps the converged seed
    run_frame(window_of(4096, 10240, 36864, 61440), window_of(20480, 28672, 3072, 27648), 2, 0);

    // A minimum and a flat map end on the determinant, and the next seed is the centre
    map_of[0] = '{50000, 0, 30000, 16 * 1024, 48 * 1024, 4};
    map_of[1] = '{0, 0, 0, 16 * 1024, 15 * 1024, 4};
    run_frame(window_upper_reset, window_lower_reset, 2, 0);
    map_of[0] = saddle(20 * 1024, 40 * 1024, 3000, 3000, 0);
    map_of[1] = saddle(10 * 1024, 20 * 1024, 3000, 3000, 0);
    run_frame(window_upper_reset, window_lower_reset, 2, 0);

    // Determinant at and below the floor: |det| = 2^20 passes, 2^20 - 1 does not
    map_of[0] = saddle(15 * 1024, 47 * 1024, 1024, 1024, 0);
    map_of[1] = '{1, 1023, 1023, 15 * 1024, 16 * 1024, 4};
    run_frame(window_upper_reset, window_lower_reset, 2, 20);
    map_of[0] = saddle(15 * 1024, 47 * 1024, 1 << 20, 1 << 20, 0);
    run_frame(window_upper_reset, window_lower_reset, 2, 41);

    // Eight updates without convergence, each step twice too long
    map_of[0] = '{40000, 0, -40000, 15 * 1024 + 100, 47 * 1024 + 33, 8};
    map_of[1] = '{40000, 7000, -50000, 17 * 1024, 16 * 1024 + 500, 8};
    run_frame(window_upper_reset, window_lower_reset, 2, 0);

    // Steps past each window edge, with x - d outside 0 to 65535
    map_of[0] = saddle(16 * 1024, 65 * 1024, 40000, 40000, 0);
    map_of[1] = saddle(-10 * 1024, 15 * 1024, 40000, 40000, 0);
    run_frame(window_of(4096, 28672, 48 * 1024, 62 * 1024), window_of(1024, 10240, 3072, 27648), 2, 0);
    map_of[0] = saddle(-30 * 1024, 80 * 1024, 40000, 40000, 0);
    map_of[1] = saddle(90 * 1024, -20 * 1024, 40000, 40000, 0);
    run_frame(window_of(0, 65535, 0, 65535), window_of(0, 65535, 0, 65535), 2, 0);

    // Saturated steps from a shallow saddle with a steep gradient
    map_of[0] = '{16, 0, -16, 16 * 1024 + 5, 48 * 1024 - 7, 400000};
    map_of[1] = '{16, 3, -20, 16 * 1024 - 5, 15 * 1024 + 9, -400000};
    run_frame(window_of(0, 65535, 0, 65535), window_of(0, 65535, 0, 65535), 2, 0);

    $display("FIGURE newton_iteration_cycles %0d", longest_cycles);

    // Random saddles, minima and oscillations under random backpressure and noise
    measure       = 1'b0;
    ready_percent = 70;
    noise_percent = 20;
    for (int frame = 0; frame < RANDOM_FRAMES; frame++) begin
      logic [63:0] window_pair [2];
      int          tolerance;
      int          floor_exponent;
      for (int search = 0; search < 2; search++) begin
        int     low_r;
        int     low_z;
        int     scale;
        longint sign_zz;
        low_r  = $urandom_range(30000);
        low_z  = $urandom_range(30000);
        window_pair[search] = window_of(low_r, low_r + $urandom_range(35000), low_z, low_z + $urandom_range(35000));
        scale  = $urandom_range(30);
        sign_zz = ($urandom_range(9) == 0) ? 1 : -1;
        map_of[search] = '{longint'($urandom_range(1000, 2000)) <<< scale >>> 4,
                           (longint'($urandom_range(2000)) - 1000) <<< scale >>> 4,
                           sign_zz * (longint'($urandom_range(1000, 2000)) <<< scale >>> 4),
                           longint'($urandom_range(80000)) - 8000,
                           longint'($urandom_range(80000)) - 8000,
                           ($urandom_range(4) == 0) ? longint'($urandom_range(1, 12)) : 4};
      end
      tolerance      = $urandom_range(8);
      floor_exponent = ($urandom_range(3) == 0) ? $urandom_range(63) : 0;
      run_frame(window_pair[0], window_pair[1], tolerance, floor_exponent);
    end

    if (errors == 0) begin
      $display("PASS ice_tracker_tb: %0d frames, longest iteration %0d cycles", frames, longest_cycles);
    end else begin
      $error("FAIL ice_tracker_tb: %0d errors in %0d frames", errors, frames);
    end
    $finish;
  end

endmodule
