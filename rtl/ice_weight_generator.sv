// ============================================================================
// ice_weight_generator.sv : Catmull-Rom weights of the lane fractions
// ============================================================================

// After start, step s (0 to 11) of the lane's weights is presented in cycle
// 4 + s: t weights 0 to 3 twice for pass 1, then u weights 0 to 3.

module ice_weight_generator (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               start,
  input  logic [9:0]         fraction_t,
  input  logic [9:0]         fraction_u,
  output logic signed [17:0] weight_value,
  output logic signed [17:0] weight_derivative,
  output logic signed [17:0] weight_second
);

  localparam int LAST_STEP = 11;

  // ==========================================================================
  // Powers of t and u
  // ==========================================================================

  logic [9:0]  t_fraction;
  logic [9:0]  u_fraction;
  logic [9:0]  u_held;
  logic        t_low;
  logic        u_low;
  logic [3:0]  power_step;
  logic [19:0] power_multiplicand;
  logic [9:0]  power_multiplier;
  logic [29:0] power_product;
  logic [19:0] t_square;
  logic [29:0] t_cube;
  logic [19:0] u_square;
  logic [29:0] u_cube;

  // Derivative numerator 0 is negative for fractions up to 341
  always_ff @(posedge clk) begin
    if (start) begin
      t_fraction <= fraction_t;
      u_fraction <= fraction_u;
      t_low      <= (fraction_t <= 10'd341);
    end
  end

  // Square t, cube t, square u, cube u
  always_ff @(posedge clk) begin
    if (!reset_n)
      power_step <= '0;
    else
      power_step <= {power_step[2:0], start};
  end

  always_comb begin
    if (power_step[0])
      power_multiplicand = 20'(t_fraction);
    else if (power_step[1])
      power_multiplicand = t_square;
    else if (power_step[2])
      power_multiplicand = 20'(u_fraction);
    else
      power_multiplicand = u_square;
    power_multiplier = (power_step[0] | power_step[1]) ? t_fraction : u_fraction;
  end

  assign power_product = power_multiplicand * power_multiplier;

  // u is held apart because the next start may replace u_fraction while the
  // u weights are still being formed.
  always_ff @(posedge clk) begin
    if (power_step[0])
      t_square <= power_product[19:0];
    if (power_step[1])
      t_cube <= power_product;
    if (power_step[2])
      u_square <= power_product[19:0];
    if (power_step[3]) begin
      u_cube <= power_product;
      u_held <= u_fraction;
      u_low  <= (u_fraction <= 10'd341);
    end
  end

  // ==========================================================================
  // Step sequence
  // ==========================================================================

  logic       step_active;
  logic [3:0] step;
  logic [3:0] next_step;
  logic [3:0] index_select;
  logic       u_select;

  assign next_step = power_step[1] ? 4'd0 : step + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_active <= 1'b0;
      step        <= '0;
    end else if (power_step[1]) begin
      step_active <= 1'b1;
      step        <= '0;
    end else if (step_active) begin
      step_active <= (step != 4'(LAST_STEP));
      step        <= next_step;
    end
  end

  // Decoded selects, registered beside the step
  always_ff @(posedge clk) begin
    if (power_step[1] || step_active) begin
      index_select <= 4'b0001 << next_step[1:0];
      u_select     <= next_step[3];
    end
  end

  logic [9:0]  fraction;
  logic [19:0] square;
  logic [29:0] cube;
  logic        fraction_low;

  assign fraction     = u_select ? u_held   : t_fraction;
  assign square       = u_select ? u_square : t_square;
  assign cube         = u_select ? u_cube   : t_cube;
  assign fraction_low = u_select ? u_low    : t_low;

  // ==========================================================================
  // Value weights 0 to 2
  // ==========================================================================

  // Each numerator is a sum of selected rows. A negated row is inverted and
  // its +1 folded into the constant, together with the rounding offset,
  // 2^14 - 1 for weight 0 (never positive) and 2^14 for weights 1 and 2.
  logic [33:0] value_cube_row;
  logic [33:0] value_double_cube_row;
  logic [33:0] value_square_row;
  logic [33:0] value_mixed_row;
  logic [33:0] value_constant;
  logic [33:0] value_numerator;

  always_comb begin
    case (1'b1)
      index_select[0]: begin
        value_cube_row        = ~34'(cube);
        value_double_cube_row = '0;
        value_square_row      = 34'(square) << 11;
        value_mixed_row       = ~(34'(fraction) << 20);
        value_constant        = 34'd16385;
      end
      index_select[1]: begin
        value_cube_row        = 34'(cube);
        value_double_cube_row = 34'(cube) << 1;
        value_square_row      = ~(34'(square) << 12);
        value_mixed_row       = ~(34'(square) << 10);
        value_constant        = 34'h0_8000_4002;
      end
      default: begin
        value_cube_row        = ~34'(cube);
        value_double_cube_row = ~(34'(cube) << 1);
        value_square_row      = 34'(square) << 12;
        value_mixed_row       = 34'(fraction) << 20;
        value_constant        = 34'd16386;
      end
    endcase
  end

  assign value_numerator = value_cube_row + value_double_cube_row + value_square_row
                         + value_mixed_row + value_constant;

  // ==========================================================================
  // First-derivative weights 0 to 2
  // ==========================================================================

  // The rounding offset is 15 for a negative numerator and 16 otherwise.
  // Numerator 1 is never positive and numerator 2 always positive.
  logic [25:0] derivative_square_row;
  logic [25:0] derivative_multiple_row;
  logic [25:0] derivative_fraction_row;
  logic [25:0] derivative_extra_row;
  logic [25:0] derivative_constant;
  logic [25:0] derivative_numerator;
  always_comb begin
    case (1'b1)
      index_select[0]: begin
        derivative_square_row   = ~26'(square);
        derivative_multiple_row = ~(26'(square) << 1);
        derivative_fraction_row = 26'(fraction) << 12;
        derivative_extra_row    = '0;
        derivative_constant     = fraction_low ? 26'h3F0_0011 : 26'h3F0_0012;
      end
      index_select[1]: begin
        derivative_square_row   = 26'(square);
        derivative_multiple_row = 26'(square) << 3;
        derivative_fraction_row = ~(26'(fraction) << 13);
        derivative_extra_row    = ~(26'(fraction) << 11);
        derivative_constant     = 26'd17;
      end
      default: begin
        derivative_square_row   = ~26'(square);
        derivative_multiple_row = ~(26'(square) << 3);
        derivative_fraction_row = 26'(fraction) << 13;
        derivative_extra_row    = '0;
        derivative_constant     = 26'h010_0012;
      end
    endcase
  end

  assign derivative_numerator = derivative_square_row + derivative_multiple_row + derivative_fraction_row
                              + derivative_extra_row + derivative_constant;

  // ==========================================================================
  // Second-derivative weights
  // ==========================================================================

  // Ws0 = 16384 - 24f, Ws1 = 72f - 40960, Ws2 = 32768 - 72f, Ws3 = 24f - 8192
  logic [17:0] second_main_row;
  logic [17:0] second_eight_row;
  logic [17:0] second_constant;
  logic [17:0] second_weight;

  always_comb begin
    case (1'b1)
      index_select[0]: begin
        second_main_row  = ~(18'(fraction) << 4);
        second_eight_row = ~(18'(fraction) << 3);
        second_constant  = 18'd16386;
      end
      index_select[1]: begin
        second_main_row  = 18'(fraction) << 6;
        second_eight_row = 18'(fraction) << 3;
        second_constant  = 18'h3_6000;
      end
      index_select[2]: begin
        second_main_row  = ~(18'(fraction) << 6);
        second_eight_row = ~(18'(fraction) << 3);
        second_constant  = 18'd32770;
      end
      default: begin
        second_main_row  = 18'(fraction) << 4;
        second_eight_row = 18'(fraction) << 3;
        second_constant  = 18'h3_E000;
      end
    endcase
  end

  assign second_weight = second_main_row + second_eight_row + second_constant;

  // ==========================================================================
  // Weight registers
  // ==========================================================================

  // Weight 3 of each set is formed from the other three after rounding. In
  // the step of weight 3 the partial sums hold weights 0 and 1 and the
  // output registers weight 2.
  logic signed [17:0] value_partial;
  logic signed [17:0] derivative_partial;

  always_ff @(posedge clk) begin
    if (step_active) begin
      if (index_select[3]) begin
        weight_value      <= 18'sd65536 - value_partial - weight_value;
        weight_derivative <= -(derivative_partial + weight_derivative);
      end else begin
        weight_value      <= value_numerator[32:15];
        weight_derivative <= derivative_numerator[22:5];
      end
      weight_second <= second_weight;
      if (index_select[1]) begin
        value_partial      <= weight_value;
        derivative_partial <= weight_derivative;
      end else begin
        value_partial      <= value_partial + weight_value;
        derivative_partial <= derivative_partial + weight_derivative;
      end
    end
  end

endmodule
