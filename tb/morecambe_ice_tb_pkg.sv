// ============================================================================
// morecambe_ice_tb_pkg.sv : testbench stimulus and packet helpers
// ============================================================================

package morecambe_ice_tb_pkg;

  import morecambe_ice_model_pkg::*;

  // ==========================================================================
  // Packet fields
  // ==========================================================================

  localparam logic [15:0] CODE             = 16'hA5C3;

  localparam logic [3:0]  OPERATION_NOP    = 4'd0;
  localparam logic [3:0]  OPERATION_WRITE  = 4'd1;
  localparam logic [3:0]  OPERATION_READ   = 4'd2;

  localparam logic [3:0]  TARGET_GAIN0     = 4'd0;
  localparam logic [3:0]  TARGET_GAIN1     = 4'd1;
  localparam logic [3:0]  TARGET_CONTROL   = 4'd2;
  localparam logic [3:0]  TARGET_REGISTERS = 4'd3;

  localparam logic [3:0]  KIND_READBACK    = 4'd1;
  localparam logic [3:0]  KIND_NOTICE      = 4'd2;

  // Register words
  localparam int WORD_UPPER_WINDOW  = 0;
  localparam int WORD_LOWER_WINDOW  = 1;
  localparam int WORD_XPOINT_TARGET = 2;
  localparam int WORD_TOLERANCE     = 3;
  localparam int WORD_CONTROL       = 4;
  localparam int WORD_STATUS        = 5;

  // Sticky flags raised by the packet unit
  localparam int FLAG_FRAME_ERROR   = 0;
  localparam int FLAG_HEADER_ERROR  = 1;
  localparam int FLAG_LENGTH_ERROR  = 2;

  localparam int FRAME_BEATS        = 1024;

  function automatic logic [63:0] header(input logic [3:0]  operation,
                                         input logic [3:0]  target,
                                         input logic [15:0] start,
                                         input logic [15:0] count);
    return {CODE, operation, target, 8'h00, start, count};
  endfunction

  function automatic int target_depth(input logic [3:0] target);
    case (target)
      TARGET_GAIN0:     return 256;
      TARGET_GAIN1:     return 256;
      TARGET_CONTROL:   return 64;
      TARGET_REGISTERS: return 6;
      default:          return 0;
    endcase
  endfunction

  // Window or target word from four positions in grid units
  function automatic logic [63:0] window_word(input real r_min, input real r_max,
                                              input real z_min, input real z_max);
    return {fixed(z_max), fixed(z_min), fixed(r_max), fixed(r_min)};
  endfunction

  // Grid units to unsigned 6.10, saturated at both ends
  function automatic logic [15:0] fixed(input real value);
    real scaled;
    scaled = value * 1024.0;
    if (scaled < 0.0)
      return 16'd0;
    if (scaled > 65535.0)
      return 16'hFFFF;
    return 16'(int'(scaled));
  endfunction

  function automatic logic [63:0] control_entry(input logic [15:0] r, input logic [15:0] z, input int reference);
    return {reference, z, r};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same sequence
  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(ref int unsigned state, input int low, input int high);
    int unsigned span;
    span = 32'(high - low + 1);
    return low + int'(next_random(state) % span);
  endfunction

  function automatic real random_real(ref int unsigned state, input real low, input real high);
    real unit;
    unit = real'(next_random(state) >> 8) / 16777216.0;
    return low + (high - low) * unit;
  endfunction

  function automatic int unsigned seed_state(input int seed, input int stream);
    int unsigned state;
    state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B) ^ (32'(stream) * 32'hC2B2AE35);
    if (state == 0)
      state = 32'h1234567;
    for (int index = 0; index < 8; index++)
      void'(next_random(state));
    return state;
  endfunction

  // ==========================================================================
  // Flux maps
  // ==========================================================================

  // Radial bowl times a vertical profile with a minimum at z_mid and maxima
  // at z_mid +- half_gap, so that the two X-points sit at those maxima.
  typedef struct {
    real radius;
    real z_mid;
    real half_gap;
    real radial;
    real vertical;
    real coupling;
    real tilt_r;
    real tilt_z;
    real offset;
    int  noise;
  } plasma_t;

  function automatic int to_sample(input real value);
    if (value > 2147483647.0)
      return 32'sh7FFFFFFF;
    if (value < -2147483648.0)
      return 32'sh80000000;
    return int'(value);
  endfunction

  function automatic real plasma_flux(input plasma_t plasma, input real r, input real z);
    real dr;
    real dz;
    real profile;
    dr      = r - plasma.radius;
    dz      = z - plasma.z_mid;
    profile = dz * dz / 2.0 - dz * dz * dz * dz / (4.0 * plasma.half_gap * plasma.half_gap);
    return plasma.offset + plasma.radial * dr * dr + plasma.vertical * profile
           + plasma.coupling * dr * dz + plasma.tilt_r * dr + plasma.tilt_z * dz;
  endfunction

  function automatic void plasma_map(ref grid_t grid, input plasma_t plasma, ref int unsigned state);
    /* verilator no_inline_task */
    int noise;
    int z;
    int r;
    for (int index = 0; index < 2048; index++) begin
      z     = index / 32;
      r     = index % 32;
      noise = (plasma.noise > 0) ? random_range(state, -plasma.noise, plasma.noise) : 0;
      grid[z][r] = to_sample(plasma_flux(plasma, real'(r), real'(z)) + real'(noise));
    end
  endfunction

  // Quadratic saddle (radial > 0, vertical > 0) or bowl (vertical < 0)
  // centred on (r0, z0), which may lie outside the grid
  function automatic void quadratic_map(ref grid_t grid, input real r0, input real z0,
                                        input real radial, input real vertical, input real offset);
    /* verilator no_inline_task */
    real dr;
    real dz;
    for (int index = 0; index < 2048; index++) begin
      dr = real'(index % 32) - r0;
      dz = real'(index / 32) - z0;
      grid[index / 32][index % 32] = to_sample(offset + radial * dr * dr - vertical * dz * dz);
    end
  endfunction

  function automatic void linear_map(ref grid_t grid, input int offset, input int slope_r, input int slope_z);
    /* verilator no_inline_task */
    for (int index = 0; index < 2048; index++)
      grid[index / 32][index % 32] = offset + slope_r * (index % 32) + slope_z * (index / 32);
  endfunction

  function automatic void random_map(ref grid_t grid, ref int unsigned state, input int magnitude);
    /* verilator no_inline_task */
    for (int index = 0; index < 2048; index++)
      grid[index / 32][index % 32] = (magnitude == 0) ? int'(next_random(state))
                                                      : random_range(state, -magnitude, magnitude);
  endfunction

  function automatic plasma_t nominal_plasma();
    plasma_t plasma;
    plasma.radius   = 16.3;
    plasma.z_mid    = 31.7;
    plasma.half_gap = 16.2;
    plasma.radial   = 131072.0;
    plasma.vertical = 131072.0;
    plasma.coupling = 6000.0;
    plasma.tilt_r   = 20000.0;
    plasma.tilt_z   = -15000.0;
    plasma.offset   = 1000000.0;
    plasma.noise    = 0;
    return plasma;
  endfunction

  // Saddle with one count of Z curvature and its own vertical centre on
  // each side of row 30. The sample two rows above each start point is one
  // higher, so that column's second-derivative sum ends on a positive tie
  // at t = 0.5.
  function automatic void tie_saddle_map(ref grid_t grid, input int radial, input int slope_z,
                                         input int offset, input int r0, input int upper_z0,
                                         input int lower_z0);
    /* verilator no_inline_task */
    int dr;
    int dz;
    for (int index = 0; index < 2048; index++) begin
      dr = (index % 32) - r0;
      dz = (index / 32) - ((index / 32 >= 30) ? upper_z0 : lower_z0);
      grid[index / 32][index % 32] = offset - radial * dr * dr + dz * dz + slope_z * (index / 32);
    end
    grid[upper_z0 + 2][r0] = grid[upper_z0 + 2][r0] + 1;
    grid[lower_z0 + 2][r0] = grid[lower_z0 + 2][r0] + 1;
  endfunction

  // Saddle with its radial centre at r_centre grid units
  function automatic void offset_saddle_map(ref grid_t grid, input real r_centre, input real radial,
                                            input real vertical, input real upper_z0, input real lower_z0);
    /* verilator no_inline_task */
    real dr;
    real dz;
    for (int index = 0; index < 2048; index++) begin
      dr = real'(index % 32) - r_centre;
      dz = real'(index / 32) - ((index / 32 >= 30) ? upper_z0 : lower_z0);
      grid[index / 32][index % 32] = to_sample(vertical * dz * dz - radial * dr * dr);
    end
  endfunction

  // Point whose flux depends on the least significant bit of stencil
  // sample (a, b), found by toggling that bit in the model
  function automatic logic [31:0] lsb_sensitive_point(ref grid_t grid, input int a, input int b,
                                                      ref int unsigned state);
    /* verilator no_inline_task */
    logic [15:0] r;
    logic [15:0] z;
    int          row;
    int          column;
    int          base;
    bit          moves_flux;
    for (int attempt = 0; attempt < 5000; attempt++) begin
      r          = 16'(random_range(state, 1024, 30 * 1024 - 1));
      z          = 16'(random_range(state, 1024, 62 * 1024 - 1));
      row        = int'(z >> 10) - 1 + a;
      column     = int'(r >> 10) - 1 + b;
      base       = lane_evaluate(grid, r, z).psi;
      grid[row][column] = grid[row][column] ^ 1;
      moves_flux = lane_evaluate(grid, r, z).psi != base;
      grid[row][column] = grid[row][column] ^ 1;
      if (moves_flux)
        break;
    end
    return {z, r};
  endfunction

  // ==========================================================================
  // Gains
  // ==========================================================================

  function automatic logic [63:0] gain_word(ref int unsigned state, input int magnitude);
    logic [63:0] word;
    for (int q = 0; q < 4; q++)
      word[16 * q +: 16] = 16'(random_range(state, -magnitude, magnitude));
    return word;
  endfunction

  // Gain -1.0 from error k to coil k mod 24 and 0 elsewhere, so that every
  // request is exactly minus the sum of its two or three errors
  function automatic logic [63:0] readout_gain_word(input int memory, input int address);
    logic [63:0] word;
    int          coil;
    word = 64'd0;
    for (int q = 0; q < 4; q++) begin
      coil = 8 * (address / 64) + 4 * memory + q;
      if (address < 192 && (address % 64) % 24 == coil)
        word[16 * q +: 16] = 16'h8000;
    end
    return word;
  endfunction

  // ==========================================================================
  // Model calls
  // ==========================================================================

  // Wrappers keep one copy of each model function in the simulator build
  function automatic lane_result_t flux_at(ref grid_t grid, input logic [15:0] r, input logic [15:0] z);
    /* verilator no_inline_task */
    return lane_evaluate(grid, r, z);
  endfunction

  function automatic void evaluate(ref grid_t grid, ref logic [63:0] gain0 [256], ref logic [63:0] gain1 [256],
                                   ref logic [63:0] control_list [64], input registers_t registers,
                                   ref seeds_t seeds, input logic [11:0] sequence_number,
                                   input logic [15:0] status_before, output result_t result);
    /* verilator no_inline_task */
    evaluate_frame(grid, gain0, gain1, control_list, registers, seeds, sequence_number, status_before, result);
  endfunction

  // Upper and lower X-point of a map, searched from the window centres
  function automatic void locate_xpoints(ref grid_t grid, input registers_t registers,
                                         output search_result_t upper, output search_result_t lower);
    /* verilator no_inline_task */
    logic [15:0] start_r;
    logic [15:0] start_z;
    search_start(1'b0, 16'd0, 16'd0, registers.upper_window, start_r, start_z);
    upper = xpoint_search(grid, registers.upper_window, start_r, start_z,
                          registers.step_tolerance, registers.determinant_floor);
    search_start(1'b0, 16'd0, 16'd0, registers.lower_window, start_r, start_z);
    lower = xpoint_search(grid, registers.lower_window, start_r, start_z,
                          registers.step_tolerance, registers.determinant_floor);
  endfunction

endpackage
