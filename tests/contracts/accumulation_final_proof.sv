// ============================================================================
// accumulation_final_proof.sv : last-term flag only with a valid term
// ============================================================================

// Every reset holds reset_n low for at least RESET_EDGES edges of the unit's
// clock. After the first one, a multiply-accumulate unit never holds
// rounded_last without term_rounded_valid while reset_n is high.
module accumulation_final_proof #(
  parameter int RESET_EDGES = 7
) (
  input logic             clk,
  input logic             reset_n,
  input logic             start,
  input logic [64*24-1:0] errors,
  input logic [63:0]      gain_read_data0,
  input logic [63:0]      gain_read_data1
);

  logic              gain_read_enable;
  logic [7:0]        gain_read_address;
  logic              done;
  logic [24*24-1:0]  requests;
  logic              request_saturated;

  ice_gain_unit dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .start             (start),
    .errors            (errors),
    .gain_read_enable  (gain_read_enable),
    .gain_read_address (gain_read_address),
    .gain_read_data0   (gain_read_data0),
    .gain_read_data1   (gain_read_data1),
    .done              (done),
    .requests          (requests),
    .request_saturated (request_saturated)
  );

  // Reset length
  logic [3:0] low_edges;
  logic       reset_done;

  initial begin
    low_edges  = '0;
    reset_done = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_edges <= (low_edges == 4'd15) ? low_edges : low_edges + 4'd1;
      if (32'(low_edges) + 1 >= RESET_EDGES)
        reset_done <= 1'b1;
    end else begin
      low_edges <= '0;
    end
  end

  always_comb begin
    if (reset_n && low_edges != '0)
      assume (32'(low_edges) >= RESET_EDGES);
  end

  // The flag and its valid bit of every unit
  for (genvar unit = 0; unit < 8; unit++) begin : g_check
    always_comb begin
      if (reset_done && reset_n)
        assert (!(dut.g_unit[unit].accumulate.rounded_last && !dut.g_unit[unit].accumulate.term_rounded_valid));
    end
  end

endmodule
