// ============================================================================
// det_tile.sv  Branch-metric tile of one trellis state
// ============================================================================

module det_tile #(
  parameter int PREDICTOR_ORDER = 4
) (
  input  logic        smp_in_valid,
  input  logic        smp_in_sof,
  input  logic [27:0] smp_in_data,
  input  logic        cfg_in_valid,
  input  logic [27:0] cfg_in_data,
  input  logic [7:0]  scan_in,
  output logic        smp_out_valid,
  output logic        smp_out_sof,
  output logic [27:0] smp_out_data,
  output logic        cfg_out_valid,
  output logic [27:0] cfg_out_data,
  output logic [7:0]  scan_out,
  output logic [39:0] bm_metric,
  output logic [1:0]  bm_adj,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tile_index
);

  localparam int ORDER       = PREDICTOR_ORDER;
  localparam int FIRST_ORDER = (ORDER > 3) ? 3 : ORDER;
  localparam int STAGES      = 5;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset and position
  // --------------------------------------------------------------------------

  logic       reset;
  logic [3:0] index;
  logic [2:0] column;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
    index <= tile_index;
  end

  assign column = index[2:0];

  // --------------------------------------------------------------------------
  // Sample hop
  // --------------------------------------------------------------------------

  logic        sample_hop_clk;
  logic        sample_hop_valid;
  logic        sample_hop_sof;
  logic [27:0] sample_hop_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_hop_valid <= 1'b0;
    end
    else begin
      sample_hop_valid <= smp_in_valid;
    end
  end

  clock_gate u_sample_hop_gate (
    .clk         (clk),
    .enable      (smp_in_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_hop_clk)
  );

  always_ff @(posedge sample_hop_clk) begin
    sample_hop_sof  <= smp_in_sof;
    sample_hop_data <= smp_in_data;
  end

  assign smp_out_valid = sample_hop_valid;
  assign smp_out_sof   = sample_hop_sof;
  assign smp_out_data  = sample_hop_data;

  // --------------------------------------------------------------------------
  // Configuration hop
  // --------------------------------------------------------------------------

  logic        config_hop_clk;
  logic        config_hop_valid;
  logic [27:0] config_hop_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_hop_valid <= 1'b0;
    end
    else begin
      config_hop_valid <= cfg_in_valid;
    end
  end

  clock_gate u_config_hop_gate (
    .clk         (clk),
    .enable      (cfg_in_valid),
    .test_enable (scan_en),
    .gated_clk   (config_hop_clk)
  );

  always_ff @(posedge config_hop_clk) begin
    config_hop_data <= cfg_in_data;
  end

  assign cfg_out_valid = config_hop_valid;
  assign cfg_out_data  = config_hop_data;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [3:0]                            state;
  logic [7:0]                            target_current;
  logic [7:0]                            target_previous;
  logic [7:0]                            interference_current;
  logic [7:0]                            interference_previous;
  logic [7:0]                            adjacent_gain;
  logic [ORDER-1:0][7:0]                 second_coefficient;
  logic [7:0]                            second_bias;
  logic [1:0][FIRST_ORDER-1:0][7:0]      first_coefficient;
  logic [1:0][7:0]                       first_bias;

  // Words are applied from the hop register, one cycle before the next tile
  // sees them. The first sample word behind them is still in the column
  // alignment then, so it already meets the new values.
  tile_configuration #(
    .ORDER (ORDER)
  ) u_configuration (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .index                 (index),
    .write_valid           (config_hop_valid),
    .write_tile            (config_hop_data[27:23]),
    .write_address         (config_hop_data[22:16]),
    .write_data            (config_hop_data[7:0]),
    .state                 (state),
    .target_current        (target_current),
    .target_previous       (target_previous),
    .interference_current  (interference_current),
    .interference_previous (interference_previous),
    .adjacent_gain         (adjacent_gain),
    .second_coefficient    (second_coefficient),
    .second_bias           (second_bias),
    .first_coefficient     (first_coefficient),
    .first_bias            (first_bias)
  );

  // --------------------------------------------------------------------------
  // Column alignment
  // --------------------------------------------------------------------------

  // A word enters the delay line at stage column + 1 and leaves from stage 7,
  // so it spends 7 - column cycles in it. Column 7 bypasses the line. Stages
  // ahead of the entry never see a valid word and stay gated.
  logic [7:1]        delay_valid;
  logic [7:1]        delay_sof;
  logic [7:1][27:0]  delay_data;
  logic [7:1]        delay_in_valid;
  logic [7:1]        delay_in_sof;
  logic [7:1][27:0]  delay_in_data;

  for (genvar stage = 1; stage <= 7; stage++) begin : g_delay
    logic delay_clk;

    if (stage == 1) begin : g_first
      assign delay_in_valid[stage] = (column == 3'd0) && sample_hop_valid;
      assign delay_in_sof[stage]   = sample_hop_sof;
      assign delay_in_data[stage]  = sample_hop_data;
    end
    else begin : g_next
      assign delay_in_valid[stage] = (column == 3'(stage - 1)) ? sample_hop_valid : delay_valid[stage - 1];
      assign delay_in_sof[stage]   = (column == 3'(stage - 1)) ? sample_hop_sof   : delay_sof[stage - 1];
      assign delay_in_data[stage]  = (column == 3'(stage - 1)) ? sample_hop_data  : delay_data[stage - 1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        delay_valid[stage] <= 1'b0;
      end
      else begin
        delay_valid[stage] <= delay_in_valid[stage];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_in_valid[stage]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay_sof[stage]  <= delay_in_sof[stage];
      delay_data[stage] <= delay_in_data[stage];
    end
  end

  logic        aligned_valid;
  logic        aligned_sof;
  logic [27:0] aligned_data;

  assign aligned_valid = (column == 3'd7) ? sample_hop_valid : delay_valid[7];
  assign aligned_sof   = (column == 3'd7) ? sample_hop_sof   : delay_sof[7];
  assign aligned_data  = (column == 3'd7) ? sample_hop_data  : delay_data[7];

  // --------------------------------------------------------------------------
  // Stage valid bits and clocks
  // --------------------------------------------------------------------------

  // Stage k registers load when stage k-1 holds a valid word. Stage 0 is the
  // aligned word and stage 6 the output register.
  logic [STAGES:0]   stage_valid;
  logic [STAGES+1:1] stage_clk;

  assign stage_valid[0] = aligned_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[STAGES:1] <= '0;
    end
    else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  for (genvar stage = 1; stage <= STAGES + 1; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Main-track residuals (stage 1)
  // --------------------------------------------------------------------------

  logic [2:0][9:0] common_residual;
  logic [1:0][9:0] pair_residual;
  logic [3:0][9:0] branch_residual;

  residual_unit #(
    .ORDER (ORDER)
  ) u_residual (
    .clk             (clk),
    .residual_clk    (stage_clk[1]),
    .reset           (reset),
    .scan_en         (scan_en),
    .sample_valid    (aligned_valid),
    .sample_sof      (aligned_sof),
    .sample_first    (aligned_data[6:0]),
    .sample_second   (aligned_data[13:7]),
    .state           (state),
    .target_current  (target_current),
    .target_previous (target_previous),
    .common_residual (common_residual),
    .pair_residual   (pair_residual),
    .branch_residual (branch_residual)
  );

  // --------------------------------------------------------------------------
  // Predictor products (stage 2)
  // --------------------------------------------------------------------------

  logic [9:0]                            second_residual;
  logic [9:0]                            first_residual;
  logic [3:0][ORDER-1:0][9:0]            second_product;
  logic [3:0][FIRST_ORDER-1:0][9:0]      first_product;

  prediction_products #(
    .ORDER (ORDER)
  ) u_products (
    .clk                (stage_clk[2]),
    .common_residual    (common_residual),
    .pair_residual      (pair_residual),
    .branch_residual    (branch_residual),
    .second_coefficient (second_coefficient),
    .first_coefficient  (first_coefficient),
    .second_residual    (second_residual),
    .first_residual     (first_residual),
    .second_product     (second_product),
    .first_product      (first_product)
  );

  // --------------------------------------------------------------------------
  // Adjacent track (stages 1 to 5)
  // --------------------------------------------------------------------------

  logic [9:0] adjacent_square;
  logic [1:0] adjacent_decision;

  adjacent_slicer u_adjacent (
    .residual_clk          (stage_clk[1]),
    .error_clk             (stage_clk[2]),
    .clip_clk              (stage_clk[3]),
    .square_clk            (stage_clk[4]),
    .sum_clk               (stage_clk[5]),
    .sample_first          (aligned_data[20:14]),
    .sample_second         (aligned_data[27:21]),
    .branch_bits           (state[2:0]),
    .interference_current  (interference_current),
    .interference_previous (interference_previous),
    .adjacent_gain         (adjacent_gain),
    .square_sum            (adjacent_square),
    .decision              (adjacent_decision)
  );

  // --------------------------------------------------------------------------
  // Branch metrics (stages 3 to 5) and output register
  // --------------------------------------------------------------------------

  for (genvar branch = 0; branch < 4; branch++) begin : g_branch
    localparam int PAIR = branch % 2;

    logic [9:0] metric;

    branch_metric_unit #(
      .ORDER (ORDER)
    ) u_branch (
      .error_clk       (stage_clk[3]),
      .clip_clk        (stage_clk[4]),
      .square_clk      (stage_clk[5]),
      .first_residual  (first_residual),
      .second_residual (second_residual),
      .first_bias      (first_bias[PAIR]),
      .second_bias     (second_bias),
      .first_product   (first_product[branch]),
      .second_product  (second_product[branch]),
      .adjacent_square (adjacent_square),
      .metric          (metric)
    );

    always_ff @(posedge stage_clk[STAGES + 1]) begin
      bm_metric[10 * branch +: 10] <= metric;
    end
  end

  // The interference of a branch depends only on the state's own bits, so
  // all four branches share one adjacent decision
  always_ff @(posedge stage_clk[STAGES + 1]) begin
    bm_adj <= adjacent_decision;
  end

endmodule
