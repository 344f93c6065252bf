// ==============================================================================
// reset_tb.sv  control outputs known after reset from an unknown start
// ==============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam real PERIOD        = 1.25;
  localparam int  START_CYCLES  = 3;
  localparam int  RUN_CYCLES    = 360;

  // Reset pulse in cycle X, first accepted word in cycle R+4
  localparam int  RESET_CYCLE   = START_CYCLES;
  localparam int  RELEASE_CYCLE = RESET_CYCLE + 1;
  localparam int  FIRST_WORD    = RELEASE_CYCLE + 4;
  localparam int  CHECK_FROM    = RESET_CYCLE + 3;

  // Configuration words, broadcast to every tile
  localparam logic [4:0] BROADCAST = 5'd16;
  localparam logic [6:0] G0        = 7'h01;
  localparam logic [6:0] G1        = 7'h02;
  localparam logic [6:0] I0        = 7'h03;
  localparam logic [6:0] ADJ_GAIN  = 7'h05;

  localparam int  SECTOR_WORDS  = 16;

  logic        clk = 1'b1;
  logic        rst_n;
  logic        eq_valid;
  logic        eq_cfg;
  logic        eq_sof;
  logic        eq_eof;
  logic [27:0] eq_data;
  logic        scan_en;
  logic [17:0] scan_in;
  wire         dec_valid;
  wire  [1:0]  dec_main;
  wire  [1:0]  dec_adj;
  wire         dec_sof;
  wire         dec_eof;
  wire         cfg_busy;
  wire         err_protocol;
  wire  [17:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  otemanu_det dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .eq_valid      (eq_valid),
    .eq_cfg        (eq_cfg),
    .eq_sof        (eq_sof),
    .eq_eof        (eq_eof),
    .eq_data       (eq_data),
    .dec_valid     (dec_valid),
    .dec_main      (dec_main),
    .dec_adj       (dec_adj),
    .dec_sof       (dec_sof),
    .dec_eof       (dec_eof),
    .cfg_busy      (cfg_busy),
    .err_protocol  (err_protocol),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  task automatic drive(input int cycle);
    logic [27:0] sample;
    rst_n    = (cycle == RESET_CYCLE) ? 1'b0 : 1'b1;
    eq_valid = 1'b0;
    eq_cfg   = 1'b0;
    eq_sof   = 1'b0;
    eq_eof   = 1'b0;
    eq_data  = 28'd0;
    scan_en  = 1'b0;
    scan_in  = 18'd0;

    if (cycle < RESET_CYCLE) begin
      rst_n    = 1'bx;
      eq_valid = 1'bx;
      eq_cfg   = 1'bx;
      eq_sof   = 1'bx;
      eq_eof   = 1'bx;
      eq_data  = 'x;
    end else if (cycle >= FIRST_WORD && cycle < FIRST_WORD + 4) begin
      eq_valid = 1'b1;
      eq_cfg   = 1'b1;
      case (cycle - FIRST_WORD)
        0: eq_data = {BROADCAST, G0,       16'h0020};
        1: eq_data = {BROADCAST, G1,       16'h0010};
        2: eq_data = {BROADCAST, I0,       16'h0008};
        default: eq_data = {BROADCAST, ADJ_GAIN, 16'h0018};
      endcase
    end else if (cycle >= FIRST_WORD + 4 && cycle < FIRST_WORD + 4 + SECTOR_WORDS) begin
      sample   = {7'(cycle * 5), 7'(-cycle * 3), 7'(cycle * 11), 7'(cycle * 7)};
      eq_valid = 1'b1;
      eq_sof   = (cycle == FIRST_WORD + 4);
      eq_eof   = (cycle == FIRST_WORD + 3 + SECTOR_WORDS);
      eq_data  = sample;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------------

  int unknown_control = 0;
  int unknown_data    = 0;
  int decided         = 0;
  int first_unknown   = -1;

  initial begin
    drive(0);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      // Outputs of this cycle, in its second half
      @(negedge clk);
      if (cycle >= CHECK_FROM) begin
        if ($isunknown({dec_valid, dec_sof, dec_eof, cfg_busy, err_protocol, scan_out})) begin
          unknown_control++;
          if (first_unknown < 0) begin
            first_unknown = cycle;
            $display("reset: cycle %0d: dec_valid %b dec_sof %b dec_eof %b cfg_busy %b err_protocol %b scan_out %b",
                     cycle, dec_valid, dec_sof, dec_eof, cfg_busy, err_protocol, scan_out);
          end
        end
        if ($isunknown({dec_main, dec_adj})) unknown_data++;
        if (dec_valid === 1'b1) decided++;
      end

      // Inputs of the next cycle, after the edge that ends this one
      @(posedge clk);
      #(PERIOD * 0.1);
      drive(cycle + 1);
    end

    $display("reset: cycles checked %0d, from cycle %0d (reset pulse in cycle %0d)",
             RUN_CYCLES - CHECK_FROM, CHECK_FROM, RESET_CYCLE);
    $display("reset: cycles with an unknown control output %0d, first %0d", unknown_control, first_unknown);
    $display("reset: cycles with unknown decisions %0d, decisions out %0d of %0d words",
             unknown_data, decided, SECTOR_WORDS);
    if (unknown_control != 0) begin
      $error("reset: a control output is unknown after reset");
    end else if (decided != SECTOR_WORDS) begin
      $error("reset: %0d decisions out for %0d sample words", decided, SECTOR_WORDS);
    end else begin
      $display("reset: every control output known from cycle %0d on", CHECK_FROM);
    end
    $finish;
  end

endmodule
