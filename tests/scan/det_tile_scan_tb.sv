// ==============================================================================
// det_tile_scan_tb.sv  scan shift through every chain of the tile
// ==============================================================================

`timescale 1ns/1ps

module det_tile_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;

  logic                   clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Functional inputs held quiet, reset high, shift enabled
  det_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .tile_index     (4'd0),
    .smp_in_valid   (1'b0),
    .smp_in_sof     (1'b0),
    .smp_in_data    (28'd0),
    .cfg_in_valid   (1'b0),
    .cfg_in_data    (28'd0),
    .scan_in        (scan_in),
    .smp_out_valid  (),
    .smp_out_sof    (),
    .smp_out_data   (),
    .cfg_out_valid  (),
    .cfg_out_data   (),
    .scan_out       (scan_out),
    .bm_metric      (),
    .bm_adj         ()
  );

  scan_shifter #(
    .CHAIN_COUNT    (CHAIN_COUNT),
    .CHAIN_LENGTH   (CHAIN_LENGTH),
    .CHAIN_INVERTS  (CHAIN_INVERTS)
  ) u_shifter (
    .clk            (clk),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
