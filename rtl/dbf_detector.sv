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

  // Look up round(16384 / (64.5 + index))
  function automatic logic [7:0] reciprocal_of(input logic [5:0] index);
    reciprocal_of = '0;
    for (int i = 0; i < 64; i++) begin
      if (index == 6'(i)) begin
        reciprocal_of = 8'((65536 + 129 + 2 * i) / (258 + 4 * i));
      end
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

  logic signed [15:0] corrected_i;
  logic signed [15:0] corrected_q;

  logic               valid1;
  logic               element1;
  logic signed [15:0] sample1_i;
  logic signed [15:0] sample1_q;
  logic [16:0]        magnitude;

  logic               valid2;
  logic               element2;
  logic signed [15:0] sample2_i;
  logic signed [15:0] sample2_q;
  logic [16:0]        magnitude2;
  logic [17:0]        excess;
  logic [4:0]         zeros;
  logic [16:0]        normalized;
  logic [7:0]         reciprocal;
  logic [4:0]         reciprocal_single;
  logic [4:0]         reciprocal_double;
  logic [4:0]         reciprocal_negative;
  logic               peak;

  logic               peak3;
  logic               element3;
  logic signed [15:0] sample3_i;
  logic signed [15:0] sample3_q;
  logic [16:0]        excess3;
  logic [4:0]         reciprocal3_single;
  logic [4:0]         reciprocal3_double;
  logic [4:0]         reciprocal3_negative;
  logic [8:0]         ratio_product;
  logic [7:0]         ratio;
  logic [4:0]         ratio_single;
  logic [4:0]         ratio_double;
  logic [4:0]         ratio_negative;
  logic               allowed;
  logic [GENERATORS-1:0] grant;
  logic [6:0]         hold;

  logic               allocated;
  logic               allocated_d1;
  logic               allocated_d2;

  logic signed [15:0] sample4_i;
  logic signed [15:0] sample4_q;
  logic [4:0]         ratio4_single;
  logic [4:0]         ratio4_double;
  logic [4:0]         ratio4_negative;

  // Subtract main-lobe products
  dbf_corrector #(
    .TERMS (GENERATORS)
  ) u_corrector_i (
    .sample    (in_i),
    .terms     (lobe_i),
    .corrected (corrected_i)
  );

  dbf_corrector #(
    .TERMS (GENERATORS)
  ) u_corrector_q (
    .sample    (in_q),
    .terms     (lobe_q),
    .corrected (corrected_q)
  );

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
  dbf_magnitude u_magnitude (
    .sample_i  (sample1_i),
    .sample_q  (sample1_q),
    .magnitude (magnitude)
  );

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
  assign reciprocal = reciprocal_of(normalized[15:10]);

  dbf_booth_encoder #(
    .DIGITS (5)
  ) u_reciprocal_encoder (
    .value    ({2'b00, reciprocal}),
    .single   (reciprocal_single),
    .double   (reciprocal_double),
    .negative (reciprocal_negative)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak3                <= 1'b0;
      element3             <= 1'b0;
      sample3_i            <= '0;
      sample3_q            <= '0;
      excess3              <= '0;
      reciprocal3_single   <= '0;
      reciprocal3_double   <= '0;
      reciprocal3_negative <= '0;
    end else begin
      peak3                <= peak;
      element3             <= element2;
      sample3_i            <= sample2_i;
      sample3_q            <= sample2_q;
      excess3              <= excess[16:0] << zeros;
      reciprocal3_single   <= reciprocal_single;
      reciprocal3_double   <= reciprocal_double;
      reciprocal3_negative <= reciprocal_negative;
    end
  end

  // Approximate scale factor
  dbf_multiplier #(
    .MULTIPLICAND (18),
    .DIGITS       (5),
    .SHIFT        (16),
    .ROUND        (1'b0),
    .PRODUCT      (9)
  ) u_ratio (
    .multiplicand ({1'b0, excess3}),
    .single       (reciprocal3_single),
    .double       (reciprocal3_double),
    .negative     (reciprocal3_negative),
    .product      (ratio_product)
  );

  assign ratio = ratio_product[8] ? 8'd255 : ratio_product[7:0];

  dbf_booth_encoder #(
    .DIGITS (5)
  ) u_ratio_encoder (
    .value    ({2'b00, ratio}),
    .single   (ratio_single),
    .double   (ratio_double),
    .negative (ratio_negative)
  );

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
    end else begin
      start        <= grant;
      allocated    <= grant != '0;
      allocated_d1 <= allocated;
      allocated_d2 <= allocated_d1;
      tlm_peak     <= '0;
      tlm_drop     <= '0;
      tlm_peak[element3] <= grant != '0;
      tlm_drop[element3] <= allowed && (free == '0);
    end
  end

  // Register scale operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample4_i       <= '0;
      sample4_q       <= '0;
      ratio4_single   <= '0;
      ratio4_double   <= '0;
      ratio4_negative <= '0;
    end else begin
      sample4_i       <= sample3_i;
      sample4_q       <= sample3_q;
      ratio4_single   <= ratio_single;
      ratio4_double   <= ratio_double;
      ratio4_negative <= ratio_negative;
    end
  end

  // Scale the peak
  dbf_multiplier #(
    .DIGITS (5),
    .SHIFT  (8)
  ) u_scale_i (
    .multiplicand (sample4_i),
    .single       (ratio4_single),
    .double       (ratio4_double),
    .negative     (ratio4_negative),
    .product      (scale_i)
  );

  dbf_multiplier #(
    .DIGITS (5),
    .SHIFT  (8)
  ) u_scale_q (
    .multiplicand (sample4_q),
    .single       (ratio4_single),
    .double       (ratio4_double),
    .negative     (ratio4_negative),
    .product      (scale_q)
  );

endmodule
