// ============================================================================
// fakeregfile_128x64.sv  Simulation model of the 128x64 register file macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [63:0] memory [0:127];

  // Time and address of the latest access on each port
  realtime     write_time    = -1.0;
  logic [6:0]  write_address = '0;
  realtime     read_time     = -1.0;
  logic [6:0]  read_address  = '0;

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // A write mask bit of 1 writes that data bit.
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if ($isunknown(waddr_in)) begin
        for (int index = 0; index < 128; index++) begin
          memory[index] <= 'x;
        end
      end
      else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end

      write_time    = $realtime;
      write_address = waddr_in;

      // Read port already evaluated on this edge
      if (read_time == $realtime && read_address == waddr_in) begin
        rdata_out <= 'x;
      end
      assert (!(read_time == $realtime && read_address == waddr_in))
        else $error("fakeregfile_128x64 %m: read and write of address %0d on one edge", waddr_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int index = 0; index < 128; index++) begin
        memory[index] <= 'x;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // The read data holds its value while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_time    = $realtime;
      read_address = raddr_in;

      // Write port already evaluated on this edge
      if ($isunknown(raddr_in) || (write_time == $realtime && write_address == raddr_in)) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
      assert (!(write_time == $realtime && write_address == raddr_in))
        else $error("fakeregfile_128x64 %m: read and write of address %0d on one edge", raddr_in);
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
