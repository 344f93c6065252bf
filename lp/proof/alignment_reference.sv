// ============================================================================
// alignment_reference.sv  Released seven-stage column alignment line
// ============================================================================

module alignment_reference #(
  parameter int DATA_WIDTH = 28
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [2:0]            column,
  input  logic                  sample_valid,
  input  logic                  sample_sof,
  input  logic [DATA_WIDTH-1:0] sample_data,
  output logic                  aligned_valid,
  output logic                  aligned_sof,
  output logic [DATA_WIDTH-1:0] aligned_data
);

  logic [7:1]                 stage_valid;
  logic [7:1]                 stage_sof;
  logic [7:1][DATA_WIDTH-1:0] stage_data;
  logic [7:1]                 stage_in_valid;
  logic [7:1]                 stage_in_sof;
  logic [7:1][DATA_WIDTH-1:0] stage_in_data;

  // --------------------------------------------------------------------------
  // Stage inputs
  // --------------------------------------------------------------------------

  assign stage_in_valid[1] = (column == 3'd0) && sample_valid;
  assign stage_in_sof[1]   = sample_sof;
  assign stage_in_data[1]  = sample_data;

  for (genvar stage = 2; stage <= 7; stage++) begin : g_input
    assign stage_in_valid[stage] = (column == 3'(stage - 1)) ? sample_valid : stage_valid[stage - 1];
    assign stage_in_sof[stage]   = (column == 3'(stage - 1)) ? sample_sof   : stage_sof[stage - 1];
    assign stage_in_data[stage]  = (column == 3'(stage - 1)) ? sample_data  : stage_data[stage - 1];
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  for (genvar stage = 1; stage <= 7; stage++) begin : g_stage
    logic stage_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[stage] <= 1'b0;
      end
      else begin
        stage_valid[stage] <= stage_in_valid[stage];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_in_valid[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_sof[stage]  <= stage_in_sof[stage];
      stage_data[stage] <= stage_in_data[stage];
    end
  end

  // --------------------------------------------------------------------------
  // Aligned word
  // --------------------------------------------------------------------------

  assign aligned_valid = (column == 3'd7) ? sample_valid : stage_valid[7];
  assign aligned_sof   = (column == 3'd7) ? sample_sof   : stage_sof[7];
  assign aligned_data  = (column == 3'd7) ? sample_data  : stage_data[7];

endmodule
