// ============================================================================
// ice_grid_buffer.sv : two-copy banked flux grid
// ============================================================================

module ice_grid_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [1:0]   write_clk,
  input  logic [1:0]   memory_clk,

  // Frame writes
  input  logic         write_valid,
  input  logic         write_copy,
  input  logic [9:0]   write_beat,
  input  logic [63:0]  write_data,

  // Stencil reads
  input  logic         read_valid,
  input  logic         read_copy,
  input  logic [31:0]  read_address,
  input  logic [7:0]   read_slot_bank,

  // Stencil bus
  output logic [255:0] stencil_data
);

  // ==========================================================================
  // Write path, one register stage a copy
  // ==========================================================================

  logic [1:0]       write_pending;
  logic [1:0][1:0]  write_bank;
  logic [1:0][7:0]  write_address;
  logic [1:0][63:0] write_word;

  for (genvar copy = 0; copy < 2; copy++) begin : g_write

    always_ff @(posedge write_clk[copy]) begin
      if (!reset_n) begin
        write_pending[copy] <= 1'b0;
      end else begin
        write_pending[copy] <= write_valid && (write_copy == copy);
      end
    end

    // Beat b holds row b / 16, so bank (b / 16) mod 4, word (b / 64) * 16 + b mod 16
    always_ff @(posedge write_clk[copy]) begin
      if (write_valid && (write_copy == copy)) begin
        write_bank[copy]    <= write_beat[5:4];
        write_address[copy] <= {write_beat[9:6], write_beat[3:0]};
        write_word[copy]    <= write_data;
      end
    end

  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [1:0][3:0][63:0] capture;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank

      logic       bank_write;
      logic       bank_enable;
      logic [7:0] bank_address;

      // A copy is never filled and read at once, so the write stage owns the
      // address while its copy has a write pending.
      assign bank_write   = write_pending[copy] && (write_bank[copy] == bank);
      assign bank_enable  = bank_write || (read_valid && (read_copy == copy));
      assign bank_address = write_pending[copy] ? write_address[copy] : read_address[8*bank +: 8];

      ice_sram_256x64 u_sram (
        .clk          (memory_clk[copy]),
        .scan_en      (scan_en),
        .enable       (bank_enable),
        .write_enable (bank_write),
        .address      (bank_address),
        .write_data   (write_word[copy]),
        .read_data    (capture[copy][bank])
      );

    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Stage 1 macro access, stage 2 capture, stage 3 copy select, then the bus
  logic [3:1]       stage_valid;
  logic [2:1]       stage_copy;
  logic [3:1][7:0]  stage_slot_bank;
  logic [3:0][63:0] bank_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_copy      <= {stage_copy[1], read_copy};
    stage_slot_bank <= {stage_slot_bank[2:1], read_slot_bank};
  end

  // Copy select
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_word[bank] <= capture[stage_copy[2]][bank];
      end
    end
  end

  // Row slot a takes the bank that holds its row
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      for (int slot = 0; slot < 4; slot++) begin
        stencil_data[64*slot +: 64] <= bank_word[stage_slot_bank[3][2*slot +: 2]];
      end
    end
  end

endmodule
