// ============================================================================
// ice_register_file_tb.sv : register file and sticky status testbench
// ============================================================================

module ice_register_file_tb;

  import ice_pkg::*;

  localparam logic [15:0] FLAGS       = 16'h07FF;
  localparam logic [15:0] WEST_STALL  = 16'h0400;
  localparam logic [15:0] OTHER_FLAGS = 16'h03FF;

  // ==========================================================================
  // Clock and checks
  // ==========================================================================

  logic clk = 1'b0;
  int   checks = 0;
  int   failures = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        reset_n = 1'b0;
  logic        write_enable = 1'b0;
  logic [2:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [2:0]  read_address = 3'(REGISTER_STATUS);
  logic [63:0] read_data;
  logic [9:0]  status_events = '0;
  logic        west_stall_event = 1'b0;

  logic [63:0] upper_window;
  logic [63:0] lower_window;
  logic [63:0] xpoint_target;
  logic [15:0] step_tolerance;
  logic [5:0]  determinant_floor;
  logic        primary_select;
  logic [15:0] status;

  // The configuration clock runs free here
  ice_register_file dut (
    .clk               (clk),
    .configuration_clk (clk),
    .reset_n           (reset_n),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_address      (read_address),
    .read_data         (read_data),
    .status_events     (status_events),
    .west_stall_event  (west_stall_event),
    .upper_window      (upper_window),
    .lower_window      (lower_window),
    .xpoint_target     (xpoint_target),
    .step_tolerance    (step_tolerance),
    .determinant_floor (determinant_floor),
    .primary_select    (primary_select),
    .status            (status)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change at the falling edge and hold for one rising edge, after
  // which STATUS and the read port are checked against the flags expected.
  logic [15:0] expected;

  task automatic step(input bit reset_low, input bit write, input int address, input logic [63:0] data,
                      input logic [9:0] events, input bit stall, input string name);
    logic [15:0] clear;
    reset_n          = !reset_low;
    write_enable     = write;
    write_address    = 3'(address);
    write_data       = data;
    status_events    = events;
    west_stall_event = stall;
    clear            = (write && address == REGISTER_STATUS) ? data[15:0] : 16'd0;
    if (reset_low)
      expected = 16'd0;
    else
      expected = ((expected & ~clear) | {5'd0, stall, events}) & FLAGS;
    @(negedge clk);
    reset_n          = 1'b1;
    write_enable     = 1'b0;
    status_events    = '0;
    west_stall_event = 1'b0;
    check(status === expected, $sformatf("%s: STATUS %04h, expected %04h", name, status, expected));
    check(read_data === {48'd0, expected}, $sformatf("%s: STATUS reads %016h, expected %04h", name, read_data,
                                                     expected));
  endtask

  task automatic idle(input string name);
    step(1'b0, 1'b0, 0, 64'd0, '0, 1'b0, name);
  endtask

  task automatic clear_status(input logic [63:0] data, input string name);
    step(1'b0, 1'b1, REGISTER_STATUS, data, '0, 1'b0, name);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int unsigned state = 32'h1234_5679;

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    expected = 16'd0;
    @(negedge clk);

    // Reset wins over every event
    step(1'b1, 1'b0, 0, 64'd0, '1, 1'b1, "reset with every event");
    step(1'b1, 1'b1, REGISTER_STATUS, 64'd0, '1, 1'b1, "reset with every event and a write");
    idle("after reset");
    check(status === 16'd0, "STATUS is 0 after reset");

    // WEST_STALL set, held and cleared
    step(1'b0, 1'b0, 0, 64'd0, '0, 1'b1, "event");
    check(status === WEST_STALL, "event sets WEST_STALL alone");
    repeat (3) idle("held");
    clear_status(64'(OTHER_FLAGS), "write of the other ten flags");
    check(status[10] === 1'b1, "WEST_STALL kept by a write without bit 10");
    clear_status(64'(WEST_STALL), "write of bit 10");
    check(status === 16'd0, "WEST_STALL cleared");

    // Clear one cycle after the event
    step(1'b0, 1'b0, 0, 64'd0, '0, 1'b1, "event before a clear");
    clear_status(64'(WEST_STALL), "clear one cycle after the event");
    check(status[10] === 1'b0, "clear one cycle after the event leaves 0");

    // Event and clear at one edge: the event wins, from 0 and from 1
    step(1'b0, 1'b1, REGISTER_STATUS, 64'(WEST_STALL), '0, 1'b1, "event and clear from 0");
    check(status[10] === 1'b1, "event and clear at one edge from 0 leave WEST_STALL set");
    step(1'b0, 1'b1, REGISTER_STATUS, 64'hFFFF_FFFF_FFFF_FFFF, '0, 1'b1, "event and clear from 1");
    check(status[10] === 1'b1, "event and clear at one edge from 1 leave WEST_STALL set");
    idle("after event and clear");
    check(status[10] === 1'b1, "WEST_STALL stays set after event and clear");
    clear_status(64'(FLAGS), "clear all");

    // The other flags set, cleared and racing, with WEST_STALL apart
    step(1'b0, 1'b0, 0, 64'd0, '1, 1'b0, "every other event");
    check(status === OTHER_FLAGS, "the other events leave WEST_STALL 0");
    step(1'b0, 1'b0, 0, 64'd0, '0, 1'b1, "event with the other flags set");
    check(status === FLAGS, "all eleven flags set");
    clear_status(64'(WEST_STALL), "write of bit 10 with the other flags set");
    check(status === OTHER_FLAGS, "a write of bit 10 leaves the other flags");
    step(1'b0, 1'b1, REGISTER_STATUS, 64'(OTHER_FLAGS), '1, 1'b0, "other events and their clear at one edge");
    check(status === OTHER_FLAGS, "the other events win over their clear");
    step(1'b0, 1'b1, REGISTER_STATUS, 64'(OTHER_FLAGS), '0, 1'b1, "WEST_STALL event and a clear of the others");
    check(status === WEST_STALL, "the others clear while WEST_STALL sets");

    // Writes that do not reach STATUS
    for (int address = 0; address < 5; address++) begin
      step(1'b0, 1'b1, address, 64'hFFFF_FFFF_FFFF_FFFF, '0, 1'b0,
           $sformatf("write of all ones to word %0d", address));
      check(status === WEST_STALL, $sformatf("a write to word %0d leaves STATUS", address));
    end
    step(1'b0, 1'b0, REGISTER_STATUS, 64'(WEST_STALL), '0, 1'b0, "STATUS address without write enable");
    check(status === WEST_STALL, "no clear without write enable");

    // Reset alone clears WEST_STALL, and it stays 0 without an event
    step(1'b1, 1'b0, 0, 64'd0, '0, 1'b0, "reset with WEST_STALL set");
    check(status === 16'd0, "reset clears WEST_STALL");
    repeat (4) idle("after reset with WEST_STALL set");
    check(status === 16'd0, "WEST_STALL stays 0 after reset");

    // Random traffic against the same rule
    for (int index = 0; index < 4000; index++) begin
      /* verilator unroll_disable */
      step((next_random() % 64) == 0, (next_random() % 4) == 0, int'(next_random() % 6),
           {next_random(), next_random()}, ((next_random() % 4) == 0) ? 10'(next_random()) : 10'd0,
           (next_random() % 5) == 0, $sformatf("random step %0d", index));
    end

    $display("ice_register_file_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "ice_register_file_tb failed");
    $finish;
  end

endmodule
