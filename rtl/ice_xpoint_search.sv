// ============================================================================
// ice_xpoint_search.sv : control of one X-point Newton search
// ============================================================================

module ice_xpoint_search (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [63:0] window,
  input  logic [15:0] step_tolerance,
  output logic        request_valid,
  input  logic        request_taken,
  output logic [15:0] request_r,
  output logic [15:0] request_z,
  output logic        point_waiting,
  input  logic        point_result,
  input  logic        step_valid,
  input  logic        step_determinant_fail,
  input  logic [16:0] step_r,
  input  logic [16:0] step_z,
  output logic        finished,
  output logic [15:0] position_r,
  output logic [15:0] position_z,
  output logic [3:0]  iterations,
  output logic        converged,
  output logic        determinant_fail
);

  import ice_pkg::*;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_SEED,
    SEARCH_REQUEST,
    SEARCH_POINT,
    SEARCH_STEP,
    SEARCH_FINISHED
  } search_state_t;

  search_state_t state;
  logic          seed_valid;

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [63:0] window_register;

  always_ff @(posedge clk) begin
    if (start) begin
      window_register <= window;
    end
  end

  // ==========================================================================
  // Step decision
  // ==========================================================================

  logic step_arrived;
  logic update_commit;
  logic within_tolerance;
  logic last_update;
  logic search_end;

  assign step_arrived     = step_valid && (state == SEARCH_STEP);
  assign update_commit    = step_arrived && !step_determinant_fail;
  assign within_tolerance = ($signed(step_r) <= $signed({1'b0, step_tolerance}))
                         && ($signed(step_r) >= -$signed({1'b0, step_tolerance}))
                         && ($signed(step_z) <= $signed({1'b0, step_tolerance}))
                         && ($signed(step_z) >= -$signed({1'b0, step_tolerance}));
  assign last_update      = iterations == 4'(MAX_ITERATIONS - 1);
  assign search_end       = step_arrived && (step_determinant_fail || within_tolerance || last_update);

  // ==========================================================================
  // Estimate registers
  // ==========================================================================

  // A seed is loaded through the update path with a zero step, which clamps
  // it to the window that was just captured.
  logic        seeding;
  logic        load_centre;
  logic        load_step;
  logic [16:0] applied_step_r;
  logic [16:0] applied_step_z;

  assign seeding        = state == SEARCH_SEED;
  assign load_centre    = seeding && !seed_valid;
  assign load_step      = (seeding && seed_valid) || update_commit;
  assign applied_step_r = seeding ? '0 : step_r;
  assign applied_step_z = seeding ? '0 : step_z;

  ice_position_update update_r (
    .clk           (clk),
    .load_centre   (load_centre),
    .load_step     (load_step),
    .step          (applied_step_r),
    .minimum       (window_register[15:0]),
    .maximum       (window_register[31:16]),
    .next_position (request_r),
    .position      (position_r)
  );

  ice_position_update update_z (
    .clk           (clk),
    .load_centre   (load_centre),
    .load_step     (load_step),
    .step          (applied_step_z),
    .minimum       (window_register[47:32]),
    .maximum       (window_register[63:48]),
    .next_position (request_z),
    .position      (position_z)
  );

  // ==========================================================================
  // Search state
  // ==========================================================================

  // The request leaves with the estimate that is committed in the same cycle.
  assign request_valid = seeding
                      || (state == SEARCH_REQUEST)
                      || (update_commit && !search_end);
  assign point_waiting = state == SEARCH_POINT;
  assign finished      = state == SEARCH_FINISHED;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state            <= SEARCH_IDLE;
      seed_valid       <= 1'b0;
      iterations       <= '0;
      converged        <= 1'b0;
      determinant_fail <= 1'b0;
    end else if (start) begin
      state            <= SEARCH_SEED;
      iterations       <= '0;
      converged        <= 1'b0;
      determinant_fail <= 1'b0;
    end else begin
      if (update_commit) begin
        iterations <= iterations + 4'd1;
      end

      if (search_end) begin
        state            <= SEARCH_FINISHED;
        converged        <= !step_determinant_fail && within_tolerance;
        determinant_fail <= step_determinant_fail;
        seed_valid       <= !step_determinant_fail && within_tolerance;
      end else if (request_valid) begin
        state <= request_taken ? SEARCH_POINT : SEARCH_REQUEST;
      end else if (point_waiting && point_result) begin
        state <= SEARCH_STEP;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // One lane result and one step per iteration, so the estimate registers
  // load at most once per iteration.
  assert property (@(posedge clk) disable iff (!reset_n)
                   point_result |-> point_waiting);
  assert property (@(posedge clk) disable iff (!reset_n)
                   step_valid |-> (state == SEARCH_STEP) || start);
  assert property (@(posedge clk) disable iff (!reset_n)
                   update_commit |=> (state != SEARCH_STEP));

endmodule
