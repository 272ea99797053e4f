// ============================================================================
// contract_checks.sv : internal contracts bound into the units
// ============================================================================

`timescale 1ns/1ps

// These checkers attach by bind to the unit modules, never to the top. A
// flat netlist keeps only the top, so there they have no instance and drop
// out, and the bench still builds.

// ============================================================================
// Lane assignment and round robin (K1, K2)
// ============================================================================

module ice_scheduler_contracts #(
  parameter int LANES         = 2,
  parameter int LANE_INTERVAL = 12
) (
  input logic             clk,
  input logic             reset_n,
  input logic             accept,
  input logic [LANES-1:0] lane_choice
);

  int  since [LANES];
  int  next_lane;
  int  chosen;
  int  expected;
  int  lane;
  bit  rotation_seen;
  bit  reset_seen;

  initial begin
    for (int index = 0; index < LANES; index++)
      since[index] = LANE_INTERVAL;
    next_lane     = 0;
    rotation_seen = 1'b0;
    reset_seen    = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_n !== 1'b1) begin
      for (int index = 0; index < LANES; index++)
        since[index] = LANE_INTERVAL;
      next_lane  = 0;
      reset_seen = reset_seen || reset_n === 1'b0;
    end else if (reset_seen) begin
      if (accept === 1'b1) begin
        chosen = -1;
        for (int index = 0; index < LANES; index++)
          if (lane_choice[index] === 1'b1 && chosen < 0)
            chosen = index;
        expected = -1;
        for (int offset = 0; offset < LANES; offset++) begin
          lane = (next_lane + offset) % LANES;
          if (expected < 0 && since[lane] >= LANE_INTERVAL)
            expected = lane;
        end
        if (!$onehot(lane_choice))
          $error("K1: point accepted with lanes %b, not exactly one", lane_choice);
        else if (since[chosen] < LANE_INTERVAL)
          $error("K1: lane %0d took a point %0d cycles after its last one", chosen, since[chosen]);
        else if (chosen != expected)
          $error("K2: lane %0d took the point, round robin from lane %0d gives lane %0d",
                 chosen, next_lane, expected);
        if (!rotation_seen && expected > 0 && since[0] >= LANE_INTERVAL) begin
          rotation_seen = 1'b1;
          $display("CONTRACT K2: lane %0d served first with every lane free", expected);
        end
        if (chosen >= 0) begin
          next_lane = (chosen + 1) % LANES;
          since[chosen] = 0;
        end
      end
      for (int index = 0; index < LANES; index++)
        if (since[index] < LANE_INTERVAL)
          since[index]++;
    end
  end

endmodule

// ============================================================================
// Lane results (K3)
// ============================================================================

// The lane runs on its own gated clock, which stays open while a point is
// in flight, so its edges count as cycles here.
module ice_lane_contracts #(
  parameter int LATENCY = 18
) (
  input logic       clk,
  input logic       reset_n,
  input logic       stencil_load,
  input logic [1:0] stencil_beat,
  input logic [7:0] stencil_tag,
  input logic       result_valid,
  input logic [7:0] result_tag
);

  longint     edge_count;
  longint     due [$];
  logic [7:0] tag [$];
  bit         reset_seen;

  initial begin
    edge_count = 0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    edge_count++;
    if (reset_n !== 1'b1) begin
      due.delete();
      tag.delete();
      reset_seen = reset_seen || reset_n === 1'b0;
    end else if (reset_seen) begin
      if (result_valid === 1'b1) begin
        if (due.size() == 0) begin
          $error("K3: result with no stencil outstanding");
        end else begin
          if (due[0] != edge_count || tag[0] !== result_tag)
            $error("K3: result tag %02h at edge %0d, expected tag %02h at edge %0d",
                   result_tag, edge_count, tag[0], due[0]);
          void'(due.pop_front());
          void'(tag.pop_front());
        end
      end
      if (due.size() != 0 && due[0] < edge_count) begin
        $error("K3: no result for tag %02h due at edge %0d", tag[0], due[0]);
        void'(due.pop_front());
        void'(tag.pop_front());
      end
      if (stencil_load === 1'b1 && stencil_beat == 2'd0) begin
        due.push_back(edge_count + LATENCY);
        tag.push_back(stencil_tag);
      end
    end
  end

endmodule

// ============================================================================
// Reference count (K4)
// ============================================================================

module ice_reference_contracts #(
  parameter int DEPTH = 16
) (
  input logic       clk,
  input logic       reset_n,
  input logic       start,
  input logic       issued,
  input logic       returned,
  input logic [4:0] reference_count
);

  int outstanding;
  int peak;
  bit reset_seen;

  initial begin
    outstanding = 0;
    peak        = 0;
    reset_seen  = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n === 1'b1) begin
      if (reference_count !== 5'(outstanding))
        $error("K4: reference count %0d, but %0d control points are outstanding", reference_count, outstanding);
      if (outstanding > DEPTH)
        $error("K4: %0d control points outstanding, above the %0d references held", outstanding, DEPTH);
    end
    if (reset_n !== 1'b1 || start === 1'b1) begin
      reset_seen  = reset_seen || reset_n === 1'b0;
      outstanding = 0;
    end else begin
      outstanding = outstanding + int'(issued === 1'b1) - int'(returned === 1'b1);
    end
    if (outstanding > peak) begin
      peak = outstanding;
      $display("CONTRACT K4: %0d control points outstanding", peak);
    end
  end

endmodule

// ============================================================================
// Coil accumulation (K5)
// ============================================================================

module ice_accumulation_contracts #(
  parameter int TERMS   = 64,
  parameter int LATENCY = 3
) (
  input logic clk,
  input logic reset_n,
  input logic term_valid,
  input logic term_first,
  input logic term_last,
  input logic request_valid
);

  int     count;
  longint edge_count;
  int     complete [$];
  longint complete_edge [$];
  bit     reset_seen;

  initial begin
    count      = 0;
    edge_count = 0;
    reset_seen = 1'b0;
  end

  // The unit runs on its own gated clock, so ages are counted in its edges.
  always @(posedge clk) begin
    edge_count++;
    if (reset_n !== 1'b1) begin
      count = 0;
      complete.delete();
      complete_edge.delete();
      reset_seen = reset_seen || reset_n === 1'b0;
    end else if (reset_seen) begin
      if (request_valid === 1'b1) begin
        if (complete.size() == 0) begin
          $error("K5: request pulse with no accumulation complete");
        end else begin
          if (complete[0] != TERMS || edge_count - complete_edge[0] != LATENCY)
            $error("K5: request pulse after %0d terms and %0d edges", complete[0], edge_count - complete_edge[0]);
          void'(complete.pop_front());
          void'(complete_edge.pop_front());
        end
      end
      if (complete.size() != 0 && edge_count - complete_edge[0] > LATENCY) begin
        $error("K5: no request pulse for an accumulation of %0d terms", complete[0]);
        void'(complete.pop_front());
        void'(complete_edge.pop_front());
      end
      if (term_valid === 1'b1) begin
        count = (term_first === 1'b1) ? 1 : count + 1;
        if (term_last === 1'b1) begin
          complete.push_back(count);
          complete_edge.push_back(edge_count);
          count = 0;
        end
      end
    end
  end

endmodule

// ============================================================================
// Control strobes under reset (K6)
// ============================================================================

module ice_reset_contracts #(
  parameter string UNIT  = "unit",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             reset_n,
  input logic [WIDTH-1:0] strobes
);

  bit low_before;

  initial low_before = 1'b0;

  always @(posedge clk) begin
    if (low_before && strobes !== '0)
      $error("K6: %s strobes %b after an edge of the internal reset", UNIT, strobes);
    low_before = reset_n === 1'b0;
  end

endmodule

// ============================================================================
// Idle gating (K7)
// ============================================================================

module ice_idle_contracts #(
  parameter int LANES = 2
) (
  input logic             clk,
  input logic             reset_n,
  input logic             quiet,
  input logic [LANES-1:0] lane_clock_enable,
  input logic             tracker_clock_enable,
  input logic             error_gain_clock_enable,
  input logic             output_clock_enable,
  input logic [1:0]       grid_clock_enable,
  input logic             gain_memory_clock_enable,
  input logic             list_clock_enable
);

  bit     quiet_before;
  longint quiet_cycles;
  bit     reported;
  bit     reset_seen;

  initial begin
    quiet_before = 1'b0;
    quiet_cycles = 0;
    reported     = 1'b0;
    reset_seen   = 1'b0;
  end

  always @(posedge clk) begin
    if (quiet_before && reset_n === 1'b1) begin
      quiet_cycles++;
      if (|lane_clock_enable || tracker_clock_enable || error_gain_clock_enable || output_clock_enable ||
          |grid_clock_enable || gain_memory_clock_enable || list_clock_enable)
        $error("K7: gates open in idle: lanes %b, tracker %b, error and gain %b, output %b, grid %b, gain memories %b, list %b",
               lane_clock_enable, tracker_clock_enable, error_gain_clock_enable, output_clock_enable,
               grid_clock_enable, gain_memory_clock_enable, list_clock_enable);
      if (!reported && quiet_cycles == 100) begin
        reported = 1'b1;
        $display("CONTRACT K7: 100 idle cycles checked");
      end
    end
    reset_seen   = reset_seen || reset_n === 1'b0;
    quiet_before = reset_seen && reset_n === 1'b1 && quiet === 1'b1;
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind ice_stencil_scheduler ice_scheduler_contracts #(
  .LANES (LANES)
) u_scheduler_contracts (
  .clk         (clk),
  .reset_n     (reset_n),
  .accept      (accept),
  .lane_choice (lane_choice)
);

bind ice_lane ice_lane_contracts u_lane_contracts (
  .clk          (clk),
  .reset_n      (reset_n),
  .stencil_load (stencil_load),
  .stencil_beat (stencil_beat),
  .stencil_tag  (stencil_tag),
  .result_valid (result_valid),
  .result_tag   (result_tag)
);

bind ice_evaluation_controller ice_reference_contracts u_reference_contracts (
  .clk             (clk),
  .reset_n         (reset_n),
  .start           (start),
  .issued          (point_accept && issue_control),
  .returned        (result_control),
  .reference_count (reference_count)
);

bind ice_multiply_accumulate ice_accumulation_contracts u_accumulation_contracts (
  .clk           (clk),
  .reset_n       (reset_n),
  .term_valid    (term_valid),
  .term_first    (term_first),
  .term_last     (term_last),
  .request_valid (request_valid)
);

bind ice_packet_unit ice_reset_contracts #(
  .UNIT  ("packet unit"),
  .WIDTH (15)
) u_reset_contracts (
  .clk     (clk),
  .reset_n (reset_n),
  .strobes ({frame_start, grid_write_valid, frame_commit, frame_abort, commit_delayed,
             config_memory_enable, config_memory_write, register_write, configuration_open,
             readback_active, readback_header_due, stage_valid, readback_valid})
);

bind ice_grid_buffer ice_reset_contracts #(
  .UNIT  ("grid buffer"),
  .WIDTH (3)
) u_reset_contracts (
  .clk     (clk),
  .reset_n (reset_n),
  .strobes (stage_valid)
);

bind ice_stencil_scheduler ice_reset_contracts #(
  .UNIT  ("scheduler"),
  .WIDTH (3 + 5 * LANES)
) u_reset_contracts (
  .clk     (clk),
  .reset_n (reset_n),
  .strobes ({read_valid, clamped, lane_assign, lane_count != '0, delivery_load})
);

bind ice_evaluation_controller ice_reset_contracts #(
  .UNIT  ("controller"),
  .WIDTH (10)
) u_reset_contracts (
  .clk     (clk),
  .reset_n (reset_n),
  .strobes ({tracker_start, error_clear, position_load, gain_start, result_request,
             control_valid, list_read_enable, list_stage, list_ready, list_owned || gain_owned})
);

bind ice_evaluation_controller ice_idle_contracts #(
  .LANES (LANES)
) u_idle_contracts (
  .clk                      (clk),
  .reset_n                  (reset_n),
  .quiet                    ((phase == PHASE_IDLE) && (&copy_is_free) && !frame_start && east_idle &&
                             !configuration_open && (configuration_tail == '0) && !notice_pending &&
                             (lane_in_flight == '0) && (lane_assign == '0)),
  .lane_clock_enable        (lane_clock_enable),
  .tracker_clock_enable     (tracker_clock_enable),
  .error_gain_clock_enable  (error_gain_clock_enable),
  .output_clock_enable      (output_clock_enable),
  .grid_clock_enable        (grid_clock_enable),
  .gain_memory_clock_enable (gain_memory_clock_enable),
  .list_clock_enable        (list_clock_enable)
);
