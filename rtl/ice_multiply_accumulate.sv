// ============================================================================
// ice_multiply_accumulate.sv : gain product and saturating accumulator
// ============================================================================

module ice_multiply_accumulate (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        term_valid,
  input  logic        term_first,
  input  logic        term_last,
  input  logic [15:0] gain,
  input  logic [23:0] error,
  output logic        request_valid,
  output logic [23:0] request,
  output logic        saturated
);

  localparam logic signed [39:0] ACCUMULATOR_MAXIMUM = {1'b0, {39{1'b1}}};
  localparam logic signed [39:0] ACCUMULATOR_MINIMUM = {1'b1, {39{1'b0}}};

  // ==========================================================================
  // Product
  // ==========================================================================

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [39:0] product;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= term_first;
    product_last  <= term_last;
    product       <= $signed(error) * $signed(gain);
  end

  // ==========================================================================
  // Rounding to 32 bits
  // ==========================================================================

  logic               term_rounded_valid;
  logic               rounded_first;
  logic               rounded_last;
  logic signed [31:0] rounded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term_rounded_valid <= 1'b0;
    end else begin
      term_rounded_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    rounded_first <= product_first;
    rounded_last  <= product_last;
    rounded       <= 32'((product + (product[39] ? 40'sd127 : 40'sd128)) >>> 8);
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic signed [39:0] accumulator;
  logic signed [39:0] addend;
  logic [39:0]        total;
  logic               total_carry;
  logic               overflow;
  logic               accumulator_overflow;
  logic               accumulator_final;

  assign addend = 40'(rounded);

  ice_prefix_adder #(
    .WIDTH (40)
  ) accumulator_adder (
    .a         (accumulator),
    .b         (addend),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (total_carry)
  );

  assign overflow = (accumulator[39] == addend[39]) && (total[39] != accumulator[39]);

  // The first term of a coil replaces the sum, so no clear cycle is needed.
  always_ff @(posedge clk) begin
    if (term_rounded_valid) begin
      if (rounded_first) begin
        accumulator <= addend;
      end else if (overflow) begin
        accumulator <= accumulator[39] ? ACCUMULATOR_MINIMUM : ACCUMULATOR_MAXIMUM;
      end else begin
        accumulator <= total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator_final    <= 1'b0;
      accumulator_overflow <= 1'b0;
    end else begin
      accumulator_final    <= term_rounded_valid && rounded_last;
      accumulator_overflow <= term_rounded_valid && !rounded_first && overflow;
    end
  end

  // ==========================================================================
  // Request
  // ==========================================================================

  logic signed [33:0] request_rounded;
  logic               request_limited;

  assign request_rounded = 34'((41'(accumulator) + (accumulator[39] ? 41'sd63 : 41'sd64)) >>> 7);

  always_comb begin
    request_limited = 1'b1;
    if (request_rounded > 34'sd8388607) begin
      request = 24'sd8388607;
    end else if (request_rounded < -34'sd8388608) begin
      request = -24'sd8388608;
    end else begin
      request         = request_rounded[23:0];
      request_limited = 1'b0;
    end
  end

  assign request_valid = accumulator_final;
  assign saturated     = accumulator_overflow || (accumulator_final && request_limited);

endmodule
