// ============================================================================
// ice_grid_tb.sv : grid buffer frame write and stencil test
// ============================================================================

`timescale 1ns / 1ps

module ice_grid_tb;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic reset_n;
  logic scan_en;

  always #3.125 clk = ~clk;

  // ==========================================================================
  // Clock gates, enables registered as in the controller
  // ==========================================================================

  logic [1:0] write_enable;
  logic [1:0] memory_enable;
  logic [1:0] write_clk;
  logic [1:0] memory_clk;

  for (genvar copy = 0; copy < 2; copy++) begin : g_gate
    ice_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable[copy]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[copy])
    );
    ice_clock_gate u_memory_gate (
      .clk         (clk),
      .enable      (memory_enable[copy]),
      .test_enable (scan_en),
      .gated_clk   (memory_clk[copy])
    );
  end

  // ==========================================================================
  // Grid buffer and scheduler
  // ==========================================================================

  logic             write_valid;
  logic             write_copy;
  logic [9:0]       write_beat;
  logic [63:0]      write_data;
  logic             read_copy;
  logic             read_valid;
  logic [31:0]      read_address;
  logic [7:0]       read_slot_bank;
  logic [255:0]     stencil_data;
  logic             point_valid;
  logic             point_ready;
  logic [15:0]      point_r;
  logic [15:0]      point_z;
  logic [7:0]       point_tag;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_assign;
  logic [LANES-1:0] stencil_load;
  logic [1:0]       stencil_beat;
  logic [9:0]       stencil_t;
  logic [9:0]       stencil_u;
  logic [11:0]      stencil_columns;
  logic [7:0]       stencil_tag;
  logic             clamped;

  ice_grid_buffer dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write_clk      (write_clk),
    .memory_clk     (memory_clk),
    .write_valid    (write_valid),
    .write_copy     (write_copy),
    .write_beat     (write_beat),
    .write_data     (write_data),
    .read_valid     (read_valid),
    .read_copy      (read_copy),
    .read_address   (read_address),
    .read_slot_bank (read_slot_bank),
    .stencil_data   (stencil_data)
  );

  ice_stencil_scheduler #(
    .LANES (LANES)
  ) scheduler (
    .clk                 (clk),
    .reset_n             (reset_n),
    .newton_point_valid  (1'b0),
    .newton_point_ready  (),
    .newton_point_r      (16'd0),
    .newton_point_z      (16'd0),
    .newton_point_tag    (8'd0),
    .control_point_valid (point_valid),
    .control_point_ready (point_ready),
    .control_point_r     (point_r),
    .control_point_z     (point_z),
    .control_point_tag   (point_tag),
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

  assign lane_ready = '1;

  // ==========================================================================
  // Grid model
  // ==========================================================================

  logic [31:0] psi [2][64][32];
  int errors  = 0;
  int checked = 0;

  function automatic int clip(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  task automatic fill_model(int copy);
    for (int z = 0; z < 64; z++) begin
      for (int r = 0; r < 32; r++) begin
        psi[copy][z][r] = $urandom();
      end
    end
  endtask

  // Frame beats in stream order, with random gaps as the west stream allows
  task automatic write_frame(int copy);
    write_enable[copy] <= 1'b1;
    memory_enable[copy] <= 1'b1;
    @(negedge clk);
    for (int beat = 0; beat < 1024; beat++) begin
      while ($urandom_range(7) == 0) begin
        write_valid = 1'b0;
        @(negedge clk);
      end
      write_valid = 1'b1;
      write_copy  = 1'(copy);
      write_beat  = 10'(beat);
      write_data  = {psi[copy][beat / 16][2 * (beat % 16) + 1], psi[copy][beat / 16][2 * (beat % 16)]};
      @(negedge clk);
    end
    write_valid = 1'b0;
    repeat (2) @(negedge clk);
    write_enable[copy] <= 1'b0;
    @(negedge clk);
    memory_enable[copy] <= 1'b0;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Stencil check
  // ==========================================================================

  typedef struct {
    int i;
    int j;
    int copy;
  } request_t;

  request_t  requests [$];
  logic [11:0] stencil_columns_held;
  request_t  delivering;
  logic [255:0] beats [3];
  int        beat_count = 0;

  always @(posedge clk) begin
    if (|stencil_load) begin
      beats[stencil_beat] = stencil_data;
      if (stencil_beat == 2'd0) begin
        delivering = requests.pop_front();
      end
      if (stencil_beat == 2'd2) begin
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; b < 4; b++) begin
            int index;
            logic [63:0] word;
            logic [31:0] sample;
            logic [31:0] expected;
            index    = int'(stencil_columns_held[3*b +: 3]);
            word     = beats[index / 2][64*a +: 64];
            sample   = (index % 2 == 1) ? word[63:32] : word[31:0];
            expected = psi[delivering.copy][clip(delivering.i - 1 + a, 0, 63)][clip(delivering.j - 1 + b, 0, 31)];
            if (sample !== expected) begin
              $error("copy %0d i %0d j %0d s[%0d][%0d]: %h, expected %h", delivering.copy, delivering.i,
                     delivering.j, a, b, sample, expected);
              errors++;
            end
          end
        end
        checked++;
      end
    end
  end

  always @(posedge clk) begin
    if (|stencil_load && stencil_beat == 2'd0) begin
      stencil_columns_held <= stencil_columns;
    end
  end

  // Points change on the falling edge
  task automatic send_point(logic [15:0] r, logic [15:0] z, int copy);
    request_t request;
    request.i    = int'(((z > 16'd64512) ? 16'd64512 : z) >> 10);
    request.j    = int'(((r > 16'd31744) ? 16'd31744 : r) >> 10);
    request.copy = copy;
    requests.push_back(request);
    point_valid = 1'b1;
    point_r     = r;
    point_z     = z;
    point_tag   = 8'h80;
    @(posedge clk);
    while (!point_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    point_valid = 1'b0;
  endtask

  task automatic read_edges(int copy);
    int edge_index [8] = '{0, 1, 2, 31, 61, 62, 63, 64};
    read_copy = 1'(copy);
    memory_enable[copy] <= 1'b1;
    @(negedge clk);
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        int i;
        int j;
        i = edge_index[row];
        j = (edge_index[column] > 31) ? 33 : edge_index[column];
        send_point(16'(j * 1024 + $urandom_range(1023)), 16'(i * 1024 + $urandom_range(1023)), copy);
      end
    end
    for (int n = 0; n < 200; n++) begin
      send_point(16'($urandom_range(65535)), 16'($urandom_range(65535)), copy);
    end
    repeat (12) @(negedge clk);
    memory_enable[copy] <= 1'b0;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    write_enable  = '0;
    memory_enable = '0;
    write_valid   = 1'b0;
    point_valid   = 1'b0;
    read_copy     = 1'b0;
    scan_en       = 1'b0;
    reset_n       = 1'b0;
    write_enable  <= '1;
    memory_enable <= '1;
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;
    @(negedge clk);
    write_enable  <= '0;
    memory_enable <= '0;

    // One frame in each copy, read back through stencils
    fill_model(0);
    fill_model(1);
    write_frame(0);
    write_frame(1);
    read_edges(0);
    read_edges(1);

    // A second frame into copy 0 leaves copy 1 as it was
    fill_model(0);
    write_frame(0);
    read_edges(1);
    read_edges(0);

    // Writes during shift never reach a macro
    scan_en = 1'b1;
    write_enable <= 1'b1;
    memory_enable <= 1'b1;
    @(negedge clk);
    for (int beat = 0; beat < 1024; beat += 37) begin
      write_valid = 1'b1;
      write_copy  = 1'b1;
      write_beat  = 10'(beat);
      write_data  = ~{psi[1][beat / 16][2 * (beat % 16) + 1], psi[1][beat / 16][2 * (beat % 16)]};
      @(negedge clk);
    end
    write_valid = 1'b0;
    repeat (3) @(negedge clk);
    scan_en = 1'b0;
    write_enable <= '0;
    memory_enable <= '0;
    @(negedge clk);
    read_edges(1);

    $display("%0d stencils checked, %0d errors", checked, errors);
    if (errors == 0 && checked == 5 * (64 + 200)) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
