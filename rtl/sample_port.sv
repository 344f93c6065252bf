// ============================================================================
// sample_port.sv  Equalizer port register, word rules and sector state
// ============================================================================

module sample_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_ready,
  input  logic        scan_en,
  input  logic        eq_valid,
  input  logic        eq_cfg,
  input  logic        eq_sof,
  input  logic        eq_eof,
  input  logic [27:0] eq_data,
  output logic        sample_valid,
  output logic        sample_sof,
  output logic        sample_eof,
  output logic        configuration_valid,
  output logic [27:0] word_data,
  output logic        err_protocol
);

  logic       port_valid;
  logic       port_cfg;
  logic       port_sof;
  logic       port_eof;
  logic [27:0] port_data;
  logic       port_open;

  logic       word_present;
  logic       configuration_word;
  logic       sample_word;
  logic [4:0] tile_field;
  logic [6:0] register_field;
  logic       tile_unmapped;
  logic       register_unmapped;
  logic       malformed;
  logic       configuration_accept;
  logic       error_clear_word;
  logic       error_clear_accept;
  logic       start_accept;
  logic       start_refuse;
  logic       continue_accept;
  logic       continue_refuse;
  logic       sample_accept;
  logic       end_accept;
  logic       word_refuse;
  logic       data_clock;

  logic       sector_open;
  logic       sector_discarding;
  logic       start_blocked;
  logic [5:0] start_count;
  logic       configuration_blocked;
  logic [5:0] end_count;
  logic       refused;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // Every eq_* pin ends at a register, so that the equalizer's budget is
  // spent on the wire alone. The port release is delayed with the word, so
  // that a word is judged by the release of the cycle in which it was driven.
  always_ff @(posedge clk) begin
    port_valid <= eq_valid;
    port_cfg   <= eq_cfg;
    port_sof   <= eq_sof;
    port_eof   <= eq_eof;
    port_data  <= eq_data;
    port_open  <= port_ready;
  end

  // ==========================================================================
  // Word classification
  // ==========================================================================

  assign word_present       = port_valid & port_open;
  assign configuration_word = word_present & port_cfg;
  assign sample_word        = word_present & ~port_cfg;

  // Malformed configuration words
  assign tile_field        = port_data[27:23];
  assign register_field    = port_data[22:16];
  assign tile_unmapped     = tile_field[4] & (|tile_field[3:0]);
  assign register_unmapped = (register_field[6:5] == 2'b11)
                           | ((register_field[6:4] == 3'b000) & (register_field[3] | (register_field[2] & register_field[1])));
  assign malformed         = port_sof | port_eof | tile_unmapped | register_unmapped;

  // Configuration words
  assign configuration_accept = configuration_word
                              & ~malformed
                              & ~sector_open
                              & ~sector_discarding
                              & ~configuration_blocked;

  // Error-clear command, a configuration word that is otherwise malformed.
  // It is judged by the configuration rules and never enters the rings.
  assign error_clear_word   = configuration_word & ~port_sof & ~port_eof & (port_data == 28'hFFF0000);
  assign error_clear_accept = error_clear_word
                            & ~sector_open
                            & ~sector_discarding
                            & ~configuration_blocked;

  // Sample words
  assign start_accept    = sample_word & port_sof & ~sector_open & ~start_blocked;
  assign start_refuse    = sample_word & port_sof & ~sector_open & start_blocked;
  assign continue_accept = sample_word & ~port_sof & sector_open;
  assign continue_refuse = sample_word & ~port_sof & sector_discarding;
  assign sample_accept   = start_accept | continue_accept;
  assign end_accept      = sample_accept & port_eof;

  assign word_refuse = (configuration_word & ~configuration_accept & ~error_clear_accept)
                     | (sample_word & ~sample_accept);

  // ==========================================================================
  // Sector state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sector_open       <= 1'b0;
      sector_discarding <= 1'b0;
    end else begin
      if (start_accept) begin
        sector_open <= ~port_eof;
      end else if (continue_accept & port_eof) begin
        sector_open <= 1'b0;
      end

      if (start_refuse) begin
        sector_discarding <= ~port_eof;
      end else if (start_accept) begin
        sector_discarding <= 1'b0;
      end else if (continue_refuse & port_eof) begin
        sector_discarding <= 1'b0;
      end
    end
  end

  // Sector start spacing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_blocked <= 1'b0;
      start_count   <= 6'd0;
    end else if (start_accept) begin
      start_blocked <= 1'b1;
      start_count   <= 6'd1;
    end else if (start_blocked) begin
      start_blocked <= (start_count != 6'd63);
      start_count   <= start_count + 6'd1;
    end
  end

  // Configuration hold-off after a sector end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      configuration_blocked <= 1'b0;
      end_count             <= 6'd0;
    end else if (end_accept) begin
      configuration_blocked <= 1'b1;
      end_count             <= 6'd1;
    end else if (configuration_blocked) begin
      configuration_blocked <= (end_count != 6'd32);
      end_count             <= end_count + 6'd1;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid        <= 1'b0;
      sample_sof          <= 1'b0;
      sample_eof          <= 1'b0;
      configuration_valid <= 1'b0;
    end else begin
      sample_valid        <= sample_accept;
      sample_sof          <= start_accept;
      sample_eof          <= end_accept;
      configuration_valid <= configuration_accept;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sample_accept | configuration_accept),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    word_data <= port_data;
  end

  // ==========================================================================
  // Protocol error
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refused      <= 1'b0;
      err_protocol <= 1'b0;
    end else begin
      refused      <= word_refuse;
      err_protocol <= (err_protocol | refused) & ~error_clear_accept;
    end
  end

endmodule
