// ============================================================================
// gate_invariants.vh : evaluation pipeline invariants for the gate proofs
// ============================================================================

  // Point record
  // One bit for each of the last 24 scheduler accepts, with its lane and tag
  // bits 7, 6 and 0. Accepts are at least three cycles apart, and a lane
  // takes one at most every 12 cycles, so each stage of the pipeline holds
  // the point of one known age. The lane checks below are written out for
  // LANES = 2, and a change of lane count or latency fails them.
  reg  [24:1] gate_token;
  reg  [24:1] gate_lane;
  reg  [24:1] gate_kind_high;
  reg  [24:1] gate_kind_low;
  reg  [24:1] gate_search;

  always @(posedge clk) begin
    if (!\u_reset.reset_n ) begin
      gate_token     <= 24'd0;
      gate_lane      <= 24'd0;
      gate_kind_high <= 24'd0;
      gate_kind_low  <= 24'd0;
      gate_search    <= 24'd0;
    end else begin
      gate_token     <= {gate_token[23:1], \u_scheduler.accept };
      gate_lane      <= {gate_lane[23:1], \u_scheduler.lane_choice [1]};
      gate_kind_high <= {gate_kind_high[23:1], \u_scheduler.point_tag [7]};
      gate_kind_low  <= {gate_kind_low[23:1], \u_scheduler.point_tag [6]};
      gate_search    <= {gate_search[23:1], \u_scheduler.point_tag [0]};
    end
  end

  wire [24:1] gate_token_lane0 = gate_token & ~gate_lane;
  wire [24:1] gate_token_lane1 = gate_token & gate_lane;
  wire [24:1] gate_control     = gate_token & gate_kind_high & ~gate_kind_low;
  wire [24:1] gate_flux        = gate_token & ~gate_kind_high & gate_kind_low;
  wire [24:1] gate_newton      = gate_token & ~gate_kind_high & ~gate_kind_low;
  wire [24:1] gate_upper       = gate_newton & ~gate_search;
  wire [24:1] gate_lower       = gate_newton & gate_search;

  // Tag bits 7, 6 and 0 of the point in ages first to last, with a found bit
  function [3:0] gate_pick;
    input [24:1] tokens;
    input [4:0]  first;
    input [4:0]  last;
    integer      age;
    begin
      gate_pick = 4'd0;
      for (age = 1; age <= 24; age = age + 1)
        if (age >= first && age <= last && tokens[age] && !gate_pick[3])
          gate_pick = {1'b1, gate_kind_high[age], gate_kind_low[age], gate_search[age]};
    end
  endfunction

  // Lane counter value for an accept of age 1 to 11
  function [3:0] gate_lane_count;
    input [24:1] tokens;
    integer      age;
    begin
      gate_lane_count = 4'd0;
      for (age = 1; age <= 11; age = age + 1)
        if (tokens[age])
          gate_lane_count = 12 - age;
    end
  endfunction

  // Lane issue step for an accept of age 9 to 20
  function [3:0] gate_issue_step;
    input [24:1] tokens;
    integer      age;
    begin
      gate_issue_step = 4'd0;
      for (age = 9; age <= 20; age = age + 1)
        if (tokens[age])
          gate_issue_step = age - 9;
    end
  endfunction

  // Scheduler beat for the accept of age 1 to 3 after a shift of delay
  function [1:0] gate_beat;
    input [24:1] tokens;
    input [4:0]  delay;
    begin
      gate_beat = tokens[delay + 1] ? 2'd0 : tokens[delay + 2] ? 2'd1 : 2'd2;
    end
  endfunction

  // No two points of the record closer than gap cycles
  function gate_spaced;
    input [24:1] tokens;
    input [4:0]  gap;
    integer      shift;
    begin
      gate_spaced = 1'b1;
      for (shift = 1; shift <= 11; shift = shift + 1)
        if (shift < gap && (tokens & (tokens >> shift)) != 24'd0)
          gate_spaced = 1'b0;
    end
  endfunction

  wire [3:0] gate_accept_pick  = gate_pick(gate_token, 5'd1, 5'd1);
  wire [3:0] gate_hold_pick    = gate_pick(gate_token, 5'd2, 5'd4);
  wire [3:0] gate_stencil_pick = gate_pick(gate_token, 5'd5, 5'd7);
  wire [3:0] gate_result_pick  = gate_pick(gate_token, 5'd24, 5'd24);
  wire [3:0] gate_captured0    = gate_pick(gate_token_lane0, 5'd6, 5'd17);
  wire [3:0] gate_captured1    = gate_pick(gate_token_lane1, 5'd6, 5'd17);
  wire [3:0] gate_held0        = gate_pick(gate_token_lane0, 5'd18, 5'd24);
  wire [3:0] gate_held1        = gate_pick(gate_token_lane1, 5'd18, 5'd24);

  wire [3:0] gate_phase = \u_controller.phase ;
  wire       gate_committed = (\u_controller.copy_state [1:0] == 2'd2) || (\u_controller.copy_state [3:2] == 2'd2);
  wire [2:0] gate_upper_state = \u_tracker.upper_search.state ;
  wire [2:0] gate_lower_state = \u_tracker.lower_search.state ;
  wire       gate_ready = gate_check_started && \u_reset.reset_n ;

  // Counts of control points in the record, and of each lane's points of
  // age 2 to 23, which the controller's lane counters follow
  wire [4:0] gate_control_count = $countones(gate_control);
  wire [4:0] gate_lane0_count   = $countones(gate_token_lane0[23:2]);
  wire [4:0] gate_lane1_count   = $countones(gate_token_lane1[23:2]);
  wire [4:0] gate_upper_count   = $countones(gate_upper) + (\u_tracker.point_valid && !\u_tracker.point_tag [0]);
  wire [4:0] gate_lower_count   = $countones(gate_lower) + (\u_tracker.point_valid && \u_tracker.point_tag [0]);

  // A flux point in flight has a younger control point beside it
  reg gate_flux_covered;
  integer gate_age;

  always @* begin
    gate_flux_covered = 1'b1;
    for (gate_age = 1; gate_age <= 24; gate_age = gate_age + 1)
      if (gate_flux[gate_age] && ((gate_control & ((24'd1 << (gate_age - 1)) - 24'd1)) == 24'd0))
        gate_flux_covered = 1'b0;
  end

  always @(`GATE_EDGE) begin
    // Reset state, from the third edge of a reset on
    if (gate_check_started && gate_check_low_edges >= 4'd3) begin
      `GATE_HOLDS(invariant_reset_record, (gate_token == 24'd0))
      `GATE_HOLDS(invariant_reset_scheduler, (!\u_scheduler.read_valid && \u_scheduler.lane_count == 8'd0 && \u_scheduler.lane_assign == 2'd0 && !\u_scheduler.clamped && \u_scheduler.delivery_load == 8'd0))
      `GATE_HOLDS(invariant_reset_read, (\u_grid.stage_valid == 3'd0 && !result_valid))
      `GATE_HOLDS(invariant_reset_lane0, (\g_lane[0].u_lane.start_delay == 3'd0 && !\g_lane[0].u_lane.issue_active && !\g_lane[0].u_lane.accumulate_last && !\g_lane[0].u_lane.finish_valid && !\g_lane[0].u_lane.result_valid ))
      `GATE_HOLDS(invariant_reset_lane1, (\g_lane[1].u_lane.start_delay == 3'd0 && !\g_lane[1].u_lane.issue_active && !\g_lane[1].u_lane.accumulate_last && !\g_lane[1].u_lane.finish_valid && !\g_lane[1].u_lane.result_valid ))
      `GATE_HOLDS(invariant_reset_tracker, (!\u_tracker.point_valid && !\u_tracker.done && gate_upper_state == 3'd0 && gate_lower_state == 3'd0))
      `GATE_HOLDS(invariant_reset_controller, (gate_phase == 4'd0 && !gate_committed && \u_controller.issue_count == 6'd0 && \u_controller.result_count == 6'd0 && \u_controller.reference_count == 5'd0 && \u_controller.lane_in_flight == 6'd0))
      `GATE_HOLDS(invariant_reset_pulses, (!\u_controller.tracker_start && !\u_controller.error_clear && !\u_controller.position_load && !\u_controller.gain_start && !\u_controller.result_request && !\u_controller.list_read_enable && !\u_controller.list_stage && !\u_controller.control_valid && !\u_controller.list_owned && !\u_controller.gain_owned ))
    end

    if (gate_ready) begin
      // Evaluation enable
      `GATE_HOLDS(invariant_enable_closed, (evaluation_clock_enable || (gate_phase == 4'd0 && !gate_committed)))
      `GATE_HOLDS(invariant_enable_open, (!(gate_phase != 4'd0 || gate_committed) || evaluation_clock_enable))
      `GATE_HOLDS(invariant_phase_code, (gate_phase <= 4'd8))

      // Accepts at least three cycles apart, and 12 on one lane
      `GATE_HOLDS(invariant_spacing, (gate_spaced(gate_token, 5'd3)))
      `GATE_HOLDS(invariant_spacing_lane0, (gate_spaced(gate_token_lane0, 5'd12)))
      `GATE_HOLDS(invariant_spacing_lane1, (gate_spaced(gate_token_lane1, 5'd12)))

      // Scheduler
      `GATE_HOLDS(invariant_scheduler_pointer, (\u_scheduler.lane_pointer <= 2'd1))
      `GATE_HOLDS(invariant_scheduler_read, (\u_scheduler.read_valid == (|gate_token[3:1])))
      `GATE_HOLDS(invariant_scheduler_beat, (!(|gate_token[3:1]) || \u_scheduler.beat == gate_beat(gate_token, 5'd0)))
      `GATE_HOLDS(invariant_scheduler_read_lane, (!(|gate_token[3:1]) || \u_scheduler.read_lane == ((|(gate_token_lane1[3:1])) ? 2'b10 : 2'b01)))
      `GATE_HOLDS(invariant_scheduler_assign, (\u_scheduler.lane_assign == {gate_token_lane1[1], gate_token_lane0[1]}))
      `GATE_HOLDS(invariant_scheduler_count0, (\u_scheduler.lane_count [3:0] == gate_lane_count(gate_token_lane0)))
      `GATE_HOLDS(invariant_scheduler_count1, (\u_scheduler.lane_count [7:4] == gate_lane_count(gate_token_lane1)))
      `GATE_HOLDS(invariant_scheduler_clamped, (!\u_scheduler.clamped || gate_token[1]))
      `GATE_HOLDS(invariant_scheduler_delivery1, (\u_scheduler.delivery_load [1:0] == {|gate_token_lane1[4:2], |gate_token_lane0[4:2]}))
      `GATE_HOLDS(invariant_scheduler_delivery2, (\u_scheduler.delivery_load [3:2] == {|gate_token_lane1[5:3], |gate_token_lane0[5:3]}))
      `GATE_HOLDS(invariant_scheduler_delivery3, (\u_scheduler.delivery_load [5:4] == {|gate_token_lane1[6:4], |gate_token_lane0[6:4]}))
      `GATE_HOLDS(invariant_scheduler_delivery4, (\u_scheduler.delivery_load [7:6] == {|gate_token_lane1[7:5], |gate_token_lane0[7:5]}))
      `GATE_HOLDS(invariant_scheduler_beat1, (!(|gate_token[4:2]) || \u_scheduler.delivery_beat [1:0] == gate_beat(gate_token, 5'd1)))
      `GATE_HOLDS(invariant_scheduler_beat2, (!(|gate_token[5:3]) || \u_scheduler.delivery_beat [3:2] == gate_beat(gate_token, 5'd2)))
      `GATE_HOLDS(invariant_scheduler_beat3, (!(|gate_token[6:4]) || \u_scheduler.delivery_beat [5:4] == gate_beat(gate_token, 5'd3)))
      `GATE_HOLDS(invariant_scheduler_beat4, (!(|gate_token[7:5]) || \u_scheduler.delivery_beat [7:6] == gate_beat(gate_token, 5'd4)))
      `GATE_HOLDS(invariant_scheduler_accept_tag, (!gate_accept_pick[3] || {\u_scheduler.accept_tag [7:6], \u_scheduler.accept_tag [0]} == gate_accept_pick[2:0]))
      `GATE_HOLDS(invariant_scheduler_hold_tag, (!gate_hold_pick[3] || {\u_scheduler.hold_tag [7:6], \u_scheduler.hold_tag [0]} == gate_hold_pick[2:0]))
      `GATE_HOLDS(invariant_scheduler_stencil_tag, (!gate_stencil_pick[3] || {\u_scheduler.stencil_tag [7:6], \u_scheduler.stencil_tag [0]} == gate_stencil_pick[2:0]))

      // Grid read pipeline and result merge
      `GATE_HOLDS(invariant_read_stages, (\u_grid.stage_valid == {|gate_token[6:4], |gate_token[5:3], |gate_token[4:2]}))
      `GATE_HOLDS(invariant_merge_valid, (result_valid == gate_token[24]))
      `GATE_HOLDS(invariant_merge_tag, (!gate_result_pick[3] || {result_tag[7:6], result_tag[0]} == gate_result_pick[2:0]))

      // Lanes
      `GATE_HOLDS(invariant_lane0_delay, (\g_lane[0].u_lane.start_delay == gate_token_lane0[8:6]))
      `GATE_HOLDS(invariant_lane0_issue, (\g_lane[0].u_lane.issue_active == (|gate_token_lane0[20:9])))
      `GATE_HOLDS(invariant_lane0_step, (!(|gate_token_lane0[20:9]) || \g_lane[0].u_lane.issue_step == gate_issue_step(gate_token_lane0)))
      `GATE_HOLDS(invariant_lane0_accumulate, (\g_lane[0].u_lane.accumulate_last == (gate_token_lane0[13] || gate_token_lane0[17] || gate_token_lane0[21])))
      `GATE_HOLDS(invariant_lane0_accumulate_group, (!\g_lane[0].u_lane.accumulate_last || \g_lane[0].u_lane.accumulate_group == (gate_token_lane0[13] ? 2'd0 : gate_token_lane0[17] ? 2'd1 : 2'd2)))
      `GATE_HOLDS(invariant_lane0_finish, (\g_lane[0].u_lane.finish_valid == (gate_token_lane0[14] || gate_token_lane0[18] || gate_token_lane0[22])))
      `GATE_HOLDS(invariant_lane0_finish_group, (!\g_lane[0].u_lane.finish_valid || \g_lane[0].u_lane.finish_group == (gate_token_lane0[14] ? 2'd0 : gate_token_lane0[18] ? 2'd1 : 2'd2)))
      `GATE_HOLDS(invariant_lane0_result, (\g_lane[0].u_lane.result_valid == gate_token_lane0[23]))
      `GATE_HOLDS(invariant_lane0_captured, (!gate_captured0[3] || {\g_lane[0].u_lane.tag_captured [7:6], \g_lane[0].u_lane.tag_captured [0]} == gate_captured0[2:0]))
      `GATE_HOLDS(invariant_lane0_held, (!gate_held0[3] || {\g_lane[0].u_lane.tag_held [7:6], \g_lane[0].u_lane.tag_held [0]} == gate_held0[2:0]))
      `GATE_HOLDS(invariant_lane0_clock, (\u_controller.lane_clock_enable [0] || !(|gate_token_lane0[24:2])))
      `GATE_HOLDS(invariant_lane0_in_flight, (\u_controller.lane_in_flight [2:0] == gate_lane0_count[2:0] && gate_lane0_count <= 5'd7))

      `GATE_HOLDS(invariant_lane1_delay, (\g_lane[1].u_lane.start_delay == gate_token_lane1[8:6]))
      `GATE_HOLDS(invariant_lane1_issue, (\g_lane[1].u_lane.issue_active == (|gate_token_lane1[20:9])))
      `GATE_HOLDS(invariant_lane1_step, (!(|gate_token_lane1[20:9]) || \g_lane[1].u_lane.issue_step == gate_issue_step(gate_token_lane1)))
      `GATE_HOLDS(invariant_lane1_accumulate, (\g_lane[1].u_lane.accumulate_last == (gate_token_lane1[13] || gate_token_lane1[17] || gate_token_lane1[21])))
      `GATE_HOLDS(invariant_lane1_accumulate_group, (!\g_lane[1].u_lane.accumulate_last || \g_lane[1].u_lane.accumulate_group == (gate_token_lane1[13] ? 2'd0 : gate_token_lane1[17] ? 2'd1 : 2'd2)))
      `GATE_HOLDS(invariant_lane1_finish, (\g_lane[1].u_lane.finish_valid == (gate_token_lane1[14] || gate_token_lane1[18] || gate_token_lane1[22])))
      `GATE_HOLDS(invariant_lane1_finish_group, (!\g_lane[1].u_lane.finish_valid || \g_lane[1].u_lane.finish_group == (gate_token_lane1[14] ? 2'd0 : gate_token_lane1[18] ? 2'd1 : 2'd2)))
      `GATE_HOLDS(invariant_lane1_result, (\g_lane[1].u_lane.result_valid == gate_token_lane1[23]))
      `GATE_HOLDS(invariant_lane1_captured, (!gate_captured1[3] || {\g_lane[1].u_lane.tag_captured [7:6], \g_lane[1].u_lane.tag_captured [0]} == gate_captured1[2:0]))
      `GATE_HOLDS(invariant_lane1_held, (!gate_held1[3] || {\g_lane[1].u_lane.tag_held [7:6], \g_lane[1].u_lane.tag_held [0]} == gate_held1[2:0]))
      `GATE_HOLDS(invariant_lane1_clock, (\u_controller.lane_clock_enable [1] || !(|gate_token_lane1[24:2])))
      `GATE_HOLDS(invariant_lane1_in_flight, (\u_controller.lane_in_flight [5:3] == gate_lane1_count[2:0] && gate_lane1_count <= 5'd7))

      // Tracker
      `GATE_HOLDS(invariant_tracker_tag, (!\u_tracker.point_valid || \u_tracker.point_tag [7:6] == 2'd0))
      `GATE_HOLDS(invariant_tracker_upper, (gate_upper_count <= 5'd1 && (gate_upper_count == 5'd0 || gate_upper_state == 3'd3)))
      `GATE_HOLDS(invariant_tracker_lower, (gate_lower_count <= 5'd1 && (gate_lower_count == 5'd0 || gate_lower_state == 3'd3)))
      `GATE_HOLDS(invariant_tracker_done, (!\u_tracker.done || (gate_upper_state == 3'd5 && gate_lower_state == 3'd5)))
      `GATE_HOLDS(invariant_tracker_rest, (gate_phase == 4'd2 || ((gate_upper_state == 3'd0 || gate_upper_state == 3'd5) && (gate_lower_state == 3'd0 || gate_lower_state == 3'd5) && !\u_tracker.point_valid )))
      `GATE_HOLDS(invariant_tracker_start, (\u_controller.tracker_start == (gate_phase == 4'd1)))
      `GATE_HOLDS(invariant_tracker_clock, (!(gate_phase == 4'd1 || gate_phase == 4'd2) || \u_controller.tracker_clock_enable ))

      // Points in flight by phase
      `GATE_HOLDS(invariant_flight_kind, ((gate_token & gate_kind_high & gate_kind_low) == 24'd0))
      `GATE_HOLDS(invariant_flight_idle, ((gate_phase == 4'd2 || gate_phase == 4'd3 || gate_phase == 4'd4) || gate_token == 24'd0))
      `GATE_HOLDS(invariant_flight_track, (gate_phase != 4'd2 || gate_token == gate_newton))
      `GATE_HOLDS(invariant_flight_issue, (!(gate_phase == 4'd3 || gate_phase == 4'd4) || gate_newton == 24'd0))
      `GATE_HOLDS(invariant_flight_order, (!(gate_phase == 4'd4 || (gate_phase == 4'd3 && \u_controller.issue_count >= 6'd3)) || gate_flux_covered))
      `GATE_HOLDS(invariant_flight_control, ({1'b0, \u_controller.reference_count } == {1'b0, gate_control_count}))

      // Controller counts
      `GATE_HOLDS(invariant_count_launch, (!(gate_phase == 4'd1 || gate_phase == 4'd2) || (\u_controller.issue_count == 6'd0 && \u_controller.result_count == 6'd0 && \u_controller.reference_count == 5'd0)))
      `GATE_HOLDS(invariant_count_issue, (!(gate_phase == 4'd3 || gate_phase == 4'd4) || ((\u_controller.issue_count < 6'd2) ? (\u_controller.result_count == 6'd0 && \u_controller.reference_count == 5'd0) : ({1'b0, \u_controller.issue_count } == {1'b0, \u_controller.result_count } + {2'b0, \u_controller.reference_count } + 7'd2))))
      `GATE_HOLDS(invariant_count_issue_limit, (gate_phase != 4'd3 || \u_controller.issue_count <= 6'd61))
      `GATE_HOLDS(invariant_count_collect, (gate_phase != 4'd4 || \u_controller.issue_count == 6'd62))
      `GATE_HOLDS(invariant_count_results, (!(gate_phase == 4'd3 || gate_phase == 4'd4) || \u_controller.result_count <= 6'd60))

      // Controller pulses and ownership
      `GATE_HOLDS(invariant_pulse_error_clear, (!\u_controller.error_clear || (gate_phase == 4'd3 && \u_controller.issue_count == 6'd0)))
      `GATE_HOLDS(invariant_pulse_position_load, (!\u_controller.position_load || (gate_phase == 4'd3 && \u_controller.issue_count <= 6'd1)))
      `GATE_HOLDS(invariant_pulse_gain_start, (!\u_controller.gain_start || gate_phase == 4'd5))
      `GATE_HOLDS(invariant_pulse_result_request, (!\u_controller.result_request || gate_phase == 4'd7))
      `GATE_HOLDS(invariant_pulse_list_read, (!\u_controller.list_read_enable || (gate_phase == 4'd3 && \u_controller.issue_count <= 6'd61)))
      `GATE_HOLDS(invariant_pulse_list_stage, (!\u_controller.list_stage || gate_phase == 4'd3 || gate_phase == 4'd4))
      `GATE_HOLDS(invariant_pulse_control_valid, (!\u_controller.control_valid || gate_phase == 4'd3 || gate_phase == 4'd4 || gate_phase == 4'd5))
      `GATE_HOLDS(invariant_pulse_events, (gate_phase == 4'd7 || !(\u_controller.event_upper_det || \u_controller.event_lower_det || \u_controller.event_upper_not_converged || \u_controller.event_lower_not_converged || \u_controller.event_clamped || \u_controller.event_error_saturated || \u_controller.event_request_saturated )))
      `GATE_HOLDS(invariant_owner_list, (\u_controller.list_owned == (gate_phase == 4'd3)))
      `GATE_HOLDS(invariant_owner_gain, (\u_controller.gain_owned == (gate_phase == 4'd5 || gate_phase == 4'd6)))
    end
  end
