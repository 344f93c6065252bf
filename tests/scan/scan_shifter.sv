// ==============================================================================
// scan_shifter.sv  pattern driver and checker of parallel scan chains
// ==============================================================================

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAIN_COUNT                 = 1,
  parameter int CHAIN_LENGTH  [CHAIN_COUNT] = '{default: 1},
  parameter bit CHAIN_INVERTS [CHAIN_COUNT] = '{default: 1'b0},
  parameter int EXTRA_CYCLES                = 96,
  parameter int SEED                        = 1
) (
  input  logic                   clk,
  output logic [CHAIN_COUNT-1:0] scan_in,
  input  logic [CHAIN_COUNT-1:0] scan_out
);

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int EDGES = longest_chain() + EXTRA_CYCLES;

  // Patterns
  logic [EDGES-1:0] pattern [CHAIN_COUNT];
  int               compared   [CHAIN_COUNT];
  int               mismatches [CHAIN_COUNT];
  int               unknown    [CHAIN_COUNT];

  initial begin
    int seed;
    int failed;
    seed = SEED;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < EDGES; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
    end

    // Bit e is at the scan input before rising edge e+1, so after edge e
    // the last flop of a chain of length n holds bit e-n.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count < EDGES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int source;
        logic expected;
        source = edge_count - CHAIN_LENGTH[chain];
        if (source >= 0) begin
          expected = pattern[chain][source] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan chain %0d: length %0d, inverts %0d, compared %0d, mismatches %0d, unknown %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], mismatches[chain], unknown[chain]);
      if (compared[chain] < EXTRA_CYCLES || mismatches[chain] != 0 || unknown[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAIN_COUNT);
    end else begin
      $display("scan shift: all %0d chains shift their pattern", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
