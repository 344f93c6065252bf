// ============================================================================
// otemanu_det_tb.sv  Self-checking testbench of the detector
// ============================================================================

// Folder of the case files, relative to the folder that the run starts in
`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module otemanu_det_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------

  // The source cycle in an expected word has 16 bits.
  localparam int MAX_CYCLES         = 65536;
  localparam int LATENCY            = 278;
  localparam int STEADY_MINIMUM     = 3000;
  localparam int PRINTED_MISMATCHES = 20;
  localparam int MAX_MISMATCHES     = 100;

  // Cycles allowed past the last stimulus line
  parameter  int WATCHDOG_CYCLES    = 1000;

  // --------------------------------------------------------------------------
  // Stimulus and expected words
  // --------------------------------------------------------------------------

  // Bit 36 and bit 32 stay set on lines that the files do not reach.
  logic [36:0] stimulus [0:MAX_CYCLES];
  logic [32:0] expected [0:MAX_CYCLES-1];

  localparam int STIM_END   = 35;
  localparam int STIM_RESET = 34;
  localparam int STIM_VALID = 33;
  localparam int STIM_CFG   = 32;
  localparam int STIM_SOF   = 31;
  localparam int STIM_EOF   = 30;

  localparam int EXP_DONT_CARE = 9;
  localparam int EXP_ERROR     = 8;
  localparam int EXP_BUSY      = 7;
  localparam int EXP_VALID     = 6;

  localparam logic [27:0] ERROR_CLEAR = 28'hFFF0000;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        eq_valid;
  logic        eq_cfg;
  logic        eq_sof;
  logic        eq_eof;
  logic [27:0] eq_data;
  logic        dec_valid;
  logic [1:0]  dec_main;
  logic [1:0]  dec_adj;
  logic        dec_sof;
  logic        dec_eof;
  logic        cfg_busy;
  logic        err_protocol;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  otemanu_det dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .eq_valid     (eq_valid),
    .eq_cfg       (eq_cfg),
    .eq_sof       (eq_sof),
    .eq_eof       (eq_eof),
    .eq_data      (eq_data),
    .dec_valid    (dec_valid),
    .dec_main     (dec_main),
    .dec_adj      (dec_adj),
    .dec_sof      (dec_sof),
    .dec_eof      (dec_eof),
    .cfg_busy     (cfg_busy),
    .err_protocol (err_protocol),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string   test_name;
  realtime period_ns     = 1.25;
  logic    clock_enable  = 1'b0;
  logic    finished      = 1'b0;
  int      cycle_count   = 0;
  int      cycles_run    = 0;
  int      checked       = 0;
  int      mismatches    = 0;
  int      check_errors  = 0;

  // Latency and steady window
  int      latency_max   = 0;
  int      valid_outputs = 0;
  int      run_length    = 0;
  int      run_start     = 0;
  int      steady_length = 0;
  int      steady_start  = 0;
  int      run_bits      = 0;
  int      steady_bits   = 0;

  // Previous checked cycle
  logic    previous_checked = 1'b0;
  logic    previous_error   = 1'b0;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    wait (clock_enable);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    wait (clock_enable);
    #((cycle_count + WATCHDOG_CYCLES) * period_ns);
    wait (!finished);
    $display("ERROR watchdog: run passed the last stimulus cycle %0d by %0d cycles", cycle_count - 1,
             WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  task automatic report_figures();
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycles_run);
    if (test_name == "workload") begin
      $display("steady window: cycles %0d to %0d, %0d cycles", steady_start,
               steady_start + steady_length - 1, steady_length);
      if (steady_length > 0) begin
        $display("FIGURE decided_bits_per_cycle %.3f", real'(steady_bits) / steady_length);
      end
      else begin
        $display("FIGURE decided_bits_per_cycle 0.000");
      end
    end
  endtask

  task automatic finish_run(input string reason);
    report_figures();
    $display("test %s: %0d cycles, %0d checked, %0d mismatches, %0d check errors, %0d valid outputs",
             test_name, cycles_run, checked, mismatches, check_errors, valid_outputs);
    if (reason != "") begin
      $display("ERROR %s", reason);
    end
    if (reason == "" && mismatches == 0 && check_errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;

    // The simulator may complete the current time step after $finish.
    wait (!finished);
  endtask

  task automatic count_error();
    if (mismatches + check_errors >= MAX_MISMATCHES) begin
      finish_run($sformatf("stopped after %0d errors", MAX_MISMATCHES));
    end
  endtask

  task automatic compare(input int cycle, input string signal, input logic [1:0] want,
                         input logic [1:0] got);
    if (got !== want) begin
      mismatches++;
      if (mismatches + check_errors <= PRINTED_MISMATCHES) begin
        $display("MISMATCH cycle %0d %s expected %0h got %0h", cycle, signal, want, got);
      end
      count_error();
    end
  endtask

  task automatic check_failed(input int cycle, input string message);
    check_errors++;
    if (mismatches + check_errors <= PRINTED_MISMATCHES) begin
      $display("CHECK cycle %0d %s", cycle, message);
    end
    count_error();
  endtask

  // --------------------------------------------------------------------------
  // Stimulus drive
  // --------------------------------------------------------------------------

  task automatic drive(input int cycle);
    logic [36:0] word;
    word     = stimulus[cycle];
    rst_n    = word[STIM_RESET];
    eq_valid = word[STIM_VALID];
    eq_cfg   = word[STIM_CFG];
    eq_sof   = word[STIM_SOF];
    eq_eof   = word[STIM_EOF];
    eq_data  = word[27:0];
  endtask

  // --------------------------------------------------------------------------
  // Error-clear command
  // --------------------------------------------------------------------------

  // A command counts only where the port judges words, which excludes
  // cycles X+1 to R+3 of a reset.
  function automatic logic judged_clear(input int cycle);
    logic [36:0] word;
    if (cycle < 4) begin
      return 1'b0;
    end
    word = stimulus[cycle];
    if (word[STIM_VALID] !== 1'b1 || word[STIM_CFG] !== 1'b1 || word[STIM_SOF] !== 1'b0 ||
        word[STIM_EOF] !== 1'b0 || word[27:0] !== ERROR_CLEAR) begin
      return 1'b0;
    end
    for (int back = 1; back <= 4; back++) begin
      if (stimulus[cycle - back][STIM_RESET] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  task automatic check_cycle(input int cycle);
    logic [32:0] want;
    logic [36:0] source_word;
    int          source;
    want = expected[cycle];

    // Undefined outputs before the first reset
    if (want[EXP_DONT_CARE]) begin
      previous_checked = 1'b0;
      run_length       = 0;
      run_bits         = 0;
      return;
    end
    checked++;

    // Comparison with the expected word
    compare(cycle, "dec_valid",     {1'b0, want[EXP_VALID]}, {1'b0, dec_valid});
    compare(cycle, "dec_main",      want[5:4],               dec_main);
    compare(cycle, "dec_adj",       want[3:2],               dec_adj);
    compare(cycle, "dec_sof",       {1'b0, want[1]},         {1'b0, dec_sof});
    compare(cycle, "dec_eof",       {1'b0, want[0]},         {1'b0, dec_eof});
    compare(cycle, "cfg_busy",      {1'b0, want[EXP_BUSY]},  {1'b0, cfg_busy});
    compare(cycle, "err_protocol",  {1'b0, want[EXP_ERROR]}, {1'b0, err_protocol});
    if (scan_out !== '0) begin
      mismatches++;
      if (mismatches + check_errors <= PRINTED_MISMATCHES) begin
        $display("MISMATCH cycle %0d scan_out expected 0 got %0h", cycle, scan_out);
      end
      count_error();
    end

    // Decisions are 0 without dec_valid
    if (dec_valid !== 1'b1 && {dec_main, dec_adj, dec_sof, dec_eof} !== '0) begin
      check_failed(cycle, $sformatf("dec_valid %0b with dec_main %0h dec_adj %0h dec_sof %0b dec_eof %0b",
                                    dec_valid, dec_main, dec_adj, dec_sof, dec_eof));
    end

    // err_protocol falls only after a reset cycle or an error-clear command
    if (previous_checked && previous_error === 1'b1 && err_protocol !== 1'b1) begin
      if ((cycle < 3 || stimulus[cycle - 3][STIM_RESET] !== 1'b0) && !judged_clear(cycle - 2)) begin
        check_failed(cycle, "err_protocol fell without a reset or an error-clear command before it");
      end
    end
    previous_checked = 1'b1;
    previous_error   = err_protocol;

    // Fixed latency of every valid output
    if (dec_valid === 1'b1) begin
      valid_outputs++;
      source = cycle - LATENCY;
      if (source < 0) begin
        check_failed(cycle, $sformatf("dec_valid earlier than the latency of %0d cycles", LATENCY));
      end
      else begin
        source_word = stimulus[source];
        if (source_word[STIM_VALID] !== 1'b1 || source_word[STIM_CFG] !== 1'b0 ||
            source_word[STIM_RESET] !== 1'b1) begin
          check_failed(cycle, $sformatf("dec_valid without a sample word in cycle %0d", source));
        end
        if (dec_sof !== source_word[STIM_SOF] || dec_eof !== source_word[STIM_EOF]) begin
          check_failed(cycle, $sformatf("dec_sof %0b dec_eof %0b against eq_sof %0b eq_eof %0b in cycle %0d",
                                        dec_sof, dec_eof, source_word[STIM_SOF], source_word[STIM_EOF],
                                        source));
        end
      end
      if (want[EXP_VALID]) begin
        if (cycle - int'(want[31:16]) > latency_max) begin
          latency_max = cycle - int'(want[31:16]);
        end
        if (cycle - int'(want[31:16]) != LATENCY) begin
          check_failed(cycle, $sformatf("latency %0d, not %0d (source cycle %0d)",
                                        cycle - int'(want[31:16]), LATENCY, want[31:16]));
        end
      end
    end

    // Steady window
    if (dec_valid === 1'b1) begin
      if (run_length == 0) begin
        run_start = cycle;
      end
      run_length++;

      // Two main-track bits per decision word
      run_bits = run_bits + 2;
      if (run_length > steady_length) begin
        steady_length = run_length;
        steady_start  = run_start;
        steady_bits   = run_bits;
      end
    end
    else begin
      run_length = 0;
      run_bits   = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Files
  // --------------------------------------------------------------------------

  task automatic load_files();
    string stimulus_file;
    string expected_file;
    int    handle;

    stimulus_file = {`CASE_DIR, test_name, ".stim"};
    expected_file = {`CASE_DIR, test_name, ".exp"};
    for (int line = 0; line <= MAX_CYCLES; line++) begin
      stimulus[line] = {1'b1, 36'h0};
    end
    for (int line = 0; line < MAX_CYCLES; line++) begin
      expected[line] = {1'b1, 32'h0};
    end

    handle = $fopen(stimulus_file, "r");
    if (handle == 0) begin
      finish_run({"cannot open ", stimulus_file});
    end
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      finish_run({"cannot open ", expected_file});
    end
    $fclose(handle);
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    // Length from the end marker
    cycle_count = -1;
    for (int line = 0; line <= MAX_CYCLES; line++) begin
      if (stimulus[line][36] === 1'b1) begin
        break;
      end
      if (stimulus[line][STIM_END] === 1'b1) begin
        cycle_count = line;
        break;
      end
    end
    if (cycle_count <= 0) begin
      finish_run({"no end marker in ", stimulus_file});
    end
    if (expected[cycle_count - 1][32] !== 1'b0 ||
        (cycle_count < MAX_CYCLES && expected[cycle_count][32] !== 1'b1)) begin
      finish_run($sformatf("%s does not hold exactly %0d lines", expected_file, cycle_count));
    end
    $display("test %s: %0d cycles, period %.3f ns", test_name, cycle_count, period_ns);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Inputs change a quarter period after the rising edge and outputs are
  // sampled a quarter period before it, so neither races the design's edge.
  initial begin
    scan_en  = 1'b0;
    scan_in  = '0;
    rst_n    = 1'b0;
    eq_valid = 1'b0;
    eq_cfg   = 1'b0;
    eq_sof   = 1'b0;
    eq_eof   = 1'b0;
    eq_data  = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      finish_run("no +test=NAME");
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        finish_run("+period_ns must be positive");
      end
    end
    load_files();

    drive(0);
    clock_enable = 1'b1;
    #(period_ns / 4.0);
    check_cycle(0);
    cycles_run = 1;

    for (int cycle = 1; cycle < cycle_count; cycle++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      drive(cycle);
      #(period_ns / 2.0);
      check_cycle(cycle);
      cycles_run = cycle + 1;
    end

    if (test_name == "workload" && steady_length < STEADY_MINIMUM) begin
      finish_run($sformatf("steady window of %0d cycles is shorter than %0d", steady_length,
                           STEADY_MINIMUM));
    end
    if (checked == 0) begin
      finish_run("no cycle was checked");
    end
    finish_run("");
  end

endmodule
