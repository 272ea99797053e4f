// ============================================================================
// ice_gain_tb.sv : error and gain unit testbench
// ============================================================================

module ice_gain_tb;

  import ice_pkg::*;

  int errors;

  // ==========================================================================
  // Clock, reset and DUTs
  // ==========================================================================

  logic clk = 1'b0;
  logic reset_n;

  always #5 clk = ~clk;

  logic              start;
  logic [64*24-1:0]  error_vector;
  logic              gain_read_enable;
  logic [7:0]        gain_read_address;
  logic [63:0]       gain_read_data0;
  logic [63:0]       gain_read_data1;
  logic              done;
  logic [24*24-1:0]  requests;
  logic              request_saturated;

  ice_gain_unit dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .start             (start),
    .errors            (error_vector),
    .gain_read_enable  (gain_read_enable),
    .gain_read_address (gain_read_address),
    .gain_read_data0   (gain_read_data0),
    .gain_read_data1   (gain_read_data1),
    .done              (done),
    .requests          (requests),
    .request_saturated (request_saturated)
  );

  logic        clear;
  logic        control_valid;
  logic [5:0]  control_index;
  logic [31:0] control_psi;
  logic [31:0] control_reference;
  logic [31:0] primary_psi;
  logic        position_load;
  logic [15:0] position [4];
  logic [15:0] target   [4];
  logic        error_saturated;

  ice_error_unit errors_dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .clear             (clear),
    .control_valid     (control_valid),
    .control_index     (control_index),
    .control_psi       (control_psi),
    .control_reference (control_reference),
    .primary_psi       (primary_psi),
    .position_load     (position_load),
    .upper_r           (position[0]),
    .upper_z           (position[1]),
    .lower_r           (position[2]),
    .lower_z           (position[3]),
    .target_upper_r    (target[0]),
    .target_upper_z    (target[1]),
    .target_lower_r    (target[2]),
    .target_lower_z    (target[3]),
    .errors            (error_vector),
    .error_saturated   (error_saturated)
  );

  // ==========================================================================
  // Gain memories
  // ==========================================================================

  // Read data leaves the capture register two cycles after the enable
  logic [63:0] gain_memory [2][256];
  logic        read_pending;
  logic [7:0]  read_address;

  always_ff @(posedge clk) begin
    read_pending <= gain_read_enable;
    read_address <= gain_read_address;
    if (read_pending) begin
      gain_read_data0 <= gain_memory[0][read_address];
      gain_read_data1 <= gain_memory[1][read_address];
    end else begin
      gain_read_data0 <= 'x;
      gain_read_data1 <= 'x;
    end
  end

  function automatic void set_gain(input int coil, input int error_index, input logic [15:0] value);
    int memory;
    int word;
    int slot;
    memory = (coil % 8) / 4;
    word   = (coil / 8) * 64 + error_index;
    slot   = coil % 4;
    gain_memory[memory][word][16*slot +: 16] = value;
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

  function automatic longint limit(input longint value, input int bits, inout bit hit);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      hit = 1'b1;
      return high;
    end
    if (value < low) begin
      hit = 1'b1;
      return low;
    end
    return value;
  endfunction

  logic [15:0] gain_of [COILS][ERRORS];
  longint      error_of [ERRORS];
  longint      expected_request [COILS];
  longint      expected_accumulator [COILS];
  bit          expected_saturated;

  // Accumulator start values for a forced-state case, taken at one error index
  bit     force_active;
  int     force_coil;
  int     force_index;
  longint force_value;
  int     force_count;

  task automatic reference_requests();
    expected_saturated = 1'b0;
    for (int coil = 0; coil < COILS; coil++) begin
      longint accumulator;
      accumulator = 0;
      for (int index = 0; index < ERRORS; index++) begin
        longint product;
        longint rounded;
        if (force_active && coil == force_coil && index == force_index) accumulator = force_value;
        product     = error_of[index] * longint'($signed(gain_of[coil][index]));
        rounded     = round_shift(product, 8);
        accumulator = limit(accumulator + rounded, 40, expected_saturated);
      end
      expected_accumulator[coil] = accumulator;
      expected_request[coil]     = limit(round_shift(accumulator, 7), 24, expected_saturated);
    end
  endtask

  // ==========================================================================
  // Error unit drive
  // ==========================================================================

  bit expected_error_saturated;

  task automatic load_errors(input longint flux [CONTROL_POINTS], input longint reference [CONTROL_POINTS],
                             input longint primary, input longint positions [4], input longint targets [4]);
    bit hit;
    expected_error_saturated = 1'b0;
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    primary_psi = 32'(primary);
    for (int index = 0; index < CONTROL_POINTS; index++) begin
      hit = 1'b0;
      error_of[index] = limit(flux[index] - reference[index] - primary, 24, hit);
      if (hit) expected_error_saturated = 1'b1;
    end

    // Control points in a shuffled order, with idle cycles between some
    for (int step = 0; step < CONTROL_POINTS; step++) begin
      int index;
      index = (step * 37) % CONTROL_POINTS;
      control_valid     = 1'b1;
      control_index     = 6'(index);
      control_psi       = 32'(flux[index]);
      control_reference = 32'(reference[index]);
      @(negedge clk);
      control_valid     = 1'b0;
      control_psi       = 'x;
      if ($urandom_range(3) == 0) @(negedge clk);
    end

    // An index past the control points is dropped
    control_valid = 1'b1;
    control_index = 6'(CONTROL_POINTS + 1);
    control_psi   = 32'h7fff_ffff;
    @(negedge clk);
    control_valid = 1'b0;

    for (int index = 0; index < 4; index++) begin
      position[index] = 16'(positions[index]);
      target[index]   = 16'(targets[index]);
      error_of[CONTROL_POINTS + index] = positions[index] - targets[index];
    end
    position_load = 1'b1;
    @(negedge clk);
    position_load = 1'b0;
    @(negedge clk);
    @(negedge clk);

    for (int index = 0; index < ERRORS; index++) begin
      if (error_vector[24*index +: 24] !== 24'(error_of[index])) begin
        errors++;
        $error("error %0d: got %0d, expected %0d", index, $signed(error_vector[24*index +: 24]), error_of[index]);
      end
    end
    if (error_saturated !== expected_error_saturated) begin
      errors++;
      $error("error_saturated %b, expected %b", error_saturated, expected_error_saturated);
    end
  endtask

  // ==========================================================================
  // Gain unit run
  // ==========================================================================

  task automatic run_gains(input string name);
    int cycles;
    for (int coil = 0; coil < COILS; coil++) begin
      for (int index = 0; index < ERRORS; index++) begin
        set_gain(coil, index, gain_of[coil][index]);
      end
    end
    reference_requests();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    cycles = 1;
    while (done !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "%s: gain unit does not finish", name);
      end
    end
    for (int coil = 0; coil < COILS; coil++) begin
      if (requests[24*coil +: 24] !== 24'(expected_request[coil])) begin
        errors++;
        $error("%s coil %0d: got %0d, expected %0d", name, coil, $signed(requests[24*coil +: 24]), expected_request[coil]);
      end
    end
    if (request_saturated !== expected_saturated) begin
      errors++;
      $error("%s: request_saturated %b, expected %b", name, request_saturated, expected_saturated);
    end
    $display("%s: %0d cycles from start to done, saturated %b", name, cycles, request_saturated);
  endtask

  // Forces one accumulator to a chosen value just before the add of one term.
  // No gain and error reach the saturation bound through the ports, because
  // 64 rounded products of at most 2^30 stay below 2^36.
  always @(negedge clk) begin
    if (force_active && dut.g_unit[0].accumulate.term_rounded_valid
        && dut.g_unit[0].accumulate.rounded_first == 1'b0
        && dut.request_pass[1] == 2'(force_coil / 8) && force_count == force_index) begin
      force dut.g_unit[0].accumulate.accumulator = 40'(force_value);
      #1;
      release dut.g_unit[0].accumulate.accumulator;
    end
  end

  always @(posedge clk) begin
    if (dut.g_unit[0].accumulate.term_rounded_valid) begin
      force_count <= dut.g_unit[0].accumulate.rounded_first ? 1 : force_count + 1;
    end
  end

  // Final sums of unit 0, which holds coils 0, 8 and 16
  always @(negedge clk) begin
    if (reset_n && dut.unit_request_valid[0]) begin
      int coil;
      coil = 8 * int'(dut.request_pass[2]);
      if (dut.g_unit[0].accumulate.accumulator !== 40'(expected_accumulator[coil])) begin
        errors++;
        $error("coil %0d: accumulator %0d, expected %0d", coil, $signed(dut.g_unit[0].accumulate.accumulator),
               expected_accumulator[coil]);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  longint flux      [CONTROL_POINTS];
  longint reference [CONTROL_POINTS];
  longint positions [4];
  longint targets   [4];

  localparam longint FLUX_MAXIMUM = (longint'(1) <<< 31) - 1;
  localparam longint FLUX_MINIMUM = -(longint'(1) <<< 31);

  initial begin
    errors        = 0;
    force_active  = 1'b0;
    reset_n       = 1'b0;
    start         = 1'b0;
    clear         = 1'b0;
    control_valid = 1'b0;
    position_load = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    if (done !== 1'b0 || request_saturated !== 1'b0 || error_saturated !== 1'b0) begin
      errors++;
      $error("flags after reset: done %b request_saturated %b error_saturated %b", done, request_saturated, error_saturated);
    end

    // Errors in range, with the position errors of both X-points
    for (int index = 0; index < CONTROL_POINTS; index++) begin
      flux[index]      = longint'($signed(32'($urandom_range(4000000)))) - 2000000;
      reference[index] = longint'($signed(32'($urandom_range(4000000)))) - 2000000;
    end
    positions = '{16 * 1024 + 77, 48 * 1024 - 300, 15 * 1024, 15 * 1024 + 999};
    targets   = '{16 * 1024, 48 * 1024, 16 * 1024, 15 * 1024};
    load_errors(flux, reference, 1234567, positions, targets);

    // Flux errors beyond 24 bits both ways
    flux[3]       = FLUX_MAXIMUM;
    reference[3]  = FLUX_MINIMUM;
    flux[17]      = FLUX_MINIMUM;
    reference[17] = FLUX_MAXIMUM;
    load_errors(flux, reference, FLUX_MINIMUM, positions, targets);
    positions = '{65535, 0, 0, 65535};
    targets   = '{0, 65535, 65535, 0};
    for (int index = 0; index < CONTROL_POINTS; index++) begin
      flux[index]      = longint'($signed(32'($urandom)));
      reference[index] = longint'($signed(32'($urandom))) >>> 8;
    end
    load_errors(flux, reference, 0, positions, targets);

    // Random gains on the loaded errors
    for (int coil = 0; coil < COILS; coil++) begin
      for (int index = 0; index < ERRORS; index++) begin
        gain_of[coil][index] = 16'($urandom);
      end
    end
    run_gains("random gains");

    // Random errors in range, with rounding ties at bit 8 of each product
    for (int index = 0; index < CONTROL_POINTS; index++) begin
      flux[index]      = longint'($urandom_range(200000)) - 100000;
      reference[index] = 0;
    end
    positions = '{100, 200, 300, 400};
    targets   = '{0, 0, 0, 0};
    load_errors(flux, reference, 0, positions, targets);
    for (int coil = 0; coil < COILS; coil++) begin
      for (int index = 0; index < ERRORS; index++) begin
        gain_of[coil][index] = (index % 2 == 0) ? 16'd128 : -16'sd384;
      end
    end
    run_gains("rounding ties");
    for (int coil = 0; coil < COILS; coil++) begin
      for (int index = 0; index < ERRORS; index++) begin
        gain_of[coil][index] = 16'($urandom);
      end
    end
    run_gains("small errors");

    // Largest products: every request saturates, the accumulators do not
    for (int index = 0; index < CONTROL_POINTS; index++) begin
      flux[index]      = (index % 3 == 0) ? FLUX_MAXIMUM : FLUX_MINIMUM;
      reference[index] = 0;
    end
    positions = '{65535, 65535, 0, 0};
    targets   = '{0, 0, 65535, 65535};
    load_errors(flux, reference, 0, positions, targets);
    for (int coil = 0; coil < COILS; coil++) begin
      for (int index = 0; index < ERRORS; index++) begin
        gain_of[coil][index] = ((error_of[index] < 0) == (coil % 2 == 0)) ? 16'h8000 : 16'h7fff;
      end
    end
    run_gains("request saturation");

    // No saturation: the flag clears at the next start
    for (int coil = 0; coil < COILS; coil++) begin
      for (int index = 0; index < ERRORS; index++) begin
        gain_of[coil][index] = 16'd0;
      end
    end
    gain_of[5][63] = 16'd1;
    run_gains("zero gains");

    // Accumulator saturation, from a forced accumulator, both ways
    for (int coil = 0; coil < COILS; coil++) begin
      for (int index = 0; index < ERRORS; index++) begin
        gain_of[coil][index] = ((error_of[index] < 0) == (index < 40)) ? 16'h8000 : 16'h7fff;
      end
    end
    force_active = 1'b1;
    force_coil   = 8;
    force_index  = 20;
    force_value  = (longint'(1) <<< 39) - 1000;
    run_gains("accumulator saturation high");
    force_coil   = 16;
    force_index  = 50;
    force_value  = -(longint'(1) <<< 39) + 1000;
    run_gains("accumulator saturation low");
    force_active = 1'b0;

    if (errors == 0) begin
      $display("PASS ice_gain_tb");
    end else begin
      $error("FAIL ice_gain_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
