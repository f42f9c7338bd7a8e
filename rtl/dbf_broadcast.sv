// Beam broadcast registers

module dbf_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [79:0] in_data,
  input  logic        in_dwell,
  input  logic [6:0]  in_dwell_next,
  output logic        out_valid,
  output logic [79:0] out_data,
  output logic        out_dwell,
  output logic [6:0]  out_dwell_next
);

  logic        stage_valid;
  logic [79:0] stage_data;
  logic        stage_dwell;
  logic [6:0]  stage_dwell_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      stage_data       <= 80'd0;
      stage_dwell      <= 1'b0;
      stage_dwell_next <= 7'd0;
      out_valid        <= 1'b0;
      out_data         <= 80'd0;
      out_dwell        <= 1'b0;
      out_dwell_next   <= 7'd0;
    end else begin
      stage_valid      <= in_valid;
      stage_data       <= in_data;
      stage_dwell      <= in_dwell;
      stage_dwell_next <= in_dwell_next;
      out_valid        <= stage_valid;
      out_data         <= stage_data;
      out_dwell        <= stage_dwell;
      out_dwell_next   <= stage_dwell_next;
    end
  end

endmodule
