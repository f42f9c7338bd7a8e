// Magnitude estimate max + min/2

module dbf_magnitude (
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic [16:0]        magnitude
);

  logic [16:0] inverted_i;
  logic [16:0] inverted_q;
  logic [16:0] sum_i [3];
  logic [16:0] sum_q [3];
  logic [17:0] order [3];
  logic [16:0] larger_i;
  logic [16:0] larger_q;
  logic [17:0] difference;

  // Form ones' complement magnitudes
  // Each absolute value is the inverted sample plus its sign bit. The sign bits enter the
  // adders below as carries, so no adder precedes the comparison.
  assign inverted_i = {1'b0, sample_i ^ {16{sample_i[15]}}};
  assign inverted_q = {1'b0, sample_q ^ {16{sample_q[15]}}};

  // Add half the other part to each part
  // Since |i| >= |q| gives |i| + |q|/2 >= |q| + |i|/2, the larger sum is the estimate.
  assign sum_i[0] = inverted_i;
  assign sum_i[1] = inverted_q >> 1;
  assign sum_i[2] = {16'd0, inverted_q[0] & sample_q[15]};
  assign sum_q[0] = inverted_q;
  assign sum_q[1] = inverted_i >> 1;
  assign sum_q[2] = {16'd0, inverted_i[0] & sample_i[15]};

  dbf_prefix_adder #(
    .WIDTH (17)
  ) u_sum_i (
    .a         (sum_i[0] ^ sum_i[1] ^ sum_i[2]),
    .b         (((sum_i[0] & sum_i[1]) | (sum_i[0] & sum_i[2]) | (sum_i[1] & sum_i[2])) << 1),
    .carry_in  (sample_i[15]),
    .sum       (larger_i),
    .carry_out ()
  );

  dbf_prefix_adder #(
    .WIDTH (17)
  ) u_sum_q (
    .a         (sum_q[0] ^ sum_q[1] ^ sum_q[2]),
    .b         (((sum_q[0] & sum_q[1]) | (sum_q[0] & sum_q[2]) | (sum_q[1] & sum_q[2])) << 1),
    .carry_in  (sample_q[15]),
    .sum       (larger_q),
    .carry_out ()
  );

  // Compare |q| with |i|
  assign order[0] = {1'b0, inverted_q};
  assign order[1] = ~{1'b0, inverted_i};
  assign order[2] = {17'd0, !sample_i[15]};

  dbf_prefix_adder #(
    .WIDTH (18)
  ) u_compare (
    .a         (order[0] ^ order[1] ^ order[2]),
    .b         (((order[0] & order[1]) | (order[0] & order[2]) | (order[1] & order[2])) << 1),
    .carry_in  (sample_q[15]),
    .sum       (difference),
    .carry_out ()
  );

  assign magnitude = difference[17] ? larger_i : larger_q;

endmodule
