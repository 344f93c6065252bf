// ============================================================================
// alignment_equivalence.sv  Column alignment against the released line
// ============================================================================

module alignment_equivalence #(
  parameter int DATA_WIDTH = 28
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [2:0]            column,
  input  logic                  sample_valid,
  input  logic                  sample_sof,
  input  logic [DATA_WIDTH-1:0] sample_data
);

  // The miter's own flops advance once per solver step. The script turns
  // the flops on step_clk into global-clock flops, because the frontend
  // leaves them on an undriven clock.
  (* gclk *) wire step_clk;

  // --------------------------------------------------------------------------
  // Previous step
  // --------------------------------------------------------------------------

  logic                  started = 1'b0;
  logic                  clk_last;
  logic                  reset_last;
  logic [2:0]            column_last;
  logic                  sample_valid_last;
  logic                  sample_sof_last;
  logic [DATA_WIDTH-1:0] sample_data_last;

  always_ff @(posedge step_clk) begin
    started           <= 1'b1;
    clk_last          <= clk;
    reset_last        <= reset;
    column_last       <= column;
    sample_valid_last <= sample_valid;
    sample_sof_last   <= sample_sof;
    sample_data_last  <= sample_data;
  end

  logic clk_rise;

  assign clk_rise = started && clk && !clk_last;

  // --------------------------------------------------------------------------
  // Reset and first word
  // --------------------------------------------------------------------------

  // Registers take their reset values on a rising edge that samples reset
  // high, so the checks start in that step
  logic reset_applied = 1'b0;
  logic after_reset;

  assign after_reset = reset_applied || (clk_rise && reset_last);

  always_ff @(posedge step_clk) begin
    reset_applied <= after_reset;
  end

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // The clock toggles on every step. The inputs are register outputs in the
  // tile, so they move only in a step with a rising edge. The column is the
  // registered tile_index strap and holds from reset on (from the first step
  // with EQUAL_START).
  logic column_fixed;

`ifdef EQUAL_START
  assign column_fixed = started;
`else
  assign column_fixed = reset_applied;
`endif

  always_comb begin
    if (started) begin
      assume (clk != clk_last);
    end
    if (started && !clk_rise) begin
      assume (reset == reset_last);
      assume (column == column_last);
      assume (sample_valid == sample_valid_last);
      assume (sample_sof == sample_sof_last);
      assume (sample_data == sample_data_last);
    end
    if (column_fixed) begin
      assume (column == column_last);
    end
  end

  // --------------------------------------------------------------------------
  // Both lines
  // --------------------------------------------------------------------------

  logic [2:0]            design_column;
  logic                  reference_valid;
  logic                  reference_sof;
  logic [DATA_WIDTH-1:0] reference_data;
  logic                  design_valid;
  logic                  design_sof;
  logic [DATA_WIDTH-1:0] design_data;

  // SHORT_LINE gives the design of columns 0 to 4 the next column, so its
  // buffer is one entry short, and the proof must fail
`ifdef SHORT_LINE
  assign design_column = (column < 3'd5) ? column + 3'd1 : column;
`else
  assign design_column = column;
`endif

  alignment_reference #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_reference (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .column        (column),
    .sample_valid  (sample_valid),
    .sample_sof    (sample_sof),
    .sample_data   (sample_data),
    .aligned_valid (reference_valid),
    .aligned_sof   (reference_sof),
    .aligned_data  (reference_data)
  );

  column_alignment #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_design (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .column        (design_column),
    .sample_valid  (sample_valid),
    .sample_sof    (sample_sof),
    .sample_data   (sample_data),
    .aligned_valid (design_valid),
    .aligned_sof   (design_sof),
    .aligned_data  (design_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Stage 7 data has no reset in either line. From an arbitrary start the two
  // copies differ until the first word after reset reaches stage 7, so the
  // word is compared from then on, and from the reset itself with
  // EQUAL_START, where every flop of both lines starts at zero.
  logic word_seen = 1'b0;
  logic word_loaded;
  logic word_checked;

  assign word_loaded = word_seen || (after_reset && reference_valid);

  always_ff @(posedge step_clk) begin
    word_seen <= word_loaded;
  end

`ifdef EQUAL_START
  assign word_checked = after_reset;
`else
  assign word_checked = after_reset && (word_loaded || (column == 3'd7));
`endif

  always_comb begin
    if (after_reset) begin
      assert (design_valid == reference_valid);
    end
    if (word_checked) begin
      assert (design_sof == reference_sof);
      assert (design_data == reference_data);
    end
  end

  // Cases that the checks must reach
  always_comb begin
    cover (reset_applied && (column == 3'd0) && reference_valid);
    cover (reset_applied && (column == 3'd0) && word_seen && !reference_valid);
    cover (reset_applied && (column == 3'd5) && word_seen && !reference_valid);
    cover (reset_applied && (column == 3'd6) && word_seen && !reference_valid);
  end

endmodule
