// ============================================================================
// ice_lane.sv : bicubic interpolation lane
// ============================================================================

module ice_lane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         stencil_load,
  input  logic [1:0]   stencil_beat,
  input  logic [255:0] stencil_data,
  input  logic [9:0]   stencil_t,
  input  logic [9:0]   stencil_u,
  input  logic [11:0]  stencil_columns,
  input  logic [7:0]   stencil_tag,
  output logic         lane_ready,
  output logic         result_valid,
  output logic [7:0]   result_tag,
  output logic [31:0]  result_psi,
  output logic [31:0]  result_psi_r,
  output logic [31:0]  result_psi_z,
  output logic [31:0]  result_psi_rr,
  output logic [31:0]  result_psi_rz,
  output logic [31:0]  result_psi_zz
);

  localparam int MULTIPLIERS = 6;
  localparam int LAST_STEP   = 11;

  // A sum starts at 2^(k-1) - 1 for rounding at k = 16 or 13, less the
  // offset that ice_booth_multiplier adds to each of the four products
  localparam logic [55:0] PRODUCT_OFFSET = 56'h1_5555_0000_0000;
  localparam logic [55:0] BIAS_LONG      = 56'd32767 - (PRODUCT_OFFSET << 2);
  localparam logic [55:0] BIAS_SHORT     = 56'd4095 - (PRODUCT_OFFSET << 2);

  // ==========================================================================
  // Stencil capture
  // ==========================================================================

  logic        stencil_start;
  logic [11:0] column_index;
  logic [11:0] beat_columns;
  logic [7:0]  tag_captured;

  assign stencil_start = stencil_load & (stencil_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (stencil_start) begin
      column_index <= stencil_columns;
      tag_captured <= stencil_tag;
    end
  end

  assign beat_columns = (stencil_beat == 2'd0) ? stencil_columns : column_index;

  // Column b takes sample index beat_columns[3b+2:3b] of the three-word
  // window: word index / 2, upper half when the index is odd.
  logic [3:0][3:0][31:0] sample;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (stencil_load && stencil_beat == beat_columns[3*b+1 +: 2]) begin
          if (beat_columns[3*b])
            sample[a][b] <= stencil_data[64*a+32 +: 32];
          else
            sample[a][b] <= stencil_data[64*a +: 32];
        end
      end
    end
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  logic signed [17:0] weight_value;
  logic signed [17:0] weight_derivative;
  logic signed [17:0] weight_second;

  ice_weight_generator weights (
    .clk               (clk),
    .reset_n           (reset_n),
    .start             (stencil_start),
    .fraction_t        (stencil_t),
    .fraction_u        (stencil_u),
    .weight_value      (weight_value),
    .weight_derivative (weight_derivative),
    .weight_second     (weight_second)
  );

  // ==========================================================================
  // Issue sequence
  // ==========================================================================

  // Steps 0 to 7 are pass 1 (rows 0 to 3 of columns 0 and 1, then of
  // columns 2 and 3), steps 8 to 11 pass 2 (columns 0 to 3). Step s issues
  // in cycle 4 + s after beat 0.
  logic [2:0] start_delay;
  logic       issue_active;
  logic [3:0] issue_step;
  logic [3:0] next_step;
  logic [3:0] row_select;
  logic       high_select;
  logic       pass_select;

  always_ff @(posedge clk) begin
    if (!reset_n)
      start_delay <= '0;
    else
      start_delay <= {start_delay[1:0], stencil_start};
  end

  assign next_step = start_delay[2] ? 4'd0 : issue_step + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
      issue_step   <= '0;
    end else if (start_delay[2]) begin
      issue_active <= 1'b1;
      issue_step   <= '0;
    end else if (issue_active) begin
      issue_active <= (issue_step != 4'(LAST_STEP));
      issue_step   <= next_step;
    end
  end

  // Decoded operand selects, registered beside the step to keep them off
  // the multiplier path
  always_ff @(posedge clk) begin
    if (start_delay[2] || issue_active) begin
      row_select  <= 4'b0001 << next_step[1:0];
      high_select <= next_step[2];
      pass_select <= next_step[3];
    end
  end

  // Ready 12 cycles after beat 0
  logic [3:0] hold_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= '0;
      lane_ready <= 1'b0;
    end else begin
      if (stencil_start)
        hold_count <= 4'(LAST_STEP);
      else if (hold_count != 4'd0)
        hold_count <= hold_count - 4'd1;
      lane_ready <= ~stencil_start & (hold_count <= 4'd1);
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Multipliers 0 to 2 form V, D and S of the even column in pass 1 and psi,
  // psiR and psiRR in pass 2. Multipliers 3 to 5 form V, D and S of the odd
  // column, then psiZ, psiRZ and psiZZ.
  logic [MULTIPLIERS-1:0][31:0] low_columns;
  logic [MULTIPLIERS-1:0][31:0] high_columns;
  logic [31:0]                  column_sample_even;
  logic [31:0]                  column_sample_odd;
  logic [2:0][31:0]             pass_operand;
  logic [2:0][31:0]             operand;

  always_comb begin
    column_sample_even = '0;
    column_sample_odd  = '0;
    for (int a = 0; a < 4; a++) begin
      column_sample_even |= {32{row_select[a]}} & sample[a][{high_select, 1'b0}];
      column_sample_odd  |= {32{row_select[a]}} & sample[a][{high_select, 1'b1}];
    end
  end

  // Pass 2 reads V, D or S of column 0 to 3 in turn
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      pass_operand[g] = ({32{row_select[0]}} & low_columns[g])
                      | ({32{row_select[1]}} & low_columns[g+3])
                      | ({32{row_select[2]}} & high_columns[g])
                      | ({32{row_select[3]}} & high_columns[g+3]);
    end
  end

  assign operand[0] = pass_select ? pass_operand[0] : column_sample_even;
  assign operand[1] = pass_select ? pass_operand[1] : column_sample_odd;
  assign operand[2] = pass_select ? pass_operand[2] : column_sample_odd;

  logic [MULTIPLIERS-1:0][31:0] multiplicand;
  logic [MULTIPLIERS-1:0][17:0] multiplier;

  assign multiplicand[0] = operand[0];
  assign multiplicand[1] = operand[0];
  assign multiplicand[2] = operand[0];
  assign multiplicand[3] = operand[1];
  assign multiplicand[4] = operand[1];
  assign multiplicand[5] = operand[2];

  assign multiplier[0] = weight_value;
  assign multiplier[1] = weight_derivative;
  assign multiplier[2] = weight_second;
  assign multiplier[3] = weight_value;
  assign multiplier[4] = weight_derivative;
  assign multiplier[5] = pass_select ? weight_value : weight_second;

  // ==========================================================================
  // Multiply and accumulate
  // ==========================================================================

  logic       accumulate_first;
  logic       accumulate_last;
  logic       accumulate_second_pass;
  logic [1:0] accumulate_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulate_first       <= 1'b0;
      accumulate_last        <= 1'b0;
      accumulate_second_pass <= 1'b0;
      accumulate_group       <= '0;
    end else begin
      accumulate_first       <= issue_active & (issue_step[1:0] == 2'd0);
      accumulate_last        <= issue_active & (issue_step[1:0] == 2'd3);
      accumulate_second_pass <= issue_step[3];
      accumulate_group       <= issue_step[3:2];
    end
  end

  logic [MULTIPLIERS-1:0]       short_shift;
  logic [MULTIPLIERS-1:0][55:0] bias;
  logic [MULTIPLIERS-1:0][55:0] addend_sum;
  logic [MULTIPLIERS-1:0][55:0] addend_carry;
  logic [MULTIPLIERS-1:0][55:0] result_sum;
  logic [MULTIPLIERS-1:0][55:0] result_carry;

  // S sums and psiRR round at 13 fraction bits
  always_comb begin
    short_shift    = '0;
    short_shift[2] = 1'b1;
    short_shift[5] = ~accumulate_second_pass;
    for (int m = 0; m < MULTIPLIERS; m++)
      bias[m] = short_shift[m] ? BIAS_SHORT : BIAS_LONG;
  end

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : products
    assign addend_sum[m]   = accumulate_first ? bias[m] : result_sum[m];
    assign addend_carry[m] = accumulate_first ? 56'd0   : result_carry[m];

    ice_booth_multiplier multiply (
      .clk          (clk),
      .multiplicand (multiplicand[m]),
      .multiplier   (multiplier[m]),
      .addend_sum   (addend_sum[m]),
      .addend_carry (addend_carry[m]),
      .result_sum   (result_sum[m]),
      .result_carry (result_carry[m])
    );
  end

  // ==========================================================================
  // Round, saturate and store
  // ==========================================================================

  logic                         finish_valid;
  logic                         finish_second_pass;
  logic [1:0]                   finish_group;
  logic [MULTIPLIERS-1:0]       finish_short_shift;
  logic [MULTIPLIERS-1:0][31:0] rounded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finish_valid       <= 1'b0;
      finish_second_pass <= 1'b0;
      finish_group       <= '0;
    end else begin
      finish_valid       <= accumulate_last;
      finish_second_pass <= accumulate_second_pass;
      finish_group       <= accumulate_group;
    end
  end

  always_comb begin
    finish_short_shift    = '0;
    finish_short_shift[2] = 1'b1;
    finish_short_shift[5] = ~finish_second_pass;
  end

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : finish
    ice_lane_rounding round (
      .sum         (result_sum[m]),
      .carry       (result_carry[m]),
      .short_shift (finish_short_shift[m]),
      .rounded     (rounded[m])
    );
  end

  // The high-column registers take the pass 2 results after pass 2 has read
  // them, so the results are valid with result_valid and until the next
  // stencil's columns 2 and 3 are stored.
  always_ff @(posedge clk) begin
    if (finish_valid) begin
      if (finish_group == 2'd0)
        low_columns <= rounded;
      else
        high_columns <= rounded;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [7:0] tag_held;

  always_ff @(posedge clk) begin
    if (!reset_n)
      result_valid <= 1'b0;
    else
      result_valid <= finish_valid & (finish_group == 2'd2);
  end

  always_ff @(posedge clk) begin
    if (issue_active && issue_step == 4'd8)
      tag_held <= tag_captured;
  end

  assign result_tag    = tag_held;
  assign result_psi    = high_columns[0];
  assign result_psi_r  = high_columns[1];
  assign result_psi_rr = high_columns[2];
  assign result_psi_z  = high_columns[3];
  assign result_psi_rz = high_columns[4];
  assign result_psi_zz = high_columns[5];

endmodule
