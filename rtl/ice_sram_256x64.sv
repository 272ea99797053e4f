// ============================================================================
// ice_sram_256x64.sv : 256x64 single-port SRAM with read capture
// ============================================================================

module ice_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [63:0] macro_data;

  // Port controls
  // The macro enable is held low during shift, so scan never writes a word.
  assign macro_enable = enable & ~scan_en;
  assign macro_write  = enable & write_enable;
  assign macro_read   = enable & ~write_enable;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({8{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // Read capture
  // Nothing may sit between the macro output and this flop, because the
  // macro access alone takes most of the period.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
