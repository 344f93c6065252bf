// ============================================================================
// branch_metric_unit.sv  Branch metric of one predecessor
// ============================================================================

module branch_metric_unit #(
  parameter  int ORDER       = 3,
  localparam int FIRST_ORDER = (ORDER > 3) ? 3 : ORDER
) (
  input  logic                            error_clk,
  input  logic                            clip_clk,
  input  logic                            square_clk,
  input  logic [9:0]                      first_residual,
  input  logic [9:0]                      second_residual,
  input  logic [7:0]                      first_bias,
  input  logic [7:0]                      second_bias,
  input  logic [FIRST_ORDER-1:0][9:0]     first_product,
  input  logic [ORDER-1:0][9:0]           second_product,
  input  logic [9:0]                      adjacent_square,
  output logic [9:0]                      metric
);

  // --------------------------------------------------------------------------
  // Prediction errors
  // --------------------------------------------------------------------------

  logic signed [11:0] first_sum;
  logic signed [11:0] second_sum;
  logic        [11:0] first_error;
  logic        [11:0] second_error;

  // Each product saturates to -256 .. 255 before it enters the sum.
  function automatic logic signed [11:0] saturate(input logic [9:0] value);
    logic signed [8:0] limited;
    if (value[9] != value[8]) begin
      limited = value[9] ? 9'sh100 : 9'sh0FF;
    end
    else begin
      limited = signed'(value[8:0]);
    end
    return 12'(limited);
  endfunction

  always_comb begin
    first_sum = 12'(signed'(first_residual)) - 12'(signed'(first_bias));
    for (int tap = 0; tap < FIRST_ORDER; tap++) begin
      first_sum = first_sum - saturate(first_product[tap]);
    end
  end

  always_comb begin
    second_sum = 12'(signed'(second_residual)) - 12'(signed'(second_bias));
    for (int tap = 0; tap < ORDER; tap++) begin
      second_sum = second_sum - saturate(second_product[tap]);
    end
  end

  always_ff @(posedge error_clk) begin
    first_error  <= first_sum;
    second_error <= second_sum;
  end

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------

  logic [8:0] first_square;
  logic [8:0] second_square;

  error_square #(
    .WIDTH (12)
  ) u_first_square (
    .clip_clk   (clip_clk),
    .square_clk (square_clk),
    .error      (first_error),
    .square     (first_square)
  );

  error_square #(
    .WIDTH (12)
  ) u_second_square (
    .clip_clk   (clip_clk),
    .square_clk (square_clk),
    .error      (second_error),
    .square     (second_square)
  );

  // --------------------------------------------------------------------------
  // Saturating sum
  // --------------------------------------------------------------------------

  logic [10:0] total;

  assign total  = 11'(first_square) + 11'(second_square) + 11'(adjacent_square);
  assign metric = (total > 11'd1023) ? 10'd1023 : total[9:0];

endmodule
