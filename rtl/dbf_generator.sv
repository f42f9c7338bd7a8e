// Cancellation pulse generator

module dbf_generator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] scale_i,
  input  logic signed [15:0] scale_q,
  input  logic [2:0]         shape,
  input  logic [63:0]        head_words [2],
  input  logic [15:0]        lobe_taps [6],
  output logic               fetch_request,
  output logic [7:0]         fetch_address,
  input  logic               fetch_grant,
  input  logic               word_valid,
  input  logic [63:0]        read_word,
  output logic               free,
  output logic signed [15:0] lobe_i,
  output logic signed [15:0] lobe_q,
  output logic signed [15:0] pulse_i,
  output logic signed [15:0] pulse_q
);

  logic               running;
  logic [7:0]         phase;
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;
  logic [2:0]         pulse_shape;
  logic [63:0]        words [2];
  logic               fill;
  logic               fetching;
  logic [4:0]         fetch_word;
  logic [15:0]        next_tap;
  logic               next_lobe;
  logic [7:0]         next_single;
  logic [7:0]         next_double;
  logic [7:0]         next_negative;
  logic [7:0]         tap_single;
  logic [7:0]         tap_double;
  logic [7:0]         tap_negative;
  logic               tap_lobe;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;

  // Count pulse phase
  // Phase p is the cycle p + 2 after the allocation cycle. Phase 254 selects the last tap,
  // so the allocator may hand the generator out again in that cycle, 256 cycles after the
  // previous allocation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase   <= '0;
    end else if (start) begin
      running <= 1'b1;
      phase   <= '0;
    end else if (running) begin
      running <= phase != 8'd254;
      phase   <= phase + 8'd1;
    end
  end

  assign free = !start && (!running || phase == 8'd254);

  // Latch scale and shape
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_i    <= '0;
      factor_q    <= '0;
      pulse_shape <= '0;
    end else if (start) begin
      factor_i    <= scale_i;
      factor_q    <= scale_q;
      pulse_shape <= shape;
    end
  end

  // Fetch words 2 to 31
  // Requests start at phase 5 so that, whatever the slot phase, each word arrives after
  // the word two before it has been used and before its own first tap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching   <= 1'b0;
      fetch_word <= '0;
    end else if (start) begin
      fetching   <= 1'b1;
      fetch_word <= 5'd2;
    end else if (fetch_grant) begin
      fetching   <= fetch_word != 5'd31;
      fetch_word <= fetch_word + 5'd1;
    end
  end

  assign fetch_request = fetching && running && (phase >= 8'd5);
  assign fetch_address = {pulse_shape, fetch_word};

  // Buffer words alternately
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words[0] <= '0;
      words[1] <= '0;
      fill     <= 1'b0;
    end else if (start) begin
      words[0] <= head_words[0];
      words[1] <= head_words[1];
      fill     <= 1'b0;
    end else if (word_valid) begin
      words[fill] <= read_word;
      fill        <= !fill;
    end
  end

  // Select next tap
  // Odd phases up to 9 carry main-lobe taps 68 to 72 for the detector, even phases the
  // pulse taps 0 to 127 for the delayed path.
  always_comb begin
    if (start) begin
      next_tap  = lobe_taps[0];
      next_lobe = 1'b1;
    end else if (running && !phase[0]) begin
      next_tap  = words[phase[3]][16 * phase[2:1] +: 16];
      next_lobe = 1'b0;
    end else if (running && phase <= 8'd9) begin
      next_tap  = lobe_taps[3'((phase + 8'd1) >> 1)];
      next_lobe = 1'b1;
    end else begin
      next_tap  = '0;
      next_lobe = 1'b0;
    end
  end

  // Register tap as Booth digits
  dbf_booth_encoder #(
    .DIGITS (8)
  ) u_tap_encoder (
    .value    (next_tap),
    .single   (next_single),
    .double   (next_double),
    .negative (next_negative)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_single   <= '0;
      tap_double   <= '0;
      tap_negative <= '0;
      tap_lobe     <= 1'b0;
    end else begin
      tap_single   <= next_single;
      tap_double   <= next_double;
      tap_negative <= next_negative;
      tap_lobe     <= next_lobe;
    end
  end

  // Multiply and round
  dbf_multiplier #(
    .DIGITS (8),
    .SHIFT  (15)
  ) u_multiplier_i (
    .multiplicand (factor_i),
    .single       (tap_single),
    .double       (tap_double),
    .negative     (tap_negative),
    .product      (product_i)
  );

  dbf_multiplier #(
    .DIGITS (8),
    .SHIFT  (15)
  ) u_multiplier_q (
    .multiplicand (factor_q),
    .single       (tap_single),
    .double       (tap_double),
    .negative     (tap_negative),
    .product      (product_q)
  );

  // Route product to its path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lobe_i  <= '0;
      lobe_q  <= '0;
      pulse_i <= '0;
      pulse_q <= '0;
    end else begin
      lobe_i  <= tap_lobe ? product_i : '0;
      lobe_q  <= tap_lobe ? product_q : '0;
      pulse_i <= tap_lobe ? '0 : product_i;
      pulse_q <= tap_lobe ? '0 : product_q;
    end
  end

endmodule
