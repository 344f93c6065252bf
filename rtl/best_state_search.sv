// ============================================================================
// best_state_search.sv  Two-stage search for the smallest path metric
// ============================================================================

module best_state_search (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [191:0] path_metric,
  input  logic         request,
  input  logic         request_record,
  input  logic [1:0]   request_bank,
  input  logic         request_slot,
  output logic [3:0]   best_state,
  output logic         record_write,
  output logic [1:0]   record_bank,
  output logic         record_slot
);

  logic        first_clock;
  logic [11:0] group_best_next  [4];
  logic [1:0]  group_index_next [4];
  logic [11:0] group_best       [4];
  logic [1:0]  group_index      [4];
  logic [3:0]  final_winner;
  logic [1:0]  final_group;
  logic        first_record;
  logic [1:0]  first_bank;
  logic        first_slot;

  // ==========================================================================
  // Four-way modulo minimum
  // ==========================================================================

  // A keeps against a higher-indexed B unless B is smaller, which is the
  // case when (B - A) mod 4096 is 2048 or more
  function automatic logic [3:0] minimum_winner(input logic [47:0] metrics);
    logic [11:0] value [4];
    logic [5:0]  keeps;
    logic [3:0]  winner;
    logic [11:0] difference;
    for (int index = 0; index < 4; index++) begin
      value[index] = metrics[12*index +: 12];
    end
    difference = value[1] - value[0];
    keeps[0]   = ~difference[11];
    difference = value[2] - value[0];
    keeps[1]   = ~difference[11];
    difference = value[3] - value[0];
    keeps[2]   = ~difference[11];
    difference = value[2] - value[1];
    keeps[3]   = ~difference[11];
    difference = value[3] - value[1];
    keeps[4]   = ~difference[11];
    difference = value[3] - value[2];
    keeps[5]   = ~difference[11];
    winner[0]  =  keeps[0] &  keeps[1] &  keeps[2];
    winner[1]  = ~keeps[0] &  keeps[3] &  keeps[4];
    winner[2]  = ~keeps[1] & ~keeps[3] &  keeps[5];
    winner[3]  = ~keeps[2] & ~keeps[4] & ~keeps[5];
    return winner;
  endfunction

  // ==========================================================================
  // First stage
  // ==========================================================================

  always_comb begin
    logic [3:0] winner;
    for (int group = 0; group < 4; group++) begin
      winner                  = minimum_winner(path_metric[48*group +: 48]);
      group_best_next[group]  = 12'd0;
      group_index_next[group] = {winner[2] | winner[3], winner[1] | winner[3]};
      for (int member = 0; member < 4; member++) begin
        group_best_next[group] = group_best_next[group] | ({12{winner[member]}} & path_metric[48*group + 12*member +: 12]);
      end
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    group_best  <= group_best_next;
    group_index <= group_index_next;
  end

  // ==========================================================================
  // Second stage
  // ==========================================================================

  assign final_winner = minimum_winner({group_best[3], group_best[2], group_best[1], group_best[0]});
  assign final_group  = {final_winner[2] | final_winner[3], final_winner[1] | final_winner[3]};

  always_ff @(posedge clk) begin
    best_state <= {final_group, group_index[final_group]};
  end

  // ==========================================================================
  // Record tags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_record <= 1'b0;
      record_write <= 1'b0;
    end else begin
      first_record <= request & request_record;
      record_write <= first_record;
    end
  end

  always_ff @(posedge clk) begin
    first_bank  <= request_bank;
    first_slot  <= request_slot;
    record_bank <= first_bank;
    record_slot <= first_slot;
  end

endmodule
