// ============================================================================
// ice_lane_tb.sv : self-checking testbench of the interpolation lane
// ============================================================================

module ice_lane_tb;

  import morecambe_ice_model_pkg::*;

  localparam int LATENCY       = 18;
  localparam int INTERVAL      = 12;
  localparam int RESET_CYCLES  = 8;
  localparam int SWEEP_POINTS  = 1024;
  localparam int RANDOM_POINTS = 600;

  localparam int KIND_RANDOM  = 0;
  localparam int KIND_EXTREME = 1;
  localparam int KIND_FLAT    = 2;
  localparam int KIND_LINEAR  = 3;
  localparam int KIND_SADDLE  = 4;
  localparam int KINDS        = 5;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         reset_n;
  logic         stencil_load;
  logic [1:0]   stencil_beat;
  logic [255:0] stencil_data;
  logic [9:0]   stencil_t;
  logic [9:0]   stencil_u;
  logic [11:0]  stencil_columns;
  logic [7:0]   stencil_tag;
  logic         lane_ready;
  logic         result_valid;
  logic [7:0]   result_tag;
  logic [31:0]  result_psi;
  logic [31:0]  result_psi_r;
  logic [31:0]  result_psi_z;
  logic [31:0]  result_psi_rr;
  logic [31:0]  result_psi_rz;
  logic [31:0]  result_psi_zz;

  always #5 clk = ~clk;

  ice_lane dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .stencil_load    (stencil_load),
    .stencil_beat    (stencil_beat),
    .stencil_data    (stencil_data),
    .stencil_t       (stencil_t),
    .stencil_u       (stencil_u),
    .stencil_columns (stencil_columns),
    .stencil_tag     (stencil_tag),
    .lane_ready      (lane_ready),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_psi      (result_psi),
    .result_psi_r    (result_psi_r),
    .result_psi_z    (result_psi_z),
    .result_psi_rr   (result_psi_rr),
    .result_psi_rz   (result_psi_rz),
    .result_psi_zz   (result_psi_zz)
  );

  // ==========================================================================
  // Stencils and expected results
  // ==========================================================================

  typedef struct {
    logic [255:0] beat [3];
    logic [9:0]   t;
    logic [9:0]   u;
    logic [11:0]  columns;
    logic [7:0]   tag;
    bit           flat;
    int           flat_value;
    lane_result_t expected;
  } stencil_record_t;

  typedef struct {
    stencil_record_t stencil;
    longint    start;
  } pending_t;

  grid_t      grid;
  pending_t   pending [$];
  longint     edge_count;
  longint     last_start;
  int         errors;
  int         checked;
  int         saturated_results;
  bit [1023:0] t_seen;
  bit [1023:0] u_seen;
  logic [7:0] next_tag;
  bit         in_reset;

  function automatic int random_sample(input int kind);
    int offset;
    offset = int'($urandom_range(0, 4095));
    case (kind)
      KIND_EXTREME: begin
        case ($urandom_range(0, 3))
          0:       return 32'h7FFF_FFFF - offset;
          1:       return 32'h8000_0000 + offset;
          2:       return ($urandom_range(0, 1) == 1) ? 32'h7FFF_FFFF : 32'h8000_0000;
          default: return int'($urandom);
        endcase
      end
      default: return int'($urandom);
    endcase
  endfunction

  function automatic void fill_grid(input int kind);
    int     constant_value;
    longint slope_r;
    longint slope_z;
    longint offset;
    longint centre_r;
    longint centre_z;
    longint curvature;
    constant_value = random_sample(($urandom_range(0, 1) == 1) ? KIND_EXTREME : KIND_RANDOM);
    slope_r        = longint'($urandom_range(0, 2 ** 25)) - 2 ** 24;
    slope_z        = longint'($urandom_range(0, 2 ** 25)) - 2 ** 24;
    offset         = longint'($urandom_range(0, 2 ** 29)) - 2 ** 28;
    centre_r       = longint'($urandom_range(0, 31));
    centre_z       = longint'($urandom_range(0, 63));
    curvature      = longint'($urandom_range(1, 2 ** 18));
    for (int z = 0; z < GRID_ROWS; z++) begin
      for (int r = 0; r < GRID_COLUMNS; r++) begin
        case (kind)
          KIND_FLAT:   grid[z][r] = constant_value;
          KIND_LINEAR: grid[z][r] = int'(slope_r * r + slope_z * z + offset);
          KIND_SADDLE: grid[z][r] = int'(curvature * ((longint'(r) - centre_r) * (longint'(r) - centre_r)
                                                   - (longint'(z) - centre_z) * (longint'(z) - centre_z)));
          default:     grid[z][r] = random_sample(kind);
        endcase
      end
    end
  endfunction

  // Stencil of a point on the grid, delivered as the scheduler delivers it
  function automatic stencil_record_t grid_stencil(input logic [15:0] r, input logic [15:0] z, input int kind);
    stencil_record_t   stencil;
    logic [15:0] point_r;
    logic [15:0] point_z;
    int          row [4];
    int          column [4];
    int          base_word;
    int          word;
    point_r = (r > R_LIMIT) ? R_LIMIT : r;
    point_z = (z > Z_LIMIT) ? Z_LIMIT : z;
    for (int a = 0; a < 4; a++)
      row[a] = clip(int'(point_z[15:10]) - 1 + a, 0, GRID_ROWS - 1);
    for (int b = 0; b < 4; b++)
      column[b] = clip(int'(point_r[15:10]) - 1 + b, 0, GRID_COLUMNS - 1);
    base_word = column[0] / 2;
    for (int b = 0; b < 4; b++)
      stencil.columns[3*b +: 3] = 3'(column[b] - 2 * base_word);
    for (int k = 0; k < 3; k++) begin
      word = base_word + k;
      for (int a = 0; a < 4; a++) begin
        if (word < GRID_COLUMNS / 2)
          stencil.beat[k][64*a +: 64] = {grid[row[a]][2*word+1], grid[row[a]][2*word]};
        else
          stencil.beat[k][64*a +: 64] = {$urandom, $urandom};
      end
    end
    stencil.t          = point_z[9:0];
    stencil.u          = point_r[9:0];
    stencil.flat       = (kind == KIND_FLAT);
    stencil.flat_value = grid[0][0];
    stencil.expected   = lane_evaluate(grid, r, z);
    return stencil;
  endfunction

  // Stencil with free column indices, checked against the weights directly
  function automatic stencil_record_t free_stencil(input logic [9:0] t, input logic [9:0] u, input int kind);
    stencil_record_t stencil;
    int        window [4][6];
    int        value_t [4];
    int        first_t [4];
    int        second_t [4];
    int        value_u [4];
    int        first_u [4];
    int        second_u [4];
    longint    column [4];
    longint    value [4];
    longint    first [4];
    longint    second [4];
    int        index [4];
    for (int a = 0; a < 4; a++)
      for (int n = 0; n < 6; n++)
        window[a][n] = random_sample(kind);
    for (int b = 0; b < 4; b++) begin
      index[b] = int'($urandom_range(0, 5));
      stencil.columns[3*b +: 3] = 3'(index[b]);
    end
    for (int k = 0; k < 3; k++)
      for (int a = 0; a < 4; a++)
        stencil.beat[k][64*a +: 64] = {window[a][2*k+1], window[a][2*k]};
    weights(t, value_t, first_t, second_t);
    weights(u, value_u, first_u, second_u);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 4; a++)
        column[a] = longint'(window[a][index[b]]);
      value[b]  = longint'(four_product_sum(value_t, column, 16));
      first[b]  = longint'(four_product_sum(first_t, column, 16));
      second[b] = longint'(four_product_sum(second_t, column, 13));
    end
    stencil.expected.psi    = four_product_sum(value_u, value, 16);
    stencil.expected.psi_r  = four_product_sum(first_u, value, 16);
    stencil.expected.psi_z  = four_product_sum(value_u, first, 16);
    stencil.expected.psi_rr = four_product_sum(second_u, value, 13);
    stencil.expected.psi_rz = four_product_sum(first_u, first, 16);
    stencil.expected.psi_zz = four_product_sum(value_u, second, 16);
    stencil.t          = t;
    stencil.u          = u;
    stencil.flat       = 1'b0;
    stencil.flat_value = 0;
    return stencil;
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  task automatic drive_idle();
    stencil_load    = 1'b0;
    stencil_beat    = 2'($urandom);
    stencil_data    = {8{$urandom}};
    stencil_t       = 10'($urandom);
    stencil_u       = 10'($urandom);
    stencil_columns = 12'($urandom);
    stencil_tag     = 8'($urandom);
  endtask

  // Sends beats 0 to beats - 1; a cut stencil is never expected back.
  task automatic send(input stencil_record_t stencil, input int gap, input int beats);
    pending_t entry;
    for (int n = 0; n < gap; n++) begin
      @(negedge clk);
      drive_idle();
    end
    @(negedge clk);
    while (!lane_ready) begin
      drive_idle();
      @(negedge clk);
    end
    stencil.tag = next_tag;
    next_tag++;
    entry.stencil = stencil;
    entry.start   = edge_count + 1;
    if (beats == 3)
      pending.push_back(entry);
    t_seen[stencil.t] = 1'b1;
    u_seen[stencil.u] = 1'b1;
    for (int k = 0; k < beats; k++) begin
      if (k > 0)
        @(negedge clk);
      stencil_load    = 1'b1;
      stencil_beat    = 2'(k);
      stencil_data    = stencil.beat[k];
      stencil_t       = (k == 0) ? stencil.t : 10'($urandom);
      stencil_u       = (k == 0) ? stencil.u : 10'($urandom);
      stencil_columns = (k == 0) ? stencil.columns : 12'($urandom);
      stencil_tag     = (k == 0) ? stencil.tag : 8'($urandom);
    end
  endtask

  task automatic reset_lane(input int cycles);
    @(negedge clk);
    drive_idle();
    reset_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      drive_idle();
    end
    reset_n = 1'b1;
    pending.delete();
  endtask

  function automatic int pick_gap();
    return ($urandom_range(0, 3) == 0) ? int'($urandom_range(1, 6)) : 0;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic void compare(input string name, input logic [31:0] actual, input int expected, input logic [7:0] tag);
    if (actual !== 32'(expected)) begin
      errors++;
      if (errors <= 20)
        $display("MISMATCH tag %0d %s: lane %0d, model %0d", tag, name, $signed(actual), expected);
    end
    if (expected == 32'h7FFF_FFFF || expected == 32'h8000_0000)
      saturated_results++;
  endfunction

  always @(posedge clk) begin
    pending_t entry;
    edge_count++;
    if (reset_n !== 1'b1) begin
      if (in_reset && (result_valid !== 1'b0 || lane_ready !== 1'b0)) begin
        errors++;
        $display("ERROR result_valid or lane_ready high in reset at edge %0d", edge_count);
      end
    end else begin
      if (stencil_load && stencil_beat == 2'd0) begin
        if (lane_ready !== 1'b1) begin
          errors++;
          $display("ERROR beat 0 without lane_ready at edge %0d", edge_count);
        end
        last_start = edge_count;
      end else if (last_start >= 0) begin
        if (edge_count - last_start < longint'(INTERVAL) && lane_ready !== 1'b0) begin
          errors++;
          $display("ERROR lane_ready %0d cycles after beat 0", edge_count - last_start);
        end
        if (edge_count - last_start >= longint'(INTERVAL) && lane_ready !== 1'b1) begin
          errors++;
          $display("ERROR lane_ready low %0d cycles after beat 0", edge_count - last_start);
        end
      end
      if (result_valid !== 1'b0) begin
        if (result_valid !== 1'b1 || pending.size() == 0) begin
          errors++;
          $display("ERROR unexpected result_valid %b at edge %0d", result_valid, edge_count);
        end else begin
          entry = pending.pop_front();
          checked++;
          if (edge_count - entry.start != longint'(LATENCY)) begin
            errors++;
            $display("ERROR latency %0d, expected %0d", edge_count - entry.start, LATENCY);
          end
          if (result_tag !== entry.stencil.tag) begin
            errors++;
            $display("ERROR tag %0d, expected %0d", result_tag, entry.stencil.tag);
          end
          compare("psi",    result_psi,    entry.stencil.expected.psi,    entry.stencil.tag);
          compare("psi_r",  result_psi_r,  entry.stencil.expected.psi_r,  entry.stencil.tag);
          compare("psi_z",  result_psi_z,  entry.stencil.expected.psi_z,  entry.stencil.tag);
          compare("psi_rr", result_psi_rr, entry.stencil.expected.psi_rr, entry.stencil.tag);
          compare("psi_rz", result_psi_rz, entry.stencil.expected.psi_rz, entry.stencil.tag);
          compare("psi_zz", result_psi_zz, entry.stencil.expected.psi_zz, entry.stencil.tag);
          if (entry.stencil.flat && (result_psi !== 32'(entry.stencil.flat_value) || result_psi_r !== 0
              || result_psi_z !== 0 || result_psi_rr !== 0 || result_psi_rz !== 0 || result_psi_zz !== 0)) begin
            errors++;
            $display("ERROR flat map %0d gives psi %0d, psi_r %0d, psi_z %0d", entry.stencil.flat_value,
                     $signed(result_psi), $signed(result_psi_r), $signed(result_psi_z));
          end
        end
      end
    end
    in_reset = (reset_n !== 1'b1);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    stencil_record_t   stencil;
    int          kind;
    logic [15:0] r;
    logic [15:0] z;
    logic [9:0]  u;

    errors            = 0;
    checked           = 0;
    saturated_results = 0;
    edge_count        = 0;
    last_start        = -1;
    next_tag          = 8'd0;
    t_seen            = '0;
    u_seen            = '0;
    reset_n           = 1'b0;
    drive_idle();
    repeat (RESET_CYCLES)
      @(negedge clk);
    reset_n = 1'b1;

    // Every fraction of t and u on grid maps
    for (int n = 0; n < SWEEP_POINTS; n++) begin
      if (n % 16 == 0) begin
        kind = (n / 16) % KINDS;
        fill_grid(kind);
      end
      u = 10'((n * 389 + 123) % 1024);
      z = {6'($urandom_range(0, 62)), 10'(n)};
      r = {6'($urandom_range(0, 30)), u};
      if (n % 7 == 0)
        z[15:10] = 6'd0;
      if (n % 11 == 0)
        r[15:10] = 6'd0;
      if (n % 13 == 0)
        r[15:10] = 6'd30;
      stencil = grid_stencil(r, z, kind);
      send(stencil, pick_gap(), 3);
    end

    // Grid edges and clamped points
    for (int n = 0; n < 64; n++) begin
      if (n % 16 == 0)
        fill_grid(n / 16 % KINDS);
      z = 16'($urandom);
      r = 16'($urandom);
      if (n % 2 == 0)
        z[15:10] = 6'd63;
      if (n % 3 == 0)
        r[15:10] = 6'd31;
      stencil = grid_stencil(r, z, n / 16 % KINDS);
      send(stencil, pick_gap(), 3);
    end

    // Reset in mid-traffic, then a stencil in the first cycle allowed
    for (int n = 0; n < 4; n++) begin
      fill_grid(KIND_RANDOM);
      stencil = grid_stencil(16'($urandom_range(0, 32767)), 16'($urandom), KIND_RANDOM);
      send(stencil, 0, 3);
      stencil = grid_stencil(16'($urandom_range(0, 32767)), 16'($urandom), KIND_RANDOM);
      send(stencil, 0, (n == 3) ? 2 : 3);
      repeat (n * 5) begin
        @(negedge clk);
        drive_idle();
      end
      reset_lane(RESET_CYCLES);
      last_start = -1;
      stencil = grid_stencil(16'($urandom_range(0, 32767)), 16'($urandom), KIND_RANDOM);
      send(stencil, 0, 3);
    end

    // Free column indices, saturating samples
    for (int n = 0; n < RANDOM_POINTS; n++) begin
      kind    = (n % 2 == 0) ? KIND_EXTREME : KIND_RANDOM;
      stencil = free_stencil(10'($urandom), 10'($urandom), kind);
      send(stencil, pick_gap(), 3);
    end

    @(negedge clk);
    drive_idle();
    repeat (LATENCY + 4)
      @(negedge clk);

    if (pending.size() != 0) begin
      errors++;
      $display("ERROR %0d results missing", pending.size());
    end
    if (~&t_seen || ~&u_seen) begin
      errors++;
      $display("ERROR not every fraction was sent");
    end
    if (saturated_results == 0) begin
      errors++;
      $display("ERROR no saturated result was checked");
    end
    $display("ice_lane_tb: %0d stencils checked, %0d saturated results, %0d errors", checked, saturated_results, errors);
    if (errors != 0)
      $fatal(1, "ice_lane_tb FAILED");
    $display("ice_lane_tb PASSED");
    $finish;
  end

endmodule
