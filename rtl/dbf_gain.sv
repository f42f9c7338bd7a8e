// Complex beam gain

module dbf_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [79:0] in_data,
  input  logic [95:0] coefficients,
  output logic        out_valid,
  output logic [79:0] out_data
);

  localparam int BEAMS = 4;

  logic                      product_valid;
  logic signed [16:0]        low_ii [BEAMS];
  logic signed [16:0]        low_qq [BEAMS];
  logic signed [16:0]        low_iq [BEAMS];
  logic signed [16:0]        low_qi [BEAMS];
  logic signed [15:0]        high_ii [BEAMS];
  logic signed [15:0]        high_qq [BEAMS];
  logic signed [15:0]        high_iq [BEAMS];
  logic signed [15:0]        high_qi [BEAMS];
  logic signed [22:0]        sum_i [BEAMS];
  logic signed [22:0]        sum_q [BEAMS];
  logic signed [9:0]         gained_i [BEAMS];
  logic signed [9:0]         gained_q [BEAMS];

  // Round half up and saturate to ten bits
  function automatic logic signed [9:0] round_saturate(input logic signed [22:0] value);
    logic signed [12:0] shifted;
    shifted = 13'((value + 23'sd512) >>> 10);
    if (shifted > 13'sd511) begin
      return 10'sd511;
    end else if (shifted < -13'sd512) begin
      return -10'sd512;
    end else begin
      return shifted[9:0];
    end
  endfunction

  // Form the products in coefficient halves
  // Each coefficient is split into a signed upper six bits and an unsigned lower six bits,
  // so that each stage holds half a multiplier's depth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      for (int beam = 0; beam < BEAMS; beam++) begin
        low_ii[beam]  <= 17'sd0;
        low_qq[beam]  <= 17'sd0;
        low_iq[beam]  <= 17'sd0;
        low_qi[beam]  <= 17'sd0;
        high_ii[beam] <= 16'sd0;
        high_qq[beam] <= 16'sd0;
        high_iq[beam] <= 16'sd0;
        high_qi[beam] <= 16'sd0;
      end
    end else begin
      product_valid <= in_valid;
      for (int beam = 0; beam < BEAMS; beam++) begin
        low_ii[beam]  <= $signed(in_data[20 * beam +: 10]) * $signed({1'b0, coefficients[24 * beam +: 6]});
        low_qq[beam]  <= $signed(in_data[20 * beam + 10 +: 10]) * $signed({1'b0, coefficients[24 * beam + 12 +: 6]});
        low_iq[beam]  <= $signed(in_data[20 * beam +: 10]) * $signed({1'b0, coefficients[24 * beam + 12 +: 6]});
        low_qi[beam]  <= $signed(in_data[20 * beam + 10 +: 10]) * $signed({1'b0, coefficients[24 * beam +: 6]});
        high_ii[beam] <= $signed(in_data[20 * beam +: 10]) * $signed(coefficients[24 * beam + 6 +: 6]);
        high_qq[beam] <= $signed(in_data[20 * beam + 10 +: 10]) * $signed(coefficients[24 * beam + 18 +: 6]);
        high_iq[beam] <= $signed(in_data[20 * beam +: 10]) * $signed(coefficients[24 * beam + 18 +: 6]);
        high_qi[beam] <= $signed(in_data[20 * beam + 10 +: 10]) * $signed(coefficients[24 * beam + 6 +: 6]);
      end
    end
  end

  // Sum, round and saturate
  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      sum_i[beam]    = ((23'(high_ii[beam]) - 23'(high_qq[beam])) <<< 6) + 23'(low_ii[beam]) - 23'(low_qq[beam]);
      sum_q[beam]    = ((23'(high_iq[beam]) + 23'(high_qi[beam])) <<< 6) + 23'(low_iq[beam]) + 23'(low_qi[beam]);
      gained_i[beam] = round_saturate(sum_i[beam]);
      gained_q[beam] = round_saturate(sum_q[beam]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 80'd0;
    end else begin
      out_valid <= product_valid;
      for (int beam = 0; beam < BEAMS; beam++) begin
        out_data[20 * beam +: 10]      <= gained_i[beam];
        out_data[20 * beam + 10 +: 10] <= gained_q[beam];
      end
    end
  end

endmodule
