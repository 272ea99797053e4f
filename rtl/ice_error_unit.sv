// ============================================================================
// ice_error_unit.sv : control-point and position error registers
// ============================================================================

module ice_error_unit (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              clear,
  input  logic              control_valid,
  input  logic [5:0]        control_index,
  input  logic [31:0]       control_psi,
  input  logic [31:0]       control_reference,
  input  logic [31:0]       primary_psi,
  input  logic              position_load,
  input  logic [15:0]       upper_r,
  input  logic [15:0]       upper_z,
  input  logic [15:0]       lower_r,
  input  logic [15:0]       lower_z,
  input  logic [15:0]       target_upper_r,
  input  logic [15:0]       target_upper_z,
  input  logic [15:0]       target_lower_r,
  input  logic [15:0]       target_lower_z,
  output logic [64*24-1:0]  errors,
  output logic              error_saturated
);

  import ice_pkg::*;

  // ==========================================================================
  // Flux error
  // ==========================================================================

  logic signed [33:0] difference;
  logic signed [23:0] limited;
  logic               limit_hit;

  assign difference = 34'($signed(control_psi)) - 34'($signed(control_reference)) - 34'($signed(primary_psi));

  always_comb begin
    limit_hit = 1'b1;
    if (difference > 34'sd8388607) begin
      limited = 24'sd8388607;
    end else if (difference < -34'sd8388608) begin
      limited = -24'sd8388608;
    end else begin
      limited   = difference[23:0];
      limit_hit = 1'b0;
    end
  end

  logic        flux_valid;
  logic [5:0]  flux_index;
  logic [23:0] flux_error;
  logic        flux_saturated;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flux_valid <= 1'b0;
    end else begin
      flux_valid <= control_valid && (control_index < 6'(CONTROL_POINTS));
    end
  end

  always_ff @(posedge clk) begin
    flux_index     <= control_index;
    flux_error     <= limited;
    flux_saturated <= limit_hit;
  end

  // ==========================================================================
  // Error registers
  // ==========================================================================

  logic [23:0] error_register [ERRORS];

  always_ff @(posedge clk) begin
    if (flux_valid) begin
      error_register[flux_index] <= flux_error;
    end
    if (position_load) begin
      error_register[CONTROL_POINTS]     <= 24'($signed({1'b0, upper_r} - {1'b0, target_upper_r}));
      error_register[CONTROL_POINTS + 1] <= 24'($signed({1'b0, upper_z} - {1'b0, target_upper_z}));
      error_register[CONTROL_POINTS + 2] <= 24'($signed({1'b0, lower_r} - {1'b0, target_lower_r}));
      error_register[CONTROL_POINTS + 3] <= 24'($signed({1'b0, lower_z} - {1'b0, target_lower_z}));
    end
  end

  always_comb begin
    for (int index = 0; index < ERRORS; index++) begin
      errors[24*index +: 24] = error_register[index];
    end
  end

  // ==========================================================================
  // Saturation flag
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_saturated <= 1'b0;
    end else if (clear) begin
      error_saturated <= 1'b0;
    end else if (flux_valid && flux_saturated) begin
      error_saturated <= 1'b1;
    end
  end

endmodule
