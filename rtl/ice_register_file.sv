// ============================================================================
// ice_register_file.sv : configuration and status registers
// ============================================================================

module ice_register_file
  import ice_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        write_enable,
  input  logic [2:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [2:0]  read_address,
  output logic [63:0] read_data,

  input  logic [9:0]  status_events,

  output logic [63:0] upper_window,
  output logic [63:0] lower_window,
  output logic [63:0] xpoint_target,
  output logic [15:0] step_tolerance,
  output logic [5:0]  determinant_floor,
  output logic        primary_select,
  output logic [15:0] status
);

  logic       write_upper_window;
  logic       write_lower_window;
  logic       write_xpoint_target;
  logic       write_tolerance;
  logic       write_control;
  logic       write_status;
  logic [9:0] status_flags;
  logic [9:0] status_clear;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  assign write_upper_window  = write_enable && write_address == 3'(REGISTER_UPPER_WINDOW);
  assign write_lower_window  = write_enable && write_address == 3'(REGISTER_LOWER_WINDOW);
  assign write_xpoint_target = write_enable && write_address == 3'(REGISTER_XPOINT_TARGET);
  assign write_tolerance     = write_enable && write_address == 3'(REGISTER_TOLERANCE);
  assign write_control       = write_enable && write_address == 3'(REGISTER_CONTROL);
  assign write_status        = write_enable && write_address == 3'(REGISTER_STATUS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upper_window <= UPPER_WINDOW_RESET;
    end else if (write_upper_window) begin
      upper_window <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lower_window <= LOWER_WINDOW_RESET;
    end else if (write_lower_window) begin
      lower_window <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xpoint_target <= XPOINT_TARGET_RESET;
    end else if (write_xpoint_target) begin
      xpoint_target <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_tolerance    <= STEP_TOLERANCE_RESET;
      determinant_floor <= '0;
    end else if (write_tolerance) begin
      step_tolerance    <= write_data[15:0];
      determinant_floor <= write_data[21:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      primary_select <= 1'b0;
    end else if (write_control) begin
      primary_select <= write_data[0];
    end
  end

  // ==========================================================================
  // Sticky status
  // ==========================================================================

  // An event in the same cycle as a clearing write leaves its flag set.
  assign status_clear = write_status ? write_data[9:0] : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_events;
    end
  end

  assign status = {6'b0, status_flags};

  // ==========================================================================
  // Read port
  // ==========================================================================

  // Words 6 and 7 fail the header range check, so STATUS takes the
  // remaining codes.
  always_comb begin
    case (read_address)
      3'(REGISTER_UPPER_WINDOW):  read_data = upper_window;
      3'(REGISTER_LOWER_WINDOW):  read_data = lower_window;
      3'(REGISTER_XPOINT_TARGET): read_data = xpoint_target;
      3'(REGISTER_TOLERANCE):     read_data = {42'b0, determinant_floor, step_tolerance};
      3'(REGISTER_CONTROL):       read_data = {63'b0, primary_select};
      default:                    read_data = {48'b0, status};
    endcase
  end

endmodule
