// ============================================================================
// traceback_equivalence.sv  Derivative traceback against release 1.6's
// ============================================================================

module traceback_equivalence (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        step_valid,
  input  logic        step_sof,
  input  logic        step_eof,
  input  logic [63:0] decision_word,
  input  logic [3:0]  best_state,
  input  logic        record_write,
  input  logic [1:0]  record_bank,
  input  logic        record_slot
);

  // The miter's own flops advance once per solver step. The script turns
  // the flops on step_clk into global-clock flops, because the frontend
  // leaves them on an undriven clock.
  (* gclk *) wire step_clk;

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  logic        started = 1'b0;
  logic        clk_last;
  logic        reset_n_last;
  logic        step_valid_last;
  logic        step_sof_last;
  logic        step_eof_last;
  logic [63:0] decision_word_last;
  logic [3:0]  best_state_last;
  logic        record_write_last;
  logic [1:0]  record_bank_last;
  logic        record_slot_last;

  always_ff @(posedge step_clk) begin
    started            <= 1'b1;
    clk_last           <= clk;
    reset_n_last       <= reset_n;
    step_valid_last    <= step_valid;
    step_sof_last      <= step_sof;
    step_eof_last      <= step_eof;
    decision_word_last <= decision_word;
    best_state_last    <= best_state;
    record_write_last  <= record_write;
    record_bank_last   <= record_bank;
    record_slot_last   <= record_slot;
  end

  logic clk_rise;

  assign clk_rise = started && clk && !clk_last;

  // The clock toggles on every step. Every input comes from a register of
  // the top, so it moves only in a step with a rising edge. With
  // SINGLE_CLOCK every step is a whole cycle instead.
`ifndef SINGLE_CLOCK
  always_comb begin
    if (started) begin
      assume (clk != clk_last);
    end
    if (started && !clk_rise) begin
      assume (reset_n == reset_n_last);
      assume (step_valid == step_valid_last);
      assume (step_sof == step_sof_last);
      assume (step_eof == step_eof_last);
      assume (decision_word == decision_word_last);
      assume (best_state == best_state_last);
      assume (record_write == record_write_last);
      assume (record_bank == record_bank_last);
      assume (record_slot == record_slot_last);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Both tracebacks
  // --------------------------------------------------------------------------

  logic        released_search_request;
  logic        released_search_record;
  logic [1:0]  released_search_bank;
  logic        released_search_slot;
  logic [5:0]  released_reversal_address;
  logic        released_emit_valid;
  logic [1:0]  released_emit_main;
  logic [1:0]  released_emit_adjacent;
  logic        released_emit_sof;
  logic        released_emit_eof;

  logic        derived_search_request;
  logic        derived_search_record;
  logic [1:0]  derived_search_bank;
  logic        derived_search_slot;
  logic [5:0]  derived_reversal_address;
  logic        derived_emit_valid;
  logic [1:0]  derived_emit_main;
  logic [1:0]  derived_emit_adjacent;
  logic        derived_emit_sof;
  logic        derived_emit_eof;

  traceback_released u_released (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .step_valid       (step_valid),
    .step_sof         (step_sof),
    .step_eof         (step_eof),
    .decision_word    (decision_word),
    .search_request   (released_search_request),
    .search_record    (released_search_record),
    .search_bank      (released_search_bank),
    .search_slot      (released_search_slot),
    .best_state       (best_state),
    .record_write     (record_write),
    .record_bank      (record_bank),
    .record_slot      (record_slot),
    .reversal_address (released_reversal_address),
    .emit_valid       (released_emit_valid),
    .emit_main        (released_emit_main),
    .emit_adjacent    (released_emit_adjacent),
    .emit_sof         (released_emit_sof),
    .emit_eof         (released_emit_eof)
  );

  traceback u_derived (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .step_valid       (step_valid),
    .step_sof         (step_sof),
    .step_eof         (step_eof),
    .decision_word    (decision_word),
    .search_request   (derived_search_request),
    .search_record    (derived_search_record),
    .search_bank      (derived_search_bank),
    .search_slot      (derived_search_slot),
    .best_state       (best_state),
    .record_write     (record_write),
    .record_bank      (record_bank),
    .record_slot      (record_slot),
    .reversal_address (derived_reversal_address),
    .emit_valid       (derived_emit_valid),
    .emit_main        (derived_emit_main),
    .emit_adjacent    (derived_emit_adjacent),
    .emit_sof         (derived_emit_sof),
    .emit_eof         (derived_emit_eof)
  );

  // --------------------------------------------------------------------------
  // Register file pins
  // --------------------------------------------------------------------------

  logic [3:0]  bank_write_enable;
  logic [5:0]  bank_write_address [4];
  logic [63:0] bank_write_data    [4];
  logic [63:0] bank_write_mask    [4];
  logic [3:0]  bank_read_enable;
  logic [5:0]  bank_read_address  [4];
  logic [63:0] bank_word          [4];

  logic [1:0]  file_write_enable;
  logic [6:0]  file_write_address [2];
  logic [63:0] file_write_data    [2];
  logic [63:0] file_write_mask    [2];
  logic [1:0]  file_read_enable;
  logic [6:0]  file_read_address  [2];
  logic [63:0] file_word          [2];

  assign bank_write_enable     = {u_released.u_sram_3.u_macro.wen_in, u_released.u_sram_2.u_macro.wen_in,
                                  u_released.u_sram_1.u_macro.wen_in, u_released.u_sram_0.u_macro.wen_in};
  assign bank_write_address[0] = u_released.u_sram_0.u_macro.waddr_in;
  assign bank_write_address[1] = u_released.u_sram_1.u_macro.waddr_in;
  assign bank_write_address[2] = u_released.u_sram_2.u_macro.waddr_in;
  assign bank_write_address[3] = u_released.u_sram_3.u_macro.waddr_in;
  assign bank_write_data[0]    = u_released.u_sram_0.u_macro.wdata_in;
  assign bank_write_data[1]    = u_released.u_sram_1.u_macro.wdata_in;
  assign bank_write_data[2]    = u_released.u_sram_2.u_macro.wdata_in;
  assign bank_write_data[3]    = u_released.u_sram_3.u_macro.wdata_in;
  assign bank_write_mask[0]    = u_released.u_sram_0.u_macro.wmask_in;
  assign bank_write_mask[1]    = u_released.u_sram_1.u_macro.wmask_in;
  assign bank_write_mask[2]    = u_released.u_sram_2.u_macro.wmask_in;
  assign bank_write_mask[3]    = u_released.u_sram_3.u_macro.wmask_in;
  assign bank_read_enable      = {u_released.u_sram_3.u_macro.ren_in, u_released.u_sram_2.u_macro.ren_in,
                                  u_released.u_sram_1.u_macro.ren_in, u_released.u_sram_0.u_macro.ren_in};
  assign bank_read_address[0]  = u_released.u_sram_0.u_macro.raddr_in;
  assign bank_read_address[1]  = u_released.u_sram_1.u_macro.raddr_in;
  assign bank_read_address[2]  = u_released.u_sram_2.u_macro.raddr_in;
  assign bank_read_address[3]  = u_released.u_sram_3.u_macro.raddr_in;
  assign bank_word[0]          = u_released.u_sram_0.u_macro.fresh_word;
  assign bank_word[1]          = u_released.u_sram_1.u_macro.fresh_word;
  assign bank_word[2]          = u_released.u_sram_2.u_macro.fresh_word;
  assign bank_word[3]          = u_released.u_sram_3.u_macro.fresh_word;

  assign file_write_enable     = {u_derived.u_sram_1.u_macro.wen_in, u_derived.u_sram_0.u_macro.wen_in};
  assign file_write_address[0] = u_derived.u_sram_0.u_macro.waddr_in;
  assign file_write_address[1] = u_derived.u_sram_1.u_macro.waddr_in;
  assign file_write_data[0]    = u_derived.u_sram_0.u_macro.wdata_in;
  assign file_write_data[1]    = u_derived.u_sram_1.u_macro.wdata_in;
  assign file_write_mask[0]    = u_derived.u_sram_0.u_macro.wmask_in;
  assign file_write_mask[1]    = u_derived.u_sram_1.u_macro.wmask_in;
  assign file_read_enable      = {u_derived.u_sram_1.u_macro.ren_in, u_derived.u_sram_0.u_macro.ren_in};
  assign file_read_address[0]  = u_derived.u_sram_0.u_macro.raddr_in;
  assign file_read_address[1]  = u_derived.u_sram_1.u_macro.raddr_in;
  assign file_word[0]          = u_derived.u_sram_0.u_macro.fresh_word;
  assign file_word[1]          = u_derived.u_sram_1.u_macro.fresh_word;

  // --------------------------------------------------------------------------
  // Memory map
  // --------------------------------------------------------------------------

  // Bank b, address a of the released traceback is register file b[1],
  // address {b[0], a} of the derivative. A read of a file returns the word
  // that the released bank returns when that bank is read at the same
  // address on the same edge. This stands for equal contents, which holds
  // because every write of either traceback is checked below to be the
  // other's write under the map, with the same data, and the map is one to
  // one.
  always_comb begin
    for (int file = 0; file < 2; file++) begin
      if (file_read_enable[file] && bank_read_enable[{1'(file), file_read_address[file][6]}]
          && (bank_read_address[{1'(file), file_read_address[file][6]}] == file_read_address[file][5:0])) begin
        assume (file_word[file] == bank_word[{1'(file), file_read_address[file][6]}]);
      end
    end
  end

  // Every access of either traceback has its counterpart in the other
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_write_enable[bank]) begin
        assert (file_write_enable[bank / 2]);
        assert (file_write_address[bank / 2] == {1'(bank % 2), bank_write_address[bank]});
        assert (file_write_data[bank / 2] == bank_write_data[bank]);
        assert (file_write_mask[bank / 2] == bank_write_mask[bank]);
      end
      if (bank_read_enable[bank]) begin
        assert (file_read_enable[bank / 2]);
        assert (file_read_address[bank / 2] == {1'(bank % 2), bank_read_address[bank]});
      end
    end
    for (int file = 0; file < 2; file++) begin
      if (file_write_enable[file]) begin
        assert (bank_write_enable[{1'(file), file_write_address[file][6]}]);
      end
      if (file_read_enable[file]) begin
        assert (bank_read_enable[{1'(file), file_read_address[file][6]}]);
      end
    end
  end

  // Each file holds the word of the bank that it read last, the merge
  // pointer's or the decode pointer's, and each pointer takes the word of
  // the file that it read, so both tracebacks go on from the same words
  logic [63:0] bank_data [4];
  logic [63:0] file_data [2];
  logic [1:0]  file_bank [2];

  assign bank_data[0] = u_released.u_sram_0.u_macro.rdata_out;
  assign bank_data[1] = u_released.u_sram_1.u_macro.rdata_out;
  assign bank_data[2] = u_released.u_sram_2.u_macro.rdata_out;
  assign bank_data[3] = u_released.u_sram_3.u_macro.rdata_out;
  assign file_data[0] = u_derived.u_sram_0.u_macro.rdata_out;
  assign file_data[1] = u_derived.u_sram_1.u_macro.rdata_out;

  always_comb begin
    for (int file = 0; file < 2; file++) begin
      file_bank[file] = (u_derived.merge_bank_q[1] == 1'(file)) ? u_derived.merge_bank_q : u_derived.decode_bank_q;
      assert (file_data[file] == bank_data[file_bank[file]]);
    end
    assert (u_derived.merge_bank_q == u_released.merge_bank_q);
    assert (u_derived.decode_bank_q == u_released.decode_bank_q);
    assert (u_derived.merge_word == u_released.merge_word);
    assert (u_derived.decode_word == u_released.decode_word);
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // With SINGLE_CLOCK the gated registers of the valid map, the sector
  // records and the record copy load in every cycle, so the ports are
  // compared only with both clocks modelled
`ifndef SINGLE_CLOCK
  always_comb begin
    assert (derived_search_request == released_search_request);
    assert (derived_search_record == released_search_record);
    assert (derived_search_bank == released_search_bank);
    assert (derived_search_slot == released_search_slot);
    assert (derived_reversal_address == released_reversal_address);
    assert (derived_emit_valid == released_emit_valid);
    assert (derived_emit_main == released_emit_main);
    assert (derived_emit_adjacent == released_emit_adjacent);
    assert (derived_emit_sof == released_emit_sof);
    assert (derived_emit_eof == released_emit_eof);
  end
`endif

endmodule
