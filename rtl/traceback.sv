// ============================================================================
// traceback.sv  Banked survivor memory with merge and decode pointers
// ============================================================================

module traceback (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        step_valid,
  input  logic        step_sof,
  input  logic        step_eof,
  input  logic [63:0] decision_word,
  output logic        search_request,
  output logic        search_record,
  output logic [1:0]  search_bank,
  output logic        search_slot,
  input  logic [3:0]  best_state,
  input  logic        record_write,
  input  logic [1:0]  record_bank,
  input  logic        record_slot,
  output logic [5:0]  reversal_address,
  output logic        emit_valid,
  output logic [1:0]  emit_main,
  output logic [1:0]  emit_adjacent,
  output logic        emit_sof,
  output logic        emit_eof
);

  logic [8:0]  step;
  logic [5:0]  offset;
  logic [2:0]  period;
  logic        bank_start;
  logic        bank_end;
  logic        select_start;
  logic [1:0]  write_bank;
  logic [5:0]  write_address;
  logic [5:0]  read_offset;
  logic [2:0]  merge_period;
  logic [2:0]  decode_period;
  logic [1:0]  merge_bank;
  logic [5:0]  merge_address;
  logic [1:0]  decode_bank;
  logic [5:0]  decode_address;
  logic [1:0]  lookup_bank;
  logic [1:0]  copy_bank;
  logic [6:0]  reversal_step;

  logic [3:0]  sram_write_enable;
  logic [3:0]  sram_read_enable;
  logic [5:0]  sram_read_address [4];
  logic [63:0] sram_read_data    [4];

  logic        merge_valid;
  logic        decode_valid;
  logic        end_slot;
  logic        lookup_match;
  logic [3:0]  lookup_state;
  logic        records_start_valid;
  logic [5:0]  records_start_offset;
  logic [1:0]  records_end_valid;
  logic [11:0] records_end_offset;
  logic [7:0]  records_end_state;

  logic        copy_clock;
  logic        copy_start_valid;
  logic [5:0]  copy_start_offset;
  logic [1:0]  copy_end_valid;
  logic [5:0]  copy_end_offset [2];
  logic [3:0]  copy_end_state  [2];
  logic [1:0]  copy_step_hit;
  logic [1:0]  copy_previous_hit;

  logic [1:0]  merge_bank_q;
  logic        merge_valid_q;
  logic        merge_replace_q;
  logic [3:0]  merge_replace_state_q;
  logic [1:0]  decode_bank_q;
  logic        decode_valid_q;
  logic        decode_sof_q;
  logic        decode_eof_q;
  logic        decode_replace_q;
  logic [3:0]  decode_replace_state_q;

  logic [63:0] merge_word;
  logic [63:0] decode_word;
  logic [3:0]  merge_state;
  logic [3:0]  decode_state;
  logic [1:0]  merge_decision;
  logic [1:0]  decode_decision;
  logic [1:0]  decode_adjacent;
  logic [3:0]  merge_step;
  logic [3:0]  decode_step;
  logic [3:0]  merge_next;
  logic [3:0]  decode_next;

  // ==========================================================================
  // Step counter
  // ==========================================================================

  // Bits 7:6 are the bank, bit 8 the direction of its current use
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= 9'd0;
    end else begin
      step <= step + 9'd1;
    end
  end

  assign offset       = step[5:0];
  assign period       = step[8:6];
  assign bank_start   = (offset == 6'd0);
  assign bank_end     = (offset == 6'd63);
  assign select_start = (offset == 6'd1);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  // Write side
  assign write_bank    = period[1:0];
  assign write_address = offset ^ {6{period[2]}};

  // Both pointers read offset j at period offset 64 - j, so at offset 0 they
  // finish the banks of the previous period
  assign read_offset    = 6'd0 - offset;
  assign merge_period   = period - (bank_start ? 3'd2 : 3'd1);
  assign decode_period  = period - (bank_start ? 3'd4 : 3'd3);
  assign merge_bank     = merge_period[1:0];
  assign merge_address  = read_offset ^ {6{merge_period[2]}};
  assign decode_bank    = decode_period[1:0];
  assign decode_address = read_offset ^ {6{decode_period[2]}};

  // The merge pointer moves into offset j - 1, which is offset 63 of the
  // bank before when j is 0
  assign lookup_bank = period[1:0] - (bank_start ? 2'd3 : 2'd1);

  // Bank of the decode that starts at offset 1
  assign copy_bank = period[1:0] - 2'd3;

  // ==========================================================================
  // SRAM banks
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sram_write_enable[bank] = (write_bank == 2'(bank));
      sram_read_enable[bank]  = (merge_bank == 2'(bank)) | (decode_bank == 2'(bank));
      sram_read_address[bank] = (merge_bank == 2'(bank)) ? merge_address : decode_address;
    end
  end

  sram_1r1w_64x64 u_sram_0 (
    .clk           (clk),
    .write_enable  (sram_write_enable[0]),
    .write_address (write_address),
    .write_data    (decision_word),
    .read_enable   (sram_read_enable[0]),
    .read_address  (sram_read_address[0]),
    .read_data     (sram_read_data[0])
  );

  sram_1r1w_64x64 u_sram_1 (
    .clk           (clk),
    .write_enable  (sram_write_enable[1]),
    .write_address (write_address),
    .write_data    (decision_word),
    .read_enable   (sram_read_enable[1]),
    .read_address  (sram_read_address[1]),
    .read_data     (sram_read_data[1])
  );

  sram_1r1w_64x64 u_sram_2 (
    .clk           (clk),
    .write_enable  (sram_write_enable[2]),
    .write_address (write_address),
    .write_data    (decision_word),
    .read_enable   (sram_read_enable[2]),
    .read_address  (sram_read_address[2]),
    .read_data     (sram_read_data[2])
  );

  sram_1r1w_64x64 u_sram_3 (
    .clk           (clk),
    .write_enable  (sram_write_enable[3]),
    .write_address (write_address),
    .write_data    (decision_word),
    .read_enable   (sram_read_enable[3]),
    .read_address  (sram_read_address[3]),
    .read_data     (sram_read_data[3])
  );

  // ==========================================================================
  // Valid map and sector records
  // ==========================================================================

  valid_map u_valid_map (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_valid    (step_valid),
    .merge_bank     (merge_bank),
    .merge_address  (merge_address),
    .decode_bank    (decode_bank),
    .decode_address (decode_address),
    .merge_valid    (merge_valid),
    .decode_valid   (decode_valid)
  );

  sector_records u_sector_records (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .write_bank        (write_bank),
    .write_offset      (offset),
    .bank_start        (bank_start),
    .step_sof          (step_sof),
    .step_eof          (step_eof),
    .end_slot          (end_slot),
    .state_write       (record_write),
    .state_bank        (record_bank),
    .state_slot        (record_slot),
    .best_state        (best_state),
    .lookup_bank       (lookup_bank),
    .lookup_offset     (~offset),
    .lookup_match      (lookup_match),
    .lookup_state      (lookup_state),
    .copy_bank         (copy_bank),
    .copy_start_valid  (records_start_valid),
    .copy_start_offset (records_start_offset),
    .copy_end_valid    (records_end_valid),
    .copy_end_offset   (records_end_offset),
    .copy_end_state    (records_end_state)
  );

  // Best-state search requests, at every bank end and every sector end
  assign search_request = bank_end | step_eof;
  assign search_record  = step_eof;
  assign search_bank    = write_bank;
  assign search_slot    = end_slot;

  // ==========================================================================
  // Decode copy of the records
  // ==========================================================================

  // Taken at offset 0 of the period, before the decoded bank is reused
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (bank_start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!reset_n) begin
      copy_start_valid <= 1'b0;
      copy_end_valid   <= 2'b00;
    end else begin
      copy_start_valid <= records_start_valid;
      copy_end_valid   <= records_end_valid;
    end
  end

  always_ff @(posedge copy_clock) begin
    copy_start_offset  <= records_start_offset;
    copy_end_offset[0] <= records_end_offset[5:0];
    copy_end_offset[1] <= records_end_offset[11:6];
    copy_end_state[0]  <= records_end_state[3:0];
    copy_end_state[1]  <= records_end_state[7:4];
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      copy_step_hit[slot]     = copy_end_valid[slot] & (copy_end_offset[slot] == read_offset);
      copy_previous_hit[slot] = copy_end_valid[slot] & (copy_end_offset[slot] == ~offset);
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid_q    <= 1'b0;
      merge_replace_q  <= 1'b0;
      decode_valid_q   <= 1'b0;
      decode_sof_q     <= 1'b0;
      decode_eof_q     <= 1'b0;
      decode_replace_q <= 1'b0;
    end else begin
      merge_valid_q    <= merge_valid;
      merge_replace_q  <= lookup_match;
      decode_valid_q   <= decode_valid;
      decode_sof_q     <= copy_start_valid & (copy_start_offset == read_offset);
      decode_eof_q     <= |copy_step_hit;
      decode_replace_q <= |copy_previous_hit;
    end
  end

  always_ff @(posedge clk) begin
    merge_bank_q           <= merge_bank;
    merge_replace_state_q  <= lookup_state;
    decode_bank_q          <= decode_bank;
    decode_replace_state_q <= copy_previous_hit[0] ? copy_end_state[0] : copy_end_state[1];
  end

  // ==========================================================================
  // Traceback select
  // ==========================================================================

  assign merge_word  = sram_read_data[merge_bank_q];
  assign decode_word = sram_read_data[decode_bank_q];

  assign merge_decision  = merge_word[4*merge_state +: 2];
  assign decode_decision = decode_word[4*decode_state +: 2];
  assign decode_adjacent = decode_word[4*decode_state + 2 +: 2];

  // A bubble keeps the state, a recorded sector end replaces it
  assign merge_step  = merge_valid_q ? {merge_decision, merge_state[3:2]} : merge_state;
  assign decode_step = decode_valid_q ? {decode_decision, decode_state[3:2]} : decode_state;
  assign merge_next  = merge_replace_q ? merge_replace_state_q : merge_step;
  assign decode_next = decode_replace_q ? decode_replace_state_q : decode_step;

  // At offset 1 the merge pointer starts on the new bank from the best state,
  // and the decode pointer takes the state where the merge ended
  always_ff @(posedge clk) begin
    merge_state  <= select_start ? best_state : merge_next;
    decode_state <= select_start ? merge_next : decode_next;
  end

  // ==========================================================================
  // Decode register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      emit_valid <= 1'b0;
      emit_sof   <= 1'b0;
      emit_eof   <= 1'b0;
    end else begin
      emit_valid <= decode_valid_q;
      emit_sof   <= decode_valid_q & decode_sof_q;
      emit_eof   <= decode_valid_q & decode_eof_q;
    end
  end

  always_ff @(posedge clk) begin
    emit_main     <= {2{decode_valid_q}} & {decode_state[0], decode_state[1]};
    emit_adjacent <= {2{decode_valid_q}} & decode_adjacent;
  end

  // Reversal address, with the direction alternating every 64 entries
  assign reversal_step    = step[6:0] - 7'd3;
  assign reversal_address = reversal_step[5:0] ^ {6{reversal_step[6]}};

endmodule
