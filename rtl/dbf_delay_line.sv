// Half-window delay line

module dbf_delay_line (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               write_enable,
  output logic [7:0]         write_address,
  output logic [31:0]        write_data,
  output logic               read_enable,
  output logic [7:0]         read_address,
  input  logic [31:0]        read_data,
  output logic               delayed_valid,
  output logic signed [15:0] delayed_i,
  output logic signed [15:0] delayed_q
);

  // Read each word back 132 cycles after its write. With the data register, the read and
  // the capture register a sample leaves 135 cycles after it arrived.
  localparam logic [7:0] READ_OFFSET = 8'd124;

  logic [7:0]   pointer;
  logic [31:0]  sample;
  logic [134:0] valid_delay;

  // Advance pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer      <= '0;
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
    end else begin
      pointer      <= pointer + 8'd1;
      write_enable <= 1'b1;
      read_enable  <= 1'b1;
    end
  end

  // Drive SRAM address and data
  // These flops have no reset, so a reset cannot move an access under way to another word.
  always_ff @(posedge clk) begin
    write_address <= pointer;
    write_data    <= {in_q, in_i};
    read_address  <= pointer + READ_OFFSET;
  end

  // Capture read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= read_data;
    end
  end

  assign delayed_i = sample[15:0];
  assign delayed_q = sample[31:16];

  // Delay valid beside the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[133:0], in_valid};
    end
  end

  assign delayed_valid = valid_delay[134];

endmodule
