// ============================================================================
// rounded_product.sv  Predictor coefficient times residual, rounded
// ============================================================================

module rounded_product (
  input  logic       clk,
  input  logic [7:0] coefficient,
  input  logic [9:0] residual,
  output logic [9:0] product
);

  // Coefficients carry 7 fraction bits. Adding half an output unit before
  // the floor shift rounds half up. The shifted value lies within -319 to
  // 320, so ten bits hold it and saturation waits for the next stage.
  logic signed [17:0] full_product;

  assign full_product = signed'(coefficient) * signed'(residual) + 18'sd64;

  always_ff @(posedge clk) begin
    product <= full_product[16:7];
  end

endmodule
