// Partition register decode

module dbf_partition_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [15:0] cmd_address,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_done,
  output logic [63:0] cmd_rdata,

  output logic        weight_cmd_valid,
  input  logic        weight_cmd_done,
  input  logic [63:0] weight_cmd_rdata,

  output logic        pulse_cmd_valid,
  input  logic        pulse_cmd_done,
  input  logic [63:0] pulse_cmd_rdata,

  output logic [16:0] threshold1,
  output logic [16:0] threshold2,
  output logic [2:0]  shape1,
  output logic [2:0]  shape2,
  output logic        shape1_written,
  output logic        shape2_written
);

  logic        weight_select;
  logic        pulse_select;
  logic        local_done;
  logic        local_write;
  logic [63:0] local_rdata;
  logic        any_done;
  logic [63:0] done_rdata;
  logic        rdata_clk;

  // Decode address ranges
  assign weight_select = cmd_address[15:8] == 8'h00;
  assign pulse_select  = cmd_address[15:8] == 8'h01;
  assign local_write   = cmd_valid && cmd_write && !weight_select && !pulse_select;

  always_comb begin
    case (cmd_address)
      16'h0200: local_rdata = 64'(threshold1);
      16'h0201: local_rdata = 64'(threshold2);
      16'h0202: local_rdata = 64'(shape1);
      16'h0203: local_rdata = 64'(shape2);
      default:  local_rdata = 64'd0;
    endcase
  end

  // Forward SRAM accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_cmd_valid <= 1'b0;
      pulse_cmd_valid  <= 1'b0;
      local_done       <= 1'b0;
    end else begin
      weight_cmd_valid <= cmd_valid && weight_select;
      pulse_cmd_valid  <= cmd_valid && pulse_select;
      local_done       <= cmd_valid && !weight_select && !pulse_select;
    end
  end

  // Write local registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold1     <= 17'h1FFFF;
      threshold2     <= 17'h1FFFF;
      shape1         <= 3'd0;
      shape2         <= 3'd0;
      shape1_written <= 1'b0;
      shape2_written <= 1'b0;
    end else begin
      shape1_written <= local_write && cmd_address == 16'h0202;
      shape2_written <= local_write && cmd_address == 16'h0203;
      if (local_write && cmd_address == 16'h0200) begin
        threshold1 <= cmd_wdata[16:0];
      end
      if (local_write && cmd_address == 16'h0201) begin
        threshold2 <= cmd_wdata[16:0];
      end
      if (local_write && cmd_address == 16'h0202) begin
        shape1 <= cmd_wdata[2:0];
      end
      if (local_write && cmd_address == 16'h0203) begin
        shape2 <= cmd_wdata[2:0];
      end
    end
  end

  // Return completion and read data
  assign any_done = local_done || weight_cmd_done || pulse_cmd_done;

  always_comb begin
    if (cmd_write) begin
      done_rdata = 64'd0;
    end else if (weight_cmd_done) begin
      done_rdata = weight_cmd_rdata;
    end else if (pulse_cmd_done) begin
      done_rdata = pulse_cmd_rdata;
    end else begin
      done_rdata = local_rdata;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (any_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_rdata <= 64'd0;
    end else begin
      cmd_rdata <= done_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= any_done;
    end
  end

endmodule
