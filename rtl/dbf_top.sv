// Beamformer top level

module dbf_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beam_valid,
  input  logic [79:0]  beam_data,
  input  logic         beam_dwell,

  output logic         elem_valid,
  output logic [191:0] elem_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  localparam int PARTITIONS = 4;

  logic        core_rst_n;
  logic        ring_sync_rst_n;

  logic        sample_valid;
  logic [79:0] sample_data;
  logic        sample_dwell;
  logic        overrun;
  logic [95:0] coefficients;
  logic        gained_valid;
  logic [79:0] gained_data;
  logic        strobe;
  logic [6:0]  dwell_next;
  logic        early;

  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_address;
  logic [63:0] cmd_wdata;
  logic        cmd_done;
  logic [63:0] cmd_rdata;
  logic        table_write;
  logic        last_write;
  logic [6:0]  table_index;
  logic [6:0]  write_data;
  logic [6:0]  table_data;
  logic [6:0]  last_index;
  logic [6:0]  position;
  logic        counter_clear;
  logic [5:0]  counter_index;
  logic [23:0] counter_data;

  logic        partition_valid [PARTITIONS];
  logic [79:0] partition_data [PARTITIONS];
  logic        partition_dwell [PARTITIONS];
  logic [6:0]  partition_dwell_next [PARTITIONS];
  logic [PARTITIONS-1:0] partition_elem_valid;
  logic [15:0] partition_peak;
  logic [15:0] partition_drop;
  logic        ring_valid [PARTITIONS+1];
  logic [7:0]  ring_data [PARTITIONS+1];

  // Reset synchronizers
  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
    .clk        (clk),
    .rst_n_raw  (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b0)) u_ring_reset (
    .clk        (ring_clk),
    .rst_n_raw  (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (ring_sync_rst_n)
  );

  // Beam input and gain
  dbf_beam_input u_beam_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .beam_valid   (beam_valid),
    .beam_data    (beam_data),
    .beam_dwell   (beam_dwell),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_dwell (sample_dwell),
    .overrun      (overrun)
  );

  dbf_gain u_gain (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (sample_valid),
    .in_data      (sample_data),
    .coefficients (coefficients),
    .out_valid    (gained_valid),
    .out_data     (gained_data)
  );

  // Dwell sequencer
  dbf_dwell_sequencer u_dwell_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_dwell (sample_dwell),
    .strobe       (strobe),
    .dwell_next   (dwell_next),
    .early        (early),
    .table_write  (table_write),
    .last_write   (last_write),
    .table_index  (table_index),
    .write_data   (write_data),
    .table_data   (table_data),
    .last_index   (last_index),
    .position     (position)
  );

  // Register ring head
  ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_valid[0]),
    .out_data    (ring_data[0]),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_address (cmd_address),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata)
  );

  dbf_top_regs u_top_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_address   (cmd_address),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .coefficients  (coefficients),
    .table_write   (table_write),
    .last_write    (last_write),
    .table_index   (table_index),
    .write_data    (write_data),
    .table_data    (table_data),
    .last_index    (last_index),
    .position      (position),
    .counter_clear (counter_clear),
    .counter_index (counter_index),
    .counter_data  (counter_data)
  );

  // Telemetry counters
  dbf_telemetry u_telemetry (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .partition_peak (partition_peak),
    .partition_drop (partition_drop),
    .overrun        (overrun),
    .early          (early),
    .clear          (counter_clear),
    .clear_index    (counter_index),
    .read_index     (counter_index),
    .read_data      (counter_data)
  );

  // Broadcast and partitions
  dbf_broadcast u_broadcast0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (gained_valid),
    .in_data        (gained_data),
    .in_dwell       (strobe),
    .in_dwell_next  (dwell_next),
    .out_valid      (partition_valid[0]),
    .out_data       (partition_data[0]),
    .out_dwell      (partition_dwell[0]),
    .out_dwell_next (partition_dwell_next[0])
  );

  dbf_broadcast u_broadcast1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (gained_valid),
    .in_data        (gained_data),
    .in_dwell       (strobe),
    .in_dwell_next  (dwell_next),
    .out_valid      (partition_valid[1]),
    .out_data       (partition_data[1]),
    .out_dwell      (partition_dwell[1]),
    .out_dwell_next (partition_dwell_next[1])
  );

  dbf_broadcast u_broadcast2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (gained_valid),
    .in_data        (gained_data),
    .in_dwell       (strobe),
    .in_dwell_next  (dwell_next),
    .out_valid      (partition_valid[2]),
    .out_data       (partition_data[2]),
    .out_dwell      (partition_dwell[2]),
    .out_dwell_next (partition_dwell_next[2])
  );

  dbf_broadcast u_broadcast3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (gained_valid),
    .in_data        (gained_data),
    .in_dwell       (strobe),
    .in_dwell_next  (dwell_next),
    .out_valid      (partition_valid[3]),
    .out_data       (partition_data[3]),
    .out_dwell      (partition_dwell[3]),
    .out_dwell_next (partition_dwell_next[3])
  );

  dbf_partition u_partition0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .beam_valid      (partition_valid[0]),
    .beam_data       (partition_data[0]),
    .beam_dwell      (partition_dwell[0]),
    .beam_dwell_next (partition_dwell_next[0]),
    .elem_valid      (partition_elem_valid[0]),
    .elem_data       (elem_data[47:0]),
    .tlm_peak        (partition_peak[3:0]),
    .tlm_drop        (partition_drop[3:0]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_data   (ring_data[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[4:0]),
    .scan_out        (scan_out[4:0])
  );

  dbf_partition u_partition1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .beam_valid      (partition_valid[1]),
    .beam_data       (partition_data[1]),
    .beam_dwell      (partition_dwell[1]),
    .beam_dwell_next (partition_dwell_next[1]),
    .elem_valid      (partition_elem_valid[1]),
    .elem_data       (elem_data[95:48]),
    .tlm_peak        (partition_peak[7:4]),
    .tlm_drop        (partition_drop[7:4]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_data   (ring_data[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[9:5]),
    .scan_out        (scan_out[9:5])
  );

  dbf_partition u_partition2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .beam_valid      (partition_valid[2]),
    .beam_data       (partition_data[2]),
    .beam_dwell      (partition_dwell[2]),
    .beam_dwell_next (partition_dwell_next[2]),
    .elem_valid      (partition_elem_valid[2]),
    .elem_data       (elem_data[143:96]),
    .tlm_peak        (partition_peak[11:8]),
    .tlm_drop        (partition_drop[11:8]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_data   (ring_data[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[14:10]),
    .scan_out        (scan_out[14:10])
  );

  dbf_partition u_partition3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .beam_valid      (partition_valid[3]),
    .beam_data       (partition_data[3]),
    .beam_dwell      (partition_dwell[3]),
    .beam_dwell_next (partition_dwell_next[3]),
    .elem_valid      (partition_elem_valid[3]),
    .elem_data       (elem_data[191:144]),
    .tlm_peak        (partition_peak[15:12]),
    .tlm_drop        (partition_drop[15:12]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_data   (ring_data[4]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[19:15]),
    .scan_out        (scan_out[19:15])
  );

  // The partitions run in lockstep, so partition 0 gives the element valid.
  assign elem_valid = partition_elem_valid[0];

  // Top chains until scan is inserted
  assign scan_out[24:20] = 5'd0;

  // Ring return register
  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= ring_valid[4];
      ring_out_data  <= ring_data[4];
    end
  end

endmodule
