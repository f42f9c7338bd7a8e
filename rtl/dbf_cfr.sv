// Peak cancellation, two iterations

module dbf_cfr #(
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
  input  logic [16:0]        threshold1,
  input  logic [16:0]        threshold2,
  input  logic [2:0]         shape1,
  input  logic [2:0]         shape2,
  input  logic               shape1_written,
  input  logic               shape2_written,
  output logic               ready,
  input  logic               pulse_cmd_valid,
  input  logic               pulse_cmd_write,
  input  logic [7:0]         pulse_cmd_address,
  input  logic [63:0]        pulse_cmd_wdata,
  output logic               pulse_cmd_done,
  output logic [63:0]        pulse_cmd_rdata,
  output logic [3:0]         tlm_peak,
  output logic [3:0]         tlm_drop,
  output logic               pulses_enable,
  output logic               pulses_write,
  output logic [7:0]         pulses_address,
  output logic [63:0]        pulses_wdata,
  input  logic [63:0]        pulses_rdata,
  output logic               delay1_write_enable,
  output logic [7:0]         delay1_write_address,
  output logic [31:0]        delay1_write_data,
  output logic               delay1_read_enable,
  output logic [7:0]         delay1_read_address,
  input  logic [31:0]        delay1_read_data,
  output logic               delay2_write_enable,
  output logic [7:0]         delay2_write_address,
  output logic [31:0]        delay2_write_data,
  output logic               delay2_read_enable,
  output logic [7:0]         delay2_read_address,
  input  logic [31:0]        delay2_read_data
);

  logic               middle_valid;
  logic               middle_element;
  logic signed [15:0] middle_i;
  logic signed [15:0] middle_q;

  logic [GENERATORS-1:0] fetch_request1;
  logic [GENERATORS-1:0] fetch_request2;
  logic [7:0]         fetch_address1 [GENERATORS];
  logic [7:0]         fetch_address2 [GENERATORS];
  logic [GENERATORS-1:0] fetch_grant1;
  logic [GENERATORS-1:0] fetch_grant2;
  logic [GENERATORS-1:0] word_valid1;
  logic [GENERATORS-1:0] word_valid2;
  logic [63:0]        read_word;
  logic [63:0]        head_words1 [2];
  logic [63:0]        head_words2 [2];
  logic [15:0]        lobe_taps1 [6];
  logic [15:0]        lobe_taps2 [6];

  // First iteration
  dbf_iteration #(
    .GENERATORS (GENERATORS)
  ) u_iteration1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_element          (in_element),
    .in_i                (in_i),
    .in_q                (in_q),
    .out_valid           (middle_valid),
    .out_element         (middle_element),
    .out_i               (middle_i),
    .out_q               (middle_q),
    .threshold           (threshold1),
    .shape               (shape1),
    .shape_written       (shape1_written),
    .head_words          (head_words1),
    .lobe_taps           (lobe_taps1),
    .fetch_request       (fetch_request1),
    .fetch_address       (fetch_address1),
    .fetch_grant         (fetch_grant1),
    .word_valid          (word_valid1),
    .read_word           (read_word),
    .tlm_peak            (tlm_peak[1:0]),
    .tlm_drop            (tlm_drop[1:0]),
    .delay_write_enable  (delay1_write_enable),
    .delay_write_address (delay1_write_address),
    .delay_write_data    (delay1_write_data),
    .delay_read_enable   (delay1_read_enable),
    .delay_read_address  (delay1_read_address),
    .delay_read_data     (delay1_read_data)
  );

  // Second iteration
  dbf_iteration #(
    .GENERATORS (GENERATORS)
  ) u_iteration2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (middle_valid),
    .in_element          (middle_element),
    .in_i                (middle_i),
    .in_q                (middle_q),
    .out_valid           (out_valid),
    .out_element         (out_element),
    .out_i               (out_i),
    .out_q               (out_q),
    .threshold           (threshold2),
    .shape               (shape2),
    .shape_written       (shape2_written),
    .head_words          (head_words2),
    .lobe_taps           (lobe_taps2),
    .fetch_request       (fetch_request2),
    .fetch_address       (fetch_address2),
    .fetch_grant         (fetch_grant2),
    .word_valid          (word_valid2),
    .read_word           (read_word),
    .tlm_peak            (tlm_peak[3:2]),
    .tlm_drop            (tlm_drop[3:2]),
    .delay_write_enable  (delay2_write_enable),
    .delay_write_address (delay2_write_address),
    .delay_write_data    (delay2_write_data),
    .delay_read_enable   (delay2_read_enable),
    .delay_read_address  (delay2_read_address),
    .delay_read_data     (delay2_read_data)
  );

  // Shared pulse SRAM
  dbf_pulse_store #(
    .GENERATORS (GENERATORS)
  ) u_pulse_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .shape1            (shape1),
    .shape2            (shape2),
    .shape1_written    (shape1_written),
    .shape2_written    (shape2_written),
    .fetch_request1    (fetch_request1),
    .fetch_address1    (fetch_address1),
    .fetch_grant1      (fetch_grant1),
    .word_valid1       (word_valid1),
    .fetch_request2    (fetch_request2),
    .fetch_address2    (fetch_address2),
    .fetch_grant2      (fetch_grant2),
    .word_valid2       (word_valid2),
    .read_word         (read_word),
    .head_words1       (head_words1),
    .lobe_taps1        (lobe_taps1),
    .head_words2       (head_words2),
    .lobe_taps2        (lobe_taps2),
    .ready             (ready),
    .pulse_cmd_valid   (pulse_cmd_valid),
    .pulse_cmd_write   (pulse_cmd_write),
    .pulse_cmd_address (pulse_cmd_address),
    .pulse_cmd_wdata   (pulse_cmd_wdata),
    .pulse_cmd_done    (pulse_cmd_done),
    .pulse_cmd_rdata   (pulse_cmd_rdata),
    .pulses_enable     (pulses_enable),
    .pulses_write      (pulses_write),
    .pulses_address    (pulses_address),
    .pulses_wdata      (pulses_wdata),
    .pulses_rdata      (pulses_rdata)
  );

endmodule
