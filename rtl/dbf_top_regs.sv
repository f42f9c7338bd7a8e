// Node 0 registers

module dbf_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [15:0] cmd_address,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_done,
  output logic [63:0] cmd_rdata,

  output logic [95:0] coefficients,

  output logic        table_write,
  output logic        last_write,
  output logic [6:0]  table_index,
  output logic [6:0]  write_data,
  input  logic [6:0]  table_data,
  input  logic [6:0]  last_index,
  input  logic [6:0]  position,

  output logic        counter_clear,
  output logic [5:0]  counter_index,
  input  logic [23:0] counter_data
);

  localparam logic [23:0] GAIN_RESET = 24'h000400;

  logic        write_pulse;
  logic        read_pulse;
  logic [15:0] address;
  logic [23:0] data;
  logic        table_hit;
  logic        last_hit;
  logic        position_hit;
  logic        gain_hit;
  logic        counter_hit;
  logic [3:0]  gain_clk;
  logic [23:0] gain [4];
  logic [23:0] read_value;

  // Capture the command, whose fields are held until cmd_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pulse <= 1'b0;
      read_pulse  <= 1'b0;
      address     <= 16'd0;
      data        <= 24'd0;
    end else begin
      write_pulse <= cmd_valid & cmd_write;
      read_pulse  <= cmd_valid & ~cmd_write;
      if (cmd_valid) begin
        address <= cmd_address;
        data    <= cmd_wdata[23:0];
      end
    end
  end

  // Decode the address
  assign table_hit    = (address[15:7] == 9'h000);
  assign last_hit     = (address == 16'h0080);
  assign position_hit = (address == 16'h0081);
  assign gain_hit     = (address[15:2] == 14'h0040);
  assign counter_hit  = (address[15:6] == 10'h008) && (address[5:0] < 6'd34);

  assign table_write   = write_pulse & table_hit;
  assign last_write    = write_pulse & last_hit;
  assign table_index   = address[6:0];
  assign write_data    = data[6:0];
  assign counter_clear = write_pulse & counter_hit;
  assign counter_index = address[5:0];

  // Gain coefficients, written rarely
  // The gate is also open during reset. A reset that is already low when the clock starts
  // gives the flops no reset edge, so they take the reset value on a clock edge instead.
  for (genvar beam = 0; beam < 4; beam++) begin : g_gain
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_pulse && gain_hit && address[1:0] == 2'(beam))),
      .test_enable (scan_en),
      .gated_clk   (gain_clk[beam])
    );

    logic [23:0] value;

    always_ff @(posedge gain_clk[beam] or negedge rst_n) begin
      if (!rst_n) begin
        value <= GAIN_RESET;
      end else begin
        value <= data;
      end
    end

    assign gain[beam] = value;
    assign coefficients[24 * beam +: 24] = value;
  end

  // Select the read data
  always_comb begin
    read_value = 24'd0;
    if (table_hit) begin
      read_value = {17'd0, table_data};
    end else if (last_hit) begin
      read_value = {17'd0, last_index};
    end else if (position_hit) begin
      read_value = {17'd0, position};
    end else if (gain_hit) begin
      read_value = gain[address[1:0]];
    end else if (counter_hit) begin
      read_value = counter_data;
    end
  end

  // Answer the node
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_done  <= 1'b0;
      cmd_rdata <= 64'd0;
    end else begin
      cmd_done <= write_pulse | read_pulse;
      if (read_pulse) begin
        cmd_rdata <= {40'd0, read_value};
      end else begin
        cmd_rdata <= 64'd0;
      end
    end
  end

endmodule
