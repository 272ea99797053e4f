// ============================================================================
// ice_scheduler_tb.sv : stencil scheduler unit test
// ============================================================================

`timescale 1ns / 1ps

module ice_scheduler_tb;

  parameter int LANES = 4;

  localparam int READ_LATENCY  = 4;
  localparam int LANE_INTERVAL = 12;

  logic clk = 1'b0;
  logic reset_n;

  always #3.125 clk = ~clk;

  logic             newton_point_valid;
  logic             newton_point_ready;
  logic [15:0]      newton_point_r;
  logic [15:0]      newton_point_z;
  logic [7:0]       newton_point_tag;
  logic             control_point_valid;
  logic             control_point_ready;
  logic [15:0]      control_point_r;
  logic [15:0]      control_point_z;
  logic [7:0]       control_point_tag;
  logic             read_valid;
  logic [31:0]      read_address;
  logic [7:0]       read_slot_bank;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_assign;
  logic [LANES-1:0] stencil_load;
  logic [1:0]       stencil_beat;
  logic [9:0]       stencil_t;
  logic [9:0]       stencil_u;
  logic [11:0]      stencil_columns;
  logic [7:0]       stencil_tag;
  logic             clamped;

  ice_stencil_scheduler #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .reset_n             (reset_n),
    .newton_point_valid  (newton_point_valid),
    .newton_point_ready  (newton_point_ready),
    .newton_point_r      (newton_point_r),
    .newton_point_z      (newton_point_z),
    .newton_point_tag    (newton_point_tag),
    .control_point_valid (control_point_valid),
    .control_point_ready (control_point_ready),
    .control_point_r     (control_point_r),
    .control_point_z     (control_point_z),
    .control_point_tag   (control_point_tag),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .read_slot_bank      (read_slot_bank),
    .lane_ready          (lane_ready),
    .lane_assign         (lane_assign),
    .stencil_load        (stencil_load),
    .stencil_beat        (stencil_beat),
    .stencil_t           (stencil_t),
    .stencil_u           (stencil_u),
    .stencil_columns     (stencil_columns),
    .stencil_tag         (stencil_tag),
    .clamped             (clamped)
  );

  // ==========================================================================
  // Expected stencils
  // ==========================================================================

  typedef struct {
    logic [15:0] r;
    logic [15:0] z;
    logic [7:0]  tag;
  } point_t;

  typedef struct {
    int          row [4];
    int          column [4];
    int          word_base;
    logic [9:0]  t;
    logic [9:0]  u;
    logic [7:0]  tag;
    bit          clamp;
  } expectation_t;

  int errors = 0;
  int cycle  = 0;

  function automatic int clip(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic expectation_t expect_stencil(point_t point);
    expectation_t result;
    logic [15:0] r;
    logic [15:0] z;
    int i;
    int j;
    result.clamp = (point.r > 16'd31744) || (point.z > 16'd64512);
    r = (point.r > 16'd31744) ? 16'd31744 : point.r;
    z = (point.z > 16'd64512) ? 16'd64512 : point.z;
    i = int'(z >> 10);
    j = int'(r >> 10);
    for (int a = 0; a < 4; a++) begin
      result.row[a] = clip(i - 1 + a, 0, 63);
    end
    for (int b = 0; b < 4; b++) begin
      result.column[b] = clip(j - 1 + b, 0, 31);
    end
    result.word_base = (j == 0) ? 0 : (j - 1) / 2;
    if (result.word_base > 13) begin
      result.word_base = 13;
    end
    result.t   = z[9:0];
    result.u   = r[9:0];
    result.tag = point.tag;
    return result;
  endfunction

  // ==========================================================================
  // Lane models
  // ==========================================================================

  int lane_busy [LANES];
  int lane_last_start [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = (lane_busy[lane] == 0);
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (stencil_load[lane] && stencil_beat == 2'd0) begin
        lane_busy[lane] <= LANE_INTERVAL - 1;
      end else if (lane_busy[lane] != 0) begin
        lane_busy[lane] <= lane_busy[lane] - 1;
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  expectation_t accepted [$];
  expectation_t reading [$];
  int        accept_cycles [$];
  int        assigned_lanes [$];
  int        read_words [$][3];
  int        stencils_delivered = 0;
  int        clamp_pulses = 0;
  int        expected_clamps = 0;
  int        read_beat = 0;
  int        read_cycle_of_beat0 [$];
  int        word_buffer [3];
  logic [31:0] beat_address [3];
  logic [7:0]  beat_slot_bank [3];
  int        delivery_beat = 0;
  int        delivery_lane = -1;
  int        next_lane = 0;

  // Accepts
  bit newton_taken  = 1'b0;
  bit control_taken = 1'b0;

  always @(posedge clk) begin
    if (reset_n) begin
      point_t point;
      if (newton_point_valid && newton_point_ready) begin
        newton_taken = 1'b1;
        point.r   = newton_point_r;
        point.z   = newton_point_z;
        point.tag = newton_point_tag;
        accepted.push_back(expect_stencil(point));
        accept_cycles.push_back(cycle);
        if (control_point_ready) begin
          $error("control port ready while a Newton point waits");
          errors++;
        end
      end else if (control_point_valid && control_point_ready) begin
        control_taken = 1'b1;
        point.r   = control_point_r;
        point.z   = control_point_z;
        point.tag = control_point_tag;
        accepted.push_back(expect_stencil(point));
        accept_cycles.push_back(cycle);
      end
    end
  end

  // Grid reads: every slot must read its row's word in the right bank
  always @(posedge clk) begin
    if (reset_n && read_valid) begin
      expectation_t expected;
      if (read_beat == 0) begin
        if (accepted.size() == 0) begin
          $error("grid read without an accepted point");
          errors++;
        end else begin
          reading.push_back(accepted.pop_front());
          read_cycle_of_beat0.push_back(cycle);
        end
      end
      expected = reading[$];
      for (int a = 0; a < 4; a++) begin
        int bank;
        int address;
        bank    = int'(read_slot_bank[2*a +: 2]);
        address = int'(read_address[8*bank +: 8]);
        if (bank != expected.row[a] % 4) begin
          $error("slot %0d row %0d: bank %0d", a, expected.row[a], bank);
          errors++;
        end
        if (address != (expected.row[a] / 4) * 16 + expected.word_base + read_beat) begin
          $error("slot %0d row %0d beat %0d: word %0d, expected %0d", a, expected.row[a], read_beat,
                 address, (expected.row[a] / 4) * 16 + expected.word_base + read_beat);
          errors++;
        end
      end
      read_beat = (read_beat + 1) % 3;
    end else if (reset_n && read_beat != 0) begin
      $error("stencil read interrupted after beat %0d", read_beat);
      errors++;
      read_beat = 0;
    end
  end

  // Lane delivery: beat timing, fields, columns and round robin
  always @(posedge clk) begin
    if (reset_n) begin
      if ($countones(stencil_load) > 1) begin
        $error("stencil loaded into several lanes");
        errors++;
      end
      if (|stencil_load) begin
        int lane;
        lane = $clog2(stencil_load);
        if (stencil_beat != 2'(delivery_beat)) begin
          $error("beat %0d delivered where %0d was due", stencil_beat, delivery_beat);
          errors++;
        end
        if (delivery_beat == 0) begin
          expectation_t expected;
          expected = reading.pop_front();
          if (cycle - read_cycle_of_beat0.pop_front() != READ_LATENCY) begin
            $error("delivery not %0d cycles after the read", READ_LATENCY);
            errors++;
          end
          if (lane != next_lane) begin
            $error("lane %0d served, round robin expects %0d", lane, next_lane);
            errors++;
          end
          if (lane_last_start[lane] >= 0 && cycle - lane_last_start[lane] < LANE_INTERVAL) begin
            $error("lane %0d given a stencil %0d cycles after the last", lane, cycle - lane_last_start[lane]);
            errors++;
          end
          lane_last_start[lane] = cycle;
          next_lane = (lane + 1) % LANES;
          delivery_lane = lane;
          if (stencil_t != expected.t || stencil_u != expected.u || stencil_tag != expected.tag) begin
            $error("fields t %0d u %0d tag %0h, expected %0d %0d %0h", stencil_t, stencil_u, stencil_tag,
                   expected.t, expected.u, expected.tag);
            errors++;
          end
          for (int b = 0; b < 4; b++) begin
            int index;
            int column;
            index  = int'(stencil_columns[3*b +: 3]);
            column = 2 * (expected.word_base + index / 2) + index % 2;
            if (index > 5 || column != expected.column[b]) begin
              $error("column %0d: sample index %0d reads column %0d, expected %0d", b, index, column,
                     expected.column[b]);
              errors++;
            end
          end
          stencils_delivered++;
        end else if (lane != delivery_lane) begin
          $error("beat %0d went to lane %0d, beat 0 to lane %0d", delivery_beat, lane, delivery_lane);
          errors++;
        end
        delivery_beat = (delivery_beat + 1) % 3;
      end else if (delivery_beat != 0) begin
        $error("delivery interrupted after beat %0d", delivery_beat);
        errors++;
        delivery_beat = 0;
      end
      if (clamped) begin
        clamp_pulses++;
      end
      if (|lane_assign) begin
        assigned_lanes.push_back($clog2(lane_assign));
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  point_t newton_queue [$];
  point_t control_queue [$];

  // Inputs change on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    if (newton_taken) begin
      void'(newton_queue.pop_front());
    end
    if (control_taken) begin
      void'(control_queue.pop_front());
    end
    newton_taken        = 1'b0;
    control_taken       = 1'b0;
    newton_point_valid  = newton_queue.size() != 0;
    control_point_valid = control_queue.size() != 0;
    if (newton_point_valid) begin
      newton_point_r   = newton_queue[0].r;
      newton_point_z   = newton_queue[0].z;
      newton_point_tag = newton_queue[0].tag;
    end
    if (control_point_valid) begin
      control_point_r   = control_queue[0].r;
      control_point_z   = control_queue[0].z;
      control_point_tag = control_queue[0].tag;
    end
  end

  function automatic point_t make_point(int i, int j, int t, int u, int tag);
    point_t point;
    point.r   = 16'(j * 1024 + u);
    point.z   = 16'(i * 1024 + t);
    point.tag = 8'(tag);
    return point;
  endfunction

  task automatic wait_idle();
    @(posedge clk);
    while (newton_queue.size() != 0 || control_queue.size() != 0 || accepted.size() != 0 ||
           reading.size() != 0 || read_valid || (|stencil_load)) begin
      @(posedge clk);
    end
    repeat (LANE_INTERVAL + READ_LATENCY) @(posedge clk);
  endtask

  int edge_rows [8]    = '{0, 1, 2, 31, 60, 61, 62, 63};
  int edge_columns [9] = '{0, 1, 2, 3, 27, 28, 29, 30, 31};

  initial begin
    int first;
    int span;
    int count;
    int tag;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy[lane]       = 0;
      lane_last_start[lane] = -LANE_INTERVAL;
    end
    newton_point_valid  = 1'b0;
    control_point_valid = 1'b0;
    reset_n = 1'b0;
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;
    @(posedge clk);

    // Every edge row against every edge column, back to back
    tag = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 9; column++) begin
        control_queue.push_back(make_point(edge_rows[row], edge_columns[column],
                                           $urandom_range(1023), $urandom_range(1023), tag % 64 + 128));
        tag++;
      end
    end
    repeat (2) @(posedge clk);
    wait_idle();
    // Every lane is free at the start, so the pace settles after one round
    count = accept_cycles.size();
    first = accept_cycles[0];
    span  = LANE_INTERVAL * ((count - 1) / LANES) + 3 * ((count - 1) % LANES);
    if (LANES >= 4) begin
      span = 3 * (count - 1);
    end
    if (accept_cycles[count - 1] - first != span) begin
      $error("%0d stencils took %0d cycles, expected %0d", count, accept_cycles[count - 1] - first, span);
      errors++;
    end
    $display("edge grid: %0d stencils, first to last accept %0d cycles", count, accept_cycles[count - 1] - first);

    // Fractions at both ends and points on the limits
    control_queue.push_back(make_point(63, 31, 0, 0, 1));
    control_queue.push_back(make_point(0, 0, 0, 0, 2));
    control_queue.push_back(make_point(62, 30, 1023, 1023, 3));
    control_queue.push_back(make_point(1, 1, 1023, 0, 4));
    wait_idle();

    // Beyond the grid: clamped to R = 31.0 or Z = 63.0 and flagged
    expected_clamps = 0;
    clamp_pulses    = 0;
    control_queue.push_back('{r: 16'd31745, z: 16'd1000, tag: 8'd10});
    control_queue.push_back('{r: 16'd65535, z: 16'd65535, tag: 8'd11});
    control_queue.push_back('{r: 16'd32768, z: 16'd5000, tag: 8'd12});
    control_queue.push_back('{r: 16'd2000, z: 16'd64513, tag: 8'd13});
    control_queue.push_back('{r: 16'd31744, z: 16'd64512, tag: 8'd14});
    control_queue.push_back('{r: 16'd31743, z: 16'd64511, tag: 8'd15});
    expected_clamps = 4;
    wait_idle();
    if (clamp_pulses != expected_clamps) begin
      $error("%0d clamp events, expected %0d", clamp_pulses, expected_clamps);
      errors++;
    end

    // Newton points go first when both ports wait
    for (int n = 0; n < 6; n++) begin
      control_queue.push_back(make_point(10 + n, 5, 100, 200, 128 + n));
    end
    newton_queue.push_back(make_point(40, 12, 512, 512, 0));
    newton_queue.push_back(make_point(20, 12, 256, 768, 1));
    wait_idle();

    // Random points across the whole 16-bit range
    for (int n = 0; n < 300; n++) begin
      point_t point;
      point.r   = 16'($urandom_range(33000));
      point.z   = 16'($urandom_range(65535));
      point.tag = 8'($urandom_range(255));
      if ($urandom_range(3) == 0) begin
        newton_queue.push_back(point);
      end else begin
        control_queue.push_back(point);
      end
    end
    wait_idle();

    if (assigned_lanes.size() != stencils_delivered) begin
      $error("%0d lane assignments for %0d stencils", assigned_lanes.size(), stencils_delivered);
      errors++;
    end
    $display("%0d stencils delivered, %0d errors", stencils_delivered, errors);
    if (errors == 0 && stencils_delivered == 72 + 4 + 6 + 8 + 300) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
