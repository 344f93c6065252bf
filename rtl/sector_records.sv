// ============================================================================
// sector_records.sv  Sector start and end records of the four banks
// ============================================================================

module sector_records (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [1:0]  write_bank,
  input  logic [5:0]  write_offset,
  input  logic        bank_start,
  input  logic        step_sof,
  input  logic        step_eof,
  output logic        end_slot,
  input  logic        state_write,
  input  logic [1:0]  state_bank,
  input  logic        state_slot,
  input  logic [3:0]  best_state,
  input  logic [1:0]  lookup_bank,
  input  logic [5:0]  lookup_offset,
  output logic        lookup_match,
  output logic [3:0]  lookup_state,
  input  logic [1:0]  copy_bank,
  output logic        copy_start_valid,
  output logic [5:0]  copy_start_offset,
  output logic [1:0]  copy_end_valid,
  output logic [11:0] copy_end_offset,
  output logic [7:0]  copy_end_state
);

  logic       start_valid  [4];
  logic [5:0] start_offset [4];
  logic [1:0] end_valid    [4];
  logic [5:0] end_offset   [4][2];
  logic [3:0] end_state    [4][2];
  logic [1:0] lookup_hit;

  // ==========================================================================
  // Records of each bank
  // ==========================================================================

  // The offset of an end is written with the word, its state two cycles
  // later when the best-state search has finished
  assign end_slot = bank_start ? 1'b0 : end_valid[write_bank][0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_clock;
    logic bank_write;
    logic clear;
    logic start_write;
    logic end_write;
    logic state_here;

    assign bank_write  = (write_bank == 2'(bank));
    assign clear       = bank_write & bank_start;
    assign start_write = bank_write & step_sof;
    assign end_write   = bank_write & step_eof;
    assign state_here  = state_write & (state_bank == 2'(bank));

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (clear | start_write | end_write | state_here | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    logic       bank_start_valid;
    logic [5:0] bank_start_offset;
    logic [1:0] bank_end_valid;
    logic [5:0] bank_end_offset [2];
    logic [3:0] bank_end_state  [2];

    // Valid bits
    always_ff @(posedge bank_clock) begin
      if (!reset_n) begin
        bank_start_valid <= 1'b0;
        bank_end_valid   <= 2'b00;
      end else begin
        if (clear) begin
          bank_start_valid <= 1'b0;
          bank_end_valid   <= 2'b00;
        end
        if (start_write) begin
          bank_start_valid <= 1'b1;
        end
        if (end_write) begin
          bank_end_valid[end_slot] <= 1'b1;
        end
      end
    end

    // Offsets and states
    always_ff @(posedge bank_clock) begin
      if (start_write) begin
        bank_start_offset <= write_offset;
      end
      if (end_write) begin
        bank_end_offset[end_slot] <= write_offset;
      end
      if (state_here) begin
        bank_end_state[state_slot] <= best_state;
      end
    end

    assign start_valid[bank]   = bank_start_valid;
    assign start_offset[bank]  = bank_start_offset;
    assign end_valid[bank]     = bank_end_valid;
    assign end_offset[bank][0] = bank_end_offset[0];
    assign end_offset[bank][1] = bank_end_offset[1];
    assign end_state[bank][0]  = bank_end_state[0];
    assign end_state[bank][1]  = bank_end_state[1];
  end

  // ==========================================================================
  // Merge lookup
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      lookup_hit[slot] = end_valid[lookup_bank][slot] & (end_offset[lookup_bank][slot] == lookup_offset);
    end
  end

  assign lookup_match = |lookup_hit;
  assign lookup_state = lookup_hit[0] ? end_state[lookup_bank][0] : end_state[lookup_bank][1];

  // ==========================================================================
  // Copy port
  // ==========================================================================

  assign copy_start_valid  = start_valid[copy_bank];
  assign copy_start_offset = start_offset[copy_bank];
  assign copy_end_valid    = end_valid[copy_bank];
  assign copy_end_offset   = {end_offset[copy_bank][1], end_offset[copy_bank][0]};
  assign copy_end_state    = {end_state[copy_bank][1], end_state[copy_bank][0]};

endmodule
