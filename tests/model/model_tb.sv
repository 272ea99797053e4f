// ============================================================================
// model_tb.sv : directed tests of the reference model
// ============================================================================

module model_tb;

  import morecambe_ice_model_pkg::*;

  int failures;
  int group_failures;

  grid_t       grid;
  logic [63:0] gain0 [256];
  logic [63:0] gain1 [256];
  logic [63:0] control_list [64];
  registers_t  registers;
  seeds_t      seeds;
  result_t     result;

  // ==========================================================================
  // Checking
  // ==========================================================================

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      group_failures++;
      if (group_failures <= 10)
        $display("FAIL %s", message);
    end
  endfunction

  function automatic void begin_group(input string name);
    group_failures = 0;
    $display("---- %s", name);
  endfunction

  function automatic void end_group(input string name);
    $display("%s %s", (group_failures == 0) ? "pass" : "FAIL", name);
  endfunction

  function automatic real absolute(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // ==========================================================================
  // Grids
  // ==========================================================================

  function automatic void fill_flat(input int value);
    for (int z = 0; z < GRID_ROWS; z++)
      for (int r = 0; r < GRID_COLUMNS; r++)
        grid[z][r] = value;
  endfunction

  function automatic void fill_linear(input int slope_r, input int slope_z, input int offset);
    for (int z = 0; z < GRID_ROWS; z++)
      for (int r = 0; r < GRID_COLUMNS; r++)
        grid[z][r] = slope_r * r + slope_z * z + offset;
  endfunction

  // psi = 64 a (r - r0)^2 - 64 b (z - z0)^2 with r0 and z0 in eighths of a grid unit
  function automatic void fill_saddle(input int a, input int b, input int r0_eighths, input int z0_eighths);
    int dr;
    int dz;
    for (int z = 0; z < GRID_ROWS; z++)
      for (int r = 0; r < GRID_COLUMNS; r++) begin
        dr = 8 * r - r0_eighths;
        dz = 8 * z - z0_eighths;
        grid[z][r] = a * dr * dr - b * dz * dz;
      end
  endfunction

  function automatic void fill_bowl(input int a, input int b, input int r0_eighths, input int z0_eighths);
    int dr;
    int dz;
    for (int z = 0; z < GRID_ROWS; z++)
      for (int r = 0; r < GRID_COLUMNS; r++) begin
        dr = 8 * r - r0_eighths;
        dz = 8 * z - z0_eighths;
        grid[z][r] = a * dr * dr + b * dz * dz;
      end
  endfunction

  function automatic logic [63:0] make_window(input int r_min, input int r_max, input int z_min, input int z_max);
    return {16'(z_max), 16'(z_min), 16'(r_max), 16'(r_min)};
  endfunction

  // ==========================================================================
  // Catmull-Rom basis in real arithmetic
  // ==========================================================================

  function automatic real basis_value(input int index, input real t);
    case (index)
      0:       return (-t * t * t + 2.0 * t * t - t) / 2.0;
      1:       return (3.0 * t * t * t - 5.0 * t * t + 2.0) / 2.0;
      2:       return (-3.0 * t * t * t + 4.0 * t * t + t) / 2.0;
      default: return (t * t * t - t * t) / 2.0;
    endcase
  endfunction

  function automatic real basis_first(input int index, input real t);
    case (index)
      0:       return (-3.0 * t * t + 4.0 * t - 1.0) / 2.0;
      1:       return (9.0 * t * t - 10.0 * t) / 2.0;
      2:       return (-9.0 * t * t + 8.0 * t + 1.0) / 2.0;
      default: return (3.0 * t * t - 2.0 * t) / 2.0;
    endcase
  endfunction

  function automatic real basis_second(input int index, input real t);
    case (index)
      0:       return -3.0 * t + 2.0;
      1:       return 9.0 * t - 5.0;
      2:       return -9.0 * t + 4.0;
      default: return 3.0 * t - 1.0;
    endcase
  endfunction

  function automatic int grid_clip(input int value, input int high);
    if (value < 0)
      return 0;
    if (value > high)
      return high;
    return value;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Weight sums and the Catmull-Rom basis
  task automatic test_weights();
    int  value_weight [4];
    int  first_weight [4];
    int  second_weight [4];
    real t;
    real exact;
    real error;
    begin_group("weights");
    for (int f = 0; f < 1024; f++) begin
      weights(10'(f), value_weight, first_weight, second_weight);
      t = real'(f) / 1024.0;
      check(value_weight[0] + value_weight[1] + value_weight[2] + value_weight[3] == 65536,
            $sformatf("value weight sum at f=%0d", f));
      check(first_weight[0] + first_weight[1] + first_weight[2] + first_weight[3] == 0,
            $sformatf("first weight sum at f=%0d", f));
      for (int index = 0; index < 4; index++) begin
        check(value_weight[index] >= -131072 && value_weight[index] <= 131071, "value weight range");
        check(first_weight[index] >= -131072 && first_weight[index] <= 131071, "first weight range");
        check(second_weight[index] >= -131072 && second_weight[index] <= 131071, "second weight range");

        // Second-derivative weights are exact at 13 fraction bits
        check(real'(second_weight[index]) == basis_second(index, t) * 8192.0,
              $sformatf("second weight %0d at f=%0d: %0d", index, f, second_weight[index]));

        // Three rounded weights within half an LSB, ties away from zero
        exact = basis_value(index, t) * 65536.0;
        error = absolute(real'(value_weight[index]) - exact);
        if (index < 3) begin
          check(error <= 0.5, $sformatf("value weight %0d at f=%0d: %0d against %f", index, f, value_weight[index], exact));
          if (error == 0.5)
            check(absolute(real'(value_weight[index])) > absolute(exact), $sformatf("value tie at f=%0d", f));
        end else begin
          check(error <= 1.5, $sformatf("value weight 3 at f=%0d: %0d against %f", f, value_weight[index], exact));
        end
        exact = basis_first(index, t) * 65536.0;
        error = absolute(real'(first_weight[index]) - exact);
        if (index < 3) begin
          check(error <= 0.5, $sformatf("first weight %0d at f=%0d: %0d against %f", index, f, first_weight[index], exact));
          if (error == 0.5)
            check(absolute(real'(first_weight[index])) > absolute(exact), $sformatf("first tie at f=%0d", f));
        end else begin
          check(error <= 1.5, $sformatf("first weight 3 at f=%0d: %0d against %f", f, first_weight[index], exact));
        end
      end
    end
    end_group("weights");
  endtask

  // Flat map at every fraction
  task automatic test_flat(input int value);
    lane_result_t lane;
    int           t;
    int           u;
    int           row;
    int           column;
    begin_group($sformatf("flat map %0d", value));
    fill_flat(value);
    for (int f = 0; f < 1024; f++)
      for (int pairing = 0; pairing < 3; pairing++) begin
        u      = f;
        t      = (pairing == 0) ? f : (pairing == 1) ? 1023 - f : (f * 389 + 7) % 1024;
        column = (f + pairing) % 31;
        row    = (f * 7 + pairing) % 63;
        lane   = lane_evaluate(grid, 16'(column * 1024 + u), 16'(row * 1024 + t));
        check(lane.psi == value && lane.psi_r == 0 && lane.psi_z == 0 &&
              lane.psi_rr == 0 && lane.psi_rz == 0 && lane.psi_zz == 0 && !lane.clamped,
              $sformatf("flat %0d at t=%0d u=%0d: %0d %0d %0d %0d %0d %0d", value, t, u,
                        lane.psi, lane.psi_r, lane.psi_z, lane.psi_rr, lane.psi_rz, lane.psi_zz));
      end
    end_group($sformatf("flat map %0d", value));
  endtask

  // Linear map at every fraction
  task automatic test_linear(input int slope_r, input int slope_z, input int offset);
    lane_result_t lane;
    int           t;
    int           u;
    int           row;
    int           column;
    real          exact;
    real          tolerance;
    begin_group($sformatf("linear map %0d r + %0d z + %0d", slope_r, slope_z, offset));
    fill_linear(slope_r, slope_z, offset);
    tolerance = 1.0 + 4.0 * (absolute(real'(slope_r)) + absolute(real'(slope_z))) / 65536.0;
    for (int f = 0; f < 1024; f++)
      for (int pairing = 0; pairing < 3; pairing++) begin
        u      = f;
        t      = (pairing == 0) ? f : (pairing == 1) ? 1023 - f : (f * 389 + 7) % 1024;
        // Interior stencils only, since edge samples repeat
        column = 1 + (f + pairing) % 29;
        row    = 1 + (f * 7 + pairing) % 61;
        lane   = lane_evaluate(grid, 16'(column * 1024 + u), 16'(row * 1024 + t));
        exact  = real'(slope_r) * (real'(column) + real'(u) / 1024.0) +
                 real'(slope_z) * (real'(row) + real'(t) / 1024.0) + real'(offset);
        check(absolute(real'(lane.psi) - exact) <= tolerance,
              $sformatf("linear psi at (%0d+%0d, %0d+%0d): %0d against %f", column, u, row, t, lane.psi, exact));
        check(lane.psi_r == slope_r && lane.psi_z == slope_z,
              $sformatf("linear gradient at t=%0d u=%0d: %0d %0d", t, u, lane.psi_r, lane.psi_z));
        check(lane.psi_rr == 0 && lane.psi_rz == 0 && lane.psi_zz == 0,
              $sformatf("linear curvature at t=%0d u=%0d: %0d %0d %0d", t, u, lane.psi_rr, lane.psi_rz, lane.psi_zz));
      end
    end_group($sformatf("linear map %0d r + %0d z + %0d", slope_r, slope_z, offset));
  endtask

  // Random grid and grid clamp
  task automatic test_random_grid();
    lane_result_t lane;
    logic [15:0]  point_r;
    logic [15:0]  point_z;
    int           row_base;
    int           column_base;
    int           value_t [4];
    int           first_t [4];
    int           second_t [4];
    int           value_u [4];
    int           first_u [4];
    int           second_u [4];
    real          sample;
    real          exact [6];
    int           model [6];
    begin_group("random grid against one-step sums");
    for (int z = 0; z < GRID_ROWS; z++)
      for (int r = 0; r < GRID_COLUMNS; r++)
        grid[z][r] = $signed(32'($urandom())) >>> 12;
    for (int trial = 0; trial < 2000; trial++) begin
      point_r = 16'($urandom());
      point_z = 16'($urandom());
      lane    = lane_evaluate(grid, point_r, point_z);
      check(lane.clamped == (point_r > R_LIMIT || point_z > Z_LIMIT), "clamped flag");
      if (point_r > R_LIMIT)
        point_r = R_LIMIT;
      if (point_z > Z_LIMIT)
        point_z = Z_LIMIT;
      column_base = int'(point_r[15:10]) - 1;
      row_base    = int'(point_z[15:10]) - 1;
      weights(point_z[9:0], value_t, first_t, second_t);
      weights(point_r[9:0], value_u, first_u, second_u);
      for (int index = 0; index < 6; index++)
        exact[index] = 0.0;
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++) begin
          sample   = real'(grid[grid_clip(row_base + a, 63)][grid_clip(column_base + b, 31)]);
          exact[0] += real'(value_u[b]) * real'(value_t[a]) * sample / 4294967296.0;
          exact[1] += real'(first_u[b]) * real'(value_t[a]) * sample / 4294967296.0;
          exact[2] += real'(value_u[b]) * real'(first_t[a]) * sample / 4294967296.0;
          exact[3] += real'(second_u[b]) * real'(value_t[a]) * sample / 536870912.0;
          exact[4] += real'(first_u[b]) * real'(first_t[a]) * sample / 4294967296.0;
          exact[5] += real'(value_u[b]) * real'(second_t[a]) * sample / 536870912.0;
        end
      model = '{lane.psi, lane.psi_r, lane.psi_z, lane.psi_rr, lane.psi_rz, lane.psi_zz};
      // Pass 1 rounding reaches psiRR through weights that sum to 12 in magnitude
      for (int index = 0; index < 6; index++)
        check(absolute(real'(model[index]) - exact[index]) <= 7.0,
              $sformatf("result %0d at (%0d, %0d): %0d against %f", index, point_r, point_z, model[index], exact[index]));
    end

    // Grid limits themselves are not clamped
    check(!lane_evaluate(grid, R_LIMIT, Z_LIMIT).clamped, "no clamp at (31.0, 63.0)");
    check(lane_evaluate(grid, R_LIMIT + 16'd1, 16'd0).clamped && lane_evaluate(grid, 16'd0, Z_LIMIT + 16'd1).clamped,
          "clamp just beyond the grid");
    check(lane_evaluate(grid, 16'hFFFF, 16'hFFFF).psi == grid[63][31], "far corner gives the corner sample");
    end_group("random grid against one-step sums");
  endtask

  // Newton step and saddle search
  task automatic test_saddle();
    search_result_t search;
    logic [63:0]    window;
    int             target_r;
    int             target_z;
    lane_result_t   lane;
    newton_step_t   step;
    int             tolerance;
    begin_group("saddle search");

    // One Newton step on known lane values: psiR / psiRR = 0.5 grid units
    lane = '{psi: 0, psi_r: 1024, psi_z: 0, psi_rr: 2048, psi_rz: 0, psi_zz: -2048, clamped: 1'b0};
    step = newton_step(lane, 6'd0);
    check(!step.determinant_fail && step.determinant == -65'sd4194304 && step.leading_one == 22 &&
          step.mantissa == 12'd2048 && step.reciprocal == 13'd8191 && step.scaled_r == -18'sd256 &&
          step.step_r == 17'sd512 && step.step_z == 17'sd0,
          $sformatf("known step: det %0d p %0d m %0d q %0d a %0d d %0d %0d", step.determinant, step.leading_one,
                    step.mantissa, step.reciprocal, step.scaled_r, step.step_r, step.step_z));

    // Lane extremes need the 65-bit determinant and numerators
    lane = '{psi: 0, psi_r: -2147483648, psi_z: 2147483647, psi_rr: 2147483647, psi_rz: -2147483648,
             psi_zz: -2147483648, clamped: 1'b0};
    step = newton_step(lane, 6'd62);
    check(step.determinant == -(65'sd1 <<< 63) + (65'sd1 <<< 31) && step.leading_one == 62 && !step.determinant_fail,
          $sformatf("extreme det %0d p %0d", step.determinant, step.leading_one));
    check(step.numerator_r == (65'sd1 <<< 63) - (65'sd1 <<< 31) && step.numerator_z == -(65'sd1 <<< 32) + 65'sd1,
          $sformatf("extreme numerators %0d %0d", step.numerator_r, step.numerator_z));
    check(step.mantissa == 12'd4095 && step.reciprocal == 13'd4097 && step.scaled_r == 18'sd1023 &&
          step.step_r == -17'sd1023 && step.scaled_z == -18'sd1 && step.step_z == 17'sd1,
          $sformatf("extreme step m %0d q %0d a %0d %0d d %0d %0d", step.mantissa, step.reciprocal,
                    step.scaled_r, step.scaled_z, step.step_r, step.step_z));
    check(newton_step(lane, 6'd63).determinant_fail, "floor 2^63 above every determinant");

    // Small determinant, large numerator: both saturations
    lane = '{psi: 0, psi_r: 1048576, psi_z: 0, psi_rr: 4, psi_rz: 0, psi_zz: -4, clamped: 1'b0};
    step = newton_step(lane, 6'd0);
    check(step.leading_one == 4 && step.mantissa == 12'd2048 && step.scaled_r == -18'sd131072 && step.step_r == 17'sd65535,
          $sformatf("saturated step p %0d m %0d a %0d d %0d", step.leading_one, step.mantissa, step.scaled_r, step.step_r));

    // Floor at exactly |det|
    lane = '{psi: 0, psi_r: 1, psi_z: 1, psi_rr: 16, psi_rz: 0, psi_zz: -4, clamped: 1'b0};
    check(!newton_step(lane, 6'd6).determinant_fail && newton_step(lane, 6'd7).determinant_fail,
          "determinant floor at 2^6");
    lane.psi_zz = 0;
    check(newton_step(lane, 6'd0).determinant_fail, "zero determinant ends the search");

    // Upper window, X-point at (13.375, 50.625)
    fill_saddle(20, 12, 107, 405);
    target_r = 13696;
    target_z = 51840;
    window   = make_window(4096, 28672, 36864, 61440);
    search   = xpoint_search(grid, window, 16'd16384, 16'd49152, 16'd2, 6'd0);
    check(search.converged && !search.determinant_fail && search.iterations <= 4 &&
          search.r >= 16'(target_r - 1) && search.r <= 16'(target_r + 1) &&
          search.z >= 16'(target_z - 1) && search.z <= 16'(target_z + 1),
          $sformatf("upper search: (%0d, %0d) in %0d, converged %0d", search.r, search.z, search.iterations, search.converged));
    $display("upper search ends at (%0d, %0d) after %0d updates, X-point (%0d, %0d)",
             search.r, search.z, search.iterations, target_r, target_z);

    // Tolerance equal to the first step converges at once, one less does not
    step      = newton_step(lane_evaluate(grid, 16'd16384, 16'd49152), 6'd0);
    tolerance = (step.step_r < 0) ? -int'(step.step_r) : int'(step.step_r);
    if (((step.step_z < 0) ? -int'(step.step_z) : int'(step.step_z)) > tolerance)
      tolerance = (step.step_z < 0) ? -int'(step.step_z) : int'(step.step_z);
    search = xpoint_search(grid, window, 16'd16384, 16'd49152, 16'(tolerance), 6'd0);
    check(search.converged && search.iterations == 4'd1, $sformatf("tolerance %0d: %0d updates", tolerance, search.iterations));
    search = xpoint_search(grid, window, 16'd16384, 16'd49152, 16'(tolerance - 1), 6'd0);
    check(search.converged && search.iterations == 4'd2, $sformatf("tolerance %0d: %0d updates", tolerance - 1, search.iterations));

    // Lower window, X-point at (21.875, 9.25), from a far seed
    fill_saddle(30, 18, 175, 74);
    target_r = 22400;
    target_z = 9472;
    window   = make_window(4096, 28672, 3072, 27648);
    search   = xpoint_search(grid, window, 16'd4096, 16'd27648, 16'd2, 6'd0);
    check(search.converged && search.iterations <= 4 &&
          search.r >= 16'(target_r - 1) && search.r <= 16'(target_r + 1) &&
          search.z >= 16'(target_z - 1) && search.z <= 16'(target_z + 1),
          $sformatf("lower search: (%0d, %0d) in %0d, converged %0d", search.r, search.z, search.iterations, search.converged));
    $display("lower search ends at (%0d, %0d) after %0d updates, X-point (%0d, %0d)",
             search.r, search.z, search.iterations, target_r, target_z);

    // Positive curvature ends at the start point
    fill_bowl(20, 12, 107, 405);
    search = xpoint_search(grid, make_window(4096, 28672, 36864, 61440), 16'd16384, 16'd49152, 16'd2, 6'd0);
    check(search.determinant_fail && !search.converged && search.iterations == 0 &&
          search.r == 16'd16384 && search.z == 16'd49152, "bowl ends on the determinant");
    end_group("saddle search");
  endtask

  // Position update at window edges
  task automatic test_position_update();
    logic [15:0]        position;
    logic signed [16:0] step;
    logic [15:0]        minimum;
    logic [15:0]        maximum;
    int                 next;
    int                 expected;
    begin_group("position update");

    // Upper window Z 48 to 62, x = 60.0, d = -5.0
    check(position_update(16'd61440, -17'sd5120, 16'd49152, 16'd63488) == 16'd63488, "step past Z max gives 62.0");
    check(position_update(16'd49252, 17'sd5120, 16'd49152, 16'd63488) == 16'd49152, "step past Z min gives 48.0");
    check(position_update(16'd512, 17'sd30000, 16'd1024, 16'd63488) == 16'd1024, "negative result gives min");
    check(position_update(16'd65535, -17'sd65536, 16'd0, 16'd65535) == 16'd65535, "largest result gives max");
    check(position_update(16'd0, 17'sd65535, 16'd0, 16'd65535) == 16'd0, "smallest result gives min");

    // Random steps against integer arithmetic
    for (int trial = 0; trial < 20000; trial++) begin
      position = 16'($urandom());
      step     = 17'($urandom());
      minimum  = 16'($urandom());
      maximum  = (trial % 4 == 0) ? 16'($urandom()) : 16'(int'(minimum) + int'($urandom_range(0, 65535 - int'(minimum))));
      next     = int'(position) - int'(step);
      expected = (next < int'(minimum)) ? int'(minimum) : (next > int'(maximum)) ? int'(maximum) : next;
      check(int'(position_update(position, step, minimum, maximum)) == expected,
            $sformatf("update %0d - %0d in [%0d, %0d]", position, step, minimum, maximum));
    end
    end_group("position update");
  endtask

  // Seed rule and window rewrite
  task automatic test_seed_rule();
    logic [15:0] start_r;
    logic [15:0] start_z;
    logic [63:0] narrow_window;
    begin_group("seed rule");
    registers = registers_after_reset();
    seeds     = seeds_after_reset();
    for (int index = 0; index < 64; index++)
      control_list[index] = {32'd0, 16'd32768, 16'd16384};
    for (int index = 0; index < 256; index++) begin
      gain0[index] = 64'd0;
      gain1[index] = 64'd0;
    end

    // No saddle in the upper window: the search ends at the R max edge
    fill_saddle(20, 12, 240, 405);
    evaluate_frame(grid, gain0, gain1, control_list, registers, seeds, 12'd0, 16'd0, result);
    check(!result.search[0].converged && result.search[0].iterations == 4'd8 && result.search[0].r == 16'd28672,
          $sformatf("no saddle: (%0d, %0d) after %0d", result.search[0].r, result.search[0].z, result.search[0].iterations));
    check(!seeds.valid[0], "no seed from a search that did not converge");

    // Saddle in the window: the search starts from the centre, not from the edge
    fill_saddle(20, 12, 107, 405);
    search_start(seeds.valid[0], seeds.r[0], seeds.z[0], registers.upper_window, start_r, start_z);
    check(start_r == 16'd16384 && start_z == 16'd49152, $sformatf("start at centre: (%0d, %0d)", start_r, start_z));
    evaluate_frame(grid, gain0, gain1, control_list, registers, seeds, 12'd1, 16'd0, result);
    check(result.search[0].converged && result.search[0].iterations >= 4'd2, "saddle found from the centre");
    check(result.frame_flags[FLAG_UPPER_CONVERGED] && result.beat[0][0] && !result.beat[0][1] &&
          result.beat[0][15:12] == result.search[0].iterations && result.beat[1][15:0] == result.search[0].r,
          $sformatf("converged header %h beat 1 %h", result.beat[0], result.beat[1]));
    check(seeds.valid[0] && seeds.r[0] == result.search[0].r && seeds.z[0] == result.search[0].z,
          "seed kept after a converged search");

    // Same map: the search starts at its seed and converges at once
    evaluate_frame(grid, gain0, gain1, control_list, registers, seeds, 12'd2, 16'd0, result);
    check(result.search[0].converged && result.search[0].iterations == 4'd1,
          $sformatf("seeded search took %0d updates", result.search[0].iterations));

    // Window rewrite: the seed is clamped to the new window at once
    narrow_window          = make_window(4096, 12288, 36864, 61440);
    registers.upper_window = narrow_window;
    search_start(seeds.valid[0], seeds.r[0], seeds.z[0], narrow_window, start_r, start_z);
    check(start_r == 16'd12288 && start_z == seeds.z[0], $sformatf("seed clamped to the new window: %0d", start_r));
    evaluate_frame(grid, gain0, gain1, control_list, registers, seeds, 12'd3, 16'd0, result);
    check(result.search[0].r == 16'd12288 && !result.search[0].converged && !seeds.valid[0],
          $sformatf("rewritten window: r %0d converged %0d", result.search[0].r, result.search[0].converged));

    // Then the centre of the new window
    search_start(seeds.valid[0], seeds.r[0], seeds.z[0], narrow_window, start_r, start_z);
    check(start_r == 16'd8192 && start_z == 16'd49152, $sformatf("centre of the new window: (%0d, %0d)", start_r, start_z));

    // Positive curvature: DET at the first evaluation, both sticky bits
    registers = registers_after_reset();
    fill_bowl(20, 12, 107, 405);
    evaluate_frame(grid, gain0, gain1, control_list, registers, seeds, 12'd4, 16'h0001, result);
    check(result.search[0].determinant_fail && result.search[0].iterations == 4'd0 &&
          result.frame_flags[FLAG_UPPER_DET] && result.frame_flags[FLAG_LOWER_DET] &&
          result.status_events == 16'h0078 && result.beat[0][31:16] == 16'h0079,
          $sformatf("bowl flags %h events %h header %h", result.frame_flags, result.status_events, result.beat[0]));
    check(!seeds.valid[0] && !seeds.valid[1], "no seeds after DET");
    end_group("seed rule");
  endtask

  // Reciprocal against exact division
  task automatic test_reciprocal();
    logic [12:0] quotient;
    begin_group("reciprocal");
    for (int mantissa = 2048; mantissa < 4096; mantissa++) begin
      quotient = reciprocal(12'(mantissa));
      check(int'(quotient) * mantissa <= 16777215 && (int'(quotient) + 1) * mantissa > 16777215 &&
            int'(quotient) >= 4097,
            $sformatf("reciprocal of %0d: %0d", mantissa, quotient));
    end
    end_group("reciprocal");
  endtask

  // Gain pattern and rounding by division
  function automatic int gain_pattern(input int coil, input int error_index);
    return ((coil * 977 + error_index * 131) % 65536) - 32768;
  endfunction

  function automatic longint reference_rounding(input longint value, input int shift);
    longint divisor;
    divisor = longint'(1) <<< shift;
    if (value >= 0)
      return (value + divisor / 2) / divisor;
    return -((-value + divisor / 2) / divisor);
  endfunction

  // Gain layout and request saturation
  task automatic test_gains();
    logic signed [23:0] errors [ERRORS];
    logic signed [23:0] requests [COILS];
    bit                 saturated;
    longint             accumulator;
    longint             expected;
    int                 coil;
    int                 error_index;
    begin_group("gains and requests");

    // Memories filled by walking words and lanes, the inverse of the coil and error indexing
    for (int memory = 0; memory < 2; memory++)
      for (int word = 0; word < 256; word++)
        for (int lane = 0; lane < 4; lane++) begin
          coil        = (word / 64) * 8 + memory * 4 + lane;
          error_index = word % 64;
          if (memory == 0)
            gain0[word][16 * lane +: 16] = (word < 192) ? 16'(gain_pattern(coil, error_index)) : 16'hDEAD;
          else
            gain1[word][16 * lane +: 16] = (word < 192) ? 16'(gain_pattern(coil, error_index)) : 16'hBEEF;
        end
    for (int index = 0; index < ERRORS; index++)
      errors[index] = 24'((index * 40503 + 11) % 16777216 - 8388608) >>> (index % 12);

    // Gain layout
    for (int c = 0; c < COILS; c++)
      for (int k = 0; k < ERRORS; k++)
        check(int'(gain(gain0, gain1, c, k)) == gain_pattern(c, k), $sformatf("gain G[%0d][%0d]", c, k));

    // Ordinary requests
    coil_requests(gain0, gain1, errors, requests, saturated);
    for (int c = 0; c < COILS; c++) begin
      accumulator = 0;
      for (int k = 0; k < ERRORS; k++)
        accumulator += reference_rounding(longint'(errors[k]) * longint'(gain_pattern(c, k)), 8);
      expected = reference_rounding(accumulator, 7);
      if (expected > 8388607)
        expected = 8388607;
      if (expected < -8388608)
        expected = -8388608;
      check(longint'(requests[c]) == expected, $sformatf("request %0d: %0d against %0d", c, requests[c], expected));
    end

    // Largest products reach only 2^36 in the accumulator, so its 40-bit saturation cannot occur
    // and only the request saturates.
    for (int word = 0; word < 192; word++) begin
      gain0[word] = {4{16'h8000}};
      gain1[word] = {4{16'h7FFF}};
    end
    for (int index = 0; index < ERRORS; index++)
      errors[index] = -24'sd8388608;
    coil_requests(gain0, gain1, errors, requests, saturated);
    check(saturated, "request saturation flagged");
    for (int c = 0; c < COILS; c++)
      check(requests[c] == (((c % 8) < 4) ? 24'sd8388607 : -24'sd8388608), $sformatf("saturated request %0d: %0d", c, requests[c]));

    // Small requests do not flag
    for (int index = 0; index < ERRORS; index++)
      errors[index] = (index == 5) ? 24'sd1000 : 24'sd0;
    coil_requests(gain0, gain1, errors, requests, saturated);
    check(!saturated && requests[0] == -24'sd1000 && requests[4] == 24'sd1000,
          $sformatf("small requests %0d %0d saturated %0d", requests[0], requests[4], saturated));

    // Rounding ties of the product and of the request
    for (int word = 0; word < 192; word++) begin
      gain0[word] = 64'd0;
      gain1[word] = 64'd0;
    end
    gain0[0][15:0] = 16'sd1;
    errors[0]      = 24'sd128;
    errors[5]      = 24'sd0;
    coil_requests(gain0, gain1, errors, requests, saturated);
    check(requests[0] == 24'sd0, $sformatf("128 x 1: h = 1, request %0d", requests[0]));
    errors[0] = 24'sd16384;
    coil_requests(gain0, gain1, errors, requests, saturated);
    check(requests[0] == 24'sd1, $sformatf("16384 x 1: h = 64, request %0d", requests[0]));
    errors[0] = 24'sd16256;
    coil_requests(gain0, gain1, errors, requests, saturated);
    check(requests[0] == 24'sd1, $sformatf("16256 x 1: h = 64, request %0d", requests[0]));
    errors[0] = -24'sd16256;
    coil_requests(gain0, gain1, errors, requests, saturated);
    check(requests[0] == -24'sd1 && !saturated, $sformatf("-16256 x 1: request %0d", requests[0]));
    end_group("gains and requests");
  endtask

  // Result packet fields and flags
  task automatic test_packet();
    int          psi_x;
    bit          saturated;
    logic [15:0] status_after;
    begin_group("result packet");
    registers                = registers_after_reset();
    registers.primary_select = 1'b1;
    seeds                    = seeds_after_reset();
    fill_linear(1000, 3, 1000000);
    for (int index = 0; index < 64; index++)
      control_list[index] = {32'(index * 1000), 16'(index * 1024), 16'(index * 512)};
    control_list[7]  = {32'h8000_0000, 16'd1024, 16'd1024};
    control_list[8]  = {32'h8000_0000, 16'd2048, 16'd2048};
    control_list[9]  = {32'd0, 16'd65535, 16'd2048};
    control_list[60] = {32'd0, 16'hFFFF, 16'hFFFF};
    for (int word = 0; word < 256; word++) begin
      gain0[word] = {16'sd100, 16'sd0, -16'sd300, 16'sd4};
      gain1[word] = {-16'sd2, 16'sd0, 16'sd0, 16'sd32767};
    end
    evaluate_frame(grid, gain0, gain1, control_list, registers, seeds, 12'd4095, 16'h0004, result);

    // Header
    status_after = 16'h0004 | result.status_events;
    check(result.beat[0][63:48] == 16'hA5C3 && result.beat[0][47:44] == 4'd0 && result.beat[0][43:32] == 12'd4095 &&
          result.beat[0][31:16] == status_after && result.beat[0][15:12] == result.search[0].iterations &&
          result.beat[0][11:8] == result.search[1].iterations && result.beat[0][7:0] == result.frame_flags,
          $sformatf("header %h", result.beat[0]));
    check(result.frame_flags[7] == 1'b0 && result.status_events[15:10] == 6'd0 && result.status_events[2:0] == 3'd0,
          "reserved and packet bits stay clear");

    // Flags: no saddle in a linear map, error saturation at entries 7 and 8, clamping at entry 9 only
    check(result.frame_flags == 8'h7C, $sformatf("frame flags %h", result.frame_flags));
    check(result.status_events == 16'h03F8, $sformatf("status events %h", result.status_events));

    // X-point beats
    for (int index = 0; index < 2; index++)
      check(result.beat[1 + index] == {32'(result.xpoint_psi[index]), result.search[index].z, result.search[index].r},
            $sformatf("X-point beat %0d", index));
    check(result.search[0].r == 16'd16384 && result.search[0].z == 16'd49152 &&
          result.search[1].r == 16'd16384 && result.search[1].z == 16'd15360, "DET ends at the window centres");
    check(result.xpoint_psi[1] == 1000000 + 16000 + 45, $sformatf("lower flux %0d", result.xpoint_psi[1]));
    psi_x = result.xpoint_psi[1];

    // Errors
    check(result.errors[0] == 24'(lane_evaluate(grid, 16'd0, 16'd0).psi - psi_x), "error 0");
    check(result.errors[7] == 24'sd8388607, $sformatf("error 7 saturates: %0d", result.errors[7]));
    check(result.errors[12] == control_error(1000000 + 6000 + 36, 12000, psi_x, saturated) && !saturated, "error 12");
    check(result.errors[60] == 24'sd0 && result.errors[61] == 24'sd0 &&
          result.errors[62] == 24'sd0 && result.errors[63] == 24'sd0, "position errors at the targets");

    // Requests sign-extended in pairs
    for (int pair = 0; pair < 12; pair++)
      check(result.beat[3 + pair][31:0] == 32'(result.requests[2 * pair]) &&
            result.beat[3 + pair][63:32] == 32'(result.requests[2 * pair + 1]) &&
            result.beat[3 + pair][31:24] == {8{result.requests[2 * pair][23]}},
            $sformatf("request beat %0d: %h", pair, result.beat[3 + pair]));
    end_group("result packet");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    failures = 0;
    test_weights();
    test_flat(1 << 30);
    test_flat(-2147483648);
    test_flat(12345);
    test_linear(1234, -567, 1000000);
    test_linear(-3001, 2222, -2000000000);
    test_random_grid();
    test_saddle();
    test_position_update();
    test_seed_rule();
    test_reciprocal();
    test_gains();
    test_packet();
    if (failures != 0)
      $fatal(1, "MODEL TESTS FAILED: %0d checks", failures);
    $display("MODEL TESTS PASSED");
    $finish;
  end

endmodule
