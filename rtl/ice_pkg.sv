// ============================================================================
// ice_pkg.sv : shared constants of Morecambe-ICE
// ============================================================================

package ice_pkg;

  // Packet codes
  localparam logic [15:0] HEADER_CODE       = 16'hA5C3;
  localparam logic [3:0]  OPERATION_NOP     = 4'd0;
  localparam logic [3:0]  OPERATION_WRITE   = 4'd1;
  localparam logic [3:0]  OPERATION_READ    = 4'd2;
  localparam logic [3:0]  TARGET_GAIN0      = 4'd0;
  localparam logic [3:0]  TARGET_GAIN1      = 4'd1;
  localparam logic [3:0]  TARGET_CONTROL    = 4'd2;
  localparam logic [3:0]  TARGET_REGISTERS  = 4'd3;
  localparam logic [3:0]  KIND_RESULT       = 4'd0;
  localparam logic [3:0]  KIND_READBACK     = 4'd1;
  localparam logic [3:0]  KIND_NOTICE       = 4'd2;

  // Grid and memory sizes
  localparam int GRID_ROWS          = 64;
  localparam int GRID_COLUMNS       = 32;
  localparam int FRAME_BEATS        = 1024;
  localparam int RESULT_BEATS       = 15;
  localparam int GAIN_DEPTH         = 256;
  localparam int CONTROL_DEPTH      = 64;
  localparam int REGISTER_DEPTH     = 6;
  localparam int CONTROL_POINTS     = 60;
  localparam int ERRORS             = 64;
  localparam int COILS              = 24;
  localparam int MAX_ITERATIONS     = 8;

  // Point tags
  localparam logic [1:0]  TAG_NEWTON        = 2'd0;
  localparam logic [1:0]  TAG_FLUX          = 2'd1;
  localparam logic [1:0]  TAG_CONTROL       = 2'd2;

  // Register words
  localparam int REGISTER_UPPER_WINDOW  = 0;
  localparam int REGISTER_LOWER_WINDOW  = 1;
  localparam int REGISTER_XPOINT_TARGET = 2;
  localparam int REGISTER_TOLERANCE     = 3;
  localparam int REGISTER_CONTROL       = 4;
  localparam int REGISTER_STATUS        = 5;

  // Sticky status bits
  localparam int STATUS_FRAME_ERROR       = 0;
  localparam int STATUS_HEADER_ERROR      = 1;
  localparam int STATUS_LENGTH_ERROR      = 2;
  localparam int STATUS_UPPER_DET         = 3;
  localparam int STATUS_LOWER_DET         = 4;
  localparam int STATUS_UPPER_NOT_CONV    = 5;
  localparam int STATUS_LOWER_NOT_CONV    = 6;
  localparam int STATUS_CLAMPED           = 7;
  localparam int STATUS_ERROR_SATURATED   = 8;
  localparam int STATUS_REQUEST_SATURATED = 9;

  // Register reset values
  localparam logic [63:0] UPPER_WINDOW_RESET  = {16'd61440, 16'd36864, 16'd28672, 16'd4096};
  localparam logic [63:0] LOWER_WINDOW_RESET  = {16'd27648, 16'd3072, 16'd28672, 16'd4096};
  localparam logic [63:0] XPOINT_TARGET_RESET = {16'd15360, 16'd16384, 16'd49152, 16'd16384};
  localparam logic [15:0] STEP_TOLERANCE_RESET = 16'd2;

  // Minimum reset length in cycles
  localparam int RESET_CYCLES       = 8;

endpackage
