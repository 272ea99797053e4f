// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int  CHAINS    = 16;

  // ==========================================================================
  // Clock and device under test
  // ==========================================================================

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        west_tready;
  logic [63:0] east_tdata;
  logic        east_tvalid;
  logic        east_tlast;
  logic        east_tuser;

  morecambe_ice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_tdata  (64'd0),
    .west_tvalid (1'b0),
    .west_tready (west_tready),
    .west_tlast  (1'b0),
    .west_tuser  (1'b0),
    .east_tdata  (east_tdata),
    .east_tvalid (east_tvalid),
    .east_tready (1'b0),
    .east_tlast  (east_tlast),
    .east_tuser  (east_tuser),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own pseudo-random stream. The bit shifted in at
  // edge k must leave scan_out after exactly the chain's length in edges,
  // so a chain that is cut, shortened, lengthened or inverted is caught.
  int          length [CHAINS];
  int          longest;
  int          shift_cycles;
  bit          history [CHAINS][$];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  logic [31:0] stream [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      stream[chain] = 32'h1234_5679 + 32'(chain) * 32'h9E37_79B9;
    end
    shift_cycles = 3 * longest + 64;

    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Inputs change at the falling edge, scan_out is read before each rise.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain]  = next_state(stream[chain]);
        scan_in[chain] = stream[chain][0];
      end
      @(posedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // The bit at the output now entered length edges before this one.
        if (history[chain].size() >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== history[chain][history[chain].size() - length[chain]]) begin
            if (mismatches[chain] < 3)
              $display("SCAN mismatch chain %0d cycle %0d scan_out %b", chain, cycle, scan_out[chain]);
            mismatches[chain]++;
          end
        end
        history[chain].push_back(scan_in[chain]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d",
               chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain])
        failed++;
    end
    $display("FIGURE scan_chains_failed %0d", failed);
    $display("SCAN DONE");
    $finish;
  end

endmodule
