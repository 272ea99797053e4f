// ============================================================================
// ice_xpoint_tracker.sv : upper and lower X-point Newton searches
// ============================================================================

module ice_xpoint_tracker (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [63:0] upper_window,
  input  logic [63:0] lower_window,
  input  logic [15:0] step_tolerance,
  input  logic [5:0]  determinant_floor,
  output logic        point_valid,
  input  logic        point_ready,
  output logic [15:0] point_r,
  output logic [15:0] point_z,
  output logic [7:0]  point_tag,
  input  logic        result_valid,
  input  logic [7:0]  result_tag,
  input  logic [31:0] result_psi,
  input  logic [31:0] result_psi_r,
  input  logic [31:0] result_psi_z,
  input  logic [31:0] result_psi_rr,
  input  logic [31:0] result_psi_rz,
  input  logic [31:0] result_psi_zz,
  output logic        done,
  output logic [15:0] upper_r,
  output logic [15:0] upper_z,
  output logic [15:0] lower_r,
  output logic [15:0] lower_z,
  output logic [3:0]  upper_iterations,
  output logic [3:0]  lower_iterations,
  output logic        upper_converged,
  output logic        lower_converged,
  output logic        upper_determinant_fail,
  output logic        lower_determinant_fail
);

  import ice_pkg::*;

  // ==========================================================================
  // Tolerances
  // ==========================================================================

  logic [15:0] tolerance_register;
  logic [5:0]  floor_register;

  always_ff @(posedge clk) begin
    if (start) begin
      tolerance_register <= step_tolerance;
      floor_register     <= determinant_floor;
    end
  end

  // ==========================================================================
  // Searches
  // ==========================================================================

  logic        upper_request;
  logic        lower_request;
  logic        upper_taken;
  logic        lower_taken;
  logic [15:0] upper_request_r;
  logic [15:0] upper_request_z;
  logic [15:0] lower_request_r;
  logic [15:0] lower_request_z;
  logic        upper_waiting;
  logic        lower_waiting;
  logic        upper_result;
  logic        lower_result;
  logic        upper_finished;
  logic        lower_finished;

  logic        step_valid;
  logic        step_search;
  logic        step_determinant_fail;
  logic [16:0] step_r;
  logic [16:0] step_z;

  ice_xpoint_search upper_search (
    .clk                   (clk),
    .reset_n               (reset_n),
    .start                 (start),
    .window                (upper_window),
    .step_tolerance        (tolerance_register),
    .request_valid         (upper_request),
    .request_taken         (upper_taken),
    .request_r             (upper_request_r),
    .request_z             (upper_request_z),
    .point_waiting         (upper_waiting),
    .point_result          (upper_result),
    .step_valid            (step_valid && !step_search),
    .step_determinant_fail (step_determinant_fail),
    .step_r                (step_r),
    .step_z                (step_z),
    .finished              (upper_finished),
    .position_r            (upper_r),
    .position_z            (upper_z),
    .iterations            (upper_iterations),
    .converged             (upper_converged),
    .determinant_fail      (upper_determinant_fail)
  );

  ice_xpoint_search lower_search (
    .clk                   (clk),
    .reset_n               (reset_n),
    .start                 (start),
    .window                (lower_window),
    .step_tolerance        (tolerance_register),
    .request_valid         (lower_request),
    .request_taken         (lower_taken),
    .request_r             (lower_request_r),
    .request_z             (lower_request_z),
    .point_waiting         (lower_waiting),
    .point_result          (lower_result),
    .step_valid            (step_valid && step_search),
    .step_determinant_fail (step_determinant_fail),
    .step_r                (step_r),
    .step_z                (step_z),
    .finished              (lower_finished),
    .position_r            (lower_r),
    .position_z            (lower_z),
    .iterations            (lower_iterations),
    .converged             (lower_converged),
    .determinant_fail      (lower_determinant_fail)
  );

  // ==========================================================================
  // Point requests
  // ==========================================================================

  // The upper search goes first when both ask in one cycle.
  logic port_free;

  assign port_free   = !point_valid || point_ready;
  assign upper_taken = port_free && upper_request;
  assign lower_taken = port_free && lower_request && !upper_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_valid <= 1'b0;
    end else if (port_free) begin
      point_valid <= upper_request || lower_request;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      point_r   <= upper_request ? upper_request_r : lower_request_r;
      point_z   <= upper_request ? upper_request_z : lower_request_z;
      point_tag <= {TAG_NEWTON, 5'b0, !upper_request};
    end
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================

  logic newton_result;

  assign newton_result = result_valid && (result_tag[7:6] == TAG_NEWTON);
  assign upper_result  = newton_result && !result_tag[0] && upper_waiting;
  assign lower_result  = newton_result && result_tag[0] && lower_waiting;

  ice_newton_step newton (
    .clk                   (clk),
    .reset_n               (reset_n),
    .result_valid          (upper_result || lower_result),
    .result_search         (result_tag[0]),
    .result_psi_r          (result_psi_r),
    .result_psi_z          (result_psi_z),
    .result_psi_rr         (result_psi_rr),
    .result_psi_rz         (result_psi_rz),
    .result_psi_zz         (result_psi_zz),
    .determinant_floor     (floor_register),
    .step_valid            (step_valid),
    .step_search           (step_search),
    .step_determinant_fail (step_determinant_fail),
    .step_r                (step_r),
    .step_z                (step_z)
  );

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else begin
      done <= upper_finished && lower_finished;
    end
  end

endmodule
