// ============================================================================
// ice_evaluation_controller.sv : grid copies, evaluation phases, clock enables
// ============================================================================

module ice_evaluation_controller
  import ice_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset_n,

  // Frames from the packet unit
  input  logic             frame_start,
  input  logic             frame_commit,
  input  logic             frame_abort,
  input  logic             grid_write_valid,
  output logic             copy_free,
  output logic             grid_write_enable,
  output logic             grid_write_copy,

  // Stream state
  input  logic             configuration_open,
  input  logic             east_idle,
  output logic             configuration_allowed,

  // Registers
  input  logic             primary_select,

  // Tracker
  output logic             tracker_start,
  input  logic             tracker_done,
  input  logic [15:0]      upper_r,
  input  logic [15:0]      upper_z,
  input  logic [15:0]      lower_r,
  input  logic [15:0]      lower_z,
  input  logic             upper_converged,
  input  logic             lower_converged,
  input  logic             upper_determinant_fail,
  input  logic             lower_determinant_fail,

  // Points to the scheduler
  output logic             point_valid,
  input  logic             point_ready,
  output logic [15:0]      point_r,
  output logic [15:0]      point_z,
  output logic [7:0]       point_tag,
  output logic             read_copy,
  input  logic             clamped,

  // Control-point list
  output logic             list_owned,
  output logic             list_read_enable,
  output logic [5:0]       list_read_address,
  input  logic [63:0]      list_read_data,

  // Lane results
  input  logic [LANES-1:0] lane_assign,
  input  logic [LANES-1:0] lane_result_valid,
  input  logic             result_valid,
  input  logic [7:0]       result_tag,
  input  logic [31:0]      result_psi,

  // Error and gain units
  output logic             error_clear,
  output logic             control_valid,
  output logic [5:0]       control_index,
  output logic [31:0]      control_psi,
  output logic [31:0]      control_reference,
  output logic [31:0]      primary_psi,
  output logic             position_load,
  input  logic             error_saturated,
  output logic             gain_owned,
  output logic             gain_start,
  input  logic             gain_done,
  input  logic             request_saturated,

  // Result packet
  output logic             result_request,
  output logic [6:0]       result_flags,
  output logic [31:0]      result_upper_psi,
  output logic [31:0]      result_lower_psi,

  // Status events
  output logic             event_upper_det,
  output logic             event_lower_det,
  output logic             event_upper_not_converged,
  output logic             event_lower_not_converged,
  output logic             event_clamped,
  output logic             event_error_saturated,
  output logic             event_request_saturated,

  // Coarse clock enables
  output logic [LANES-1:0] lane_clock_enable,
  output logic             tracker_clock_enable,
  output logic             error_gain_clock_enable,
  output logic             output_clock_enable,
  output logic [1:0]       write_clock_enable,
  output logic [1:0]       grid_clock_enable,
  output logic             gain_memory_clock_enable,
  output logic             list_clock_enable
);

  typedef enum logic [1:0] {
    COPY_FREE,
    COPY_FILLING,
    COPY_COMMITTED,
    COPY_EVALUATING
  } copy_state_t;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_LAUNCH,
    PHASE_TRACK,
    PHASE_ISSUE,
    PHASE_COLLECT,
    PHASE_GAIN_LAUNCH,
    PHASE_GAIN,
    PHASE_REPORT,
    PHASE_SEND
  } phase_t;

  // Two final-estimate points, then the control points
  localparam int ISSUE_POINTS    = CONTROL_POINTS + 2;
  localparam int REFERENCE_DEPTH = 16;

  phase_t      phase;
  phase_t      phase_next;
  copy_state_t copy_state [2];
  copy_state_t copy_state_next [2];
  logic        fill_copy;
  logic        oldest_copy;
  logic        start;
  logic        start_copy;
  logic        issue_done;
  logic        results_done;
  logic        point_accept;
  logic        finish;

  // ==========================================================================
  // Grid copies
  // ==========================================================================

  logic [1:0] copy_is_free;
  logic [1:0] copy_is_committed;
  logic [1:0] copy_is_filling;
  logic       next_fill_copy;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy_flags
    assign copy_is_free[copy]      = (copy_state[copy] == COPY_FREE);
    assign copy_is_committed[copy] = (copy_state[copy] == COPY_COMMITTED);
    assign copy_is_filling[copy]   = (copy_state[copy] == COPY_FILLING);
  end

  assign copy_free         = |copy_is_free;
  assign next_fill_copy    = !copy_is_free[0];
  assign grid_write_copy   = frame_start ? next_fill_copy : fill_copy;
  assign grid_write_enable = grid_write_valid && (frame_start || (|copy_is_filling));

  // Committed copies are evaluated in commit order
  assign start_copy = (&copy_is_committed) ? oldest_copy : copy_is_committed[1];

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      copy_state_next[copy] = copy_state[copy];
      case (copy_state[copy])
        COPY_FREE: begin
          if (frame_start && !frame_abort && (next_fill_copy == 1'(copy))) begin
            copy_state_next[copy] = COPY_FILLING;
          end
        end
        COPY_FILLING: begin
          if (frame_abort) begin
            copy_state_next[copy] = COPY_FREE;
          end else if (frame_commit) begin
            copy_state_next[copy] = COPY_COMMITTED;
          end
        end
        COPY_COMMITTED: begin
          if (start && (start_copy == 1'(copy))) begin
            copy_state_next[copy] = COPY_EVALUATING;
          end
        end
        default: begin
          if (phase == PHASE_REPORT) begin
            copy_state_next[copy] = COPY_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_state[0] <= COPY_FREE;
      copy_state[1] <= COPY_FREE;
      fill_copy     <= 1'b0;
      oldest_copy   <= 1'b0;
      read_copy     <= 1'b0;
    end else begin
      copy_state <= copy_state_next;
      if (frame_start) begin
        fill_copy <= next_fill_copy;
      end
      if (frame_commit && !copy_is_committed[!fill_copy]) begin
        oldest_copy <= fill_copy;
      end
      if (start) begin
        read_copy <= start_copy;
      end
    end
  end

  // A header accepted in the cycle of a commit would slip ahead of that
  // frame's evaluation, so the commit itself also holds configuration.
  assign configuration_allowed = (phase == PHASE_IDLE) && !(|copy_is_committed) && !frame_commit;

  // ==========================================================================
  // Evaluation phases
  // ==========================================================================

  assign start = (phase == PHASE_IDLE) && (|copy_is_committed) && !configuration_open && east_idle;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE:        if (start) phase_next = PHASE_LAUNCH;
      PHASE_LAUNCH:      phase_next = PHASE_TRACK;
      PHASE_TRACK:       if (tracker_done) phase_next = PHASE_ISSUE;
      PHASE_ISSUE:       if (issue_done) phase_next = PHASE_COLLECT;
      PHASE_COLLECT:     if (results_done) phase_next = PHASE_GAIN_LAUNCH;
      PHASE_GAIN_LAUNCH: phase_next = PHASE_GAIN;
      PHASE_GAIN:        if (gain_done) phase_next = PHASE_REPORT;
      PHASE_REPORT:      phase_next = PHASE_SEND;
      PHASE_SEND:        if (!east_idle) phase_next = PHASE_IDLE;
      default:           phase_next = PHASE_IDLE;
    endcase
  end

  assign finish = (phase == PHASE_GAIN) && gain_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // Phase pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tracker_start  <= 1'b0;
      error_clear    <= 1'b0;
      position_load  <= 1'b0;
      gain_start     <= 1'b0;
      result_request <= 1'b0;
    end else begin
      tracker_start  <= start;
      error_clear    <= (phase == PHASE_TRACK) && tracker_done;
      position_load  <= error_clear;
      gain_start     <= (phase == PHASE_COLLECT) && results_done;
      result_request <= finish;
    end
  end

  // ==========================================================================
  // Point issue
  // ==========================================================================

  logic [5:0]  issue_count;
  logic [5:0]  control_number;
  logic        list_stage;
  logic        list_ready;
  logic        issue_control;
  logic [4:0]  reference_count;
  logic [3:0]  reference_write;
  logic [3:0]  reference_read;
  logic [31:0] reference_fifo [REFERENCE_DEPTH];

  assign control_number = issue_count - 6'd2;
  assign issue_control  = (issue_count >= 6'd2);
  assign issue_done     = point_accept && (issue_count == 6'(ISSUE_POINTS - 1));

  always_comb begin
    point_valid = 1'b0;
    point_r     = list_read_data[15:0];
    point_z     = list_read_data[31:16];
    point_tag   = {TAG_CONTROL, control_number};
    if (phase == PHASE_ISSUE) begin
      if (issue_count == 6'd0) begin
        point_valid = 1'b1;
        point_r     = upper_r;
        point_z     = upper_z;
        point_tag   = {TAG_FLUX, 6'd0};
      end else if (issue_count == 6'd1) begin
        point_valid = 1'b1;
        point_r     = lower_r;
        point_z     = lower_z;
        point_tag   = {TAG_FLUX, 6'd1};
      end else begin
        point_valid = list_ready && (reference_count != 5'(REFERENCE_DEPTH));
      end
    end
  end

  assign point_accept = point_valid && point_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_count <= '0;
    end else if (start) begin
      issue_count <= '0;
    end else if (point_accept) begin
      issue_count <= issue_count + 6'd1;
    end
  end

  // List reads, one ahead of the point that uses them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_read_enable <= 1'b0;
      list_stage       <= 1'b0;
      list_ready       <= 1'b0;
    end else begin
      list_read_enable <= ((phase == PHASE_TRACK) && tracker_done) ||
                          (point_accept && issue_control && (control_number != 6'(CONTROL_POINTS - 1)));
      list_stage       <= list_read_enable;
      if (list_stage) begin
        list_ready <= 1'b1;
      end else if (point_accept && issue_control) begin
        list_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == PHASE_TRACK) && tracker_done) begin
      list_read_address <= 6'd0;
    end else if (point_accept && issue_control) begin
      list_read_address <= control_number + 6'd1;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic        result_flux;
  logic        result_control;
  logic [5:0]  result_count;

  assign result_flux    = result_valid && (result_tag[7:6] == TAG_FLUX);
  assign result_control = result_valid && (result_tag[7:6] == TAG_CONTROL);
  assign results_done   = (result_count == 6'(CONTROL_POINTS));

  // Reference flux in issue order. Lanes share one latency, so results
  // return in issue order as well.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reference_count <= '0;
      reference_write <= '0;
      reference_read  <= '0;
      result_count    <= '0;
    end else if (start) begin
      reference_count <= '0;
      reference_write <= '0;
      reference_read  <= '0;
      result_count    <= '0;
    end else begin
      if (point_accept && issue_control) begin
        reference_write <= reference_write + 4'd1;
      end
      if (result_control) begin
        reference_read <= reference_read + 4'd1;
        result_count   <= result_count + 6'd1;
      end
      reference_count <= reference_count + 5'(point_accept && issue_control) - 5'(result_control);
    end
  end

  always_ff @(posedge clk) begin
    if (point_accept && issue_control) begin
      reference_fifo[reference_write] <= list_read_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_valid <= 1'b0;
    end else begin
      control_valid <= result_control;
    end
  end

  always_ff @(posedge clk) begin
    if (result_control) begin
      control_index     <= result_tag[5:0];
      control_psi       <= result_psi;
      control_reference <= reference_fifo[reference_read];
    end
    if (result_flux && !result_tag[0]) begin
      result_upper_psi <= result_psi;
    end
    if (result_flux && result_tag[0]) begin
      result_lower_psi <= result_psi;
    end
    if (result_flux && (result_tag[0] == primary_select)) begin
      primary_psi <= result_psi;
    end
  end

  // ==========================================================================
  // Result packet and status events
  // ==========================================================================

  logic clamped_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clamped_seen <= 1'b0;
    end else if (start) begin
      clamped_seen <= 1'b0;
    end else if (clamped) begin
      clamped_seen <= 1'b1;
    end
  end

  logic [6:0] frame_flags;

  assign frame_flags = {
    request_saturated,
    error_saturated,
    clamped_seen,
    lower_determinant_fail,
    upper_determinant_fail,
    lower_converged,
    upper_converged
  };

  always_ff @(posedge clk) begin
    if (finish) begin
      result_flags <= frame_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_upper_det           <= 1'b0;
      event_lower_det           <= 1'b0;
      event_upper_not_converged <= 1'b0;
      event_lower_not_converged <= 1'b0;
      event_clamped             <= 1'b0;
      event_error_saturated     <= 1'b0;
      event_request_saturated   <= 1'b0;
    end else begin
      event_upper_det           <= finish && upper_determinant_fail;
      event_lower_det           <= finish && lower_determinant_fail;
      event_upper_not_converged <= finish && !upper_converged;
      event_lower_not_converged <= finish && !lower_converged;
      event_clamped             <= finish && clamped_seen;
      event_error_saturated     <= finish && error_saturated;
      event_request_saturated   <= finish && request_saturated;
    end
  end

  // ==========================================================================
  // Memory ownership
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_owned <= 1'b0;
      gain_owned <= 1'b0;
    end else begin
      list_owned <= (phase_next == PHASE_ISSUE);
      gain_owned <= (phase_next == PHASE_GAIN_LAUNCH) || (phase_next == PHASE_GAIN);
    end
  end

  // ==========================================================================
  // Coarse clock enables
  // ==========================================================================

  // An enable set at one edge opens its gate for the next edge, so each is
  // computed from the state that the unit will have in the coming cycle.
  // Every enable is forced high during reset, because a unit behind a
  // closed gate would never see the synchronous reset.

  logic [LANES-1:0][2:0] lane_in_flight;
  logic [2:0]            configuration_tail;
  logic                  notice_pending;
  logic                  lane_phase_next;
  logic [1:0]            filling_next;
  logic [1:0]            free_next;

  assign lane_phase_next = (phase_next == PHASE_LAUNCH) || (phase_next == PHASE_TRACK) ||
                           (phase_next == PHASE_ISSUE) || (phase_next == PHASE_COLLECT);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy_next
    assign filling_next[copy] = (copy_state_next[copy] == COPY_FILLING);
    assign free_next[copy]    = (copy_state_next[copy] == COPY_FREE);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_in_flight     <= '0;
      configuration_tail <= '0;
      notice_pending     <= 1'b1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_in_flight[lane] <= lane_in_flight[lane] + 3'(lane_assign[lane]) - 3'(lane_result_valid[lane]);
      end
      configuration_tail <= {configuration_tail[1:0], configuration_open};
      if (!east_idle) begin
        notice_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_clock_enable        <= '1;
      tracker_clock_enable     <= 1'b1;
      error_gain_clock_enable  <= 1'b1;
      output_clock_enable      <= 1'b1;
      write_clock_enable       <= '1;
      grid_clock_enable        <= '1;
      gain_memory_clock_enable <= 1'b1;
      list_clock_enable        <= 1'b1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_clock_enable[lane] <= lane_assign[lane] || (lane_in_flight[lane] != 3'd0);
      end
      tracker_clock_enable     <= (phase_next == PHASE_LAUNCH) || (phase_next == PHASE_TRACK);
      error_gain_clock_enable  <= (phase_next == PHASE_ISSUE) || (phase_next == PHASE_COLLECT) ||
                                  (phase_next == PHASE_GAIN_LAUNCH) || (phase_next == PHASE_GAIN);
      output_clock_enable      <= (phase_next == PHASE_REPORT) || (phase_next == PHASE_SEND) ||
                                  !east_idle || notice_pending ||
                                  configuration_open || (|configuration_tail);
      for (int copy = 0; copy < 2; copy++) begin
        // Free copy that the next frame will take
        write_clock_enable[copy] <= filling_next[copy] || copy_is_filling[copy] ||
                                    (free_next[copy] && ((copy == 0) || !free_next[0]));
        grid_clock_enable[copy]  <= filling_next[copy] || copy_is_filling[copy] ||
                                    ((copy_state_next[copy] == COPY_EVALUATING) && lane_phase_next);
      end
      gain_memory_clock_enable <= (phase_next == PHASE_GAIN_LAUNCH) || (phase_next == PHASE_GAIN) ||
                                  configuration_open || (|configuration_tail);
      list_clock_enable        <= (phase_next == PHASE_ISSUE) ||
                                  configuration_open || (|configuration_tail);
    end
  end

endmodule
