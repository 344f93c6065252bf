// ============================================================================
// integrated_clock_gate.sv  Latch and AND model of the clock gate cell
// ============================================================================

// The kit's own model does not elaborate in the formal frontend because of
// its specify paths, so its function is restated here. A latch that is open
// while the clock is low holds enable OR test enable, and the gated clock is
// the clock ANDed with the latch.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
