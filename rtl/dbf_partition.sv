// Element partition

module dbf_partition #(
  parameter int GENERATORS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beam_valid,
  input  logic [79:0] beam_data,
  input  logic        beam_dwell,
  input  logic [6:0]  beam_dwell_next,

  output logic        elem_valid,
  output logic [47:0] elem_data,
  output logic [3:0]  tlm_peak,
  output logic [3:0]  tlm_drop,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  logic        core_rst_n;
  logic        ring_sync_rst_n;

  logic        ready;
  logic        weights_ready;
  logic        cfr_ready;
  logic        sample_valid;
  logic [79:0] sample_data;
  logic        sample_strobe;
  logic [6:0]  dwell_next;
  logic        phase;
  logic        second;
  logic        element;
  logic        element_valid;

  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_address;
  logic [63:0] cmd_wdata;
  logic        cmd_done;
  logic [63:0] cmd_rdata;
  logic        weight_cmd_valid;
  logic        weight_cmd_done;
  logic [63:0] weight_cmd_rdata;
  logic        pulse_cmd_valid;
  logic        pulse_cmd_done;
  logic [63:0] pulse_cmd_rdata;
  logic [16:0] threshold1;
  logic [16:0] threshold2;
  logic [2:0]  shape1;
  logic [2:0]  shape2;
  logic        shape1_written;
  logic        shape2_written;

  logic [63:0] weights;
  logic        weights_enable;
  logic        weights_write;
  logic [7:0]  weights_address;
  logic [63:0] weights_wdata;
  logic [63:0] weights_rdata;

  logic        pulses_enable;
  logic        pulses_write;
  logic [7:0]  pulses_address;
  logic [63:0] pulses_wdata;
  logic [63:0] pulses_rdata;
  logic        delay1_write_enable;
  logic [7:0]  delay1_write_address;
  logic [31:0] delay1_write_data;
  logic        delay1_read_enable;
  logic [7:0]  delay1_read_address;
  logic [31:0] delay1_read_data;
  logic        delay2_write_enable;
  logic [7:0]  delay2_write_address;
  logic [31:0] delay2_write_data;
  logic        delay2_read_enable;
  logic [7:0]  delay2_read_address;
  logic [31:0] delay2_read_data;

  logic               formed_valid;
  logic               formed_element;
  logic signed [15:0] formed_i;
  logic signed [15:0] formed_q;
  logic               corrected_valid;
  logic               corrected_element;
  logic signed [15:0] corrected_i;
  logic signed [15:0] corrected_q;
  logic [3:0]         peak;
  logic [3:0]         drop;

  // Synchronize resets
  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk        (clk),
    .rst_n_raw  (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n_raw  (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (ring_sync_rst_n)
  );

  // Register beam inputs
  // Samples are taken only once the register copies are reloaded. The data holds for the
  // element 2k+1 cycle and then clears, so gaps reach the beamformer as zeros.
  assign ready = weights_ready && cfr_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid  <= 1'b0;
      sample_strobe <= 1'b0;
      sample_data   <= 80'd0;
      dwell_next    <= 7'd0;
    end else begin
      sample_valid  <= beam_valid && ready;
      sample_strobe <= beam_valid && ready && beam_dwell;
      dwell_next    <= beam_dwell_next;
      if (beam_valid && ready) begin
        sample_data <= beam_data;
      end else if (!sample_valid) begin
        sample_data <= 80'd0;
      end
    end
  end

  // Derive interleave phase
  assign element       = sample_valid ? 1'b0 : phase;
  assign element_valid = sample_valid || second;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase  <= 1'b0;
      second <= 1'b0;
    end else begin
      phase  <= !element;
      second <= sample_valid;
    end
  end

  // Register ring node
  ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_address (cmd_address),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata)
  );

  dbf_partition_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_address      (cmd_address),
    .cmd_wdata        (cmd_wdata),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .weight_cmd_valid (weight_cmd_valid),
    .weight_cmd_done  (weight_cmd_done),
    .weight_cmd_rdata (weight_cmd_rdata),
    .pulse_cmd_valid  (pulse_cmd_valid),
    .pulse_cmd_done   (pulse_cmd_done),
    .pulse_cmd_rdata  (pulse_cmd_rdata),
    .threshold1       (threshold1),
    .threshold2       (threshold2),
    .shape1           (shape1),
    .shape2           (shape2),
    .shape1_written   (shape1_written),
    .shape2_written   (shape2_written)
  );

  // Weights
  dbf_weight_fetch u_weight_fetch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dwell_next   (dwell_next),
    .strobe       (sample_strobe),
    .element      (element),
    .weights      (weights),
    .ready        (weights_ready),
    .cmd_valid    (weight_cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_address  (cmd_address[7:0]),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (weight_cmd_done),
    .cmd_rdata    (weight_cmd_rdata),
    .sram_enable  (weights_enable),
    .sram_write   (weights_write),
    .sram_address (weights_address),
    .sram_wdata   (weights_wdata),
    .sram_rdata   (weights_rdata)
  );

  sram_sp_256x64 u_weights (
    .clk     (clk),
    .enable  (weights_enable),
    .write   (weights_write),
    .address (weights_address),
    .wdata   (weights_wdata),
    .rdata   (weights_rdata)
  );

  // Beamformer
  dbf_beamformer u_beamformer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (element_valid),
    .in_element  (element),
    .beams       (sample_data),
    .weights     (weights),
    .out_valid   (formed_valid),
    .out_element (formed_element),
    .out_i       (formed_i),
    .out_q       (formed_q)
  );

  // Peak cancellation
  dbf_cfr #(
    .GENERATORS (GENERATORS)
  ) u_cfr (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .in_valid             (formed_valid),
    .in_element           (formed_element),
    .in_i                 (formed_i),
    .in_q                 (formed_q),
    .out_valid            (corrected_valid),
    .out_element          (corrected_element),
    .out_i                (corrected_i),
    .out_q                (corrected_q),
    .threshold1           (threshold1),
    .threshold2           (threshold2),
    .shape1               (shape1),
    .shape2               (shape2),
    .shape1_written       (shape1_written),
    .shape2_written       (shape2_written),
    .ready                (cfr_ready),
    .pulse_cmd_valid      (pulse_cmd_valid),
    .pulse_cmd_write      (cmd_write),
    .pulse_cmd_address    (cmd_address[7:0]),
    .pulse_cmd_wdata      (cmd_wdata),
    .pulse_cmd_done       (pulse_cmd_done),
    .pulse_cmd_rdata      (pulse_cmd_rdata),
    .tlm_peak             (peak),
    .tlm_drop             (drop),
    .pulses_enable        (pulses_enable),
    .pulses_write         (pulses_write),
    .pulses_address       (pulses_address),
    .pulses_wdata         (pulses_wdata),
    .pulses_rdata         (pulses_rdata),
    .delay1_write_enable  (delay1_write_enable),
    .delay1_write_address (delay1_write_address),
    .delay1_write_data    (delay1_write_data),
    .delay1_read_enable   (delay1_read_enable),
    .delay1_read_address  (delay1_read_address),
    .delay1_read_data     (delay1_read_data),
    .delay2_write_enable  (delay2_write_enable),
    .delay2_write_address (delay2_write_address),
    .delay2_write_data    (delay2_write_data),
    .delay2_read_enable   (delay2_read_enable),
    .delay2_read_address  (delay2_read_address),
    .delay2_read_data     (delay2_read_data)
  );

  sram_sp_256x64 u_pulses (
    .clk     (clk),
    .enable  (pulses_enable),
    .write   (pulses_write),
    .address (pulses_address),
    .wdata   (pulses_wdata),
    .rdata   (pulses_rdata)
  );

  sram_tp_256x32 u_delay1 (
    .clk           (clk),
    .write_enable  (delay1_write_enable),
    .write_address (delay1_write_address),
    .write_data    (delay1_write_data),
    .read_enable   (delay1_read_enable),
    .read_address  (delay1_read_address),
    .read_data     (delay1_read_data)
  );

  sram_tp_256x32 u_delay2 (
    .clk           (clk),
    .write_enable  (delay2_write_enable),
    .write_address (delay2_write_address),
    .write_data    (delay2_write_data),
    .read_enable   (delay2_read_enable),
    .read_address  (delay2_read_address),
    .read_data     (delay2_read_data)
  );

  // Element outputs
  dbf_element_out u_element_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (corrected_valid),
    .in_element (corrected_element),
    .in_i       (corrected_i),
    .in_q       (corrected_q),
    .in_peak    (peak),
    .in_drop    (drop),
    .elem_valid (elem_valid),
    .elem_data  (elem_data),
    .tlm_peak   (tlm_peak),
    .tlm_drop   (tlm_drop)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 5'd0;

endmodule
