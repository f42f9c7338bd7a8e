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
  logic signed [21:0]        product_ii [BEAMS];
  logic signed [21:0]        product_qq [BEAMS];
  logic signed [21:0]        product_iq [BEAMS];
  logic signed [21:0]        product_qi [BEAMS];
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

  // Form the four products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      for (int beam = 0; beam < BEAMS; beam++) begin
        product_ii[beam] <= 22'sd0;
        product_qq[beam] <= 22'sd0;
        product_iq[beam] <= 22'sd0;
        product_qi[beam] <= 22'sd0;
      end
    end else begin
      product_valid <= in_valid;
      for (int beam = 0; beam < BEAMS; beam++) begin
        product_ii[beam] <= $signed(in_data[20 * beam +: 10]) * $signed(coefficients[24 * beam +: 12]);
        product_qq[beam] <= $signed(in_data[20 * beam + 10 +: 10]) * $signed(coefficients[24 * beam + 12 +: 12]);
        product_iq[beam] <= $signed(in_data[20 * beam +: 10]) * $signed(coefficients[24 * beam + 12 +: 12]);
        product_qi[beam] <= $signed(in_data[20 * beam + 10 +: 10]) * $signed(coefficients[24 * beam +: 12]);
      end
    end
  end

  // Sum, round and saturate
  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      gained_i[beam] = round_saturate(23'(product_ii[beam]) - 23'(product_qq[beam]));
      gained_q[beam] = round_saturate(23'(product_iq[beam]) + 23'(product_qi[beam]));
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
