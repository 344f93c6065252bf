// ============================================================================
// acs_unit.sv  Four-way add-compare-select of one trellis state
// ============================================================================

module acs_unit (
  input  logic        sector_start,
  input  logic [47:0] predecessor_metric,
  input  logic [5:0]  pair_borrow,
  input  logic [5:0]  pair_sign,
  input  logic [39:0] branch_metric,
  input  logic [1:0]  state_adjacent,
  output logic [11:0] path_metric_next,
  output logic [3:0]  decision
);

  logic [11:0] path_metric [4];
  logic [9:0]  metric      [4];
  logic [11:0] candidate   [4];
  logic [5:0]  survives_running;
  logic [5:0]  survives_start;
  logic [5:0]  survives;
  logic [3:0]  winner;

  // ==========================================================================
  // Operands
  // ==========================================================================

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      path_metric[index] = predecessor_metric[12*index +: 12];
      metric[index]      = branch_metric[10*index +: 10];
      candidate[index]   = sector_start ? {2'b00, metric[index]} : path_metric[index] + {2'b00, metric[index]};
    end
  end

  // ==========================================================================
  // Pairwise compares
  // ==========================================================================

  // Candidate d survives against e when D <= 0. The sum below is D - 1 less
  // 4096 k, where k is the 12-bit wrap given by the borrow and sign of the
  // shared path-metric subtract. Adding k back changes only bits 13 and 12,
  // so one carry chain replaces a subtract followed by an add.
  function automatic logic survive_flag(
    input logic [11:0] metric_first,
    input logic [11:0] metric_second,
    input logic [9:0]  branch_first,
    input logic [9:0]  branch_second,
    input logic        borrow,
    input logic        sign
  );
    logic [13:0] difference;
    difference = {2'b00, metric_first}
               + {2'b11, ~metric_second}
               + {4'b0000, branch_first}
               - {4'b0000, branch_second};
    return difference[13] ^ ((borrow ^ sign) & (difference[12] ^ sign));
  endfunction

  assign survives_running[0] = survive_flag(path_metric[0], path_metric[1], metric[0], metric[1], pair_borrow[0], pair_sign[0]);
  assign survives_running[1] = survive_flag(path_metric[0], path_metric[2], metric[0], metric[2], pair_borrow[1], pair_sign[1]);
  assign survives_running[2] = survive_flag(path_metric[0], path_metric[3], metric[0], metric[3], pair_borrow[2], pair_sign[2]);
  assign survives_running[3] = survive_flag(path_metric[1], path_metric[2], metric[1], metric[2], pair_borrow[3], pair_sign[3]);
  assign survives_running[4] = survive_flag(path_metric[1], path_metric[3], metric[1], metric[3], pair_borrow[4], pair_sign[4]);
  assign survives_running[5] = survive_flag(path_metric[2], path_metric[3], metric[2], metric[3], pair_borrow[5], pair_sign[5]);

  // First step of a sector, every path metric taken as 0
  assign survives_start[0] = (metric[0] <= metric[1]);
  assign survives_start[1] = (metric[0] <= metric[2]);
  assign survives_start[2] = (metric[0] <= metric[3]);
  assign survives_start[3] = (metric[1] <= metric[2]);
  assign survives_start[4] = (metric[1] <= metric[3]);
  assign survives_start[5] = (metric[2] <= metric[3]);

  // The sector start selects late, so that its fanout stays out of the loop
  assign survives = sector_start ? survives_start : survives_running;

  // ==========================================================================
  // Select
  // ==========================================================================

  // Ties go to the lower index
  assign winner[0] =  survives[0] &  survives[1] &  survives[2];
  assign winner[1] = ~survives[0] &  survives[3] &  survives[4];
  assign winner[2] = ~survives[1] & ~survives[3] &  survives[5];
  assign winner[3] = ~survives[2] & ~survives[4] & ~survives[5];

  always_comb begin
    path_metric_next = 12'd0;
    for (int index = 0; index < 4; index++) begin
      path_metric_next = path_metric_next | ({12{winner[index]}} & candidate[index]);
    end
  end

  assign decision[3:2] = state_adjacent;

  assign decision[1] = winner[2] | winner[3];
  assign decision[0] = winner[1] | winner[3];

endmodule
