// ============================================================================
// prediction_products.sv  Predictor products shared by the four branches
// ============================================================================

module prediction_products #(
  parameter  int ORDER       = 3,
  localparam int FIRST_ORDER = (ORDER > 3) ? 3 : ORDER
) (
  input  logic                                  clk,
  input  logic [2:0][9:0]                       common_residual,
  input  logic [1:0][9:0]                       pair_residual,
  input  logic [3:0][9:0]                       branch_residual,
  input  logic [ORDER-1:0][7:0]                 second_coefficient,
  input  logic [1:0][FIRST_ORDER-1:0][7:0]      first_coefficient,
  output logic [9:0]                            second_residual,
  output logic [9:0]                            first_residual,
  output logic [3:0][ORDER-1:0][9:0]            second_product,
  output logic [3:0][FIRST_ORDER-1:0][9:0]      first_product
);

  // A product is built once for every distinct pair of coefficient and
  // residual. The second sample (pattern s) shares its first two products
  // across all branches. The first sample (pattern s >> 1 or 8 + (s >> 1))
  // and the third product of the second sample depend on b(n-3) only.

  // --------------------------------------------------------------------------
  // Residuals of the current word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    second_residual <= common_residual[0];
    first_residual  <= common_residual[1];
  end

  // --------------------------------------------------------------------------
  // Products of every branch
  // --------------------------------------------------------------------------

  logic [1:0][9:0] common_product;

  // c1(s) e(n) and c2(s) e(n-1)
  for (genvar tap = 0; tap < 2; tap++) begin : g_common
    rounded_product u_product (
      .clk         (clk),
      .coefficient (second_coefficient[tap]),
      .residual    (common_residual[tap + 1]),
      .product     (common_product[tap])
    );
  end

  // --------------------------------------------------------------------------
  // Products of one predecessor pair
  // --------------------------------------------------------------------------

  logic [1:0][1:0][9:0] pair_first_product;
  logic [1:0][9:0]      pair_second_product;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair

    // c1(q0) e(n-1)
    rounded_product u_first_tap1 (
      .clk         (clk),
      .coefficient (first_coefficient[pair][0]),
      .residual    (common_residual[2]),
      .product     (pair_first_product[pair][0])
    );

    // c2(q0) e(n-2)
    rounded_product u_first_tap2 (
      .clk         (clk),
      .coefficient (first_coefficient[pair][1]),
      .residual    (pair_residual[pair]),
      .product     (pair_first_product[pair][1])
    );

    // c3(s) e(n-2)
    if (ORDER >= 3) begin : g_second_tap3
      rounded_product u_product (
        .clk         (clk),
        .coefficient (second_coefficient[2]),
        .residual    (pair_residual[pair]),
        .product     (pair_second_product[pair])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Products of one predecessor
  // --------------------------------------------------------------------------

  for (genvar branch = 0; branch < 4; branch++) begin : g_branch
    localparam int PAIR = branch % 2;

    assign second_product[branch][0] = common_product[0];
    assign second_product[branch][1] = common_product[1];
    assign first_product[branch][0]  = pair_first_product[PAIR][0];
    assign first_product[branch][1]  = pair_first_product[PAIR][1];

    if (ORDER >= 3) begin : g_tap3
      assign second_product[branch][2] = pair_second_product[PAIR];

      // c3(q0) e(n-3)
      rounded_product u_first_tap3 (
        .clk         (clk),
        .coefficient (first_coefficient[PAIR][2]),
        .residual    (branch_residual[branch]),
        .product     (first_product[branch][2])
      );
    end

    // c4(s) e(n-3)
    if (ORDER >= 4) begin : g_tap4
      rounded_product u_second_tap4 (
        .clk         (clk),
        .coefficient (second_coefficient[3]),
        .residual    (branch_residual[branch]),
        .product     (second_product[branch][3])
      );
    end
  end

endmodule
