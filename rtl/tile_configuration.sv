// ============================================================================
// tile_configuration.sv  Tile registers and predictor table slice
// ============================================================================

module tile_configuration #(
  parameter  int ORDER       = 3,
  localparam int FIRST_ORDER = (ORDER > 3) ? 3 : ORDER
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic [3:0]                         index,
  input  logic                               write_valid,
  input  logic [4:0]                         write_tile,
  input  logic [6:0]                         write_address,
  input  logic [7:0]                         write_data,
  output logic [3:0]                         state,
  output logic [7:0]                         target_current,
  output logic [7:0]                         target_previous,
  output logic [7:0]                         interference_current,
  output logic [7:0]                         interference_previous,
  output logic [7:0]                         adjacent_gain,
  output logic [ORDER-1:0][7:0]              second_coefficient,
  output logic [7:0]                         second_bias,
  output logic [1:0][FIRST_ORDER-1:0][7:0]   first_coefficient,
  output logic [1:0][7:0]                    first_bias
);

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  localparam logic [4:0] BROADCAST = 5'd16;

  logic [6:0] address;
  logic [7:0] data;
  logic       selected;

  assign address = write_address;
  assign data    = write_data;

  assign selected = write_valid && ((write_tile == {1'b0, index}) || (write_tile == BROADCAST));

  // Table address fields
  logic       bias_write;
  logic [3:0] bias_pattern;
  logic       coefficient_write;
  logic [5:0] coefficient_offset;
  logic [3:0] coefficient_pattern;
  logic [1:0] coefficient_tap;

  assign bias_write   = selected && (address[6:4] == 3'b001);
  assign bias_pattern = address[3:0];

  assign coefficient_offset  = 6'(address - 7'h20);
  assign coefficient_write   = selected && (address >= 7'h20) && (address < 7'h60);
  assign coefficient_pattern = coefficient_offset[5:2];
  assign coefficient_tap     = coefficient_offset[1:0];

  // Patterns of the three entries under the current state index
  logic [2:0][3:0] entry_pattern;
  logic [2:0]      entry_bias_write;
  logic [2:0]      entry_coefficient_write;

  assign entry_pattern[0] = state;
  assign entry_pattern[1] = {1'b0, state[3:1]};
  assign entry_pattern[2] = {1'b1, state[3:1]};

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry_match
    assign entry_bias_write[entry]        = bias_write        && (bias_pattern        == entry_pattern[entry]);
    assign entry_coefficient_write[entry] = coefficient_write && (coefficient_pattern == entry_pattern[entry]);
  end

  // --------------------------------------------------------------------------
  // State index
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= index;
    end
    else if (selected && (address == 7'h00)) begin
      state <= data[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Taps and adjacent gain
  // --------------------------------------------------------------------------

  // Addresses 0x01 to 0x05 in order: G0, G1, I0, I1, ADJ_GAIN
  logic [4:0][7:0] tap_value;

  for (genvar tap = 0; tap < 5; tap++) begin : g_tap
    logic write;
    logic register_clk;

    assign write = selected && (address == 7'(tap + 1));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write | reset),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (reset) begin
        tap_value[tap] <= '0;
      end
      else begin
        tap_value[tap] <= data;
      end
    end
  end

  assign target_current        = tap_value[0];
  assign target_previous       = tap_value[1];
  assign interference_current  = tap_value[2];
  assign interference_previous = tap_value[3];
  assign adjacent_gain         = tap_value[4];

  // --------------------------------------------------------------------------
  // Predictor table slice
  // --------------------------------------------------------------------------

  // Entry 0 serves the second sample of every branch (pattern s). Entries 1
  // and 2 serve the first sample (patterns s >> 1 and 8 + (s >> 1)), which
  // never uses a fourth coefficient, so they store at most three.
  logic [2:0][7:0]       bias_value;
  logic [2:0][3:0][7:0]  coefficient_value;

  for (genvar entry = 0; entry < 3; entry++) begin : g_table
    localparam int TAPS = (entry == 0) ? ORDER : FIRST_ORDER;

    logic bias_clk;

    clock_gate u_bias_gate (
      .clk         (clk),
      .enable      (entry_bias_write[entry] | reset),
      .test_enable (scan_en),
      .gated_clk   (bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      if (reset) begin
        bias_value[entry] <= '0;
      end
      else begin
        bias_value[entry] <= data;
      end
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_coefficient
      logic write;
      logic register_clk;

      assign write = entry_coefficient_write[entry] && (coefficient_tap == 2'(tap));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write | reset),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
      );

      always_ff @(posedge register_clk) begin
        if (reset) begin
          coefficient_value[entry][tap] <= '0;
        end
        else begin
          coefficient_value[entry][tap] <= data;
        end
      end
    end

    for (genvar tap = TAPS; tap < 4; tap++) begin : g_unused
      assign coefficient_value[entry][tap] = '0;
    end
  end

  for (genvar tap = 0; tap < ORDER; tap++) begin : g_second_coefficient
    assign second_coefficient[tap] = coefficient_value[0][tap];
  end

  for (genvar tap = 0; tap < FIRST_ORDER; tap++) begin : g_first_coefficient
    assign first_coefficient[0][tap] = coefficient_value[1][tap];
    assign first_coefficient[1][tap] = coefficient_value[2][tap];
  end

  assign second_bias   = bias_value[0];
  assign first_bias[0] = bias_value[1];
  assign first_bias[1] = bias_value[2];

endmodule
