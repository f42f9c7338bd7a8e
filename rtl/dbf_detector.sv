// Peak detector and generator allocator

module dbf_detector #(
  parameter int GENERATORS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_element,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [16:0]        threshold,
  input  logic               shape_written,
  input  logic signed [15:0] lobe_i [GENERATORS],
  input  logic signed [15:0] lobe_q [GENERATORS],
  input  logic [GENERATORS-1:0] free,
  output logic [GENERATORS-1:0] start,
  output logic signed [15:0] scale_i,
  output logic signed [15:0] scale_q,
  output logic [1:0]         tlm_peak,
  output logic [1:0]         tlm_drop
);

  // Scale reciprocals, round(16384 / (64.5 + i))
  function automatic logic [63:0][7:0] reciprocal_table();
    for (int i = 0; i < 64; i++) begin
      reciprocal_table[i] = 8'((65536 + 129 + 2 * i) / (258 + 4 * i));
    end
  endfunction

  localparam logic [63:0][7:0] RECIPROCAL = reciprocal_table();

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [16:0] value);
    leading_zeros = 5'd17;
    for (int b = 0; b < 17; b++) begin
      if (value[b]) begin
        leading_zeros = 5'(16 - b);
      end
    end
  endfunction

  logic signed [18:0] lobe_sum_i;
  logic signed [18:0] lobe_sum_q;
  logic signed [15:0] corrected_i;
  logic signed [15:0] corrected_q;

  logic               valid1;
  logic               element1;
  logic signed [15:0] sample1_i;
  logic signed [15:0] sample1_q;
  logic [16:0]        absolute_i;
  logic [16:0]        absolute_q;
  logic [16:0]        larger;
  logic [16:0]        smaller;
  logic [16:0]        magnitude;

  logic               valid2;
  logic               element2;
  logic signed [15:0] sample2_i;
  logic signed [15:0] sample2_q;
  logic [16:0]        magnitude2;
  logic [17:0]        excess;
  logic [4:0]         zeros;
  logic [16:0]        normalized;
  logic               peak;

  logic               peak3;
  logic               element3;
  logic signed [15:0] sample3_i;
  logic signed [15:0] sample3_q;
  logic [16:0]        excess3;
  logic [5:0]         index3;
  logic [24:0]        ratio_product;
  logic [7:0]         ratio;
  logic               allowed;
  logic [GENERATORS-1:0] grant;
  logic [6:0]         hold;

  logic               allocated;
  logic               allocated_d1;
  logic               allocated_d2;

  logic signed [15:0] sample4_i;
  logic signed [15:0] sample4_q;
  logic [7:0]         ratio4;
  logic signed [8:0]  factor;
  logic signed [24:0] scaled_i;
  logic signed [24:0] scaled_q;

  // Subtract main-lobe products
  always_comb begin
    lobe_sum_i = '0;
    lobe_sum_q = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      lobe_sum_i = lobe_sum_i + 19'(lobe_i[g]);
      lobe_sum_q = lobe_sum_q + 19'(lobe_q[g]);
    end
  end

  assign corrected_i = saturate(19'(in_i) - lobe_sum_i);
  assign corrected_q = saturate(19'(in_q) - lobe_sum_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      element1  <= 1'b0;
      sample1_i <= '0;
      sample1_q <= '0;
    end else begin
      valid1    <= in_valid;
      element1  <= in_element;
      sample1_i <= corrected_i;
      sample1_q <= corrected_q;
    end
  end

  // Form magnitude
  assign absolute_i = sample1_i[15] ? 17'(-18'(sample1_i)) : 17'(sample1_i);
  assign absolute_q = sample1_q[15] ? 17'(-18'(sample1_q)) : 17'(sample1_q);
  assign larger     = (absolute_i > absolute_q) ? absolute_i : absolute_q;
  assign smaller    = (absolute_i > absolute_q) ? absolute_q : absolute_i;
  assign magnitude  = larger + (smaller >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2     <= 1'b0;
      element2   <= 1'b0;
      sample2_i  <= '0;
      sample2_q  <= '0;
      magnitude2 <= '0;
    end else begin
      valid2     <= valid1;
      element2   <= element1;
      sample2_i  <= sample1_i;
      sample2_q  <= sample1_q;
      magnitude2 <= magnitude;
    end
  end

  // Decide and normalize
  // The two previous samples of this element were decided four and two cycles ago, so
  // their allocations sit in allocated_d2 and allocated.
  assign excess     = {1'b0, magnitude2} - {1'b0, threshold};
  assign peak       = valid2 && !excess[17] && (excess != '0) && !allocated && !allocated_d2;
  assign zeros      = leading_zeros(magnitude2);
  assign normalized = magnitude2 << zeros;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak3     <= 1'b0;
      element3  <= 1'b0;
      sample3_i <= '0;
      sample3_q <= '0;
      excess3   <= '0;
      index3    <= '0;
    end else begin
      peak3     <= peak;
      element3  <= element2;
      sample3_i <= sample2_i;
      sample3_q <= sample2_q;
      excess3   <= excess[16:0] << zeros;
      index3    <= normalized[15:10];
    end
  end

  // Approximate scale factor
  assign ratio_product = excess3 * RECIPROCAL[index3];
  assign ratio         = ratio_product[24] ? 8'd255 : ratio_product[23:16];

  // Hold off allocation after a shape change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (shape_written) begin
      hold <= 7'd63;
    end else if (hold != '0) begin
      hold <= hold - 7'd1;
    end
  end

  // Allocate lowest free generator
  assign allowed = peak3 && !shape_written && (hold == '0);

  always_comb begin
    grant = '0;
    for (int g = GENERATORS - 1; g >= 0; g--) begin
      if (free[g]) begin
        grant = '0;
        grant[g] = allowed;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start        <= '0;
      allocated    <= 1'b0;
      allocated_d1 <= 1'b0;
      allocated_d2 <= 1'b0;
      tlm_peak     <= '0;
      tlm_drop     <= '0;
      sample4_i    <= '0;
      sample4_q    <= '0;
      ratio4       <= '0;
    end else begin
      start        <= grant;
      allocated    <= grant != '0;
      allocated_d1 <= allocated;
      allocated_d2 <= allocated_d1;
      tlm_peak     <= '0;
      tlm_drop     <= '0;
      tlm_peak[element3] <= grant != '0;
      tlm_drop[element3] <= allowed && (free == '0);
      sample4_i    <= sample3_i;
      sample4_q    <= sample3_q;
      ratio4       <= ratio;
    end
  end

  // Scale the peak
  assign factor   = {1'b0, ratio4};
  assign scaled_i = sample4_i * factor + 25'sd128;
  assign scaled_q = sample4_q * factor + 25'sd128;
  assign scale_i  = scaled_i[23:8];
  assign scale_q  = scaled_q[23:8];

endmodule
