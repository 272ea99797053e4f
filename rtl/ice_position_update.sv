// ============================================================================
// ice_position_update.sv : one clamped estimate component
// ============================================================================

module ice_position_update (
  input  logic        clk,
  input  logic        load_centre,
  input  logic        load_step,
  input  logic [16:0] step,
  input  logic [15:0] minimum,
  input  logic [15:0] maximum,
  output logic [15:0] next_position,
  output logic [15:0] position
);

  // Next estimate in 18 bits
  logic [17:0] difference;
  logic        difference_carry;

  ice_prefix_adder #(
    .WIDTH (18)
  ) subtractor (
    .a         ({2'b00, position}),
    .b         (~{step[16], step}),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (difference_carry)
  );

  // Window compare
  logic below;
  logic above;

  assign below = $signed(difference) < $signed({2'b00, minimum});
  assign above = $signed(difference) > $signed({2'b00, maximum});

  // Window centre
  logic [16:0] bound_sum;

  assign bound_sum = {1'b0, minimum} + {1'b0, maximum};

  // Select
  always_comb begin
    if (load_centre) begin
      next_position = bound_sum[16:1];
    end else if (!load_step) begin
      next_position = position;
    end else if (below) begin
      next_position = minimum;
    end else if (above) begin
      next_position = maximum;
    end else begin
      next_position = difference[15:0];
    end
  end

  always_ff @(posedge clk) begin
    position <= next_position;
  end

endmodule
