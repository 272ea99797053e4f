// ============================================================================
// ice_output_unit.sv : east stream packets and port registers
// ============================================================================

module ice_output_unit
  import ice_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reset_n,

  // Result of one evaluation, held until east_idle rises again
  input  logic               result_request,
  input  logic [3:0]         result_upper_iterations,
  input  logic [3:0]         result_lower_iterations,
  input  logic [6:0]         result_flags,
  input  logic [15:0]        result_upper_r,
  input  logic [15:0]        result_upper_z,
  input  logic [31:0]        result_upper_psi,
  input  logic [15:0]        result_lower_r,
  input  logic [15:0]        result_lower_z,
  input  logic [31:0]        result_lower_psi,
  input  logic [24*24-1:0]   result_requests,
  input  logic [9:0]         status,

  // Read-back words from the packet unit
  input  logic               readback_valid,
  input  logic [63:0]        readback_data,
  input  logic               readback_last,
  output logic               readback_taken,

  output logic               east_idle,

  // East port
  output logic [63:0]        east_tdata,
  output logic               east_tvalid,
  input  logic               east_tready,
  output logic               east_tlast,
  output logic               east_tuser
);

  typedef enum logic [1:0] {
    SEND_NOTICE,
    SEND_IDLE,
    SEND_RESULT,
    SEND_READBACK
  } send_state_t;

  localparam logic [63:0] NOTICE_WORD      = {HEADER_CODE, KIND_NOTICE, 44'h0};
  localparam int          QUEUE_DEPTH      = 4;
  localparam logic [3:0]  RESULT_LAST_BEAT = 4'(RESULT_BEATS - 1);

  send_state_t send_state;
  logic        result_pending;
  logic [3:0]  result_beat;
  logic [11:0] sequence_number;
  logic [9:0]  header_status;
  logic [3:0]  header_upper_iterations;
  logic [3:0]  header_lower_iterations;
  logic [6:0]  header_flags;
  logic [11:0] header_sequence;
  logic [9:0]  evaluation_status;
  logic [63:0] result_word;
  logic [63:0] beat_words [16];

  logic [64:0] queue_words [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic [64:0] queue_head;
  logic        queue_pop;

  logic        push_valid;
  logic        push_ready;
  logic [65:0] push_word;
  logic        push_fire;
  logic [65:0] east_word;

  // ==========================================================================
  // Result header
  // ==========================================================================

  // The flags of this evaluation are merged in, because its status events
  // can reach STATUS in the same cycle as the request.
  always_comb begin
    evaluation_status                           = status;
    evaluation_status[STATUS_UPPER_DET]         = status[STATUS_UPPER_DET] | result_flags[2];
    evaluation_status[STATUS_LOWER_DET]         = status[STATUS_LOWER_DET] | result_flags[3];
    evaluation_status[STATUS_UPPER_NOT_CONV]    = status[STATUS_UPPER_NOT_CONV] | !result_flags[0];
    evaluation_status[STATUS_LOWER_NOT_CONV]    = status[STATUS_LOWER_NOT_CONV] | !result_flags[1];
    evaluation_status[STATUS_CLAMPED]           = status[STATUS_CLAMPED] | result_flags[4];
    evaluation_status[STATUS_ERROR_SATURATED]   = status[STATUS_ERROR_SATURATED] | result_flags[5];
    evaluation_status[STATUS_REQUEST_SATURATED] = status[STATUS_REQUEST_SATURATED] | result_flags[6];
  end

  always_ff @(posedge clk) begin
    if (result_request) begin
      header_sequence         <= sequence_number;
      header_status           <= evaluation_status;
      header_upper_iterations <= result_upper_iterations;
      header_lower_iterations <= result_lower_iterations;
      header_flags            <= result_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_number <= '0;
    end else if (result_request) begin
      sequence_number <= sequence_number + 12'd1;
    end
  end

  // ==========================================================================
  // Result beats
  // ==========================================================================

  always_comb begin
    beat_words[0] = {HEADER_CODE,
                     KIND_RESULT,
                     header_sequence,
                     6'b0,
                     header_status,
                     header_upper_iterations,
                     header_lower_iterations,
                     1'b0,
                     header_flags};
    beat_words[1] = {result_upper_psi, result_upper_z, result_upper_r};
    beat_words[2] = {result_lower_psi, result_lower_z, result_lower_r};
    for (int pair = 0; pair < 12; pair++) begin
      beat_words[3 + pair][31:0]  = 32'(signed'(result_requests[48*pair +: 24]));
      beat_words[3 + pair][63:32] = 32'(signed'(result_requests[48*pair + 24 +: 24]));
    end
    beat_words[15] = '0;
  end

  assign result_word = beat_words[result_beat];

  always_ff @(posedge clk) begin
    if (send_state == SEND_IDLE) begin
      result_beat <= 4'd0;
    end else if (send_state == SEND_RESULT && push_fire) begin
      result_beat <= result_beat + 4'd1;
    end
  end

  // ==========================================================================
  // Read-back queue
  // ==========================================================================

  // The packet unit holds one credit for each place, so a word never
  // arrives at a full queue.
  assign queue_empty = queue_count == '0;
  assign queue_head  = queue_words[queue_read_pointer];
  assign queue_pop   = send_state == SEND_READBACK && push_fire;

  always_ff @(posedge clk) begin
    if (readback_valid) begin
      queue_words[queue_write_pointer] <= {readback_last, readback_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
      readback_taken      <= 1'b0;
    end else begin
      if (readback_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count    <= queue_count + 3'(readback_valid) - 3'(queue_pop);
      readback_taken <= queue_pop;
    end
  end

  // ==========================================================================
  // Packet sequencing
  // ==========================================================================

  // The idle word is the reset notice, so that the east registers hold known
  // values from the second cycle of a reset.
  always_comb begin
    push_valid = 1'b0;
    push_word  = {1'b1, 1'b1, NOTICE_WORD};
    case (send_state)
      SEND_NOTICE: begin
        push_valid = 1'b1;
      end
      SEND_RESULT: begin
        push_valid = 1'b1;
        push_word  = {1'b0, result_beat == RESULT_LAST_BEAT, result_word};
      end
      SEND_READBACK: begin
        push_valid = !queue_empty;
        push_word  = {1'b1, queue_head};
      end
      default: begin
      end
    endcase
  end

  assign push_fire = push_valid && push_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_state <= SEND_NOTICE;
    end else begin
      case (send_state)
        SEND_NOTICE: begin
          if (push_fire) begin
            send_state <= SEND_IDLE;
          end
        end
        SEND_IDLE: begin
          if (result_pending) begin
            send_state <= SEND_RESULT;
          end else if (!queue_empty) begin
            send_state <= SEND_READBACK;
          end
        end
        SEND_RESULT: begin
          if (push_fire && result_beat == RESULT_LAST_BEAT) begin
            send_state <= SEND_IDLE;
          end
        end
        SEND_READBACK: begin
          if (push_fire && queue_head[64]) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_pending <= 1'b0;
    end else if (result_request) begin
      result_pending <= 1'b1;
    end else if (send_state == SEND_IDLE) begin
      result_pending <= 1'b0;
    end
  end

  // East is idle only when no packet is waiting, queued or in the port
  // registers. It falls in the cycle after a request.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_idle <= 1'b0;
    end else begin
      east_idle <= send_state == SEND_IDLE
                   && !result_pending
                   && !result_request
                   && queue_empty
                   && !readback_valid
                   && !east_tvalid
                   && push_ready;
    end
  end

  // ==========================================================================
  // East port registers
  // ==========================================================================

  ice_skid_buffer #(
    .WIDTH          (66),
    .OUTPUT_IS_PORT (1'b1)
  ) east_skid_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .input_valid  (push_valid),
    .input_ready  (push_ready),
    .input_data   (push_word),
    .output_valid (east_tvalid),
    .output_ready (east_tready),
    .output_data  (east_word)
  );

  assign east_tdata = east_word[63:0];
  assign east_tlast = east_word[64];
  assign east_tuser = east_word[65];

endmodule
