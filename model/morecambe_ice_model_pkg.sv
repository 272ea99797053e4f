// ============================================================================
// morecambe_ice_model_pkg.sv : bit-exact reference model of the evaluator
// ============================================================================

package morecambe_ice_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [15:0] HEADER_CODE          = 16'hA5C3;
  localparam logic [3:0]  KIND_RESULT          = 4'd0;
  localparam int          GRID_ROWS            = 64;
  localparam int          GRID_COLUMNS         = 32;
  localparam int          CONTROL_POINTS       = 60;
  localparam int          ERRORS               = 64;
  localparam int          COILS                = 24;
  localparam int          MAX_ITERATIONS       = 8;
  localparam int          RESULT_BEATS         = 15;
  localparam logic [15:0] R_LIMIT              = 16'd31744;
  localparam logic [15:0] Z_LIMIT              = 16'd64512;

  // Register reset values
  localparam logic [63:0] UPPER_WINDOW_RESET   = {16'd61440, 16'd36864, 16'd28672, 16'd4096};
  localparam logic [63:0] LOWER_WINDOW_RESET   = {16'd27648, 16'd3072,  16'd28672, 16'd4096};
  localparam logic [63:0] XPOINT_TARGET_RESET  = {16'd15360, 16'd16384, 16'd49152, 16'd16384};
  localparam logic [15:0] STEP_TOLERANCE_RESET = 16'd2;

  // Frame flags
  localparam int FLAG_UPPER_CONVERGED     = 0;
  localparam int FLAG_LOWER_CONVERGED     = 1;
  localparam int FLAG_UPPER_DET           = 2;
  localparam int FLAG_LOWER_DET           = 3;
  localparam int FLAG_CLAMPED             = 4;
  localparam int FLAG_ERROR_SATURATED     = 5;
  localparam int FLAG_REQUEST_SATURATED   = 6;

  // Sticky status bits
  localparam int STATUS_UPPER_DET         = 3;
  localparam int STATUS_LOWER_DET         = 4;
  localparam int STATUS_UPPER_NOT_CONV    = 5;
  localparam int STATUS_LOWER_NOT_CONV    = 6;
  localparam int STATUS_CLAMPED           = 7;
  localparam int STATUS_ERROR_SATURATED   = 8;
  localparam int STATUS_REQUEST_SATURATED = 9;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef int grid_t [GRID_ROWS][GRID_COLUMNS];

  typedef struct {
    int psi;
    int psi_r;
    int psi_z;
    int psi_rr;
    int psi_rz;
    int psi_zz;
    bit clamped;
  } lane_result_t;

  typedef struct {
    logic signed [64:0] determinant;
    logic signed [64:0] numerator_r;
    logic signed [64:0] numerator_z;
    bit                 determinant_fail;
    int                 leading_one;
    logic [11:0]        mantissa;
    logic [12:0]        reciprocal;
    logic signed [17:0] scaled_r;
    logic signed [17:0] scaled_z;
    logic signed [16:0] step_r;
    logic signed [16:0] step_z;
  } newton_step_t;

  typedef struct {
    logic [15:0] r;
    logic [15:0] z;
    logic [3:0]  iterations;
    bit          converged;
    bit          determinant_fail;
    bit          clamped;
  } search_result_t;

  typedef struct {
    logic [63:0] upper_window;
    logic [63:0] lower_window;
    logic [63:0] xpoint_target;
    logic [15:0] step_tolerance;
    logic [5:0]  determinant_floor;
    bit          primary_select;
  } registers_t;

  // Index 0 is the upper search, 1 the lower
  typedef struct {
    bit          valid [2];
    logic [15:0] r [2];
    logic [15:0] z [2];
  } seeds_t;

  typedef struct {
    logic [63:0]        beat [RESULT_BEATS];
    logic [7:0]         frame_flags;
    logic [15:0]        status_events;
    search_result_t     search [2];
    int                 xpoint_psi [2];
    logic signed [23:0] errors [ERRORS];
    logic signed [23:0] requests [COILS];
  } result_t;

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic bit saturates(input longint value, input int bits);
    longint limit;
    limit = longint'(1) <<< (bits - 1);
    return (value >= limit) || (value < -limit);
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint limit;
    limit = longint'(1) <<< (bits - 1);
    if (value >= limit)
      return limit - 1;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  // ==========================================================================
  // Weights
  // ==========================================================================

  function automatic void weights(input logic [9:0] fraction,
                                  output int value_weight [4],
                                  output int first_weight [4],
                                  output int second_weight [4]);
    longint f;
    longint f2;
    longint f3;
    f  = longint'(fraction);
    f2 = f * f;
    f3 = f2 * f;

    // Value weights
    value_weight[0] = int'(round_shift(-f3 + 2048 * f2 - 1048576 * f, 15));
    value_weight[1] = int'(round_shift(3 * f3 - 5120 * f2 + (longint'(1) <<< 31), 15));
    value_weight[2] = int'(round_shift(-3 * f3 + 4096 * f2 + 1048576 * f, 15));
    value_weight[3] = 65536 - value_weight[0] - value_weight[1] - value_weight[2];

    // First-derivative weights
    first_weight[0] = int'(round_shift(-3 * f2 + 4096 * f - 1048576, 5));
    first_weight[1] = int'(round_shift(9 * f2 - 10240 * f, 5));
    first_weight[2] = int'(round_shift(-9 * f2 + 8192 * f + 1048576, 5));
    first_weight[3] = -(first_weight[0] + first_weight[1] + first_weight[2]);

    // Second-derivative weights, w''/8
    second_weight[0] = 16384 - 24 * int'(f);
    second_weight[1] = 72 * int'(f) - 40960;
    second_weight[2] = 32768 - 72 * int'(f);
    second_weight[3] = 24 * int'(f) - 8192;
  endfunction

  // ==========================================================================
  // Interpolation lane
  // ==========================================================================

  function automatic int clip(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int four_product_sum(input int weight [4], input longint sample [4], input int shift);
    longint sum;
    sum = 0;
    for (int index = 0; index < 4; index++)
      sum += longint'(weight[index]) * sample[index];
    return int'(saturate(round_shift(sum, shift), 32));
  endfunction

  function automatic lane_result_t lane_evaluate(ref grid_t grid, input logic [15:0] r, input logic [15:0] z);
    lane_result_t result;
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
    longint       column [4];
    longint       value [4];
    longint       first [4];
    longint       second [4];

    // Grid clamp
    point_r        = r;
    point_z        = z;
    result.clamped = 1'b0;
    if (point_r > R_LIMIT) begin
      point_r        = R_LIMIT;
      result.clamped = 1'b1;
    end
    if (point_z > Z_LIMIT) begin
      point_z        = Z_LIMIT;
      result.clamped = 1'b1;
    end

    column_base = int'(point_r[15:10]) - 1;
    row_base    = int'(point_z[15:10]) - 1;
    weights(point_z[9:0], value_t, first_t, second_t);
    weights(point_r[9:0], value_u, first_u, second_u);

    // Pass 1 along Z
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 4; a++)
        column[a] = longint'(grid[clip(row_base + a, 0, GRID_ROWS - 1)][clip(column_base + b, 0, GRID_COLUMNS - 1)]);
      value[b]  = longint'(four_product_sum(value_t, column, 16));
      first[b]  = longint'(four_product_sum(first_t, column, 16));
      second[b] = longint'(four_product_sum(second_t, column, 13));
    end

    // Pass 2 along R
    result.psi    = four_product_sum(value_u, value, 16);
    result.psi_r  = four_product_sum(first_u, value, 16);
    result.psi_z  = four_product_sum(value_u, first, 16);
    result.psi_rr = four_product_sum(second_u, value, 13);
    result.psi_rz = four_product_sum(first_u, first, 16);
    result.psi_zz = four_product_sum(value_u, second, 16);
    return result;
  endfunction

  // ==========================================================================
  // Newton step
  // ==========================================================================

  function automatic logic [12:0] reciprocal(input logic [11:0] mantissa);
    return 13'((32'd16777215) / 32'(mantissa));
  endfunction

  function automatic logic signed [17:0] scale_numerator(input logic signed [64:0] numerator, input int leading_one);
    logic signed [79:0] wide;
    wide = 80'(numerator);
    if (leading_one >= 9)
      wide = wide >>> (leading_one - 9);
    else
      wide = wide <<< (9 - leading_one);
    if (wide > 80'sd131071)
      return 18'sd131071;
    if (wide < -80'sd131072)
      return -18'sd131072;
    return wide[17:0];
  endfunction

  function automatic logic signed [16:0] step_component(input logic signed [17:0] scaled, input logic [12:0] inverse);
    longint product;
    product = longint'(scaled) * longint'(inverse);
    return 17'(saturate(-round_shift(product, 12), 17));
  endfunction

  function automatic newton_step_t newton_step(input lane_result_t lane, input logic [5:0] determinant_floor);
    newton_step_t       step;
    logic signed [64:0] rr;
    logic signed [64:0] rz;
    logic signed [64:0] zz;
    logic signed [64:0] gradient_r;
    logic signed [64:0] gradient_z;
    logic signed [64:0] magnitude;
    logic signed [64:0] floor_value;

    // Determinant and numerators, exact in 65 bits
    rr         = 65'(lane.psi_rr);
    rz         = 65'(lane.psi_rz);
    zz         = 65'(lane.psi_zz);
    gradient_r = 65'(lane.psi_r);
    gradient_z = 65'(lane.psi_z);
    step.determinant = rr * zz - rz * rz;
    step.numerator_r = zz * gradient_r - rz * gradient_z;
    step.numerator_z = rr * gradient_z - rz * gradient_r;

    step.leading_one = 0;
    step.mantissa    = 12'd0;
    step.reciprocal  = 13'd0;
    step.scaled_r    = 18'sd0;
    step.scaled_z    = 18'sd0;
    step.step_r      = 17'sd0;
    step.step_z      = 17'sd0;

    // Saddle test against the floor
    magnitude   = (step.determinant < 0) ? -step.determinant : step.determinant;
    floor_value = 65'sd1 <<< determinant_floor;
    step.determinant_fail = (step.determinant >= 0) || (magnitude < floor_value);
    if (step.determinant_fail)
      return step;

    // Mantissa and reciprocal
    for (int bit_index = 0; bit_index <= 64; bit_index++)
      if (magnitude[bit_index])
        step.leading_one = bit_index;
    if (step.leading_one >= 11)
      step.mantissa = 12'(magnitude >> (step.leading_one - 11));
    else
      step.mantissa = 12'(magnitude << (11 - step.leading_one));
    step.reciprocal = reciprocal(step.mantissa);

    // Step components
    step.scaled_r = scale_numerator(step.numerator_r, step.leading_one);
    step.scaled_z = scale_numerator(step.numerator_z, step.leading_one);
    step.step_r   = step_component(step.scaled_r, step.reciprocal);
    step.step_z   = step_component(step.scaled_z, step.reciprocal);
    return step;
  endfunction

  // ==========================================================================
  // Position update and search
  // ==========================================================================

  // The difference spans -64 to 128 grid units, so it is held in 18 bits.
  function automatic logic [15:0] position_update(input logic [15:0]        position,
                                                  input logic signed [16:0] step,
                                                  input logic [15:0]        minimum,
                                                  input logic [15:0]        maximum);
    logic signed [17:0] next;
    logic signed [17:0] step_wide;
    step_wide = 18'(step);
    next      = $signed({2'b00, position}) - step_wide;
    if (next < $signed({2'b00, minimum}))
      return minimum;
    if (next > $signed({2'b00, maximum}))
      return maximum;
    return next[15:0];
  endfunction

  function automatic logic [15:0] window_clamp(input logic [15:0] position, input logic [15:0] minimum, input logic [15:0] maximum);
    if (position < minimum)
      return minimum;
    if (position > maximum)
      return maximum;
    return position;
  endfunction

  function automatic logic [15:0] window_centre(input logic [15:0] minimum, input logic [15:0] maximum);
    logic [16:0] sum;
    sum = {1'b0, minimum} + {1'b0, maximum};
    return 16'(sum >> 1);
  endfunction

  function automatic void search_start(input bit          seed_valid,
                                       input logic [15:0] seed_r,
                                       input logic [15:0] seed_z,
                                       input logic [63:0] window,
                                       output logic [15:0] start_r,
                                       output logic [15:0] start_z);
    if (seed_valid) begin
      start_r = window_clamp(seed_r, window[15:0], window[31:16]);
      start_z = window_clamp(seed_z, window[47:32], window[63:48]);
    end else begin
      start_r = window_centre(window[15:0], window[31:16]);
      start_z = window_centre(window[47:32], window[63:48]);
    end
  endfunction

  function automatic search_result_t xpoint_search(ref grid_t        grid,
                                                   input logic [63:0] window,
                                                   input logic [15:0] start_r,
                                                   input logic [15:0] start_z,
                                                   input logic [15:0] step_tolerance,
                                                   input logic [5:0]  determinant_floor);
    search_result_t result;
    lane_result_t   lane;
    newton_step_t   step;
    int             size_r;
    int             size_z;

    result.r                = start_r;
    result.z                = start_z;
    result.iterations       = 4'd0;
    result.converged        = 1'b0;
    result.determinant_fail = 1'b0;
    result.clamped          = 1'b0;

    while (result.iterations < 4'(MAX_ITERATIONS)) begin
      lane           = lane_evaluate(grid, result.r, result.z);
      result.clamped = result.clamped | lane.clamped;
      step           = newton_step(lane, determinant_floor);
      if (step.determinant_fail) begin
        result.determinant_fail = 1'b1;
        break;
      end

      // Commit
      result.r          = position_update(result.r, step.step_r, window[15:0], window[31:16]);
      result.z          = position_update(result.z, step.step_z, window[47:32], window[63:48]);
      result.iterations = result.iterations + 4'd1;

      // Step tolerance
      size_r = (step.step_r < 0) ? -int'(step.step_r) : int'(step.step_r);
      size_z = (step.step_z < 0) ? -int'(step.step_z) : int'(step.step_z);
      if (size_r <= int'(step_tolerance) && size_z <= int'(step_tolerance)) begin
        result.converged = 1'b1;
        break;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Errors and coil requests
  // ==========================================================================

  function automatic logic signed [23:0] control_error(input int psi, input int reference, input int psi_x, output bit saturated);
    longint difference;
    difference = longint'(psi) - longint'(reference) - longint'(psi_x);
    saturated  = saturates(difference, 24);
    return 24'(saturate(difference, 24));
  endfunction

  function automatic logic signed [23:0] position_error(input logic [15:0] position, input logic [15:0] target);
    return 24'(int'(position) - int'(target));
  endfunction

  function automatic logic signed [15:0] gain(ref logic [63:0] gain0 [256],
                                              ref logic [63:0] gain1 [256],
                                              input int coil,
                                              input int error_index);
    logic [63:0] word;
    logic [7:0]  address;
    address = 8'((coil / 8) * 64 + error_index);
    word    = ((coil % 8) / 4 == 0) ? gain0[address] : gain1[address];
    return word[16 * (coil % 4) +: 16];
  endfunction

  function automatic void coil_requests(ref logic [63:0]        gain0 [256],
                                        ref logic [63:0]        gain1 [256],
                                        input logic signed [23:0] errors [ERRORS],
                                        output logic signed [23:0] requests [COILS],
                                        output bit saturated);
    longint accumulator;
    longint request;
    saturated = 1'b0;
    for (int coil = 0; coil < COILS; coil++) begin
      accumulator = 0;
      for (int error_index = 0; error_index < ERRORS; error_index++) begin
        accumulator += round_shift(longint'(errors[error_index]) * longint'(gain(gain0, gain1, coil, error_index)), 8);
        if (saturates(accumulator, 40))
          saturated = 1'b1;
        accumulator = saturate(accumulator, 40);
      end
      request = round_shift(accumulator, 7);
      if (saturates(request, 24))
        saturated = 1'b1;
      requests[coil] = 24'(saturate(request, 24));
    end
  endfunction

  // ==========================================================================
  // Reset state
  // ==========================================================================

  function automatic registers_t registers_after_reset();
    registers_t registers;
    registers.upper_window      = UPPER_WINDOW_RESET;
    registers.lower_window      = LOWER_WINDOW_RESET;
    registers.xpoint_target     = XPOINT_TARGET_RESET;
    registers.step_tolerance    = STEP_TOLERANCE_RESET;
    registers.determinant_floor = 6'd0;
    registers.primary_select    = 1'b0;
    return registers;
  endfunction

  function automatic seeds_t seeds_after_reset();
    seeds_t seeds;
    for (int index = 0; index < 2; index++) begin
      seeds.valid[index] = 1'b0;
      seeds.r[index]     = 16'd0;
      seeds.z[index]     = 16'd0;
    end
    return seeds;
  endfunction

  // ==========================================================================
  // Frame evaluation
  // ==========================================================================

  function automatic void evaluate_frame(ref grid_t          grid,
                                         ref logic [63:0]    gain0 [256],
                                         ref logic [63:0]    gain1 [256],
                                         ref logic [63:0]    control_list [64],
                                         input registers_t   registers,
                                         ref seeds_t         seeds,
                                         input logic [11:0]  sequence_number,
                                         input logic [15:0]  status_before,
                                         output result_t     result);
    logic [63:0]  window;
    logic [15:0]  start_r;
    logic [15:0]  start_z;
    lane_result_t lane;
    bit           clamped;
    bit           error_saturated;
    bit           request_saturated;
    bit           saturated;
    int           psi_x;
    logic [15:0]  status_after;

    // X-point searches
    clamped = 1'b0;
    for (int index = 0; index < 2; index++) begin
      window = (index == 0) ? registers.upper_window : registers.lower_window;
      search_start(seeds.valid[index], seeds.r[index], seeds.z[index], window, start_r, start_z);
      result.search[index] = xpoint_search(grid, window, start_r, start_z,
                                           registers.step_tolerance, registers.determinant_floor);
      clamped = clamped | result.search[index].clamped;
    end

    // Seeds for the next frame
    for (int index = 0; index < 2; index++) begin
      seeds.valid[index] = result.search[index].converged;
      seeds.r[index]     = result.search[index].r;
      seeds.z[index]     = result.search[index].z;
    end

    // Flux at the final estimates
    for (int index = 0; index < 2; index++) begin
      lane                      = lane_evaluate(grid, result.search[index].r, result.search[index].z);
      result.xpoint_psi[index]  = lane.psi;
      clamped                   = clamped | lane.clamped;
    end
    psi_x = registers.primary_select ? result.xpoint_psi[1] : result.xpoint_psi[0];

    // Control-point errors
    error_saturated = 1'b0;
    for (int index = 0; index < CONTROL_POINTS; index++) begin
      lane                  = lane_evaluate(grid, control_list[index][15:0], control_list[index][31:16]);
      clamped               = clamped | lane.clamped;
      result.errors[index]  = control_error(lane.psi, int'(control_list[index][63:32]), psi_x, saturated);
      error_saturated       = error_saturated | saturated;
    end

    // Position errors
    result.errors[60] = position_error(result.search[0].r, registers.xpoint_target[15:0]);
    result.errors[61] = position_error(result.search[0].z, registers.xpoint_target[31:16]);
    result.errors[62] = position_error(result.search[1].r, registers.xpoint_target[47:32]);
    result.errors[63] = position_error(result.search[1].z, registers.xpoint_target[63:48]);

    // Coil requests
    coil_requests(gain0, gain1, result.errors, result.requests, request_saturated);

    // Frame flags
    result.frame_flags                         = 8'd0;
    result.frame_flags[FLAG_UPPER_CONVERGED]   = result.search[0].converged;
    result.frame_flags[FLAG_LOWER_CONVERGED]   = result.search[1].converged;
    result.frame_flags[FLAG_UPPER_DET]         = result.search[0].determinant_fail;
    result.frame_flags[FLAG_LOWER_DET]         = result.search[1].determinant_fail;
    result.frame_flags[FLAG_CLAMPED]           = clamped;
    result.frame_flags[FLAG_ERROR_SATURATED]   = error_saturated;
    result.frame_flags[FLAG_REQUEST_SATURATED] = request_saturated;

    // Status events
    result.status_events                           = 16'd0;
    result.status_events[STATUS_UPPER_DET]         = result.search[0].determinant_fail;
    result.status_events[STATUS_LOWER_DET]         = result.search[1].determinant_fail;
    result.status_events[STATUS_UPPER_NOT_CONV]    = !result.search[0].converged;
    result.status_events[STATUS_LOWER_NOT_CONV]    = !result.search[1].converged;
    result.status_events[STATUS_CLAMPED]           = clamped;
    result.status_events[STATUS_ERROR_SATURATED]   = error_saturated;
    result.status_events[STATUS_REQUEST_SATURATED] = request_saturated;
    status_after = status_before | result.status_events;

    // Result packet
    result.beat[0] = {HEADER_CODE, KIND_RESULT, sequence_number, status_after,
                      result.search[0].iterations, result.search[1].iterations, result.frame_flags};
    for (int index = 0; index < 2; index++)
      result.beat[1 + index] = {result.xpoint_psi[index], result.search[index].z, result.search[index].r};
    for (int pair = 0; pair < 12; pair++)
      result.beat[3 + pair] = {32'(result.requests[2 * pair + 1]), 32'(result.requests[2 * pair])};
  endfunction

endpackage
