// ============================================================================
// register_file_64x64.sv  Proof model of the 64-word register file
// ============================================================================

// The read port returns a free word on every read and holds it otherwise.
// The proof ties the words of both tracebacks together where their reads
// meet one bank and address, and checks every write, so no storage is kept.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // A net, not a variable: the frontend ties a variable without a driver
  // to zero, which would give every read the same word
  (* anyseq *) wire [63:0] fresh_word;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= fresh_word;
    end
  end

endmodule
