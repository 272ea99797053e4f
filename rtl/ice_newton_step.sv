// ============================================================================
// ice_newton_step.sv : determinant, numerators and Newton step
// ============================================================================

module ice_newton_step (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        result_valid,
  input  logic        result_search,
  input  logic [31:0] result_psi_r,
  input  logic [31:0] result_psi_z,
  input  logic [31:0] result_psi_rr,
  input  logic [31:0] result_psi_rz,
  input  logic [31:0] result_psi_zz,
  input  logic [5:0]  determinant_floor,
  output logic        step_valid,
  output logic        step_search,
  output logic        step_determinant_fail,
  output logic [16:0] step_r,
  output logic [16:0] step_z
);

  // ==========================================================================
  // Result capture
  // ==========================================================================

  logic        capture_search;
  logic [31:0] psi_r;
  logic [31:0] psi_z;
  logic [31:0] psi_rr;
  logic [31:0] psi_rz;
  logic [31:0] psi_zz;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      capture_search <= result_search;
      psi_r          <= result_psi_r;
      psi_z          <= result_psi_z;
      psi_rr         <= result_psi_rr;
      psi_rz         <= result_psi_rz;
      psi_zz         <= result_psi_zz;
    end
  end

  // Phase k of a result set is one-hot: determinant, R numerator, Z numerator
  logic [2:0] product_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_phase <= '0;
    end else begin
      product_phase <= {product_phase[1:0], result_valid};
    end
  end

  // The capture register is shared by both searches and is read for three
  // cycles, so results must arrive at least three cycles apart.
  assert property (@(posedge clk) disable iff (!reset_n)
                   result_valid |-> !(product_phase[0] || product_phase[1]));

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Each phase forms first - second. The determinant phase takes the products
  // in reverse, so its sum is -det, which is the magnitude wherever the search
  // goes on. The phase-0 operands load straight from the lane results.
  logic [31:0] left_first;
  logic [31:0] right_first;
  logic [31:0] left_second;
  logic [31:0] right_second;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      left_first   <= result_psi_rz;
      right_first  <= result_psi_rz;
      left_second  <= result_psi_rr;
      right_second <= result_psi_zz;
    end else if (product_phase[0]) begin
      left_first   <= psi_zz;
      right_first  <= psi_r;
      left_second  <= psi_rz;
      right_second <= psi_z;
    end else begin
      left_first   <= psi_rr;
      right_first  <= psi_z;
      left_second  <= psi_rz;
      right_second <= psi_r;
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each product is split at bit 16 of its left operand, so the 32 x 32
  // products take two stages.
  logic [2:0]         piece_phase;
  logic               piece_search;
  logic signed [47:0] first_high;
  logic signed [48:0] first_low;
  logic signed [47:0] second_high;
  logic signed [48:0] second_low;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      piece_phase <= '0;
    end else begin
      piece_phase <= product_phase;
    end
  end

  always_ff @(posedge clk) begin
    piece_search <= capture_search;
    first_high   <= $signed(left_first[31:16]) * $signed(right_first);
    first_low    <= $signed({1'b0, left_first[15:0]}) * $signed(right_first);
    second_high  <= $signed(left_second[31:16]) * $signed(right_second);
    second_low   <= $signed({1'b0, left_second[15:0]}) * $signed(right_second);
  end

  // ==========================================================================
  // Determinant and numerators
  // ==========================================================================

  logic signed [64:0] first_product;
  logic signed [64:0] second_product;

  assign first_product  = (65'(first_high) <<< 16) + 65'(first_low);
  assign second_product = (65'(second_high) <<< 16) + 65'(second_low);

  logic [2:0]         sum_phase;
  logic               sum_search;
  logic signed [64:0] sum_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_phase <= '0;
    end else begin
      sum_phase <= piece_phase;
    end
  end

  always_ff @(posedge clk) begin
    sum_search <= piece_search;
    sum_value  <= first_product - second_product;
  end

  // ==========================================================================
  // Determinant test and normalisation
  // ==========================================================================

  // -det is at most 2^63, so a positive magnitude fits 64 bits and its
  // leading one lies at 63 or below.
  logic [63:0] determinant_magnitude;
  logic [5:0]  leading_position;
  logic [74:0] aligned_magnitude;
  logic        determinant_fail;

  assign determinant_magnitude = sum_value[63:0];

  always_comb begin
    leading_position = '0;
    for (int index = 0; index < 64; index++) begin
      if (determinant_magnitude[index]) begin
        leading_position = 6'(index);
      end
    end
  end

  assign aligned_magnitude = {determinant_magnitude, 11'b0} >> leading_position;
  assign determinant_fail  = sum_value[64]
                          || (determinant_magnitude == '0)
                          || (leading_position < determinant_floor);

  logic        normal_valid;
  logic        normal_search;
  logic        normal_fail;
  logic [5:0]  normal_position;
  logic [11:0] normal_mantissa;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= sum_phase[0];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_phase[0]) begin
      normal_search   <= sum_search;
      normal_fail     <= determinant_fail;
      normal_position <= leading_position;
      normal_mantissa <= aligned_magnitude[11:0];
    end
  end

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  logic        reciprocal_valid;
  logic [1:0]  reciprocal_tag;
  logic [12:0] reciprocal;

  ice_reciprocal #(
    .TAG_WIDTH (2)
  ) reciprocal_unit (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (normal_valid),
    .in_tag    ({normal_search, normal_fail}),
    .mantissa  (normal_mantissa),
    .out_valid (reciprocal_valid),
    .out_tag   (reciprocal_tag),
    .quotient  (reciprocal)
  );

  // ==========================================================================
  // Numerator scaling
  // ==========================================================================

  // Shifting n * 2^9 right by p gives n >>> (p - 9) and n << (9 - p) alike.
  logic signed [73:0] scale_shifted;
  logic signed [17:0] scale_saturated;

  assign scale_shifted = $signed({sum_value, 9'b0}) >>> normal_position;

  always_comb begin
    if (scale_shifted > 74'sd131071) begin
      scale_saturated = 18'sd131071;
    end else if (scale_shifted < -74'sd131072) begin
      scale_saturated = -18'sd131072;
    end else begin
      scale_saturated = scale_shifted[17:0];
    end
  end

  logic               scaled_valid_r;
  logic               scaled_valid_z;
  logic               scaled_search;
  logic signed [17:0] scaled_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scaled_valid_r <= 1'b0;
      scaled_valid_z <= 1'b0;
    end else begin
      scaled_valid_r <= sum_phase[1];
      scaled_valid_z <= sum_phase[2];
    end
  end

  always_ff @(posedge clk) begin
    scaled_search <= sum_search;
    scaled_value  <= scale_saturated;
  end

  // Negated numerators, one pair per search, held until the reciprocal is out
  logic signed [18:0] factor_r [2];
  logic signed [18:0] factor_z [2];

  always_ff @(posedge clk) begin
    if (scaled_valid_r) begin
      factor_r[scaled_search] <= -19'(scaled_value);
    end
    if (scaled_valid_z) begin
      factor_z[scaled_search] <= -19'(scaled_value);
    end
  end

  // ==========================================================================
  // Step
  // ==========================================================================

  // d = sat17(-rnd(a q, 12)) is formed as sat17(rnd(-a q, 12)). The rounding
  // adds 2^11 for a non-negative product and 2^11 - 1 for a negative one, and
  // the product has the sign of -a because q is positive.
  function automatic logic signed [16:0] step_component(input logic signed [18:0] factor, input logic [12:0] quotient);
    logic signed [32:0] rounded_product;
    logic signed [20:0] rounded;

    rounded_product = 33'(factor) * $signed({1'b0, quotient}) + (factor[18] ? 33'sd2047 : 33'sd2048);
    rounded         = 21'(rounded_product >>> 12);
    if (rounded > 21'sd65535) begin
      return 17'sd65535;
    end else if (rounded < -21'sd65536) begin
      return -17'sd65536;
    end
    return rounded[16:0];
  endfunction

  logic reciprocal_search;

  assign reciprocal_search = reciprocal_tag[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= reciprocal_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_search           <= reciprocal_search;
    step_determinant_fail <= reciprocal_tag[0];
    step_r                <= step_component(factor_r[reciprocal_search], reciprocal);
    step_z                <= step_component(factor_z[reciprocal_search], reciprocal);
  end

endmodule
