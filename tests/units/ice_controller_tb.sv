// ============================================================================
// ice_controller_tb.sv : grid copy rules and evaluation sequencing test
// ============================================================================

`timescale 1ns / 1ps

module ice_controller_tb;

  import ice_pkg::*;

  localparam int LANES          = 4;
  localparam int LANE_LATENCY   = 16;
  localparam int DELIVERY_DELAY = 5;
  localparam int GAIN_CYCLES    = 197;

  logic clk = 1'b0;
  logic reset_n;

  always #3.125 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Controller
  // ==========================================================================

  logic             frame_start;
  logic             frame_commit;
  logic             frame_abort;
  logic             grid_write_valid;
  logic             copy_free;
  logic             grid_write_enable;
  logic             grid_write_copy;
  logic             configuration_open;
  logic             east_idle;
  logic             configuration_allowed;
  logic             primary_select;
  logic             tracker_start;
  logic             tracker_done;
  logic [15:0]      upper_r;
  logic [15:0]      upper_z;
  logic [15:0]      lower_r;
  logic [15:0]      lower_z;
  logic             upper_converged;
  logic             lower_converged;
  logic             upper_determinant_fail;
  logic             lower_determinant_fail;
  logic             point_valid;
  logic             point_ready;
  logic [15:0]      point_r;
  logic [15:0]      point_z;
  logic [7:0]       point_tag;
  logic             read_copy;
  logic             clamped;
  logic             list_owned;
  logic             list_read_enable;
  logic [5:0]       list_read_address;
  logic [63:0]      list_read_data;
  logic [LANES-1:0] lane_assign;
  logic [LANES-1:0] lane_result_valid;
  logic             result_valid;
  logic [7:0]       result_tag;
  logic [31:0]      result_psi;
  logic             error_clear;
  logic             control_valid;
  logic [5:0]       control_index;
  logic [31:0]      control_psi;
  logic [31:0]      control_reference;
  logic [31:0]      primary_psi;
  logic             position_load;
  logic             error_saturated;
  logic             gain_owned;
  logic             gain_start;
  logic             gain_done;
  logic             request_saturated;
  logic             result_request;
  logic [6:0]       result_flags;
  logic [31:0]      result_upper_psi;
  logic [31:0]      result_lower_psi;
  logic             event_upper_det;
  logic             event_lower_det;
  logic             event_upper_not_converged;
  logic             event_lower_not_converged;
  logic             event_clamped;
  logic             event_error_saturated;
  logic             event_request_saturated;
  logic [LANES-1:0] lane_clock_enable;
  logic             tracker_clock_enable;
  logic             error_gain_clock_enable;
  logic             output_clock_enable;
  logic [1:0]       write_clock_enable;
  logic [1:0]       grid_clock_enable;
  logic             gain_memory_clock_enable;
  logic             list_clock_enable;

  ice_evaluation_controller #(
    .LANES (LANES)
  ) dut (
    .clk                       (clk),
    .reset_n                   (reset_n),
    .frame_start               (frame_start),
    .frame_commit              (frame_commit),
    .frame_abort               (frame_abort),
    .grid_write_valid          (grid_write_valid),
    .copy_free                 (copy_free),
    .grid_write_enable         (grid_write_enable),
    .grid_write_copy           (grid_write_copy),
    .configuration_open        (configuration_open),
    .east_idle                 (east_idle),
    .configuration_allowed     (configuration_allowed),
    .primary_select            (primary_select),
    .tracker_start             (tracker_start),
    .tracker_done              (tracker_done),
    .upper_r                   (upper_r),
    .upper_z                   (upper_z),
    .lower_r                   (lower_r),
    .lower_z                   (lower_z),
    .upper_converged           (upper_converged),
    .lower_converged           (lower_converged),
    .upper_determinant_fail    (upper_determinant_fail),
    .lower_determinant_fail    (lower_determinant_fail),
    .point_valid               (point_valid),
    .point_ready               (point_ready),
    .point_r                   (point_r),
    .point_z                   (point_z),
    .point_tag                 (point_tag),
    .read_copy                 (read_copy),
    .clamped                   (clamped),
    .list_owned                (list_owned),
    .list_read_enable          (list_read_enable),
    .list_read_address         (list_read_address),
    .list_read_data            (list_read_data),
    .lane_assign               (lane_assign),
    .lane_result_valid         (lane_result_valid),
    .result_valid              (result_valid),
    .result_tag                (result_tag),
    .result_psi                (result_psi),
    .error_clear               (error_clear),
    .control_valid             (control_valid),
    .control_index             (control_index),
    .control_psi               (control_psi),
    .control_reference         (control_reference),
    .primary_psi               (primary_psi),
    .position_load             (position_load),
    .error_saturated           (error_saturated),
    .gain_owned                (gain_owned),
    .gain_start                (gain_start),
    .gain_done                 (gain_done),
    .request_saturated         (request_saturated),
    .result_request            (result_request),
    .result_flags              (result_flags),
    .result_upper_psi          (result_upper_psi),
    .result_lower_psi          (result_lower_psi),
    .event_upper_det           (event_upper_det),
    .event_lower_det           (event_lower_det),
    .event_upper_not_converged (event_upper_not_converged),
    .event_lower_not_converged (event_lower_not_converged),
    .event_clamped             (event_clamped),
    .event_error_saturated     (event_error_saturated),
    .event_request_saturated   (event_request_saturated),
    .lane_clock_enable         (lane_clock_enable),
    .tracker_clock_enable      (tracker_clock_enable),
    .error_gain_clock_enable   (error_gain_clock_enable),
    .output_clock_enable       (output_clock_enable),
    .write_clock_enable        (write_clock_enable),
    .grid_clock_enable         (grid_clock_enable),
    .gain_memory_clock_enable  (gain_memory_clock_enable),
    .list_clock_enable         (list_clock_enable)
  );

  // ==========================================================================
  // Gated clocks for the unit models
  // ==========================================================================

  // The models below run on the controller's gated clocks, so a missing
  // enable shows as a lost event or a hang.
  logic [LANES-1:0] lane_clk;
  logic             tracker_clk;
  logic             error_gain_clk;
  logic             output_clk;
  logic             list_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    ice_clock_gate u_gate (.clk(clk), .enable(lane_clock_enable[lane]), .test_enable(1'b0), .gated_clk(lane_clk[lane]));
  end

  ice_clock_gate u_tracker_gate (.clk(clk), .enable(tracker_clock_enable), .test_enable(1'b0), .gated_clk(tracker_clk));
  ice_clock_gate u_error_gate   (.clk(clk), .enable(error_gain_clock_enable), .test_enable(1'b0), .gated_clk(error_gain_clk));
  ice_clock_gate u_output_gate  (.clk(clk), .enable(output_clock_enable), .test_enable(1'b0), .gated_clk(output_clk));
  ice_clock_gate u_list_gate    (.clk(clk), .enable(list_clock_enable), .test_enable(1'b0), .gated_clk(list_clk));

  // ==========================================================================
  // Control-point list, loaded by configuration writes
  // ==========================================================================

  logic        config_enable;
  logic [5:0]  config_address;
  logic [63:0] config_data;
  logic [63:0] list_content [64];

  ice_sram_64x64 u_list (
    .clk          (list_clk),
    .scan_en      (1'b0),
    .enable       (list_owned ? list_read_enable : config_enable),
    .write_enable (!list_owned),
    .address      (list_owned ? list_read_address : config_address),
    .write_data   (config_data),
    .read_data    (list_read_data)
  );

  // ==========================================================================
  // Tracker model
  // ==========================================================================

  int tracker_count;
  int tracker_cycles_next = 40;

  always @(posedge tracker_clk) begin
    if (!reset_n) begin
      tracker_done  <= 1'b1;
      tracker_count <= 0;
    end else if (tracker_start) begin
      tracker_done  <= 1'b0;
      tracker_count <= tracker_cycles_next;
    end else if (!tracker_done) begin
      if (tracker_count == 0) begin
        tracker_done           <= 1'b1;
        upper_r                <= 16'($urandom_range(4096, 28672));
        upper_z                <= 16'($urandom_range(36864, 61440));
        lower_r                <= 16'($urandom_range(4096, 28672));
        lower_z                <= 16'($urandom_range(3072, 27648));
        upper_converged        <= 1'($urandom_range(1));
        lower_converged        <= 1'($urandom_range(1));
        upper_determinant_fail <= 1'($urandom_range(1));
        lower_determinant_fail <= 1'($urandom_range(1));
      end else begin
        tracker_count <= tracker_count - 1;
      end
    end
  end

  // ==========================================================================
  // Scheduler and lane models
  // ==========================================================================

  function automatic logic [31:0] lane_flux(logic [15:0] r, logic [15:0] z);
    return {r, z} ^ 32'h6b3c_91e5;
  endfunction

  typedef struct {
    logic [15:0] r;
    logic [15:0] z;
    logic [7:0]  tag;
    int          lane;
    int          cycle;
  } issue_t;

  issue_t issued [$];
  issue_t in_lane [LANES][$];
  int     lane_next = 0;
  int     scheduler_wait = 0;
  logic [LANES-1:0] stencil_start;
  logic [LANES-1:0] start_pipe [DELIVERY_DELAY];

  // One point every three cycles, the pace of the stencil bus
  assign point_ready = (scheduler_wait == 0);

  always @(posedge clk) begin
    logic [LANES-1:0] assign_now;
    assign_now = '0;
    if (!reset_n) begin
      scheduler_wait <= 0;
    end else if (point_valid && point_ready) begin
      issue_t entry;
      entry.r     = point_r;
      entry.z     = point_z;
      entry.tag   = point_tag;
      entry.lane  = lane_next;
      entry.cycle = cycle;
      issued.push_back(entry);
      in_lane[lane_next].push_back(entry);
      assign_now[lane_next] = 1'b1;
      lane_next = (lane_next + 1) % LANES;
      scheduler_wait <= 2;
    end else if (scheduler_wait != 0) begin
      scheduler_wait <= scheduler_wait - 1;
    end
    lane_assign <= assign_now;
    start_pipe[0] <= assign_now;
    for (int stage = 1; stage < DELIVERY_DELAY; stage++) begin
      start_pipe[stage] <= start_pipe[stage - 1];
    end
  end

  assign stencil_start = start_pipe[DELIVERY_DELAY - 1];

  logic [7:0]  lane_tag [LANES];
  logic [31:0] lane_psi [LANES];
  int          lane_count [LANES][$];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge lane_clk[lane]) begin
      if (!reset_n) begin
        lane_result_valid[lane] <= 1'b0;
        lane_count[lane].delete();
      end else begin
        lane_result_valid[lane] <= 1'b0;
        for (int n = 0; n < lane_count[lane].size(); n++) begin
          lane_count[lane][n] = lane_count[lane][n] - 1;
        end
        if (lane_count[lane].size() != 0 && lane_count[lane][0] == 0) begin
          issue_t entry;
          void'(lane_count[lane].pop_front());
          entry = in_lane[lane].pop_front();
          lane_result_valid[lane] <= 1'b1;
          lane_tag[lane] <= entry.tag;
          lane_psi[lane] <= lane_flux(entry.r, entry.z);
        end
        if (stencil_start[lane]) begin
          lane_count[lane].push_back(LANE_LATENCY);
        end
      end
    end
  end

  // Result merge as in the top
  always @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= |lane_result_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_result_valid[lane]) begin
          result_tag <= lane_tag[lane];
          result_psi <= lane_psi[lane];
        end
      end
    end
  end

  // ==========================================================================
  // Error and gain unit model
  // ==========================================================================

  int          errors_taken;
  int          gain_count;
  logic        cleared;
  logic        positions_loaded;

  always @(posedge error_gain_clk) begin
    if (!reset_n) begin
      gain_done    <= 1'b1;
      gain_count   <= 0;
      errors_taken <= 0;
    end else begin
      if (error_clear) begin
        errors_taken     <= 0;
        cleared          <= 1'b1;
        positions_loaded <= 1'b0;
      end
      if (position_load) begin
        positions_loaded <= 1'b1;
      end
      if (control_valid) begin
        logic [31:0] expected_flux;
        logic [15:0] primary_r;
        logic [15:0] primary_z;
        primary_r = primary_select ? lower_r : upper_r;
        primary_z = primary_select ? lower_z : upper_z;
        expected_flux = lane_flux(list_content[errors_taken][15:0], list_content[errors_taken][31:16]);
        if (control_index != 6'(errors_taken) || control_psi !== expected_flux ||
            control_reference !== list_content[errors_taken][63:32] ||
            primary_psi !== lane_flux(primary_r, primary_z)) begin
          $error("control point %0d: index %0d psi %h ref %h primary %h", errors_taken, control_index,
                 control_psi, control_reference, primary_psi);
          errors++;
        end
        errors_taken <= errors_taken + 1;
      end
      if (gain_start) begin
        if (errors_taken != CONTROL_POINTS || !positions_loaded) begin
          $error("gain start after %0d errors, positions loaded %b", errors_taken, positions_loaded);
          errors++;
        end
        gain_done  <= 1'b0;
        gain_count <= GAIN_CYCLES;
      end else if (!gain_done) begin
        if (gain_count == 0) begin
          gain_done <= 1'b1;
        end else begin
          gain_count <= gain_count - 1;
        end
      end
    end
  end

  assign error_saturated   = 1'b0;
  assign request_saturated = 1'b1;

  // ==========================================================================
  // Output unit model
  // ==========================================================================

  int  output_count;
  int  results_sent = 0;
  bit  east_hold = 1'b0;
  int  result_copies [$];

  always @(posedge output_clk) begin
    if (!reset_n) begin
      east_idle    <= 1'b0;
      output_count <= 3;
    end else if (result_request) begin
      east_idle    <= 1'b0;
      output_count <= 15 + $urandom_range(20);
      results_sent <= results_sent + 1;
    end else if (!east_idle) begin
      if (output_count == 0 && !east_hold) begin
        east_idle <= 1'b1;
      end else if (output_count != 0) begin
        output_count <= output_count - 1;
      end
    end
  end

  // ==========================================================================
  // Rule checks, every cycle
  // ==========================================================================

  typedef enum int {FREE, FILLING, COMMITTED, EVALUATING} model_state_t;

  // Start decisions use the values of the cycle before the start pulse
  logic configuration_open_seen;
  logic east_idle_seen;

  always @(posedge clk) begin
    configuration_open_seen <= configuration_open;
    east_idle_seen          <= east_idle;
  end

  model_state_t copy_model [2];
  int           commit_order [$];
  logic [1:0]   write_last_cycle;
  int           evaluations = 0;
  int           evaluated_copies [$];
  bit           evaluating = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      copy_model[0]    = FREE;
      copy_model[1]    = FREE;
      commit_order.delete();
      write_last_cycle <= '0;
      evaluating       = 1'b0;
    end else begin
      if (copy_free != (copy_model[0] == FREE || copy_model[1] == FREE)) begin
        $error("copy_free %b, copies %0d %0d", copy_free, copy_model[0], copy_model[1]);
        errors++;
      end

      // Write path and banks clocked for every frame write
      for (int copy = 0; copy < 2; copy++) begin
        if (grid_write_enable && grid_write_copy == 1'(copy) && !write_clock_enable[copy]) begin
          $error("write to copy %0d with its write clock stopped", copy);
          errors++;
        end
        if (write_last_cycle[copy] && !(grid_clock_enable[copy] && write_clock_enable[copy])) begin
          $error("copy %0d bank write with its clocks stopped", copy);
          errors++;
        end
        if (grid_write_enable && grid_write_copy == 1'(copy) && copy_model[copy] == COMMITTED) begin
          $error("write into committed copy %0d", copy);
          errors++;
        end
      end
      write_last_cycle <= {grid_write_enable && grid_write_copy, grid_write_enable && !grid_write_copy};

      // Copy states
      if (frame_start) begin
        int copy;
        copy = copy_model[0] == FREE ? 0 : 1;
        if (copy_model[copy] != FREE) begin
          $error("frame started with no free copy");
          errors++;
        end
        if (grid_write_copy != 1'(copy)) begin
          $error("frame start routed to copy %0d", grid_write_copy);
          errors++;
        end
        copy_model[copy] = FILLING;
      end
      if (frame_commit || frame_abort) begin
        for (int copy = 0; copy < 2; copy++) begin
          if (copy_model[copy] == FILLING) begin
            copy_model[copy] = frame_commit ? COMMITTED : FREE;
            if (frame_commit) begin
              commit_order.push_back(copy);
            end
          end
        end
      end
      if (tracker_start) begin
        int copy;
        copy = commit_order.pop_front();
        if (read_copy != 1'(copy)) begin
          $error("evaluation of copy %0d, copy %0d was committed first", read_copy, copy);
          errors++;
        end
        copy_model[copy] = EVALUATING;
        evaluated_copies.push_back(copy);
        evaluating = 1'b1;
        evaluations++;
      end
      if (result_request) begin
        for (int copy = 0; copy < 2; copy++) begin
          if (copy_model[copy] == EVALUATING) begin
            copy_model[copy] = FREE;
          end
        end
        evaluating = 1'b0;
      end

      // Configuration and evaluation exclude each other
      if (configuration_allowed && (evaluating || commit_order.size() != 0)) begin
        $error("configuration allowed during an evaluation or with a committed copy");
        errors++;
      end
      if (tracker_start && (configuration_open_seen || !east_idle_seen)) begin
        $error("evaluation started with a configuration or east packet open");
        errors++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_frame(bit abort_frame);
    @(negedge clk);
    while (!copy_free) begin
      @(negedge clk);
    end
    for (int beat = 0; beat < 1024; beat++) begin
      frame_start      = (beat == 0);
      grid_write_valid = 1'b1;
      frame_commit     = (beat == 1023) && !abort_frame;
      frame_abort      = (beat == 1023) && abort_frame;
      @(negedge clk);
      frame_start      = 1'b0;
      frame_commit     = 1'b0;
      frame_abort      = 1'b0;
      grid_write_valid = 1'b0;
      if ($urandom_range(15) == 0) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic load_list();
    @(negedge clk);
    configuration_open = 1'b1;
    @(negedge clk);
    for (int entry = 0; entry < 64; entry++) begin
      list_content[entry] = {$urandom(), 16'($urandom_range(65535)), 16'($urandom_range(33000))};
      config_enable  = 1'b1;
      config_address = 6'(entry);
      config_data    = list_content[entry];
      @(negedge clk);
    end
    config_enable      = 1'b0;
    configuration_open = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_evaluations(int count);
    $display("cycle %0d: waiting for %0d evaluations", cycle, count);
    while (evaluations < count || evaluating || results_sent < count || !east_idle) begin
      @(negedge clk);
    end
  endtask

  int result_start_cycle;

  initial begin
    frame_start        = 1'b0;
    frame_commit       = 1'b0;
    frame_abort        = 1'b0;
    grid_write_valid   = 1'b0;
    configuration_open = 1'b0;
    config_enable      = 1'b0;
    primary_select     = 1'b0;
    clamped            = 1'b0;
    reset_n            = 1'b0;
    repeat (8) @(posedge clk);
    if (!(&lane_clock_enable) || !tracker_clock_enable || !error_gain_clock_enable || !output_clock_enable ||
        !(&write_clock_enable) || !(&grid_clock_enable) || !gain_memory_clock_enable || !list_clock_enable) begin
      $error("a clock enable is low during reset");
      errors++;
    end
    reset_n <= 1'b1;
    repeat (10) @(posedge clk);
    load_list();

    // One frame, evaluated at once
    send_frame(1'b0);
    wait_evaluations(1);

    // A frame arrives while the previous one is evaluated
    tracker_cycles_next = 400;
    send_frame(1'b0);
    send_frame(1'b0);
    tracker_cycles_next = 40;
    wait_evaluations(3);

    // A dropped frame leaves its copy free and starts nothing
    send_frame(1'b1);
    repeat (50) @(negedge clk);
    if (evaluations != 3 || copy_model[0] != FREE || copy_model[1] != FREE) begin
      $error("dropped frame was evaluated or kept its copy");
      errors++;
    end

    // An open configuration holds the start of a committed frame
    fork
      send_frame(1'b0);
      begin
        wait (frame_start);
        @(negedge clk);
        configuration_open = 1'b1;
      end
    join
    repeat (30) @(negedge clk);
    if (evaluations != 3) begin
      $error("evaluation started while a configuration was open");
      errors++;
    end
    configuration_open = 1'b0;
    wait_evaluations(4);

    // Both copies committed behind a held east packet: oldest first
    primary_select      = 1'b1;
    tracker_cycles_next = 1500;
    east_hold           = 1'b1;
    send_frame(1'b0);
    send_frame(1'b0);
    tracker_cycles_next = 40;
    wait (result_request);
    send_frame(1'b0);
    repeat (20) @(negedge clk);
    if (copy_free) begin
      $error("copy_free with both copies committed");
      errors++;
    end
    east_hold = 1'b0;
    wait_evaluations(7);

    repeat (50) @(negedge clk);
    if (tracker_clock_enable || error_gain_clock_enable || output_clock_enable || (|lane_clock_enable) ||
        (|grid_clock_enable) || gain_memory_clock_enable || list_clock_enable) begin
      $error("a coarse clock runs while the block is idle");
      errors++;
    end
    if (issued.size() != 7 * (CONTROL_POINTS + 2)) begin
      $error("%0d points issued", issued.size());
      errors++;
    end

    $display("copies in evaluation order: %p", evaluated_copies);
    if (evaluated_copies[4] != 0 || evaluated_copies[5] != 1 || evaluated_copies[6] != 0) begin
      $error("the last three evaluations did not take copies 0, 1, 0");
      errors++;
    end
    $display("%0d evaluations, %0d points, %0d errors", evaluations, issued.size(), errors);
    if (errors == 0 && evaluations == 7) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

  // Events and flags of each evaluation
  always @(posedge clk) begin
    if (reset_n && result_request) begin
      if (result_flags !== {1'b1, 1'b0, 1'b0, lower_determinant_fail, upper_determinant_fail,
                            lower_converged, upper_converged}) begin
        $error("frame flags %b", result_flags);
        errors++;
      end
      if (result_upper_psi !== lane_flux(upper_r, upper_z) || result_lower_psi !== lane_flux(lower_r, lower_z)) begin
        $error("X-point flux not held for the result");
        errors++;
      end
    end
    if (reset_n && event_request_saturated !== result_request) begin
      $error("status events not with the result request");
      errors++;
    end
  end

  initial begin
    #3ms;
    $display("phase %0d copies %0d %0d east_idle %b conf %b results_sent %0d evaluations %0d evaluating %b",
             dut.phase, dut.copy_state[0], dut.copy_state[1], east_idle, configuration_open, results_sent,
             evaluations, evaluating);
    $error("watchdog");
    $finish;
  end

endmodule
