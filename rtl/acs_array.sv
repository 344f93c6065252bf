// ============================================================================
// acs_array.sv  Spine register, path metrics and 16 ACS units
// ============================================================================

module acs_array (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         metric_valid,
  input  logic         acs_valid,
  input  logic         acs_sof,
  input  logic [639:0] tile_metric,
  input  logic [31:0]  tile_adjacent,
  output logic [191:0] path_metric,
  output logic [63:0]  decision_word
);

  logic [3:0]   spine_clock;
  logic [3:0]   metric_clock;
  logic         decision_clock;
  logic [39:0]  branch_metric   [16];
  logic [1:0]   branch_adjacent [16];
  logic [11:0]  stored_metric   [16];
  logic [47:0]  group_metric    [4];
  logic [5:0]   pair_borrow     [4];
  logic [5:0]   pair_sign       [4];
  logic [11:0]  metric_next     [16];
  logic [3:0]   decision_next   [16];

  // ==========================================================================
  // Spine register
  // ==========================================================================

  for (genvar group = 0; group < 4; group++) begin : g_spine
    clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (metric_valid),
      .test_enable (scan_en),
      .gated_clk   (spine_clock[group])
    );

    logic [159:0] metric_register;
    logic [7:0]   adjacent_register;

    always_ff @(posedge spine_clock[group]) begin
      metric_register   <= tile_metric[160*group +: 160];
      adjacent_register <= tile_adjacent[8*group +: 8];
    end

    for (genvar member = 0; member < 4; member++) begin : g_state
      assign branch_metric[4*group + member]   = metric_register[40*member +: 40];
      assign branch_adjacent[4*group + member] = adjacent_register[2*member +: 2];
    end
  end

  // ==========================================================================
  // Shared path-metric differences
  // ==========================================================================

  always_comb begin
    for (int state = 0; state < 16; state++) begin
      stored_metric[state] = path_metric[12*state +: 12];
    end
  end

  // States 4g to 4g + 3 share the predecessors g, 4 + g, 8 + g and 12 + g
  function automatic logic [12:0] wrap_difference(input logic [11:0] first, input logic [11:0] second);
    return {1'b0, first} - {1'b0, second};
  endfunction

  always_comb begin
    logic [12:0] difference [6];
    for (int group = 0; group < 4; group++) begin
      group_metric[group] = {stored_metric[12 + group], stored_metric[8 + group], stored_metric[4 + group], stored_metric[group]};
      difference[0]       = wrap_difference(stored_metric[group],     stored_metric[4 + group]);
      difference[1]       = wrap_difference(stored_metric[group],     stored_metric[8 + group]);
      difference[2]       = wrap_difference(stored_metric[group],     stored_metric[12 + group]);
      difference[3]       = wrap_difference(stored_metric[4 + group], stored_metric[8 + group]);
      difference[4]       = wrap_difference(stored_metric[4 + group], stored_metric[12 + group]);
      difference[5]       = wrap_difference(stored_metric[8 + group], stored_metric[12 + group]);
      for (int pair = 0; pair < 6; pair++) begin
        pair_borrow[group][pair] = difference[pair][12];
        pair_sign[group][pair]   = difference[pair][11];
      end
    end
  end

  // ==========================================================================
  // ACS units
  // ==========================================================================

  for (genvar state = 0; state < 16; state++) begin : g_acs
    acs_unit u_acs (
      .sector_start       (acs_sof),
      .predecessor_metric (group_metric[state / 4]),
      .pair_borrow        (pair_borrow[state / 4]),
      .pair_sign          (pair_sign[state / 4]),
      .branch_metric      (branch_metric[state]),
      .state_adjacent     (branch_adjacent[state]),
      .path_metric_next   (metric_next[state]),
      .decision           (decision_next[state])
    );
  end

  // ==========================================================================
  // Path-metric register
  // ==========================================================================

  // Bubbles hold every metric
  for (genvar group = 0; group < 4; group++) begin : g_metric
    clock_gate u_metric_gate (
      .clk         (clk),
      .enable      (acs_valid | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (metric_clock[group])
    );

    logic [47:0] metric_register;

    always_ff @(posedge metric_clock[group]) begin
      if (!reset_n) begin
        metric_register <= 48'd0;
      end else begin
        metric_register <= {metric_next[4*group + 3], metric_next[4*group + 2], metric_next[4*group + 1], metric_next[4*group]};
      end
    end

    assign path_metric[48*group +: 48] = metric_register;
  end

  // ==========================================================================
  // Decision word register
  // ==========================================================================

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (acs_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    for (int state = 0; state < 16; state++) begin
      decision_word[4*state +: 4] <= decision_next[state];
    end
  end

endmodule
