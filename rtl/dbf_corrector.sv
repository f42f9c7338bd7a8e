// Saturating pulse subtraction

module dbf_corrector #(
  parameter int TERMS = 2
) (
  input  logic signed [15:0] sample,
  input  logic signed [15:0] terms [TERMS],
  output logic signed [15:0] corrected
);

  localparam int ROWS = TERMS + 2;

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

  localparam int LEVELS = tree_depth(ROWS);

  logic [18:0] tree [LEVELS + 1][ROWS];
  logic [18:0] difference;

  // Subtract each term as its inverse plus one
  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int k = 0; k < ROWS; k++) begin
        tree[l][k] = '0;
      end
    end
    tree[0][0] = 19'(sample);
    for (int t = 0; t < TERMS; t++) begin
      tree[0][t + 1] = ~19'(terms[t]);
    end
    tree[0][TERMS + 1] = 19'(TERMS);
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

  dbf_prefix_adder #(
    .WIDTH (19)
  ) u_adder (
    .a         (tree[LEVELS][0]),
    .b         (tree[LEVELS][1]),
    .carry_in  (1'b0),
    .sum       (difference),
    .carry_out ()
  );

  // Saturate to 16 bits
  always_comb begin
    if (difference[18:15] == 4'b0000 || difference[18:15] == 4'b1111) begin
      corrected = difference[15:0];
    end else if (difference[18]) begin
      corrected = 16'sh8000;
    end else begin
      corrected = 16'sh7fff;
    end
  end

endmodule
