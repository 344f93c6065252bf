// ============================================================================
// reversal_buffer.sv  Decision reordering buffer and output register
// ============================================================================

module reversal_buffer (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic [5:0] address,
  input  logic       entry_valid,
  input  logic [1:0] entry_main,
  input  logic [1:0] entry_adjacent,
  input  logic       entry_sof,
  input  logic       entry_eof,
  output logic       dec_valid,
  output logic [1:0] dec_main,
  output logic [1:0] dec_adj,
  output logic       dec_sof,
  output logic       dec_eof
);

  // Entry fields: main, adjacent, sof, eof
  logic [7:0] valid_bits [8];
  logic [5:0] data_bits  [8][8];
  logic       read_valid;
  logic [5:0] read_data;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Each address is read and then rewritten on the same edge
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic       row_clock;
    logic [7:0] row_valid;
    logic [5:0] row_data [8];

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((address[5:3] == 3'(row)) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (!reset_n) begin
        row_valid <= 8'd0;
      end else begin
        row_valid[address[2:0]] <= entry_valid;
      end
    end

    always_ff @(posedge row_clock) begin
      row_data[address[2:0]] <= {entry_main, entry_adjacent, entry_sof, entry_eof};
    end

    assign valid_bits[row] = row_valid;

    for (genvar column = 0; column < 8; column++) begin : g_column
      assign data_bits[row][column] = row_data[column];
    end
  end

  assign read_valid = valid_bits[address[5:3]][address[2:0]];
  assign read_data  = data_bits[address[5:3]][address[2:0]];

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Entries keep their fields across a reset, so the fields are masked here
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
      dec_main  <= 2'b00;
      dec_adj   <= 2'b00;
      dec_sof   <= 1'b0;
      dec_eof   <= 1'b0;
    end else begin
      dec_valid <= read_valid;
      dec_main  <= {2{read_valid}} & read_data[5:4];
      dec_adj   <= {2{read_valid}} & read_data[3:2];
      dec_sof   <= read_valid & read_data[1];
      dec_eof   <= read_valid & read_data[0];
    end
  end

endmodule
