// ============================================================================
// ice_gain_unit.sv : gain matrix product into coil requests
// ============================================================================

module ice_gain_unit (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              start,
  input  logic [64*24-1:0]  errors,
  output logic              gain_read_enable,
  output logic [7:0]        gain_read_address,
  input  logic [63:0]       gain_read_data0,
  input  logic [63:0]       gain_read_data1,
  output logic              done,
  output logic [24*24-1:0]  requests,
  output logic              request_saturated
);

  import ice_pkg::*;

  localparam int UNITS       = 8;
  localparam int PASSES      = COILS / UNITS;
  localparam int READ_CYCLES = PASSES * ERRORS;

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // Word p x 64 + k holds the gains of pass p and error k, so the read
  // address is the cycle count itself.
  logic       reading;
  logic [7:0] read_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading    <= 1'b0;
      read_count <= '0;
    end else if (start) begin
      reading    <= 1'b1;
      read_count <= '0;
    end else if (reading) begin
      reading    <= read_count != 8'(READ_CYCLES - 1);
      read_count <= read_count + 8'd1;
    end
  end

  assign gain_read_enable  = reading;
  assign gain_read_address = read_count;

  // Control follows the read data, which arrives two cycles after the read
  logic [1:0] read_valid;
  logic [7:0] read_word [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], reading};
    end
  end

  always_ff @(posedge clk) begin
    read_word[0] <= read_count;
    read_word[1] <= read_word[0];
  end

  // ==========================================================================
  // Terms
  // ==========================================================================

  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [1:0]  term_pass;
  logic [23:0] term_error;
  logic [15:0] term_gain [UNITS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    term_first <= read_word[1][5:0] == 6'd0;
    term_last  <= read_word[1][5:0] == 6'(ERRORS - 1);
    term_pass  <= read_word[1][7:6];
    term_error <= errors[24*read_word[1][5:0] +: 24];
    for (int unit = 0; unit < UNITS / 2; unit++) begin
      term_gain[unit]             <= gain_read_data0[16*unit +: 16];
      term_gain[unit + UNITS / 2] <= gain_read_data1[16*unit +: 16];
    end
  end

  // ==========================================================================
  // Multiply-accumulate units
  // ==========================================================================

  logic [UNITS-1:0] unit_request_valid;
  logic [23:0]      unit_request [UNITS];
  logic [UNITS-1:0] unit_saturated;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    ice_multiply_accumulate accumulate (
      .clk           (clk),
      .reset_n       (reset_n),
      .term_valid    (term_valid),
      .term_first    (term_first),
      .term_last     (term_last),
      .gain          (term_gain[unit]),
      .error         (term_error),
      .request_valid (unit_request_valid[unit]),
      .request       (unit_request[unit]),
      .saturated     (unit_saturated[unit])
    );
  end

  // The pass of each request, three stages behind the terms
  logic [1:0] request_pass [3];

  always_ff @(posedge clk) begin
    request_pass[0] <= term_pass;
    for (int stage = 1; stage < 3; stage++) begin
      request_pass[stage] <= request_pass[stage-1];
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [23:0] request_register [COILS];

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_request_valid[unit]) begin
        request_register[unit + UNITS * request_pass[2]] <= unit_request[unit];
      end
    end
  end

  always_comb begin
    for (int coil = 0; coil < COILS; coil++) begin
      requests[24*coil +: 24] = request_register[coil];
    end
  end

  // ==========================================================================
  // Completion and saturation
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done              <= 1'b0;
      request_saturated <= 1'b0;
    end else if (start) begin
      done              <= 1'b0;
      request_saturated <= 1'b0;
    end else begin
      if (unit_request_valid[0] && (request_pass[2] == 2'(PASSES - 1))) begin
        done <= 1'b1;
      end
      if (|unit_saturated) begin
        request_saturated <= 1'b1;
      end
    end
  end

endmodule
