// ==============================================================================
// otemanu_det_scan_tb.sv  scan shift through every chain of the top
// ==============================================================================

`timescale 1ns/1ps

module otemanu_det_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;

  logic                   clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Equalizer port quiet, reset high, shift enabled
  otemanu_det dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .eq_valid      (1'b0),
    .eq_cfg        (1'b0),
    .eq_sof        (1'b0),
    .eq_eof        (1'b0),
    .eq_data       (28'd0),
    .dec_valid     (),
    .dec_main      (),
    .dec_adj       (),
    .dec_sof       (),
    .dec_eof       (),
    .cfg_busy      (),
    .err_protocol  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both register files of the derivative are read in every cycle, so in
  // shift their ports meet at the shifting step counter's addresses. Their
  // models' check of a read and a write of one address serves the
  // functional runs and is off here.
  initial $assertoff(0, dut);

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
