// Dwell sequencer

module dbf_dwell_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       sample_valid,
  input  logic       sample_dwell,
  output logic       strobe,
  output logic [6:0] dwell_next,
  output logic       early,

  input  logic       table_write,
  input  logic       last_write,
  input  logic [6:0] table_index,
  input  logic [6:0] write_data,
  output logic [6:0] table_data,
  output logic [6:0] last_index,
  output logic [6:0] position
);

  localparam int ENTRIES = 128;

  logic [6:0]   entry [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [1:0]   spacing;
  logic         step;
  logic         strobe_stage;
  logic [6:0]   next_position;

  // Dwell table, one clock gate per entry
  // Open every gate during reset, so that the entries clear on a clock edge even when the
  // reset shows no falling edge.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (table_write && table_index == 7'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [6:0] value;

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 7'd0;
      end else begin
        value <= write_data;
      end
    end

    assign entry[index] = value;
  end

  assign table_data = entry[table_index];

  // Last table index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= 7'd0;
    end else if (last_write) begin
      last_index <= write_data;
    end
  end

  // Accept strobes at least four samples apart
  assign step = sample_valid & sample_dwell & (spacing == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 2'd3;
      early   <= 1'b0;
    end else begin
      early <= sample_valid & sample_dwell & (spacing != 2'd3);
      if (step) begin
        spacing <= 2'd0;
      end else if (sample_valid && spacing != 2'd3) begin
        spacing <= spacing + 2'd1;
      end
    end
  end

  // Step the position
  assign next_position = (position < last_index) ? position + 7'd1 : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 7'd0;
    end else if (step) begin
      position <= next_position;
    end
  end

  // Align the strobe and the next dwell with the gain output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_stage <= 1'b0;
      strobe       <= 1'b0;
      dwell_next   <= 7'd0;
    end else begin
      strobe_stage <= step;
      strobe       <= strobe_stage;
      dwell_next   <= entry[next_position];
    end
  end

endmodule
