// ============================================================================
// ice_packet_unit.sv : west stream parser and configuration access
// ============================================================================

module ice_packet_unit
  import ice_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // West beats from the skid buffer
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_user,

  // Grid buffer
  output logic        frame_start,
  output logic        grid_write_valid,
  output logic [9:0]  grid_write_beat,
  output logic [63:0] grid_write_data,
  output logic        frame_commit,
  output logic        frame_abort,
  input  logic        copy_free,

  // Exclusion against evaluation
  input  logic        configuration_allowed,
  input  logic        east_idle,
  output logic        configuration_open,

  // Configuration memory access
  output logic        config_memory_enable,
  output logic        config_memory_write,
  output logic [1:0]  config_memory_target,
  output logic [7:0]  config_memory_address,
  output logic [63:0] config_memory_write_data,
  input  logic [63:0] config_memory_read_data,

  // Read-back words to the output unit
  output logic        readback_valid,
  output logic [63:0] readback_data,
  output logic        readback_last,
  input  logic        readback_taken,

  // Register values
  output logic [63:0] upper_window,
  output logic [63:0] lower_window,
  output logic [63:0] xpoint_target,
  output logic [15:0] step_tolerance,
  output logic [5:0]  determinant_floor,
  output logic        primary_select,
  output logic [15:0] status,

  // Evaluation events
  input  logic        upper_det,
  input  logic        lower_det,
  input  logic        upper_not_converged,
  input  logic        lower_not_converged,
  input  logic        clamped,
  input  logic        error_saturated,
  input  logic        request_saturated
);

  typedef enum logic [1:0] {
    PARSE_DISCARD,
    PARSE_IDLE,
    PARSE_FRAME,
    PARSE_WRITE
  } parse_state_t;

  typedef enum logic [1:0] {
    SOURCE_HEADER,
    SOURCE_MEMORY,
    SOURCE_REGISTER
  } readback_source_t;

  localparam logic [1:0] TARGET_REGISTER_FILE = TARGET_REGISTERS[1:0];
  localparam int         READBACK_CREDITS     = 4;

  parse_state_t     parse_state;
  parse_state_t     parse_next;
  logic             discard_next;
  logic             discard_configuration;
  logic             beat_fire;
  logic             configuration_go;
  logic             commit_delayed;

  logic [15:0]      header_code;
  logic [3:0]       header_operation;
  logic [3:0]       header_target;
  logic [15:0]      header_start;
  logic [15:0]      header_count;
  logic [16:0]      header_end;
  logic [16:0]      target_depth;
  logic             range_valid;
  logic             header_valid;
  logic             header_length_error;

  logic             header_accept;
  logic             write_accept;
  logic             read_accept;
  logic             frame_first;
  logic             frame_fire;
  logic             frame_final_beat;
  logic             write_fire;
  logic             write_final_word;
  logic [9:0]       frame_beat;

  logic [1:0]       access_target;
  logic [7:0]       access_address;
  logic [8:0]       access_remaining;

  logic             frame_error_event;
  logic             header_error_event;
  logic             length_error_event;
  logic             register_write;

  logic             readback_active;
  logic             readback_active_next;
  logic             readback_header_due;
  logic [7:0]       readback_start;
  logic [8:0]       readback_count;
  logic [2:0]       readback_credits;
  logic             readback_issue;
  logic             readback_issue_last;
  readback_source_t readback_issue_source;
  logic [3:1]       stage_valid;
  logic [3:1]       stage_last;
  readback_source_t stage_source [3:1];
  logic [2:0]       stage_address [3:1];
  logic [63:0]      readback_header;
  logic [63:0]      register_read_data;

  // ==========================================================================
  // Header decode
  // ==========================================================================

  assign header_code      = beat_data[63:48];
  assign header_operation = beat_data[47:44];
  assign header_target    = beat_data[43:40];
  assign header_start     = beat_data[31:16];
  assign header_count     = beat_data[15:0];
  assign header_end       = {1'b0, header_start} + {1'b0, header_count};

  always_comb begin
    case (header_target)
      TARGET_GAIN0:     target_depth = 17'(GAIN_DEPTH);
      TARGET_GAIN1:     target_depth = 17'(GAIN_DEPTH);
      TARGET_CONTROL:   target_depth = 17'(CONTROL_DEPTH);
      TARGET_REGISTERS: target_depth = 17'(REGISTER_DEPTH);
      default:          target_depth = '0;
    endcase
  end

  assign range_valid = header_count != '0 && header_end <= target_depth;

  always_comb begin
    header_valid        = 1'b0;
    header_length_error = 1'b0;
    if (header_code == HEADER_CODE) begin
      case (header_operation)
        OPERATION_NOP: begin
          header_valid        = 1'b1;
          header_length_error = !beat_last;
        end
        OPERATION_WRITE: begin
          header_valid        = range_valid;
          header_length_error = beat_last;
        end
        OPERATION_READ: begin
          header_valid        = range_valid;
          header_length_error = !beat_last;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================

  // A header waits while an evaluation runs or a copy is committed, while an
  // east packet or read-back is open, and for two cycles after a commit until
  // configuration_allowed has seen it.
  assign configuration_go = configuration_allowed
                            && east_idle
                            && !readback_active
                            && !frame_commit
                            && !commit_delayed;

  always_comb begin
    if (parse_state == PARSE_IDLE) begin
      beat_ready = beat_user ? configuration_go : copy_free;
    end else begin
      beat_ready = 1'b1;
    end
  end

  assign beat_fire        = beat_valid && beat_ready;
  assign header_accept    = beat_fire && parse_state == PARSE_IDLE && beat_user;
  assign write_accept     = header_accept && header_valid && header_operation == OPERATION_WRITE && !beat_last;
  assign read_accept      = header_accept && header_valid && header_operation == OPERATION_READ && beat_last;
  assign frame_first      = beat_fire && parse_state == PARSE_IDLE && !beat_user;
  assign frame_fire       = beat_fire && parse_state == PARSE_FRAME;
  assign frame_final_beat = frame_beat == 10'(FRAME_BEATS - 1);
  assign write_fire       = beat_fire && parse_state == PARSE_WRITE;
  assign write_final_word = access_remaining == 9'd1;

  // Error events
  assign frame_error_event  = (frame_first && beat_last) || (frame_fire && beat_last != frame_final_beat);
  assign header_error_event = header_accept && !header_valid;
  assign length_error_event = (header_accept && header_valid && header_length_error)
                              || (write_fire && beat_last != write_final_word);

  // ==========================================================================
  // Parser state
  // ==========================================================================

  always_comb begin
    parse_next   = parse_state;
    discard_next = discard_configuration;
    if (beat_fire) begin
      case (parse_state)
        PARSE_DISCARD: begin
          if (beat_last) begin
            parse_next   = PARSE_IDLE;
            discard_next = 1'b0;
          end
        end
        PARSE_IDLE: begin
          if (beat_last) begin
            parse_next = PARSE_IDLE;
          end else if (!beat_user) begin
            parse_next = PARSE_FRAME;
          end else if (write_accept) begin
            parse_next = PARSE_WRITE;
          end else begin
            parse_next   = PARSE_DISCARD;
            discard_next = 1'b1;
          end
        end
        PARSE_FRAME: begin
          if (beat_last) begin
            parse_next = PARSE_IDLE;
          end else if (frame_final_beat) begin
            parse_next = PARSE_DISCARD;
          end
        end
        PARSE_WRITE: begin
          if (beat_last) begin
            parse_next = PARSE_IDLE;
          end else if (write_final_word) begin
            parse_next   = PARSE_DISCARD;
            discard_next = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parse_state           <= PARSE_DISCARD;
      discard_configuration <= 1'b0;
    end else begin
      parse_state           <= parse_next;
      discard_configuration <= discard_next;
    end
  end

  // ==========================================================================
  // Flux frames
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (frame_first) begin
      frame_beat <= 10'd1;
    end else if (frame_fire) begin
      frame_beat <= frame_beat + 10'd1;
    end
  end

  // A one-beat frame takes no copy, so it gives neither start nor abort.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start      <= 1'b0;
      grid_write_valid <= 1'b0;
      frame_commit     <= 1'b0;
      frame_abort      <= 1'b0;
      commit_delayed   <= 1'b0;
    end else begin
      frame_start      <= frame_first && !beat_last;
      grid_write_valid <= (frame_first && !beat_last) || frame_fire;
      frame_commit     <= frame_fire && beat_last && frame_final_beat;
      frame_abort      <= frame_fire && beat_last != frame_final_beat;
      commit_delayed   <= frame_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_first || frame_fire) begin
      grid_write_beat <= frame_first ? 10'd0 : frame_beat;
      grid_write_data <= beat_data;
    end
  end

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  // The write and read-back counters are shared, because a header is held
  // while a read-back is open. They load on every header, valid or not, to
  // keep the range check off their enables.
  always_ff @(posedge clk) begin
    if (header_accept) begin
      access_target    <= header_target[1:0];
      access_address   <= header_start[7:0];
      access_remaining <= header_count[8:0];
    end else if (write_fire || (readback_issue && !readback_header_due)) begin
      access_address   <= access_address + 8'd1;
      access_remaining <= access_remaining - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_memory_enable <= 1'b0;
      config_memory_write  <= 1'b0;
      register_write       <= 1'b0;
    end else begin
      config_memory_enable <= (write_fire && access_target != TARGET_REGISTER_FILE)
                              || (readback_issue && readback_issue_source == SOURCE_MEMORY);
      config_memory_write  <= write_fire && access_target != TARGET_REGISTER_FILE;
      register_write       <= write_fire && access_target == TARGET_REGISTER_FILE;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire || readback_issue) begin
      config_memory_target  <= access_target;
      config_memory_address <= access_address;
    end
    if (write_fire) begin
      config_memory_write_data <= beat_data;
    end
  end

  // A packet stays open until its last write has reached the memory.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      configuration_open <= 1'b0;
    end else begin
      configuration_open <= parse_next == PARSE_WRITE || discard_next || write_fire || readback_active_next;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  ice_register_file register_file (
    .clk               (clk),
    .reset_n           (reset_n),
    .write_enable      (register_write),
    .write_address     (config_memory_address[2:0]),
    .write_data        (config_memory_write_data),
    .read_address      (stage_address[3]),
    .read_data         (register_read_data),
    .status_events     ({request_saturated,
                         error_saturated,
                         clamped,
                         lower_not_converged,
                         upper_not_converged,
                         lower_det,
                         upper_det,
                         length_error_event,
                         header_error_event,
                         frame_error_event}),
    .upper_window      (upper_window),
    .lower_window      (lower_window),
    .xpoint_target     (xpoint_target),
    .step_tolerance    (step_tolerance),
    .determinant_floor (determinant_floor),
    .primary_select    (primary_select),
    .status            (status)
  );

  // ==========================================================================
  // Read-back
  // ==========================================================================

  // A word is requested only against a credit for a free place in the
  // output unit's queue, so a stalled east port never loses a word that is
  // already on its way from a memory.
  assign readback_issue = readback_active
                          && (readback_header_due || access_remaining != '0)
                          && readback_credits != '0;

  always_comb begin
    if (readback_header_due) begin
      readback_issue_source = SOURCE_HEADER;
    end else if (access_target == TARGET_REGISTER_FILE) begin
      readback_issue_source = SOURCE_REGISTER;
    end else begin
      readback_issue_source = SOURCE_MEMORY;
    end
  end

  assign readback_issue_last = !readback_header_due && access_remaining == 9'd1;

  assign readback_active_next = read_accept || (readback_active && !(readback_valid && readback_last));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readback_active     <= 1'b0;
      readback_header_due <= 1'b0;
    end else begin
      readback_active <= readback_active_next;
      if (read_accept) begin
        readback_header_due <= 1'b1;
      end else if (readback_issue) begin
        readback_header_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      readback_start <= header_start[7:0];
      readback_count <= header_count[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readback_credits <= 3'(READBACK_CREDITS);
    end else begin
      readback_credits <= readback_credits - 3'(readback_issue) + 3'(readback_taken);
    end
  end

  // Memory latency
  // Read data arrive two cycles after config_memory_enable, so the word's
  // source and position travel three stages from the issue.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], readback_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_last[1]    <= readback_issue_last;
    stage_source[1]  <= readback_issue_source;
    stage_address[1] <= access_address[2:0];
    for (int stage = 2; stage <= 3; stage++) begin
      stage_last[stage]    <= stage_last[stage-1];
      stage_source[stage]  <= stage_source[stage-1];
      stage_address[stage] <= stage_address[stage-1];
    end
  end

  assign readback_header = {HEADER_CODE, KIND_READBACK, 2'b00, access_target, 8'h00,
                            8'h00, readback_start, 7'b0, readback_count};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      readback_last <= stage_last[3];
      case (stage_source[3])
        SOURCE_HEADER:   readback_data <= readback_header;
        SOURCE_REGISTER: readback_data <= register_read_data;
        default:         readback_data <= config_memory_read_data;
      endcase
    end
  end

endmodule
