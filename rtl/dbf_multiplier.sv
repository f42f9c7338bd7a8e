// Booth multiplier with rounding

module dbf_multiplier #(
  parameter int MULTIPLICAND = 16,
  parameter int DIGITS       = 8,
  parameter int SHIFT        = 15,
  parameter bit ROUND        = 1'b1,
  parameter int PRODUCT      = 16
) (
  input  logic signed [MULTIPLICAND-1:0] multiplicand,
  input  logic [DIGITS-1:0]              single,
  input  logic [DIGITS-1:0]              double,
  input  logic [DIGITS-1:0]              negative,
  output logic signed [PRODUCT-1:0]      product
);

  localparam int WIDTH = MULTIPLICAND + 2 * DIGITS;
  localparam int ROWS  = DIGITS + 2;

  function automatic int reduced(input int rows, input int levels);
    reduced = rows;
    for (int l = 0; l < levels; l++) begin
      reduced = (reduced / 3) * 2 + reduced % 3;
    end
  endfunction

  function automatic int tree_depth(input int rows);
    tree_depth = 0;
    while (reduced(rows, tree_depth) > 2) begin
      tree_depth++;
    end
  endfunction

  // Fold the rounding bit and the sign extension of every row into one constant
  function automatic logic [WIDTH-1:0] correction();
    correction = ROUND ? WIDTH'(1) << (SHIFT - 1) : '0;
    for (int j = 0; j < DIGITS; j++) begin
      correction = correction - (WIDTH'(1) << (MULTIPLICAND + 2 * j));
    end
  endfunction

  localparam int LEVELS = tree_depth(ROWS);

  logic [MULTIPLICAND:0] multiple [DIGITS];
  logic [WIDTH-1:0]      tree [LEVELS + 1][ROWS];
  logic [WIDTH-1:0]      sum;

  // Select partial products
  // The sign bit of each row is inverted, which together with the constant row stands for
  // its sign extension.
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      if (single[j]) begin
        multiple[j] = {multiplicand[MULTIPLICAND-1], multiplicand};
      end else if (double[j]) begin
        multiple[j] = {multiplicand, 1'b0};
      end else begin
        multiple[j] = '0;
      end
      if (negative[j]) begin
        multiple[j] = ~multiple[j];
      end
      multiple[j][MULTIPLICAND] = !multiple[j][MULTIPLICAND];
    end
  end

  // Reduce rows with carry-save adders
  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int k = 0; k < ROWS; k++) begin
        tree[l][k] = '0;
      end
    end
    for (int j = 0; j < DIGITS; j++) begin
      tree[0][j] = WIDTH'(multiple[j]) << (2 * j);
      tree[0][DIGITS][2 * j] = negative[j];
    end
    tree[0][DIGITS + 1] = correction();
    for (int l = 0; l < LEVELS; l++) begin
      for (int k = 0; k < ROWS / 3; k++) begin
        if (k < reduced(ROWS, l) / 3) begin
          tree[l + 1][2 * k]     = tree[l][3 * k] ^ tree[l][3 * k + 1] ^ tree[l][3 * k + 2];
          tree[l + 1][2 * k + 1] = ((tree[l][3 * k] & tree[l][3 * k + 1]) |
                                    (tree[l][3 * k] & tree[l][3 * k + 2]) |
                                    (tree[l][3 * k + 1] & tree[l][3 * k + 2])) << 1;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (k < reduced(ROWS, l) % 3) begin
          tree[l + 1][2 * (reduced(ROWS, l) / 3) + k] = tree[l][3 * (reduced(ROWS, l) / 3) + k];
        end
      end
    end
  end

  // Add the last two rows
  dbf_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a         (tree[LEVELS][0]),
    .b         (tree[LEVELS][1]),
    .carry_in  (1'b0),
    .sum       (sum),
    .carry_out ()
  );

  assign product = sum[SHIFT+PRODUCT-1:SHIFT];

endmodule
