// ============================================================================
// ice_stencil_scheduler.sv : point to stencil reads and lane delivery
// ============================================================================

module ice_stencil_scheduler #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset_n,

  // Newton points
  input  logic             newton_point_valid,
  output logic             newton_point_ready,
  input  logic [15:0]      newton_point_r,
  input  logic [15:0]      newton_point_z,
  input  logic [7:0]       newton_point_tag,

  // Final-estimate and control points
  input  logic             control_point_valid,
  output logic             control_point_ready,
  input  logic [15:0]      control_point_r,
  input  logic [15:0]      control_point_z,
  input  logic [7:0]       control_point_tag,

  // Grid reads
  output logic             read_valid,
  output logic [31:0]      read_address,
  output logic [7:0]       read_slot_bank,

  // Lane delivery
  input  logic [LANES-1:0] lane_ready,
  output logic [LANES-1:0] lane_assign,
  output logic [LANES-1:0] stencil_load,
  output logic [1:0]       stencil_beat,
  output logic [9:0]       stencil_t,
  output logic [9:0]       stencil_u,
  output logic [11:0]      stencil_columns,
  output logic [7:0]       stencil_tag,

  output logic             clamped
);

  // A lane takes a new stencil at most every 12 cycles.
  localparam int LANE_INTERVAL = 12;

  // Grid read to stencil bus register, matched to the grid buffer
  localparam int READ_LATENCY  = 4;

  localparam logic [15:0] R_LIMIT = 16'd31744;
  localparam logic [15:0] Z_LIMIT = 16'd64512;

  // ==========================================================================
  // Request and lane selection
  // ==========================================================================

  logic [1:0]             beat;
  logic                   slot_open;
  logic [LANES-1:0][3:0]  lane_count;
  logic [LANES-1:0]       lane_free;
  logic [$clog2(LANES+1)-1:0] lane_pointer;
  logic [LANES-1:0]       lane_choice;
  logic [$clog2(LANES+1)-1:0] lane_choice_index;
  logic                   lane_found;
  logic                   accept;

  assign slot_open = !read_valid || (beat == 2'd2);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_free
    assign lane_free[lane] = (lane_count[lane] == 4'd0);
  end

  // Round robin from the lane after the last one served
  always_comb begin
    int index;
    lane_choice       = '0;
    lane_choice_index = '0;
    lane_found        = 1'b0;
    for (int offset = 0; offset < LANES; offset++) begin
      index = int'(lane_pointer) + offset;
      if (index >= LANES) begin
        index = index - LANES;
      end
      if (!lane_found && lane_free[index]) begin
        lane_found            = 1'b1;
        lane_choice[index]    = 1'b1;
        lane_choice_index     = index[$clog2(LANES+1)-1:0];
      end
    end
  end

  // Newton points first
  assign newton_point_ready  = slot_open && lane_found;
  assign control_point_ready = slot_open && lane_found && !newton_point_valid;
  assign accept = slot_open && lane_found && (newton_point_valid || control_point_valid);

  logic [15:0] point_r;
  logic [15:0] point_z;
  logic [7:0]  point_tag;

  assign point_r   = newton_point_valid ? newton_point_r   : control_point_r;
  assign point_z   = newton_point_valid ? newton_point_z   : control_point_z;
  assign point_tag = newton_point_valid ? newton_point_tag : control_point_tag;

  // ==========================================================================
  // Stencil geometry
  // ==========================================================================

  logic        clamp_r;
  logic        clamp_z;
  logic [15:0] grid_r;
  logic [15:0] grid_z;
  logic [4:0]  column_index;
  logic [5:0]  row_index;
  logic [3:0]  word_base;
  logic [11:0] columns;
  logic [3:0][5:0] rows;
  logic [7:0]  slot_bank;
  logic [31:0] bank_address;

  assign clamp_r = point_r > R_LIMIT;
  assign clamp_z = point_z > Z_LIMIT;
  assign grid_r  = clamp_r ? R_LIMIT : point_r;
  assign grid_z  = clamp_z ? Z_LIMIT : point_z;

  assign column_index = grid_r[14:10];
  assign row_index    = grid_z[15:10];

  // Three words from min(max(j - 1, 0) / 2, 13) cover columns j - 1 to j + 2
  always_comb begin
    logic [4:0] first_column;
    first_column = (column_index == 5'd0) ? 5'd0 : column_index - 5'd1;
    word_base    = (first_column[4:1] > 4'd13) ? 4'd13 : first_column[4:1];
  end

  // Sample index of column b within the three-word window
  always_comb begin
    int column;
    for (int b = 0; b < 4; b++) begin
      column = int'(column_index) - 1 + b;
      if (column < 0) begin
        column = 0;
      end
      if (column > 31) begin
        column = 31;
      end
      columns[3*b +: 3] = 3'(column - 2 * int'(word_base));
    end
  end

  // Rows i - 1 to i + 2, clamped so that edge rows repeat
  always_comb begin
    int row;
    for (int a = 0; a < 4; a++) begin
      row = int'(row_index) - 1 + a;
      if (row < 0) begin
        row = 0;
      end
      if (row > 63) begin
        row = 63;
      end
      rows[a]              = 6'(row);
      slot_bank[2*a +: 2]  = rows[a][1:0];
    end
  end

  // Bank m serves slot (m + 1 - i) mod 4. A slot whose row was clamped
  // repeats its neighbour's row, which sits in the same bank, so no two
  // slots ever need different words of one bank.
  always_comb begin
    logic [1:0] slot;
    for (int bank = 0; bank < 4; bank++) begin
      slot = 2'(bank + 1) - row_index[1:0];
      bank_address[8*bank +: 8] = {rows[slot][5:2], word_base};
    end
  end

  // ==========================================================================
  // Bank reads, three beats a stencil
  // ==========================================================================

  logic [LANES-1:0] read_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      beat       <= 2'd0;
    end else if (accept) begin
      read_valid <= 1'b1;
      beat       <= 2'd0;
    end else if (read_valid) begin
      read_valid <= (beat != 2'd2);
      beat       <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_address   <= bank_address;
      read_slot_bank <= slot_bank;
      read_lane      <= lane_choice;
    end else if (read_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_address[8*bank +: 4] <= read_address[8*bank +: 4] + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Lane bookkeeping
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_count   <= '0;
      lane_pointer <= '0;
      lane_assign  <= '0;
      clamped      <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accept && lane_choice[lane]) begin
          lane_count[lane] <= 4'(LANE_INTERVAL - 1);
        end else if (lane_count[lane] != 4'd0) begin
          lane_count[lane] <= lane_count[lane] - 4'd1;
        end
      end
      if (accept) begin
        lane_pointer <= (int'(lane_choice_index) == LANES - 1) ? '0 : lane_choice_index + 1'b1;
      end
      lane_assign <= accept ? lane_choice : '0;
      clamped     <= accept && (clamp_r || clamp_z);
    end
  end

  // ==========================================================================
  // Delivery, aligned with the grid read pipeline
  // ==========================================================================

  logic [READ_LATENCY:1][LANES-1:0]  delivery_load;
  logic [READ_LATENCY:1][1:0]        delivery_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delivery_load <= '0;
    end else begin
      delivery_load <= {delivery_load[READ_LATENCY-1:1], read_valid ? read_lane : LANES'(0)};
    end
  end

  always_ff @(posedge clk) begin
    delivery_beat <= {delivery_beat[READ_LATENCY-1:1], beat};
  end

  assign stencil_load = delivery_load[READ_LATENCY];
  assign stencil_beat = delivery_beat[READ_LATENCY];

  // Beat-0 fields, held twice because the next stencil is accepted before
  // this one reaches the bus
  logic [9:0]  accept_t;
  logic [9:0]  accept_u;
  logic [11:0] accept_columns;
  logic [7:0]  accept_tag;
  logic [9:0]  hold_t;
  logic [9:0]  hold_u;
  logic [11:0] hold_columns;
  logic [7:0]  hold_tag;

  always_ff @(posedge clk) begin
    if (accept) begin
      accept_t       <= grid_z[9:0];
      accept_u       <= grid_r[9:0];
      accept_columns <= columns;
      accept_tag     <= point_tag;
    end
    if (read_valid && (beat == 2'd0)) begin
      hold_t       <= accept_t;
      hold_u       <= accept_u;
      hold_columns <= accept_columns;
      hold_tag     <= accept_tag;
    end
    if (|delivery_load[READ_LATENCY-1] && (delivery_beat[READ_LATENCY-1] == 2'd0)) begin
      stencil_t       <= hold_t;
      stencil_u       <= hold_u;
      stencil_columns <= hold_columns;
      stencil_tag     <= hold_tag;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  lane_takes_stencil : assert property (
    @(posedge clk) disable iff (!reset_n)
    !((stencil_beat == 2'd0) && |(stencil_load & ~lane_ready))
  );

endmodule
