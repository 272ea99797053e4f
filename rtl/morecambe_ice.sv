// ============================================================================
// morecambe_ice.sv : isoflux control-point evaluator top
// ============================================================================

module morecambe_ice #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] west_tdata,
  input  logic        west_tvalid,
  output logic        west_tready,
  input  logic        west_tlast,
  input  logic        west_tuser,

  output logic [63:0] east_tdata,
  output logic        east_tvalid,
  input  logic        east_tready,
  output logic        east_tlast,
  output logic        east_tuser,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Reset and clock gates
  // ==========================================================================

  logic reset_n;

  ice_reset_register u_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  logic [LANES-1:0] lane_clock_enable;
  logic             tracker_clock_enable;
  logic             error_gain_clock_enable;
  logic             output_clock_enable;
  logic [1:0]       write_clock_enable;
  logic [1:0]       grid_clock_enable;
  logic             gain_memory_clock_enable;
  logic             list_clock_enable;

  logic [LANES-1:0] lane_clk;
  logic             tracker_clk;
  logic             error_gain_clk;
  logic             output_clk;
  logic [1:0]       write_clk;
  logic [1:0]       grid_clk;
  logic             gain_memory_clk;
  logic             list_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    ice_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_clock_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  ice_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (tracker_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  ice_clock_gate u_error_gain_gate (
    .clk         (clk),
    .enable      (error_gain_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (error_gain_clk)
  );

  // The raw reset opens this gate as well, so that east_tvalid falls at the
  // first edge at which rst_n is sampled low, before reset_n has followed.
  ice_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy_gate
    ice_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_clock_enable[copy]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[copy])
    );
    ice_clock_gate u_grid_gate (
      .clk         (clk),
      .enable      (grid_clock_enable[copy]),
      .test_enable (scan_en),
      .gated_clk   (grid_clk[copy])
    );
  end

  ice_clock_gate u_gain_memory_gate (
    .clk         (clk),
    .enable      (gain_memory_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gain_memory_clk)
  );

  ice_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // ==========================================================================
  // West stream and packet unit
  // ==========================================================================

  logic        beat_valid;
  logic        beat_ready;
  logic [65:0] beat_word;

  ice_skid_buffer #(
    .WIDTH          (66),
    .OUTPUT_IS_PORT (1'b0)
  ) u_west_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .input_valid  (west_tvalid),
    .input_ready  (west_tready),
    .input_data   ({west_tuser, west_tlast, west_tdata}),
    .output_valid (beat_valid),
    .output_ready (beat_ready),
    .output_data  (beat_word)
  );

  logic        frame_start;
  logic        frame_commit;
  logic        frame_abort;
  logic        grid_write_valid;
  logic [9:0]  grid_write_beat;
  logic [63:0] grid_write_data;
  logic        copy_free;
  logic        configuration_allowed;
  logic        configuration_open;
  logic        east_idle;

  logic        config_memory_enable;
  logic        config_memory_write;
  logic [1:0]  config_memory_target;
  logic [7:0]  config_memory_address;
  logic [63:0] config_memory_write_data;
  logic [63:0] config_memory_read_data;

  logic        readback_valid;
  logic [63:0] readback_data;
  logic        readback_last;
  logic        readback_taken;

  logic [63:0] upper_window;
  logic [63:0] lower_window;
  logic [63:0] xpoint_target;
  logic [15:0] step_tolerance;
  logic [5:0]  determinant_floor;
  logic        primary_select;
  logic [15:0] status;

  logic        event_upper_det;
  logic        event_lower_det;
  logic        event_upper_not_converged;
  logic        event_lower_not_converged;
  logic        event_clamped;
  logic        event_error_saturated;
  logic        event_request_saturated;

  ice_packet_unit u_packet (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .beat_valid               (beat_valid),
    .beat_ready               (beat_ready),
    .beat_data                (beat_word[63:0]),
    .beat_last                (beat_word[64]),
    .beat_user                (beat_word[65]),
    .frame_start              (frame_start),
    .grid_write_valid         (grid_write_valid),
    .grid_write_beat          (grid_write_beat),
    .grid_write_data          (grid_write_data),
    .frame_commit             (frame_commit),
    .frame_abort              (frame_abort),
    .copy_free                (copy_free),
    .configuration_allowed    (configuration_allowed),
    .east_idle                (east_idle),
    .configuration_open       (configuration_open),
    .config_memory_enable     (config_memory_enable),
    .config_memory_write      (config_memory_write),
    .config_memory_target     (config_memory_target),
    .config_memory_address    (config_memory_address),
    .config_memory_write_data (config_memory_write_data),
    .config_memory_read_data  (config_memory_read_data),
    .readback_valid           (readback_valid),
    .readback_data            (readback_data),
    .readback_last            (readback_last),
    .readback_taken           (readback_taken),
    .upper_window             (upper_window),
    .lower_window             (lower_window),
    .xpoint_target            (xpoint_target),
    .step_tolerance           (step_tolerance),
    .determinant_floor        (determinant_floor),
    .primary_select           (primary_select),
    .status                   (status),
    .upper_det                (event_upper_det),
    .lower_det                (event_lower_det),
    .upper_not_converged      (event_upper_not_converged),
    .lower_not_converged      (event_lower_not_converged),
    .clamped                  (event_clamped),
    .error_saturated          (event_error_saturated),
    .request_saturated        (event_request_saturated)
  );

  // ==========================================================================
  // Evaluation controller
  // ==========================================================================

  logic             grid_write_enable;
  logic             grid_write_copy;
  logic             read_copy;

  logic             tracker_start;
  logic             tracker_done;
  logic [15:0]      upper_r;
  logic [15:0]      upper_z;
  logic [15:0]      lower_r;
  logic [15:0]      lower_z;
  logic [3:0]       upper_iterations;
  logic [3:0]       lower_iterations;
  logic             upper_converged;
  logic             lower_converged;
  logic             upper_determinant_fail;
  logic             lower_determinant_fail;

  logic             control_point_valid;
  logic             control_point_ready;
  logic [15:0]      control_point_r;
  logic [15:0]      control_point_z;
  logic [7:0]       control_point_tag;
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
  logic [31:0]      result_psi_r;
  logic [31:0]      result_psi_z;
  logic [31:0]      result_psi_rr;
  logic [31:0]      result_psi_rz;
  logic [31:0]      result_psi_zz;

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

  ice_evaluation_controller #(
    .LANES (LANES)
  ) u_controller (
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
    .point_valid               (control_point_valid),
    .point_ready               (control_point_ready),
    .point_r                   (control_point_r),
    .point_z                   (control_point_z),
    .point_tag                 (control_point_tag),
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
  // Grid buffer and stencil delivery
  // ==========================================================================

  logic             newton_point_valid;
  logic             newton_point_ready;
  logic [15:0]      newton_point_r;
  logic [15:0]      newton_point_z;
  logic [7:0]       newton_point_tag;

  logic             read_valid;
  logic [31:0]      read_address;
  logic [7:0]       read_slot_bank;

  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] stencil_load;
  logic [1:0]       stencil_beat;
  logic [9:0]       stencil_t;
  logic [9:0]       stencil_u;
  logic [11:0]      stencil_columns;
  logic [7:0]       stencil_tag;
  logic [255:0]     stencil_data;

  ice_grid_buffer u_grid (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write_clk      (write_clk),
    .memory_clk     (grid_clk),
    .write_valid    (grid_write_enable),
    .write_copy     (grid_write_copy),
    .write_beat     (grid_write_beat),
    .write_data     (grid_write_data),
    .read_valid     (read_valid),
    .read_copy      (read_copy),
    .read_address   (read_address),
    .read_slot_bank (read_slot_bank),
    .stencil_data   (stencil_data)
  );

  ice_stencil_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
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
  // Interpolation lanes
  // ==========================================================================

  logic [LANES-1:0][7:0]  lane_tag;
  logic [LANES-1:0][31:0] lane_psi;
  logic [LANES-1:0][31:0] lane_psi_r;
  logic [LANES-1:0][31:0] lane_psi_z;
  logic [LANES-1:0][31:0] lane_psi_rr;
  logic [LANES-1:0][31:0] lane_psi_rz;
  logic [LANES-1:0][31:0] lane_psi_zz;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ice_lane u_lane (
      .clk             (lane_clk[lane]),
      .reset_n         (reset_n),
      .stencil_load    (stencil_load[lane]),
      .stencil_beat    (stencil_beat),
      .stencil_data    (stencil_data),
      .stencil_t       (stencil_t),
      .stencil_u       (stencil_u),
      .stencil_columns (stencil_columns),
      .stencil_tag     (stencil_tag),
      .lane_ready      (lane_ready[lane]),
      .result_valid    (lane_result_valid[lane]),
      .result_tag      (lane_tag[lane]),
      .result_psi      (lane_psi[lane]),
      .result_psi_r    (lane_psi_r[lane]),
      .result_psi_z    (lane_psi_z[lane]),
      .result_psi_rr   (lane_psi_rr[lane]),
      .result_psi_rz   (lane_psi_rz[lane]),
      .result_psi_zz   (lane_psi_zz[lane])
    );
  end

  // Result merge
  // Stencils leave at least three cycles apart and every lane has the same
  // latency, so at most one lane presents a result in any cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= |lane_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_result_valid[lane]) begin
        result_tag    <= lane_tag[lane];
        result_psi    <= lane_psi[lane];
        result_psi_r  <= lane_psi_r[lane];
        result_psi_z  <= lane_psi_z[lane];
        result_psi_rr <= lane_psi_rr[lane];
        result_psi_rz <= lane_psi_rz[lane];
        result_psi_zz <= lane_psi_zz[lane];
      end
    end
  end

  // ==========================================================================
  // X-point tracker
  // ==========================================================================

  ice_xpoint_tracker u_tracker (
    .clk                    (tracker_clk),
    .reset_n                (reset_n),
    .start                  (tracker_start),
    .upper_window           (upper_window),
    .lower_window           (lower_window),
    .step_tolerance         (step_tolerance),
    .determinant_floor      (determinant_floor),
    .point_valid            (newton_point_valid),
    .point_ready            (newton_point_ready),
    .point_r                (newton_point_r),
    .point_z                (newton_point_z),
    .point_tag              (newton_point_tag),
    .result_valid           (result_valid),
    .result_tag             (result_tag),
    .result_psi             (result_psi),
    .result_psi_r           (result_psi_r),
    .result_psi_z           (result_psi_z),
    .result_psi_rr          (result_psi_rr),
    .result_psi_rz          (result_psi_rz),
    .result_psi_zz          (result_psi_zz),
    .done                   (tracker_done),
    .upper_r                (upper_r),
    .upper_z                (upper_z),
    .lower_r                (lower_r),
    .lower_z                (lower_z),
    .upper_iterations       (upper_iterations),
    .lower_iterations       (lower_iterations),
    .upper_converged        (upper_converged),
    .lower_converged        (lower_converged),
    .upper_determinant_fail (upper_determinant_fail),
    .lower_determinant_fail (lower_determinant_fail)
  );

  // ==========================================================================
  // Errors and gains
  // ==========================================================================

  logic [64*24-1:0] errors;
  logic [24*24-1:0] requests;
  logic             gain_read_enable;
  logic [7:0]       gain_read_address;
  logic [63:0]      gain_read_data0;
  logic [63:0]      gain_read_data1;

  ice_error_unit u_error (
    .clk               (error_gain_clk),
    .reset_n           (reset_n),
    .clear             (error_clear),
    .control_valid     (control_valid),
    .control_index     (control_index),
    .control_psi       (control_psi),
    .control_reference (control_reference),
    .primary_psi       (primary_psi),
    .position_load     (position_load),
    .upper_r           (upper_r),
    .upper_z           (upper_z),
    .lower_r           (lower_r),
    .lower_z           (lower_z),
    .target_upper_r    (xpoint_target[15:0]),
    .target_upper_z    (xpoint_target[31:16]),
    .target_lower_r    (xpoint_target[47:32]),
    .target_lower_z    (xpoint_target[63:48]),
    .errors            (errors),
    .error_saturated   (error_saturated)
  );

  ice_gain_unit u_gain (
    .clk               (error_gain_clk),
    .reset_n           (reset_n),
    .start             (gain_start),
    .errors            (errors),
    .gain_read_enable  (gain_read_enable),
    .gain_read_address (gain_read_address),
    .gain_read_data0   (gain_read_data0),
    .gain_read_data1   (gain_read_data1),
    .done              (gain_done),
    .requests          (requests),
    .request_saturated (request_saturated)
  );

  // ==========================================================================
  // Gain memories and control-point list
  // ==========================================================================

  // Configuration and evaluation never overlap, so ownership is a plain
  // select held by the controller.
  logic [1:0]  gain_enable;
  logic [1:0]  gain_write;
  logic [7:0]  gain_address;
  logic        list_enable;
  logic        list_write;
  logic [5:0]  list_address;
  logic [1:0][1:0] config_read_target;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      gain_enable[memory] = gain_owned ? gain_read_enable
                                       : config_memory_enable && (config_memory_target == 2'(memory));
      gain_write[memory]  = !gain_owned && config_memory_write;
    end
  end

  assign gain_address = gain_owned ? gain_read_address : config_memory_address;
  assign list_enable  = list_owned ? list_read_enable  : config_memory_enable && (config_memory_target == 2'd2);
  assign list_write   = !list_owned && config_memory_write;
  assign list_address = list_owned ? list_read_address : config_memory_address[5:0];

  ice_sram_256x64 u_gain_memory0 (
    .clk          (gain_memory_clk),
    .scan_en      (scan_en),
    .enable       (gain_enable[0]),
    .write_enable (gain_write[0]),
    .address      (gain_address),
    .write_data   (config_memory_write_data),
    .read_data    (gain_read_data0)
  );

  ice_sram_256x64 u_gain_memory1 (
    .clk          (gain_memory_clk),
    .scan_en      (scan_en),
    .enable       (gain_enable[1]),
    .write_enable (gain_write[1]),
    .address      (gain_address),
    .write_data   (config_memory_write_data),
    .read_data    (gain_read_data1)
  );

  ice_sram_64x64 u_control_list (
    .clk          (list_clk),
    .scan_en      (scan_en),
    .enable       (list_enable),
    .write_enable (list_write),
    .address      (list_address),
    .write_data   (config_memory_write_data),
    .read_data    (list_read_data)
  );

  // Read-back data return two cycles after the read, from that read's target
  always_ff @(posedge clk) begin
    config_read_target <= {config_read_target[0], config_memory_target};
  end

  always_comb begin
    case (config_read_target[1])
      2'd0:    config_memory_read_data = gain_read_data0;
      2'd1:    config_memory_read_data = gain_read_data1;
      default: config_memory_read_data = list_read_data;
    endcase
  end

  // ==========================================================================
  // Output unit
  // ==========================================================================

  ice_output_unit u_output (
    .clk                     (output_clk),
    .rst_n                   (rst_n),
    .reset_n                 (reset_n),
    .result_request          (result_request),
    .result_upper_iterations (upper_iterations),
    .result_lower_iterations (lower_iterations),
    .result_flags            (result_flags),
    .result_upper_r          (upper_r),
    .result_upper_z          (upper_z),
    .result_upper_psi        (result_upper_psi),
    .result_lower_r          (lower_r),
    .result_lower_z          (lower_z),
    .result_lower_psi        (result_lower_psi),
    .result_requests         (requests),
    .status                  (status[9:0]),
    .readback_valid          (readback_valid),
    .readback_data           (readback_data),
    .readback_last           (readback_last),
    .readback_taken          (readback_taken),
    .east_idle               (east_idle),
    .east_tdata              (east_tdata),
    .east_tvalid             (east_tvalid),
    .east_tready             (east_tready),
    .east_tlast              (east_tlast),
    .east_tuser              (east_tuser)
  );

endmodule
