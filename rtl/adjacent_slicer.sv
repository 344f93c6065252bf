// ============================================================================
// adjacent_slicer.sv  Adjacent-track slicer and error squares
// ============================================================================

module adjacent_slicer (
  input  logic        residual_clk,
  input  logic        error_clk,
  input  logic        clip_clk,
  input  logic        square_clk,
  input  logic        sum_clk,
  input  logic [6:0]  sample_first,
  input  logic [6:0]  sample_second,
  input  logic [2:0]  branch_bits,
  input  logic [7:0]  interference_current,
  input  logic [7:0]  interference_previous,
  input  logic [7:0]  adjacent_gain,
  output logic [9:0]  square_sum,
  output logic [1:0]  decision
);

  // The interference of x(n) and x(n+1) depends on b(n-1), b(n) and b(n+1)
  // only, the low three bits of the state, so all four branches of the tile
  // share one slicer.

  // --------------------------------------------------------------------------
  // Interference removal
  // --------------------------------------------------------------------------

  logic [1:0][9:0] residual;
  logic [1:0][9:0] residual_register;

  sample_residual u_first (
    .sample       (sample_first),
    .tap_current  (interference_current),
    .tap_previous (interference_previous),
    .bit_current  (branch_bits[1]),
    .bit_previous (branch_bits[2]),
    .residual     (residual[0])
  );

  sample_residual u_second (
    .sample       (sample_second),
    .tap_current  (interference_current),
    .tap_previous (interference_previous),
    .bit_current  (branch_bits[0]),
    .bit_previous (branch_bits[1]),
    .residual     (residual[1])
  );

  always_ff @(posedge residual_clk) begin
    residual_register <= residual;
  end

  // --------------------------------------------------------------------------
  // Slice and slicer error
  // --------------------------------------------------------------------------

  logic [9:0]      gain_wide;
  logic [1:0]      slice;
  logic [1:0][9:0] slicer_error;
  logic [1:0][9:0] slicer_error_register;
  logic [1:0]      slice_error_stage;

  assign gain_wide = 10'(signed'(adjacent_gain));

  for (genvar sample = 0; sample < 2; sample++) begin : g_slice
    assign slice[sample]        = !residual_register[sample][9];
    assign slicer_error[sample] = slice[sample] ? residual_register[sample] - gain_wide
                                                : residual_register[sample] + gain_wide;
  end

  always_ff @(posedge error_clk) begin
    slicer_error_register <= slicer_error;
    slice_error_stage     <= slice;
  end

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------

  logic [1:0][8:0] square;

  for (genvar sample = 0; sample < 2; sample++) begin : g_square
    error_square #(
      .WIDTH (10)
    ) u_square (
      .clip_clk   (clip_clk),
      .square_clk (square_clk),
      .error      (slicer_error_register[sample]),
      .square     (square[sample])
    );
  end

  // --------------------------------------------------------------------------
  // Sum and decisions
  // --------------------------------------------------------------------------

  logic [1:0] slice_clip_stage;
  logic [1:0] slice_square_stage;

  always_ff @(posedge clip_clk) begin
    slice_clip_stage <= slice_error_stage;
  end

  always_ff @(posedge square_clk) begin
    slice_square_stage <= slice_clip_stage;
  end

  always_ff @(posedge sum_clk) begin
    square_sum <= 10'(square[0]) + 10'(square[1]);
    decision   <= slice_square_stage;
  end

endmodule
