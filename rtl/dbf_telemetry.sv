// Telemetry counters

module dbf_telemetry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] partition_peak,
  input  logic [15:0] partition_drop,
  input  logic        overrun,
  input  logic        early,
  input  logic        clear,
  input  logic [5:0]  clear_index,
  input  logic [5:0]  read_index,
  output logic [23:0] read_data
);

  localparam int COUNTERS = 34;
  localparam int OVERRUN_INDEX = 32;
  localparam int EARLY_INDEX = 33;

  logic [15:0]         peak;
  logic [15:0]         drop;
  logic                overrun_event;
  logic                early_event;
  logic [COUNTERS-1:0] event_pulse;
  logic [23:0]         count [COUNTERS];

  // Register the events near the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak          <= 16'd0;
      drop          <= 16'd0;
      overrun_event <= 1'b0;
      early_event   <= 1'b0;
    end else begin
      peak          <= partition_peak;
      drop          <= partition_drop;
      overrun_event <= overrun;
      early_event   <= early;
    end
  end

  // Order the partition bits as 2e + (iteration - 1)
  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      event_pulse[4 * partition + 0]      = peak[4 * partition + 0];
      event_pulse[4 * partition + 1]      = peak[4 * partition + 2];
      event_pulse[4 * partition + 2]      = peak[4 * partition + 1];
      event_pulse[4 * partition + 3]      = peak[4 * partition + 3];
      event_pulse[16 + 4 * partition + 0] = drop[4 * partition + 0];
      event_pulse[16 + 4 * partition + 1] = drop[4 * partition + 2];
      event_pulse[16 + 4 * partition + 2] = drop[4 * partition + 1];
      event_pulse[16 + 4 * partition + 3] = drop[4 * partition + 3];
    end
    event_pulse[OVERRUN_INDEX] = overrun_event;
    event_pulse[EARLY_INDEX]   = early_event;
  end

  // Saturating counters, an event in the clearing cycle is kept
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index] <= 24'd0;
      end else if (clear && clear_index == 6'(index)) begin
        count[index] <= {23'd0, event_pulse[index]};
      end else if (event_pulse[index] && count[index] != 24'hFFFFFF) begin
        count[index] <= count[index] + 24'd1;
      end
    end
  end

  assign read_data = (read_index < 6'(COUNTERS)) ? count[read_index] : 24'd0;

endmodule
