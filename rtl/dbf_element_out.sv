// Element output alignment

module dbf_element_out (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_element,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [3:0]         in_peak,
  input  logic [3:0]         in_drop,

  output logic               elem_valid,
  output logic [47:0]        elem_data,
  output logic [3:0]         tlm_peak,
  output logic [3:0]         tlm_drop
);

  logic [23:0] sample;
  logic [23:0] held;

  // Round and saturate to 12 bits
  assign sample = {narrow(in_q), narrow(in_i)};

  // Hold element 2k for its partner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 24'd0;
    end else if (!in_element) begin
      held <= sample;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_valid <= 1'b0;
      elem_data  <= 48'd0;
      tlm_peak   <= 4'd0;
      tlm_drop   <= 4'd0;
    end else begin
      elem_valid <= in_valid && in_element;
      if (in_valid && in_element) begin
        elem_data <= {sample, held};
      end
      tlm_peak <= in_peak;
      tlm_drop <= in_drop;
    end
  end

  function automatic logic [11:0] narrow(input logic signed [15:0] value);
    logic signed [12:0] rounded;
    rounded = 13'((17'(value) + 17'sd8) >>> 4);
    if (rounded > 13'sd2047) begin
      return 12'h7FF;
    end else begin
      return 12'(rounded);
    end
  endfunction

endmodule
