// Four-beam weighted sum

module dbf_beamformer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_element,
  input  logic [79:0]        beams,
  input  logic [63:0]        weights,

  output logic               out_valid,
  output logic               out_element,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic               valid   [5];
  logic               element [5];

  logic [79:0]        beams_held;
  logic [63:0]        weights_held;
  logic signed [9:0]  beam_i [4];
  logic signed [9:0]  beam_q [4];
  logic signed [7:0]  weight_i [4];
  logic signed [7:0]  weight_q [4];

  logic signed [17:0] product_ii [4];
  logic signed [17:0] product_qq [4];
  logic signed [17:0] product_iq [4];
  logic signed [17:0] product_qi [4];
  logic signed [19:0] pair_i [2];
  logic signed [19:0] pair_q [2];
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;

  // Stage 1: operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beams_held   <= 80'd0;
      weights_held <= 64'd0;
    end else begin
      beams_held   <= beams;
      weights_held <= weights;
    end
  end

  for (genvar beam = 0; beam < 4; beam++) begin : g_operand
    assign beam_i[beam]   = beams_held[20*beam +: 10];
    assign beam_q[beam]   = beams_held[20*beam+10 +: 10];
    assign weight_i[beam] = weights_held[16*beam +: 8];
    assign weight_q[beam] = weights_held[16*beam+8 +: 8];
  end

  // Carry valid and element
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        valid[stage]   <= 1'b0;
        element[stage] <= 1'b0;
      end
    end else begin
      valid[0]   <= in_valid;
      element[0] <= in_element;
      for (int stage = 1; stage < 5; stage++) begin
        valid[stage]   <= valid[stage-1];
        element[stage] <= element[stage-1];
      end
    end
  end

  // Stage 2: products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beam = 0; beam < 4; beam++) begin
        product_ii[beam] <= 18'sd0;
        product_qq[beam] <= 18'sd0;
        product_iq[beam] <= 18'sd0;
        product_qi[beam] <= 18'sd0;
      end
    end else begin
      for (int beam = 0; beam < 4; beam++) begin
        product_ii[beam] <= beam_i[beam] * weight_i[beam];
        product_qq[beam] <= beam_q[beam] * weight_q[beam];
        product_iq[beam] <= beam_i[beam] * weight_q[beam];
        product_qi[beam] <= beam_q[beam] * weight_i[beam];
      end
    end
  end

  // Stage 3: complex products summed in pairs of beams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_i[pair] <= 20'sd0;
        pair_q[pair] <= 20'sd0;
      end
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_i[pair] <= 20'(product_ii[2*pair]) - 20'(product_qq[2*pair])
                      + 20'(product_ii[2*pair+1]) - 20'(product_qq[2*pair+1]);
        pair_q[pair] <= 20'(product_iq[2*pair]) + 20'(product_qi[2*pair])
                      + 20'(product_iq[2*pair+1]) + 20'(product_qi[2*pair+1]);
      end
    end
  end

  // Stage 4: total
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 21'sd0;
      sum_q <= 21'sd0;
    end else begin
      sum_i <= 21'(pair_i[0]) + 21'(pair_i[1]);
      sum_q <= 21'(pair_q[0]) + 21'(pair_q[1]);
    end
  end

  // Stage 5: round and saturate
  assign rounded_i = 19'((sum_i + 21'sd2) >>> 2);
  assign rounded_q = 19'((sum_q + 21'sd2) >>> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 16'sd0;
      out_q <= 16'sd0;
    end else begin
      out_i <= saturate(rounded_i);
      out_q <= saturate(rounded_q);
    end
  end

  assign out_valid   = valid[4];
  assign out_element = element[4];

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end else if (value < -19'sd32768) begin
      return -16'sd32768;
    end else begin
      return 16'(value);
    end
  endfunction

endmodule
