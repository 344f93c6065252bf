// ============================================================================
// residual_unit.sv  Sample history and main-track residuals
// ============================================================================

module residual_unit #(
  parameter int ORDER = 3
) (
  input  logic             clk,
  input  logic             residual_clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             sample_valid,
  input  logic             sample_sof,
  input  logic [6:0]       sample_first,
  input  logic [6:0]       sample_second,
  input  logic [3:0]       state,
  input  logic [7:0]       target_current,
  input  logic [7:0]       target_previous,
  output logic [2:0][9:0]  common_residual,
  output logic [1:0][9:0]  pair_residual,
  output logic [3:0][9:0]  branch_residual
);

  // Residual naming, for the word of samples y(n) and y(n+1):
  //   common_residual  e(n+1), e(n), e(n-1), the same for every predecessor
  //   pair_residual    e(n-2), one for each b(n-3)
  //   branch_residual  e(n-3), one for each predecessor d = 2 b(n-4) + b(n-3)

  // --------------------------------------------------------------------------
  // Sample history
  // --------------------------------------------------------------------------

  // Only y(n-1), y(n-2) and, from order 3, y(n-3) enter a residual. The
  // oldest sample y(n-4) would only serve e(n-4), which no order uses.
  logic       history_clk;
  logic [6:0] previous_second;
  logic [6:0] previous_first;
  logic       previous_in_sector;
  logic       previous_in_sector_masked;

  assign previous_in_sector_masked = previous_in_sector && !sample_sof;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (sample_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (reset) begin
      previous_second    <= '0;
      previous_first     <= '0;
      previous_in_sector <= 1'b0;
    end
    else begin
      previous_second    <= sample_second;
      previous_first     <= sample_first;
      previous_in_sector <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Common residuals
  // --------------------------------------------------------------------------

  logic [9:0] second_residual;
  logic [9:0] first_residual;
  logic [9:0] history_residual;

  sample_residual u_second (
    .sample       (sample_second),
    .tap_current  (target_current),
    .tap_previous (target_previous),
    .bit_current  (state[0]),
    .bit_previous (state[1]),
    .residual     (second_residual)
  );

  sample_residual u_first (
    .sample       (sample_first),
    .tap_current  (target_current),
    .tap_previous (target_previous),
    .bit_current  (state[1]),
    .bit_previous (state[2]),
    .residual     (first_residual)
  );

  sample_residual u_history (
    .sample       (previous_second),
    .tap_current  (target_current),
    .tap_previous (target_previous),
    .bit_current  (state[2]),
    .bit_previous (state[3]),
    .residual     (history_residual)
  );

  always_ff @(posedge residual_clk) begin
    common_residual[0] <= second_residual;
    common_residual[1] <= first_residual;
    common_residual[2] <= previous_in_sector_masked ? history_residual : '0;
  end

  // --------------------------------------------------------------------------
  // Residuals of one predecessor pair
  // --------------------------------------------------------------------------

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [9:0] residual;

    sample_residual u_residual (
      .sample       (previous_first),
      .tap_current  (target_current),
      .tap_previous (target_previous),
      .bit_current  (state[3]),
      .bit_previous (1'(pair)),
      .residual     (residual)
    );

    always_ff @(posedge residual_clk) begin
      pair_residual[pair] <= previous_in_sector_masked ? residual : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Residuals of one predecessor
  // --------------------------------------------------------------------------

  if (ORDER >= 3) begin : g_oldest
    logic [6:0] oldest_second;
    logic       oldest_in_sector;
    logic       oldest_in_sector_masked;

    assign oldest_in_sector_masked = oldest_in_sector && !sample_sof;

    // A word that starts a sector leaves its predecessor out of the next
    // word's window as well, so the flag moves on masked.
    always_ff @(posedge history_clk) begin
      if (reset) begin
        oldest_second    <= '0;
        oldest_in_sector <= 1'b0;
      end
      else begin
        oldest_second    <= previous_second;
        oldest_in_sector <= previous_in_sector_masked;
      end
    end

    for (genvar branch = 0; branch < 4; branch++) begin : g_branch
      logic [9:0] residual;

      sample_residual u_residual (
        .sample       (oldest_second),
        .tap_current  (target_current),
        .tap_previous (target_previous),
        .bit_current  (1'(branch % 2)),
        .bit_previous (1'(branch / 2)),
        .residual     (residual)
      );

      always_ff @(posedge residual_clk) begin
        branch_residual[branch] <= oldest_in_sector_masked ? residual : '0;
      end
    end
  end
  else begin : g_no_oldest
    assign branch_residual = '0;
  end

endmodule
