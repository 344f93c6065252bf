// ============================================================================
// sample_residual.sv  Sample minus its two-tap branch target
// ============================================================================

module sample_residual (
  input  logic [6:0] sample,
  input  logic [7:0] tap_current,
  input  logic [7:0] tap_previous,
  input  logic       bit_current,
  input  logic       bit_previous,
  output logic [9:0] residual
);

  logic signed [9:0] sample_wide;
  logic signed [9:0] tap_current_wide;
  logic signed [9:0] tap_previous_wide;
  logic signed [9:0] term_current;
  logic signed [9:0] term_previous;

  assign sample_wide       = 10'(signed'(sample));
  assign tap_current_wide  = 10'(signed'(tap_current));
  assign tap_previous_wide = 10'(signed'(tap_previous));

  // Symbol is +1 for bit 1 and -1 for bit 0
  assign term_current  = bit_current  ? tap_current_wide  : -tap_current_wide;
  assign term_previous = bit_previous ? tap_previous_wide : -tap_previous_wide;

  assign residual = sample_wide - term_current - term_previous;

endmodule
