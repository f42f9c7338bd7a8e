// Beam input alignment

module dbf_beam_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beam_valid,
  input  logic [79:0] beam_data,
  input  logic        beam_dwell,
  output logic        sample_valid,
  output logic [79:0] sample_data,
  output logic        sample_dwell,
  output logic        overrun
);

  localparam int SETTLE_CYCLES = 64;

  logic [6:0]  settle_count;
  logic        accepting;
  logic        phase;
  logic        input_valid;
  logic [79:0] input_data;
  logic        input_dwell;
  logic        align_valid;
  logic [79:0] align_data;
  logic        align_dwell;
  logic        carry;
  logic        even;
  logic        drop;
  logic        straight;
  logic        park;

  // Ignore samples while the partitions reload
  assign accepting = (settle_count == 7'(SETTLE_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 7'd0;
    end else if (!accepting) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data  <= 80'd0;
      input_dwell <= 1'b0;
    end else begin
      input_valid <= beam_valid & accepting;
      input_data  <= beam_data;
      input_dwell <= beam_dwell & beam_valid & accepting;
    end
  end

  // Free-running phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign even     = ~phase;
  assign straight = input_valid & even & ~align_valid;
  assign drop     = input_valid & even & align_valid;
  assign park     = input_valid & ~even;

  // Alignment register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_data  <= 80'd0;
      align_dwell <= 1'b0;
    end else begin
      align_valid <= park;
      if (park) begin
        align_data  <= input_data;
        align_dwell <= input_dwell | carry;
      end
    end
  end

  // Move the strobe of a dropped sample on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry   <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= drop;
      if (drop) begin
        carry <= carry | input_dwell;
      end else if (straight || park) begin
        carry <= 1'b0;
      end
    end
  end

  // Hand the even-phase sample to the gain
  // The alignment register is full only in even cycles, so its valid alone selects it.
  always_comb begin
    sample_valid = 1'b0;
    sample_data  = input_data;
    sample_dwell = 1'b0;
    if (align_valid) begin
      sample_valid = 1'b1;
      sample_data  = align_data;
      sample_dwell = align_dwell;
    end else if (straight) begin
      sample_valid = 1'b1;
      sample_dwell = input_dwell | carry;
    end
  end

endmodule
