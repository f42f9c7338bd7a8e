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
  logic        arriving;
  logic        phase;
  logic        even;
  logic        hold;
  logic        input_valid;
  logic [79:0] input_data;
  logic        input_dwell;
  logic        carry;

  // Ignore samples while the partitions reload
  assign accepting = (settle_count == 7'(SETTLE_CYCLES));
  assign arriving  = beam_valid & accepting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 7'd0;
    end else if (!accepting) begin
      settle_count <= settle_count + 7'd1;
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

  assign even = ~phase;

  // The input register doubles as the alignment register. A sample that lands on an odd
  // cycle is held for one more cycle, and a sample arriving meanwhile is dropped, which
  // keeps the select off the gain's multiplier inputs.
  assign hold = input_valid & ~even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data  <= 80'd0;
      input_dwell <= 1'b0;
    end else if (!hold) begin
      input_valid <= arriving;
      input_data  <= beam_data;
      input_dwell <= arriving & (beam_dwell | carry);
    end
  end

  // Count a drop and move its strobe on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry   <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= hold & arriving;
      if (hold && arriving) begin
        carry <= carry | beam_dwell;
      end else if (!hold && arriving) begin
        carry <= 1'b0;
      end
    end
  end

  // Hand the even-phase sample to the gain
  assign sample_valid = input_valid & even;
  assign sample_data  = input_data;
  assign sample_dwell = input_dwell & even;

endmodule
