// ============================================================================
// reset_tree.sv  Registered reset distribution and port release
// ============================================================================

module reset_tree #(
  parameter int COPIES = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset_n,
  output logic              port_ready
);

  logic first_stage;
  logic release_first;
  logic release_second;

  // ==========================================================================
  // Reset stages
  // ==========================================================================

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
  end

  // Parallel copies of the second stage, one for each region of the die
  always_ff @(posedge clk) begin
    reset_n <= {COPIES{first_stage}};
  end

  // ==========================================================================
  // Port release
  // ==========================================================================

  // The tiles take their reset a cycle after the top, so the port stays
  // closed for two more cycles after the second stage rises.
  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  assign port_ready = first_stage & reset_n[0] & release_second;

endmodule
