// ============================================================================
// valid_map.sv  Valid bit of every traceback step
// ============================================================================

module valid_map (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic [1:0] write_bank,
  input  logic [5:0] write_address,
  input  logic       write_valid,
  input  logic [1:0] merge_bank,
  input  logic [5:0] merge_address,
  input  logic [1:0] decode_bank,
  input  logic [5:0] decode_address,
  output logic       merge_valid,
  output logic       decode_valid
);

  // Row index is {bank, address[5:3]}, column is address[2:0]
  logic [7:0] valid_bits [32];

  // ==========================================================================
  // Rows of eight steps
  // ==========================================================================

  for (genvar row = 0; row < 32; row++) begin : g_row
    logic       row_clock;
    logic       row_write;
    logic [7:0] row_bits;

    assign row_write = ({write_bank, write_address[5:3]} == 5'(row));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (!reset_n) begin
        row_bits <= 8'd0;
      end else begin
        row_bits[write_address[2:0]] <= write_valid;
      end
    end

    assign valid_bits[row] = row_bits;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  assign merge_valid  = valid_bits[{merge_bank, merge_address[5:3]}][merge_address[2:0]];
  assign decode_valid = valid_bits[{decode_bank, decode_address[5:3]}][decode_address[2:0]];

endmodule
