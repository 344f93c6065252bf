// ==============================================================================
// fakeregfile_128x64_tb.sv  Directed test of the 128-word register file model
// ==============================================================================

`timescale 1ns/1ps

module fakeregfile_128x64_tb;

  localparam real PERIOD = 1.25;

  logic        clk = 1'b1;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  string       test_case;
  int          errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // --------------------------------------------------------------------------
  // Accesses
  // --------------------------------------------------------------------------

  // One access pair per rising edge, inputs changed a quarter period after it
  task automatic access(input logic wen, input logic [6:0] waddr, input logic [63:0] wdata,
                        input logic ren, input logic [6:0] raddr);
    write_enable  = wen;
    write_address = waddr;
    write_data    = wdata;
    read_enable   = ren;
    read_address  = raddr;
    @(posedge clk);
    #(PERIOD / 4);
  endtask

  function automatic logic [63:0] pattern(input int address);
    return {32'(address) * 32'h9E3779B1, ~(32'(address) * 32'h85EBCA77)};
  endfunction

  task automatic expect_data(input string what, input logic [63:0] expected);
    if (read_data !== expected) begin
      errors++;
      $display("MISMATCH %s: read data %h, expected %h", what, read_data, expected);
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "clean";
    end
    access(1'b0, '0, '0, 1'b0, '0);

    // Every word written, then read back, with a write of another word on
    // the same edge as each read
    for (int address = 0; address < 128; address++) begin
      access(1'b1, 7'(address), pattern(address), 1'b0, '0);
    end
    for (int address = 0; address < 128; address++) begin
      access(1'b1, 7'(address + 1), pattern(address + 1), 1'b1, 7'(address));
      expect_data($sformatf("address %0d", address), pattern(address));
    end

    // Read data holds while the read enable is low
    access(1'b0, '0, '0, 1'b0, 7'd5);
    expect_data("held", pattern(127));

    // Unknown read address or read enable: X read data, without an error
    access(1'b0, '0, '0, 1'b1, 7'bx);
    expect_data("unknown read address", {64{1'bx}});
    access(1'b0, '0, '0, 1'b1, 7'd9);
    access(1'b0, '0, '0, 1'bx, 7'd9);
    expect_data("unknown read enable", {64{1'bx}});

    // A read and a write of one address on one edge: X read data, and the
    // model's error naming the macro and the address
    if (test_case == "collision") begin
      access(1'b1, 7'd100, 64'h0123_4567_89AB_CDEF, 1'b1, 7'd100);
      expect_data("read and write of address 100", {64{1'bx}});
    end

    // Unknown write enable, then unknown write address: every word unknown
    access(1'bx, 7'd3, '0, 1'b0, '0);
    access(1'b0, '0, '0, 1'b1, 7'd77);
    expect_data("after an unknown write enable", {64{1'bx}});
    access(1'b1, 7'd3, pattern(3), 1'b0, '0);
    access(1'b1, 7'bx, '0, 1'b0, '0);
    access(1'b0, '0, '0, 1'b1, 7'd3);
    expect_data("after an unknown write address", {64{1'bx}});

    $display("test %s: %0d errors", test_case, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
