// ============================================================================
// newton_bound_tb.sv : Newton iteration interval at the update registers
// ============================================================================

`timescale 1ns/1ps

module newton_bound_tb;

  localparam real         PERIOD_NS    = 6.25;
  localparam logic [15:0] CODE         = 16'hA5C3;
  localparam int          FRAME_BEATS  = 1024;
  localparam int          UPDATES      = 8;
  localparam longint      CYCLE_LIMIT  = 60000;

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
  // Cases
  // ==========================================================================

  // Each case is a quadratic saddle map, psi = radial dr^2 - vertical dz^2,
  // about (centre_r, centre_z) in grid units. A centre beyond both windows
  // keeps every step larger than the tolerance, because each update is
  // clamped back to the window edge, so both searches run all eight updates.
  typedef struct {
    string name;
    real   centre_r;
    real   centre_z;
    real   radial;
    real   vertical;
    int    tolerance;
  } case_t;

  case_t cases [$];

  initial begin
    cases.push_back('{"saddle above both windows",   16.0, 70.0,  65536.0, 65536.0, 2});
    cases.push_back('{"saddle below both windows",   12.5, -9.0,  65536.0, 49152.0, 2});
    cases.push_back('{"saddle east of both windows", 40.0, 31.5,  32768.0, 65536.0, 2});
    cases.push_back('{"saddle west and above",       -6.0, 68.0,  98304.0, 40960.0, 2});
    cases.push_back('{"saddle above, no tolerance",  20.3, 75.0,  65536.0, 65536.0, 0});
    if ($test$plusargs("converging")) begin
      cases.delete();
      cases.push_back('{"saddle inside the upper window", 16.0, 48.0, 65536.0, 65536.0, 2});
    end
  end

  // ==========================================================================
  // Commit intervals
  // ==========================================================================

  // A committed estimate is a load of the update registers, either the seed
  // or a clamped step. Cycles are counted on clk, the tracker's clock being
  // gated from it.
  longint cycle;
  longint last_commit [2];
  longint longest [2];
  int     updates [2];
  bit     searching;
  int     unknown_strobes;

  logic [1:0] commit;
  logic [1:0] seed;

  assign commit[0] = dut.u_tracker.upper_search.update_r.load_step
                   | dut.u_tracker.upper_search.update_r.load_centre;
  assign commit[1] = dut.u_tracker.lower_search.update_r.load_step
                   | dut.u_tracker.lower_search.update_r.load_centre;
  assign seed[0]   = dut.u_tracker.upper_search.seeding;
  assign seed[1]   = dut.u_tracker.lower_search.seeding;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (searching && dut.u_tracker.start === 1'b1) begin
      for (int search = 0; search < 2; search++) begin
        last_commit[search] = -1;
        longest[search]     = 0;
        updates[search]     = 0;
      end
    end
    for (int search = 0; search < 2; search++) begin
      if (searching && commit[search] === 1'b1) begin
        if (last_commit[search] >= 0 && cycle - last_commit[search] > longest[search])
          longest[search] = cycle - last_commit[search];
        last_commit[search] = cycle;
        if (seed[search] !== 1'b1)
          updates[search]++;
      end else if (searching && commit[search] !== 1'b0) begin
        $display("NEWTON FAIL unknown commit strobe in search %0d at cycle %0d", search, cycle);
        unknown_strobes++;
      end
    end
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
    while (west_tready !== 1'b1)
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

  function automatic logic [15:0] fixed(input real value);
    return 16'(int'(value * 1024.0));
  endfunction

  function automatic int flux(input case_t flux_case, input int r, input int z);
    real dr;
    real dz;
    dr = real'(r) - flux_case.centre_r;
    dz = real'(z) - flux_case.centre_z;
    return int'(flux_case.radial * dr * dr - flux_case.vertical * dz * dz);
  endfunction

  task automatic send_frame(input case_t flux_case);
    int r;
    int z;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      z = beat / 16;
      r = 2 * (beat % 16);
      send_beat({flux(flux_case, r + 1, z), flux(flux_case, r, z)}, beat == FRAME_BEATS - 1, 1'b0);
    end
  endtask

  // ==========================================================================
  // East stream
  // ==========================================================================

  int         east_beat;
  int         results;
  logic [3:0] header_updates [2][$];

  assign east_tready = 1'b1;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && east_tvalid === 1'b1) begin
      if (east_beat == 0 && east_tuser === 1'b0 && east_tdata[63:44] === {CODE, 4'd0}) begin
        header_updates[0].push_back(east_tdata[15:12]);
        header_updates[1].push_back(east_tdata[11:8]);
        results++;
      end
      east_beat = (east_tlast === 1'b1) ? 0 : east_beat + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string search_name [2] = '{"upper", "lower"};
  int    failures;

  initial begin
    logic [63:0] words [$];
    longint      figure;

    rst_n       = 1'b0;
    west_tvalid = 1'b0;
    west_tdata  = '0;
    west_tlast  = 1'b0;
    west_tuser  = 1'b0;
    cycle       = 0;
    east_beat   = 0;
    searching   = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Flush and configuration
    send_beat(header(4'd0, 4'd0, 0, 0), 1'b1, 1'b1);
    words.delete();
    repeat (256) words.push_back(64'd0);
    send_write(4'd0, words);
    send_write(4'd1, words);
    words.delete();
    for (int point = 0; point < 64; point++)
      words.push_back({32'd0, fixed(4.0 + real'(point % 8) * 3.0), fixed(4.0 + real'(point / 8) * 3.0)});
    send_write(4'd2, words);

    // One frame a case, each behind its own tolerance
    figure = 0;
    for (int index = 0; index < cases.size(); index++) begin
      words.delete();
      words.push_back({fixed(60.0), fixed(36.0), fixed(28.0), fixed(4.0)});
      words.push_back({fixed(27.0), fixed(3.0), fixed(28.0), fixed(4.0)});
      words.push_back({fixed(15.0), fixed(16.0), fixed(48.0), fixed(16.0)});
      words.push_back({42'd0, 6'd16, 16'(cases[index].tolerance)});
      words.push_back(64'd0);
      send_write(4'd3, words);
      searching = 1'b1;
      send_frame(cases[index]);
      while (results <= index && cycle < CYCLE_LIMIT)
        @(negedge clk);
      searching = 1'b0;
      if (cycle >= CYCLE_LIMIT) begin
        $display("NEWTON FAIL watchdog at cycle %0d, case %0d has no result", cycle, index);
        $finish;
      end
      for (int search = 0; search < 2; search++) begin
        $display("NEWTON case %0d search %s updates %0d header_updates %0d longest_cycles %0d (%s)",
                 index, search_name[search], updates[search], header_updates[search][index],
                 longest[search], cases[index].name);
        if (updates[search] != UPDATES || header_updates[search][index] != updates[search]) begin
          $display("NEWTON FAIL case %0d search %s took %0d updates, header says %0d, %0d needed",
                   index, search_name[search], updates[search], header_updates[search][index], UPDATES);
          failures++;
        end
        if (longest[search] > figure)
          figure = longest[search];
      end
    end

    if (unknown_strobes > 0) begin
      $display("NEWTON FAIL %0d unknown commit strobes", unknown_strobes);
      failures++;
    end
    $display("NEWTON searches %0d", 2 * cases.size());
    $display("FIGURE newton_iteration_cycles %0d", figure);
    if (failures > 0)
      $display("NEWTON FAIL %0d searches did not run as planned", failures);
    else
      $display("NEWTON DONE");
    $finish;
  end

endmodule
