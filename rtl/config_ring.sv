// ============================================================================
// config_ring.sv  Configuration words in flight and busy flag
// ============================================================================

module config_ring (
  input  logic clk,
  input  logic reset_n,
  input  logic configuration_valid,
  input  logic return_north,
  input  logic return_south,
  output logic cfg_busy
);

  logic [3:0] in_flight;
  logic       ring_occupied;
  logic       leaving;

  // Words in the tile rings
  // A word that returns while the count is zero left before a reset, which
  // clears the count a cycle before the tiles drop their own words.
  assign ring_occupied = (in_flight != 4'd0);
  assign leaving       = (return_north | return_south) & ring_occupied;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + {3'd0, configuration_valid} - {3'd0, leaving};
    end
  end

  // Busy flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= configuration_valid | ring_occupied;
    end
  end

endmodule
