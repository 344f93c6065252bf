// ============================================================================
// marker_pipeline.sv  Sample valid and sector markers delayed to the ACS
// ============================================================================

module marker_pipeline (
  input  logic clk,
  input  logic reset_n,
  input  logic sample_valid,
  input  logic sample_sof,
  input  logic sample_eof,
  output logic metric_valid,
  output logic acs_valid,
  output logic acs_sof,
  output logic step_valid,
  output logic step_sof,
  output logic step_eof
);

  // Stage n holds the markers of a word n + 1 cycles after it was at the port
  localparam int STAGES = 16;

  logic [2:0] stage [1:STAGES];

  // ==========================================================================
  // Delay line
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int index = 1; index <= STAGES; index++) begin
        stage[index] <= 3'b000;
      end
    end else begin
      stage[1] <= {sample_eof, sample_sof, sample_valid};
      for (int index = 2; index <= STAGES; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  // Tile metric output, spine register and write stage
  assign metric_valid = stage[STAGES-2][0];
  assign acs_valid    = stage[STAGES-1][0];
  assign acs_sof      = stage[STAGES-1][1];
  assign step_valid   = stage[STAGES][0];
  assign step_sof     = stage[STAGES][1];
  assign step_eof     = stage[STAGES][2];

endmodule
