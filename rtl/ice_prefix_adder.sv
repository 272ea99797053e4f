// ============================================================================
// ice_prefix_adder.sv : Sklansky parallel-prefix adder
// ============================================================================

module ice_prefix_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] carry;

  // Bit generate and propagate
  assign bit_propagate = a ^ b;
  assign bit_generate  = a & b;

  // Prefix tree
  // Level 0 folds the carry in into bit 0, so the tree output at bit i is the
  // carry into bit i + 1.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (level == 0) begin : g_leaf
      assign group_generate  = {bit_generate[WIDTH-1:1], bit_generate[0] | (bit_propagate[0] & carry_in)};
      assign group_propagate = bit_propagate;
    end else begin : g_node
      localparam int SPAN = 1 << (level - 1);

      for (genvar index = 0; index < WIDTH; index++) begin : g_bit
        if ((index / SPAN) % 2 == 1) begin : g_combine
          localparam int SOURCE = (index / SPAN) * SPAN - 1;

          assign group_generate[index]  = g_level[level-1].group_generate[index]
                                        | (g_level[level-1].group_propagate[index] & g_level[level-1].group_generate[SOURCE]);
          assign group_propagate[index] = g_level[level-1].group_propagate[index] & g_level[level-1].group_propagate[SOURCE];
        end else begin : g_pass
          assign group_generate[index]  = g_level[level-1].group_generate[index];
          assign group_propagate[index] = g_level[level-1].group_propagate[index];
        end
      end
    end
  end

  // Sum and carry out
  assign carry     = {g_level[LEVELS].group_generate[WIDTH-2:0], carry_in};
  assign sum       = bit_propagate ^ carry;
  assign carry_out = g_level[LEVELS].group_generate[WIDTH-1];

endmodule
