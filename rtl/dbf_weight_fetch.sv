// Weight fetch and registers

module dbf_weight_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [6:0]  dwell_next,
  input  logic        strobe,
  input  logic        element,
  output logic [63:0] weights,
  output logic        ready,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [7:0]  cmd_address,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_done,
  output logic [63:0] cmd_rdata,

  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  typedef enum logic [1:0] {
    STEP_ACTIVE0,
    STEP_ACTIVE1,
    STEP_IDLE,
    STEP_SHADOW1
  } step_t;

  typedef enum logic [1:0] {
    OP_ACTIVE,
    OP_SHADOW,
    OP_READ,
    OP_WRITE
  } op_t;

  step_t       step;
  step_t       step_next;

  logic        ring_pending;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [63:0] write_data;

  logic        requested_valid;
  logic [6:0]  requested_dwell;
  logic        prefetch_needed;
  logic        prefetch_start;

  logic        issue_valid;
  op_t         issue_op;
  logic [7:0]  issue_address;

  logic        access_valid;
  op_t         access_op;
  logic [7:0]  access_address;
  logic        output_valid;
  op_t         output_op;
  logic [7:0]  output_address;
  logic        data_valid;
  op_t         data_op;
  logic [7:0]  data_address;
  logic        capture_read;
  logic [63:0] read_data;

  logic        land_active;
  logic        land_shadow;
  logic        land_write;
  logic        land_word;
  logic [6:0]  land_dwell;

  logic [63:0] active [2];
  logic [63:0] shadow [2];
  logic [6:0]  active_dwell;
  logic [6:0]  shadow_dwell;
  logic        shadow_valid;

  logic        write_active;
  logic        write_shadow;
  logic [1:0]  active_load;
  logic [1:0]  shadow_load;
  logic [63:0] active_next [2];
  logic [63:0] shadow_next [2];
  logic [1:0]  active_clk;
  logic [1:0]  shadow_clk;
  logic        write_data_clk;
  logic        read_data_clk;

  // Hold ring request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_write   <= 1'b0;
      ring_address <= 8'd0;
    end else if (cmd_valid) begin
      ring_pending <= 1'b1;
      ring_write   <= cmd_write;
      ring_address <= cmd_address;
    end else if (issue_valid && (issue_op == OP_READ || issue_op == OP_WRITE)) begin
      ring_pending <= 1'b0;
    end
  end

  // Capture ring write data
  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (cmd_valid & cmd_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= cmd_wdata;
  end

  // Choose next SRAM access
  assign prefetch_needed = !requested_valid || requested_dwell != dwell_next;

  always_comb begin
    step_next      = step;
    issue_valid    = 1'b0;
    issue_op       = OP_READ;
    issue_address  = ring_address;
    prefetch_start = 1'b0;
    case (step)
      STEP_ACTIVE0: begin
        issue_valid   = 1'b1;
        issue_op      = OP_ACTIVE;
        issue_address = 8'd0;
        step_next     = STEP_ACTIVE1;
      end
      STEP_ACTIVE1: begin
        issue_valid   = 1'b1;
        issue_op      = OP_ACTIVE;
        issue_address = 8'd1;
        step_next     = STEP_IDLE;
      end
      STEP_SHADOW1: begin
        issue_valid   = 1'b1;
        issue_op      = OP_SHADOW;
        issue_address = {requested_dwell, 1'b1};
        step_next     = STEP_IDLE;
      end
      default: begin
        if (prefetch_needed) begin
          prefetch_start = 1'b1;
          issue_valid    = 1'b1;
          issue_op       = OP_SHADOW;
          issue_address  = {dwell_next, 1'b0};
          step_next      = STEP_SHADOW1;
        end else if (ring_pending && ring_write) begin
          issue_valid = 1'b1;
          issue_op    = OP_WRITE;
        end else if (ring_pending) begin
          issue_valid = 1'b1;
          issue_op    = OP_READ;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= STEP_ACTIVE0;
      requested_valid <= 1'b0;
      requested_dwell <= 7'd0;
    end else begin
      step <= step_next;
      if (prefetch_start) begin
        requested_valid <= 1'b1;
        requested_dwell <= dwell_next;
      end
    end
  end

  // Drive SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= issue_valid;
      sram_write  <= issue_valid && issue_op == OP_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      sram_address <= issue_address;
    end
  end

  assign sram_wdata = write_data;

  // Track each access until its data lands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid   <= 1'b0;
      access_op      <= OP_READ;
      access_address <= 8'd0;
      output_valid   <= 1'b0;
      output_op      <= OP_READ;
      output_address <= 8'd0;
      data_valid     <= 1'b0;
      data_op        <= OP_READ;
      data_address   <= 8'd0;
    end else begin
      access_valid   <= issue_valid;
      access_op      <= issue_op;
      access_address <= issue_address;
      output_valid   <= access_valid;
      output_op      <= access_op;
      output_address <= access_address;
      data_valid     <= output_valid;
      data_op        <= output_op;
      data_address   <= output_address;
    end
  end

  // Capture SRAM read data
  assign capture_read = output_valid && output_op != OP_WRITE;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (capture_read),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= sram_rdata;
    end
  end

  // Decode landing access
  assign land_active = data_valid && data_op == OP_ACTIVE;
  assign land_shadow = data_valid && data_op == OP_SHADOW;
  assign land_write  = data_valid && data_op == OP_WRITE;
  assign land_word   = data_address[0];
  assign land_dwell  = data_address[7:1];

  assign cmd_done  = data_valid && (data_op == OP_READ || data_op == OP_WRITE);
  assign cmd_rdata = read_data;

  // Write through to held copies
  // A write that lands with a strobe follows the shadow set into the active registers.
  assign write_active = land_write && (strobe ? shadow_valid && shadow_dwell == land_dwell
                                              : active_dwell == land_dwell);
  assign write_shadow = land_write && shadow_valid && shadow_dwell == land_dwell;

  // Load weight registers
  for (genvar word = 0; word < 2; word++) begin : g_word
    assign active_load[word] = strobe
                            || (land_active && land_word == word)
                            || (write_active && land_word == word);
    assign shadow_load[word] = (land_shadow || write_shadow) && land_word == word;

    always_comb begin
      if (write_active && land_word == word) begin
        active_next[word] = write_data;
      end else if (strobe) begin
        active_next[word] = shadow[word];
      end else begin
        active_next[word] = read_data;
      end
    end

    assign shadow_next[word] = land_shadow ? read_data : write_data;

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (active_load[word]),
      .test_enable (scan_en),
      .gated_clk   (active_clk[word])
    );

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_load[word]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[word])
    );

    logic [63:0] active_word;
    logic [63:0] shadow_word;

    always_ff @(posedge active_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        active_word <= 64'd0;
      end else begin
        active_word <= active_next[word];
      end
    end

    always_ff @(posedge shadow_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        shadow_word <= 64'd0;
      end else begin
        shadow_word <= shadow_next[word];
      end
    end

    assign active[word] = active_word;
    assign shadow[word] = shadow_word;
  end

  // Track dwell of each set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_dwell <= 7'd0;
      shadow_dwell <= 7'd0;
      shadow_valid <= 1'b0;
      ready        <= 1'b0;
    end else begin
      if (strobe) begin
        active_dwell <= shadow_dwell;
      end else if (land_active) begin
        active_dwell <= 7'd0;
      end
      if (land_shadow && land_word) begin
        shadow_dwell <= land_dwell;
        shadow_valid <= 1'b1;
        ready        <= 1'b1;
      end
    end
  end

  // Select weights for this cycle
  // The strobe sample's element 2k reads the shadow set, which becomes active at the end of its cycle.
  always_comb begin
    if (element) begin
      weights = active[1];
    end else if (strobe) begin
      weights = shadow[0];
    end else begin
      weights = active[0];
    end
  end

endmodule
