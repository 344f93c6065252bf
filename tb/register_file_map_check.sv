// ============================================================================
// register_file_map_check.sv  Bank map check on both register files
// ============================================================================

module register_file_map_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_enable_0,
  input  logic        write_enable_1,
  input  logic [6:0]  write_address_0,
  input  logic [6:0]  write_address_1,
  input  logic        read_enable_0,
  input  logic        read_enable_1,
  input  logic [6:0]  read_address_0,
  input  logic [6:0]  read_address_1,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,
  input  logic [63:0] merge_word,
  input  logic [63:0] decode_word
);

  // --------------------------------------------------------------------------
  // Step count
  // --------------------------------------------------------------------------

  // Counted here from the traceback's reset, not taken from its counter
  logic [8:0] step_count;
  logic       step_known = 1'b0;
  int         checked_steps = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      step_count <= 9'd0;
      step_known <= 1'b1;
    end
    else begin
      step_count <= step_count + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank map
  // --------------------------------------------------------------------------

  // Word written at step W: period W[8:6] writes bank W[7:6], which lies in
  // register file W[7] at address bit 6 = W[6]. Even periods of a bank write
  // offset k at address k, odd ones at 63 - k.
  function automatic logic [7:0] word_location(input logic [8:0] written_step);
    logic       reversed;
    logic [5:0] offset;
    reversed = written_step[8];
    offset   = written_step[5:0];
    return {written_step[7], written_step[6], reversed ? 6'd63 - offset : offset};
  endfunction

  // At offset j > 0 the merge pointer reads the word written 2j steps
  // earlier, which is offset 64 - j of the period before. At offset 0 it
  // reads offset 0 of the period two back, 128 steps earlier. The decode
  // pointer trails the merge pointer by two periods.
  logic [5:0] offset;
  logic [8:0] merge_step;
  logic [8:0] decode_step;
  logic [7:0] write_location;
  logic [7:0] merge_location;
  logic [7:0] decode_location;

  assign offset          = step_count[5:0];
  assign merge_step      = (offset == 6'd0) ? step_count - 9'd128 : step_count - {2'b00, offset, 1'b0};
  assign decode_step     = merge_step - 9'd128;
  assign write_location  = word_location(step_count);
  assign merge_location  = word_location(merge_step);
  assign decode_location = word_location(decode_step);

  // --------------------------------------------------------------------------
  // Expected access of each register file
  // --------------------------------------------------------------------------

  logic [1:0] write_enable;
  logic [6:0] write_address [2];
  logic [1:0] read_enable;
  logic [6:0] read_address  [2];
  logic [63:0] read_data    [2];

  assign write_enable     = {write_enable_1, write_enable_0};
  assign write_address[0] = write_address_0;
  assign write_address[1] = write_address_1;
  assign read_enable      = {read_enable_1, read_enable_0};
  assign read_address[0]  = read_address_0;
  assign read_address[1]  = read_address_1;
  assign read_data[0]     = read_data_0;
  assign read_data[1]     = read_data_1;

  logic [6:0] expected_read  [2];
  logic       merge_file_q;
  logic       decode_file_q;
  logic       select_known = 1'b0;

  always_comb begin
    for (int file = 0; file < 2; file++) begin
      expected_read[file] = (merge_location[7] == 1'(file)) ? merge_location[6:0] : decode_location[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (step_known) begin
      assert (merge_location[7] != decode_location[7])
        else $error("register_file_map_check %m: step %0d: merge and decode pointers both in register file %0d",
                    step_count, merge_location[7]);

      for (int file = 0; file < 2; file++) begin
        assert (read_enable[file] === 1'b1 && read_address[file] === expected_read[file])
          else $error("register_file_map_check %m: step %0d (period %0d offset %0d): register file %0d read enable %b address %0d, expected the %s pointer at address %0d",
                      step_count, step_count[8:6], offset, file, read_enable[file], read_address[file],
                      (merge_location[7] == 1'(file)) ? "merge" : "decode", expected_read[file]);

        assert (write_enable[file] === (write_location[7] == 1'(file))
                && (write_location[7] != 1'(file) || write_address[file] === write_location[6:0]))
          else $error("register_file_map_check %m: step %0d (period %0d offset %0d): register file %0d write enable %b address %0d, expected enable %b address %0d",
                      step_count, step_count[8:6], offset, file, write_enable[file], write_address[file],
                      write_location[7] == 1'(file), write_location[6:0]);
      end

      // Read data of the previous edge, taken from the file that each
      // pointer read
      if (select_known) begin
        assert (merge_word === read_data[merge_file_q])
          else $error("register_file_map_check %m: step %0d: merge word not taken from register file %0d, which the merge pointer read",
                      step_count, merge_file_q);
        assert (decode_word === read_data[decode_file_q])
          else $error("register_file_map_check %m: step %0d: decode word not taken from register file %0d, which the decode pointer read",
                      step_count, decode_file_q);
      end

      checked_steps++;
      merge_file_q  <= merge_location[7];
      decode_file_q <= decode_location[7];
      select_known  <= 1'b1;
    end
  end

  // A run in which the traceback never left reset checks nothing, which
  // must not pass unnoticed
  final begin
    assert (checked_steps > 0)
      else $error("register_file_map_check %m: no register file access checked, the traceback never saw a reset");
  end

endmodule

// Every traceback of the derivative, with the register files' own pins
bind traceback register_file_map_check u_register_file_map_check (
  .clk             (clk),
  .reset_n         (reset_n),
  .write_enable_0  (u_sram_0.u_macro.wen_in),
  .write_enable_1  (u_sram_1.u_macro.wen_in),
  .write_address_0 (u_sram_0.u_macro.waddr_in),
  .write_address_1 (u_sram_1.u_macro.waddr_in),
  .read_enable_0   (u_sram_0.u_macro.ren_in),
  .read_enable_1   (u_sram_1.u_macro.ren_in),
  .read_address_0  (u_sram_0.u_macro.raddr_in),
  .read_address_1  (u_sram_1.u_macro.raddr_in),
  .read_data_0     (u_sram_0.u_macro.rdata_out),
  .read_data_1     (u_sram_1.u_macro.rdata_out),
  .merge_word      (merge_word),
  .decode_word     (decode_word)
);
