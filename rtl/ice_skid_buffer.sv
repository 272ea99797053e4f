// ============================================================================
// ice_skid_buffer.sv : two-entry stream register slice
// ============================================================================

module ice_skid_buffer #(
  parameter int WIDTH          = 64,
  parameter bit OUTPUT_IS_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_n,

  input  logic             input_valid,
  output logic             input_ready,
  input  logic [WIDTH-1:0] input_data,

  output logic             output_valid,
  input  logic             output_ready,
  output logic [WIDTH-1:0] output_data
);

  logic             ready_reset_n;
  logic             valid_reset_n;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             output_load;
  logic             input_fire;

  // Reset selection
  // The side that faces a block port takes the raw port reset, so that its
  // handshake flop falls at the first edge at which rst_n is sampled low.
  assign ready_reset_n = OUTPUT_IS_PORT ? reset_n : rst_n;
  assign valid_reset_n = OUTPUT_IS_PORT ? rst_n : reset_n;

  assign output_load = output_ready || !output_valid;
  assign input_fire  = input_valid && input_ready;

  // Output register
  always_ff @(posedge clk) begin
    if (!valid_reset_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= skid_valid || input_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_data <= skid_valid ? skid_data : input_data;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (input_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (input_ready) begin
      skid_data <= input_data;
    end
  end

  // Ready flop
  always_ff @(posedge clk) begin
    if (!ready_reset_n) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= output_load || !skid_valid && !input_fire;
    end
  end

endmodule
