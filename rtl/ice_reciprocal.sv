// ============================================================================
// ice_reciprocal.sv : pipelined reciprocal of a normalised mantissa
// ============================================================================

module ice_reciprocal #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [11:0]          mantissa,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [12:0]          quotient
);

  localparam int STAGES = 4;
  localparam int STEPS  = 12 / STAGES;

  // Restoring division of 2^24 - 1 by the mantissa. The dividend is all ones,
  // so each step shifts in a one. The top quotient bit is always 1 because
  // the mantissa is below 4096, which leaves 4095 - m as the first remainder.
  function automatic logic [12:0] divide_step(input logic [11:0] remainder, input logic [11:0] divisor);
    logic [12:0] trial;
    logic [13:0] difference;

    trial      = {remainder, 1'b1};
    difference = {1'b0, trial} - {2'b00, divisor};
    if (difference[13]) begin
      return {1'b0, trial[11:0]};
    end
    return {1'b1, difference[11:0]};
  endfunction

  logic [STAGES-1:0]    stage_valid;
  logic [TAG_WIDTH-1:0] stage_tag       [STAGES];
  logic [11:0]          stage_divisor   [STAGES];
  logic [11:0]          stage_remainder [STAGES];
  logic [12:0]          stage_quotient  [STAGES];

  // Three quotient bits per stage
  logic [11:0] source_divisor   [STAGES];
  logic [11:0] source_remainder [STAGES];
  logic [12:0] source_quotient  [STAGES];
  logic [11:0] next_remainder   [STAGES];
  logic [12:0] next_quotient    [STAGES];

  always_comb begin
    source_divisor[0]   = mantissa;
    source_remainder[0] = ~mantissa;
    source_quotient[0]  = 13'b1;
    for (int stage = 1; stage < STAGES; stage++) begin
      source_divisor[stage]   = stage_divisor[stage-1];
      source_remainder[stage] = stage_remainder[stage-1];
      source_quotient[stage]  = stage_quotient[stage-1];
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      logic [12:0] step;
      next_remainder[stage] = source_remainder[stage];
      next_quotient[stage]  = source_quotient[stage];
      for (int index = 0; index < STEPS; index++) begin
        step                  = divide_step(next_remainder[stage], source_divisor[stage]);
        next_remainder[stage] = step[11:0];
        next_quotient[stage]  = {next_quotient[stage][11:0], step[12]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_divisor[stage]   <= source_divisor[stage];
      stage_remainder[stage] <= next_remainder[stage];
      stage_quotient[stage]  <= next_quotient[stage];
    end
  end

  // Valid and tag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= in_tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_tag[stage] <= stage_tag[stage-1];
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_tag   = stage_tag[STAGES-1];
  assign quotient  = stage_quotient[STAGES-1];

endmodule
