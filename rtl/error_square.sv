// ============================================================================
// error_square.sv  Clipped error magnitude, squared and scaled
// ============================================================================

module error_square #(
  parameter int WIDTH = 12
) (
  input  logic             clip_clk,
  input  logic             square_clk,
  input  logic [WIDTH-1:0] error,
  output logic [8:0]       square
);

  // --------------------------------------------------------------------------
  // Clip
  // --------------------------------------------------------------------------

  // The most negative input negates to itself, which still reads as a large
  // magnitude and clips correctly.
  logic [WIDTH-1:0] magnitude;
  logic [5:0]       clipped;
  logic [5:0]       clipped_register;

  assign magnitude = error[WIDTH-1] ? -error : error;
  assign clipped   = (magnitude >= WIDTH'(63)) ? 6'd63 : magnitude[5:0];

  always_ff @(posedge clip_clk) begin
    clipped_register <= clipped;
  end

  // --------------------------------------------------------------------------
  // Square
  // --------------------------------------------------------------------------

  logic [11:0] full_square;

  assign full_square = clipped_register * clipped_register;

  always_ff @(posedge square_clk) begin
    square <= full_square[11:3];
  end

endmodule
