// ============================================================================
// four_state_tb.sv : known outputs after reset from an unknown state
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real         PERIOD_NS    = 6.25;
  localparam logic [15:0] CODE         = 16'hA5C3;
  localparam int          FRAME_BEATS  = 1024;
  localparam longint      CYCLE_LIMIT  = 20000;

  // ==========================================================================
  // Clock and device under test
  // ==========================================================================

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic        rst_n;
  logic [63:0] west_tdata;
  logic        west_tvalid;
  logic        west_tready;
  logic        west_tlast;
  logic        west_tuser;
  logic [63:0] east_tdata;
  logic        east_tvalid;
  logic        east_tready;
  logic        east_tlast;
  logic        east_tuser;
  logic [15:0] scan_out;

  morecambe_ice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_tdata  (west_tdata),
    .west_tvalid (west_tvalid),
    .west_tready (west_tready),
    .west_tlast  (west_tlast),
    .west_tuser  (west_tuser),
    .east_tdata  (east_tdata),
    .east_tvalid (east_tvalid),
    .east_tready (east_tready),
    .east_tlast  (east_tlast),
    .east_tuser  (east_tuser),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Outputs are judged at each rising edge, on the values that the edge
  // samples. Ready and valid must be low from the edge after the first one
  // that samples rst_n low, and every output known once the reset has had
  // its minimum length.
  longint cycle;
  longint checked;
  int     unknown [5];
  int     reset_cycles;
  int     low_edges;
  int     reset_violations;
  int     east_beats;
  int     packets;
  int     reset_notices;
  string  output_name [5] = '{"west_tready", "east_tvalid", "east_tlast", "east_tuser",
                              "east_tdata while east_tvalid"};

  task automatic report_unknown(input int index);
    if (unknown[index] < 5)
      $display("FOURSTATE unknown %s at cycle %0d", output_name[index], cycle);
    unknown[index]++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (low_edges > 0 && rst_n === 1'b0 && (west_tready !== 1'b0 || east_tvalid !== 1'b0)) begin
      $display("FOURSTATE FAIL west_tready or east_tvalid not low in reset at cycle %0d", cycle);
      reset_violations++;
    end
    if (cycle >= 8 && (rst_n === 1'b1 || low_edges >= 8)) begin
      checked++;
      if ($isunknown(west_tready))
        report_unknown(0);
      if ($isunknown(east_tvalid))
        report_unknown(1);
      if ($isunknown(east_tlast))
        report_unknown(2);
      if ($isunknown(east_tuser))
        report_unknown(3);
      if (east_tvalid === 1'b1 && $isunknown(east_tdata))
        report_unknown(4);
      if (east_tvalid === 1'b1 && east_tready === 1'b1) begin
        east_beats++;
        if (east_tlast === 1'b1) begin
          packets++;
          if (east_tuser === 1'b1 && east_tdata[47:44] === 4'd2)
            reset_notices++;
        end
      end
    end
    if (rst_n === 1'b0)
      low_edges++;
  end

  // ==========================================================================
  // East ready pattern
  // ==========================================================================

  logic [15:0] ready_state;

  always @(negedge clk) begin
    ready_state <= {ready_state[14:0], ready_state[15] ^ ready_state[13] ^ ready_state[12] ^ ready_state[10]};
    east_tready <= ready_state[0] | ready_state[3];
  end

  // ==========================================================================
  // West stream
  // ==========================================================================

  task automatic send_beat(input logic [63:0] data, input bit last, input bit user);
    west_tdata  = data;
    west_tlast  = last;
    west_tuser  = user;
    west_tvalid = 1'b1;
    @(posedge clk);
    while (west_tready !== 1'b1 && cycle < CYCLE_LIMIT)
      @(posedge clk);
    @(negedge clk);
    west_tvalid = 1'b0;
  endtask

  function automatic logic [63:0] header(input logic [3:0] operation, input logic [3:0] target,
                                         input int start, input int count);
    return {CODE, operation, target, 8'h00, 16'(start), 16'(count)};
  endfunction

  task automatic send_write(input logic [3:0] target, input logic [63:0] words [$]);
    send_beat(header(4'd1, target, 0, words.size()), 1'b0, 1'b1);
    foreach (words[index])
      send_beat(words[index], index == words.size() - 1, 1'b1);
  endtask

  task automatic send_read(input logic [3:0] target, input int start, input int count);
    send_beat(header(4'd2, target, start, count), 1'b1, 1'b1);
  endtask

  function automatic logic [15:0] fixed(input real value);
    return 16'(int'(value * 1024.0));
  endfunction

  // Saddle near the middle of the grid with a small ripple
  task automatic send_frame(input int shift);
    int r;
    int z;
    int dr;
    int dz;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      z  = beat / 16;
      r  = 2 * (beat % 16);
      dr = r - 16;
      dz = z - 40 - shift;
      send_beat({32'(65536 * (dr + 1) * (dr + 1) - 40000 * dz * dz + 37 * (beat % 5)),
                 32'(65536 * dr * dr - 40000 * dz * dz + 53 * (beat % 7))},
                beat == FRAME_BEATS - 1, 1'b0);
    end
  endtask

  task automatic wait_packets(input int count);
    while (packets < count && cycle < CYCLE_LIMIT)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [63:0] words [$];
    int          failed;

    // Every register of the DUT starts unknown, and rst_n is held low for
    // exactly the minimum length of 8 cycles.
    reset_cycles = 8;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    cycle       = 0;
    checked     = 0;
    low_edges   = 0;
    ready_state = 16'hACE1;
    east_tready = 1'b1;
    rst_n       = 1'b0;
    west_tvalid = 1'b0;
    west_tdata  = '0;
    west_tlast  = 1'b0;
    west_tuser  = 1'b0;
    if (reset_cycles == 0)
      rst_n = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Flush, registers and their read-back
    send_beat(header(4'd0, 4'd0, 0, 0), 1'b1, 1'b1);
    words.delete();
    words.push_back({fixed(60.0), fixed(36.0), fixed(28.0), fixed(4.0)});
    words.push_back({fixed(27.0), fixed(3.0), fixed(28.0), fixed(4.0)});
    words.push_back({fixed(15.0), fixed(16.0), fixed(48.0), fixed(16.0)});
    words.push_back({42'd0, 6'd16, 16'd2});
    words.push_back(64'd0);
    send_write(4'd3, words);
    send_read(4'd3, 0, 6);

    // Memories, then part of each read back
    words.delete();
    for (int address = 0; address < 256; address++)
      words.push_back({16'(address), 16'(3 * address), 16'(-address), 16'(address ^ 16'h55)});
    send_write(4'd0, words);
    send_write(4'd1, words);
    words.delete();
    for (int point = 0; point < 64; point++)
      words.push_back({32'(point * 1000), fixed(6.0 + real'(point % 8) * 2.5), fixed(5.0 + real'(point / 8) * 3.0)});
    send_write(4'd2, words);
    send_read(4'd0, 250, 6);
    send_read(4'd2, 10, 4);

    // Two frames back to back, under the ready pattern
    send_frame(0);
    send_frame(2);
    wait_packets(6);
    repeat (50) @(negedge clk);

    failed = 0;
    for (int index = 0; index < 5; index++) begin
      $display("FOURSTATE output %s unknown_cycles %0d", output_name[index], unknown[index]);
      failed += unknown[index];
    end
    $display("FOURSTATE cycles_checked %0d packets %0d beats %0d reset_notices %0d",
             checked, packets, east_beats, reset_notices);
    $display("FOURSTATE reset_violations %0d", reset_violations);
    $display("FIGURE unknown_output_cycles %0d", failed);
    $display("FOURSTATE reset_cycles %0d", reset_cycles);
    if (cycle >= CYCLE_LIMIT)
      $display("FOURSTATE FAIL watchdog at cycle %0d with %0d packets", cycle, packets);
    else if (reset_notices != 1)
      $display("FOURSTATE FAIL %0d reset notices", reset_notices);
    else
      $display("FOURSTATE DONE");
    $finish;
  end

endmodule
