// ============================================================================
// ice_booth_multiplier.sv : 32 x 18 radix-4 Booth multiply-add
// ============================================================================

// The result stays in carry-save form, and the addend joins in the second
// stage, one cycle after its operands. The sign-extension constant of the
// partial products is left to the caller, so result_sum + result_carry equals
// the product plus the addend plus 2^32 x 0x15555, modulo 2^56.

module ice_booth_multiplier (
  input  logic        clk,
  input  logic [31:0] multiplicand,
  input  logic [17:0] multiplier,
  input  logic [55:0] addend_sum,
  input  logic [55:0] addend_carry,
  output logic [55:0] result_sum,
  output logic [55:0] result_carry
);

  function automatic logic [49:0] partial_sum(input logic [49:0] a, input logic [49:0] b, input logic [49:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [49:0] partial_carry(input logic [49:0] a, input logic [49:0] b, input logic [49:0] c);
    return {(a[48:0] & b[48:0]) | (a[48:0] & c[48:0]) | (b[48:0] & c[48:0]), 1'b0};
  endfunction

  function automatic logic [55:0] wide_sum(input logic [55:0] a, input logic [55:0] b, input logic [55:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [55:0] wide_carry(input logic [55:0] a, input logic [55:0] b, input logic [55:0] c);
    return {(a[54:0] & b[54:0]) | (a[54:0] & c[54:0]) | (b[54:0] & c[54:0]), 1'b0};
  endfunction

  // ==========================================================================
  // Stage 1: Booth partial products and Wallace tree
  // ==========================================================================

  logic [18:0] multiplier_shifted;
  logic [32:0] multiplicand_extended;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [8:0]  digit_negative;
  logic [32:0] partial [9];
  logic [49:0] row [10];

  assign multiplier_shifted    = {multiplier, 1'b0};
  assign multiplicand_extended = {multiplicand[31], multiplicand};

  // Digit recoding
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      digit_one[i]      = multiplier_shifted[2*i+1] ^ multiplier_shifted[2*i];
      digit_two[i]      = (multiplier_shifted[2*i+2] & ~multiplier_shifted[2*i+1] & ~multiplier_shifted[2*i])
                        | (~multiplier_shifted[2*i+2] & multiplier_shifted[2*i+1] & multiplier_shifted[2*i]);
      digit_negative[i] = multiplier_shifted[2*i+2];
    end
  end

  // Partial product selection
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      partial[i][0] = digit_negative[i] ^ (digit_one[i] & multiplicand_extended[0]);
      for (int j = 1; j < 33; j++)
        partial[i][j] = digit_negative[i] ^ ((digit_one[i] & multiplicand_extended[j])
                                           | (digit_two[i] & multiplicand_extended[j-1]));
    end
  end

  // The sign bit of each row is inverted, which adds 2^32 x 0x15555 in all.
  // The negation carry of row i sits in the free bit 2i of row i + 1, and
  // that of row 8 forms a tenth row.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      row[i] = 50'({~partial[i][32], partial[i][31:0]}) << (2 * i);
      if (i > 0)
        row[i][2*i-2] = digit_negative[i-1];
    end
    row[9]     = '0;
    row[9][16] = digit_negative[8];
  end

  logic [49:0] level1_sum [3];
  logic [49:0] level1_carry [3];
  logic [49:0] level2_sum [2];
  logic [49:0] level2_carry [2];
  logic [49:0] level3_sum [2];
  logic [49:0] level3_carry [2];
  logic [49:0] level4_sum;
  logic [49:0] level4_carry;
  logic [49:0] level5_sum;
  logic [49:0] level5_carry;

  // Ten rows to two in five levels
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1_sum[g]   = partial_sum(row[3*g], row[3*g+1], row[3*g+2]);
      level1_carry[g] = partial_carry(row[3*g], row[3*g+1], row[3*g+2]);
    end
    level2_sum[0]   = partial_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_carry[0] = partial_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1]   = partial_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
    level2_carry[1] = partial_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
    level3_sum[0]   = partial_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_carry[0] = partial_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_sum[1]   = level2_carry[1] ^ row[9];
    level3_carry[1] = {level2_carry[1][48:0] & row[9][48:0], 1'b0};
    level4_sum      = partial_sum(level3_sum[0], level3_carry[0], level3_sum[1]);
    level4_carry    = partial_carry(level3_sum[0], level3_carry[0], level3_sum[1]);
    level5_sum      = partial_sum(level4_sum, level4_carry, level3_carry[1]);
    level5_carry    = partial_carry(level4_sum, level4_carry, level3_carry[1]);
  end

  logic [49:0] product_sum;
  logic [49:1] product_carry;

  always_ff @(posedge clk) begin
    product_sum   <= level5_sum;
    product_carry <= level5_carry[49:1];
  end

  // ==========================================================================
  // Stage 2: addend and carry-save result
  // ==========================================================================

  logic [55:0] stage2_sum [2];
  logic [55:0] stage2_carry [2];

  always_comb begin
    stage2_sum[0]   = wide_sum(56'(product_sum), 56'({product_carry, 1'b0}), addend_sum);
    stage2_carry[0] = wide_carry(56'(product_sum), 56'({product_carry, 1'b0}), addend_sum);
    stage2_sum[1]   = wide_sum(stage2_sum[0], stage2_carry[0], addend_carry);
    stage2_carry[1] = wide_carry(stage2_sum[0], stage2_carry[0], addend_carry);
  end

  logic [55:1] carry_register;

  always_ff @(posedge clk) begin
    result_sum     <= stage2_sum[1];
    carry_register <= stage2_carry[1][55:1];
  end

  assign result_carry = {carry_register, 1'b0};

endmodule
