// ============================================================================
// ice_reset_register.sv : registered block reset
// ============================================================================

module ice_reset_register (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

endmodule
