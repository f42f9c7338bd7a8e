// Clip-and-cancel iteration

module dbf_iteration #(
  parameter int GENERATORS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_element,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic               out_element,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  input  logic [16:0]        threshold,
  input  logic [2:0]         shape,
  input  logic               shape_written,
  input  logic [63:0]        head_words [2],
  input  logic [15:0]        lobe_taps [6],
  output logic [GENERATORS-1:0] fetch_request,
  output logic [7:0]         fetch_address [GENERATORS],
  input  logic [GENERATORS-1:0] fetch_grant,
  input  logic [GENERATORS-1:0] word_valid,
  input  logic [63:0]        read_word,
  output logic [1:0]         tlm_peak,
  output logic [1:0]         tlm_drop,
  output logic               delay_write_enable,
  output logic [7:0]         delay_write_address,
  output logic [31:0]        delay_write_data,
  output logic               delay_read_enable,
  output logic [7:0]         delay_read_address,
  input  logic [31:0]        delay_read_data
);

  logic [GENERATORS-1:0] start;
  logic [GENERATORS-1:0] free;
  logic signed [15:0] scale_i;
  logic signed [15:0] scale_q;
  logic signed [15:0] lobe_i [GENERATORS];
  logic signed [15:0] lobe_q [GENERATORS];
  logic signed [15:0] pulse_i [GENERATORS];
  logic signed [15:0] pulse_q [GENERATORS];

  logic               delayed_valid;
  logic signed [15:0] delayed_i;
  logic signed [15:0] delayed_q;
  logic signed [15:0] corrected_i;
  logic signed [15:0] corrected_q;
  logic               element_delay;
  logic [2:0]         pulse_shape;

  // Detector path
  dbf_detector #(
    .GENERATORS (GENERATORS)
  ) u_detector (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_element    (in_element),
    .in_i          (in_i),
    .in_q          (in_q),
    .threshold     (threshold),
    .shape_written (shape_written),
    .lobe_i        (lobe_i),
    .lobe_q        (lobe_q),
    .free          (free),
    .start         (start),
    .scale_i       (scale_i),
    .scale_q       (scale_q),
    .tlm_peak      (tlm_peak),
    .tlm_drop      (tlm_drop)
  );

  // Hold previous shape for new pulses
  // The shape register and its write pulse change together. A pulse allocated in the cycle
  // before the write starts in the pulse cycle and must keep the old shape, whose head words
  // it copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_shape <= '0;
    end else begin
      pulse_shape <= shape;
    end
  end

  // Pulse generators
  for (genvar g = 0; g < GENERATORS; g++) begin : g_generator
    dbf_generator u_generator (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (start[g]),
      .scale_i       (scale_i),
      .scale_q       (scale_q),
      .shape         (pulse_shape),
      .head_words    (head_words),
      .lobe_taps     (lobe_taps),
      .fetch_request (fetch_request[g]),
      .fetch_address (fetch_address[g]),
      .fetch_grant   (fetch_grant[g]),
      .word_valid    (word_valid[g]),
      .read_word     (read_word),
      .free          (free[g]),
      .lobe_i        (lobe_i[g]),
      .lobe_q        (lobe_q[g]),
      .pulse_i       (pulse_i[g]),
      .pulse_q       (pulse_q[g])
    );
  end

  // Delayed path
  dbf_delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .write_enable  (delay_write_enable),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read_enable   (delay_read_enable),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data),
    .delayed_valid (delayed_valid),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q)
  );

  // Subtract pulses
  dbf_corrector #(
    .TERMS (GENERATORS)
  ) u_corrector_i (
    .sample    (delayed_i),
    .terms     (pulse_i),
    .corrected (corrected_i)
  );

  dbf_corrector #(
    .TERMS (GENERATORS)
  ) u_corrector_q (
    .sample    (delayed_q),
    .terms     (pulse_q),
    .corrected (corrected_q)
  );

  // Register output
  // The element alternates every cycle, so the element of two cycles ago is also the one of
  // 136 cycles ago.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_delay <= 1'b0;
      out_valid     <= 1'b0;
      out_element   <= 1'b0;
      out_i         <= '0;
      out_q         <= '0;
    end else begin
      element_delay <= in_element;
      out_valid     <= delayed_valid;
      out_element   <= element_delay;
      out_i         <= corrected_i;
      out_q         <= corrected_q;
    end
  end

endmodule
