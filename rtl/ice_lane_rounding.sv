// ============================================================================
// ice_lane_rounding.sv : round and saturate a lane sum
// ============================================================================

// The sum arrives in carry-save form and already holds 2^(k-1) - 1, where k
// is 16, or 13 when short_shift is set. Rounding half away from zero then
// needs only an increment where the sum is not negative and the fraction
// bits are all ones.

module ice_lane_rounding (
  input  logic [55:0] sum,
  input  logic [55:0] carry,
  input  logic        short_shift,
  output logic [31:0] rounded
);

  logic [55:0] total;
  logic [42:0] quotient;
  logic        fraction_ones;
  logic        increment;
  logic        positive_overflow;
  logic        negative_overflow;

  assign total = sum + carry;

  // Quotient and fraction tests
  always_comb begin
    if (short_shift) begin
      quotient      = total[55:13];
      fraction_ones = &total[12:0];
    end else begin
      quotient      = {{3{total[55]}}, total[55:16]};
      fraction_ones = &total[15:0];
    end
  end

  // All-ones fraction bits put total above 2^(k-1) - 1, so its sign alone
  // tells whether the unbiased sum is negative.
  assign increment = ~total[55] & fraction_ones;

  // Saturation
  assign positive_overflow = ~total[55] & ((|quotient[42:31]) | ((&quotient[30:0]) & increment));
  assign negative_overflow = total[55] & ~(&quotient[42:31]);

  always_comb begin
    if (positive_overflow)
      rounded = 32'h7FFF_FFFF;
    else if (negative_overflow)
      rounded = 32'h8000_0000;
    else
      rounded = quotient[31:0] + 32'(increment);
  end

endmodule
