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
  logic signed [15:0] tap;
  logic               tap_lobe;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;
  logic               result_lobe;

  // Count pulse phase
  // Phase p is cycle p + 2 after allocation. The generator may be allocated again while
  // phase is 254, because the last tap is already in the pipeline.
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap      <= '0;
      tap_lobe <= 1'b0;
    end else if (start) begin
      tap      <= lobe_taps[0];
      tap_lobe <= 1'b1;
    end else if (running && !phase[0]) begin
      tap      <= words[phase[3]][16 * phase[2:1] +: 16];
      tap_lobe <= 1'b0;
    end else if (running && phase <= 8'd9) begin
      tap      <= lobe_taps[3'((phase + 8'd1) >> 1)];
      tap_lobe <= 1'b1;
    end else begin
      tap      <= '0;
      tap_lobe <= 1'b0;
    end
  end

  // Multiply and round
  assign product_i = factor_i * tap + 32'sd16384;
  assign product_q = factor_q * tap + 32'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i    <= '0;
      result_q    <= '0;
      result_lobe <= 1'b0;
    end else begin
      result_i    <= product_i[30:15];
      result_q    <= product_q[30:15];
      result_lobe <= tap_lobe;
    end
  end

  // Route product to its path
  assign lobe_i  = result_lobe ? result_i : '0;
  assign lobe_q  = result_lobe ? result_q : '0;
  assign pulse_i = result_lobe ? '0 : result_i;
  assign pulse_q = result_lobe ? '0 : result_q;

endmodule
