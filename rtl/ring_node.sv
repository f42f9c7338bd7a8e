// Register ring node

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:0] cmd_address,
  output logic [63:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [63:0] cmd_rdata
);

  localparam logic [4:0] LAST_BYTE = 5'd20;

  // Ring side state
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [4:0]  position;
  logic        target;
  logic        frame_write;
  logic        refused;
  logic        inserting;
  logic        request;
  logic        request_done;
  logic        ring_up;

  // Crossing hold registers
  logic        write_hold;
  logic [15:0] address_hold;
  logic [63:0] wdata_hold;
  logic [63:0] rdata_hold;

  // Core side state
  logic        core_up;
  logic        request_sync;
  logic        ring_up_sync;
  logic        taken;
  logic        pending;
  logic        acknowledge;
  logic        start;

  // Synchronized signals on the ring side
  logic        acknowledge_sync;
  logic        core_up_sync;

  // Ring side decode
  logic        busy;
  logic        accept;
  logic        returned;
  logic        raise_read;
  logic        raise_write;
  logic        insert_now;
  logic        executed;
  logic [2:0]  read_index;
  logic [7:0]  read_byte;
  logic [7:0]  next_data;

  // Bring the other side's state across
  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_2ff u_ring_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_up),
    .q     (ring_up_sync)
  );

  // Decode the byte in the input register
  assign busy        = request | acknowledge_sync;
  assign accept      = core_up_sync & ~busy;
  assign returned    = request_done | (request & acknowledge_sync);
  assign raise_read  = byte_valid & target & ~refused & ~frame_write & (position == 5'd3);
  assign raise_write = byte_valid & target & ~refused & frame_write & (position == 5'd11);
  assign read_index  = position[2:0] - 3'd4;
  assign read_byte   = rdata_hold[8 * read_index +: 8];

  always_comb begin
    insert_now = 1'b0;
    if (byte_valid && target && !frame_write) begin
      if (position == 5'd12) begin
        insert_now = ~refused & returned;
      end else if (position > 5'd12 && position < 5'd20) begin
        insert_now = inserting;
      end
    end
  end

  // Refuse a write that is not acknowledged by the status byte
  assign executed = ~refused & (frame_write ? returned : inserting);

  // Modify the passing byte
  always_comb begin
    next_data = byte_data;
    if (position == 5'd0) begin
      next_data = byte_data - 8'd1;
    end else if (insert_now) begin
      next_data = read_byte;
    end else if (target && position == LAST_BYTE) begin
      next_data[1] = byte_data[1] | ~executed;
      next_data[0] = byte_data[0] | executed;
    end
  end

  // Input and output registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_valid <= 1'b0;
      byte_data  <= 8'd0;
      out_valid  <= 1'b0;
      out_data   <= 8'd0;
    end else begin
      byte_valid <= in_valid;
      byte_data  <= in_data;
      out_valid  <= byte_valid;
      out_data   <= byte_valid ? next_data : byte_data;
    end
  end

  // Track the frame position
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 5'd0;
    end else if (in_valid && byte_valid && position != LAST_BYTE) begin
      position <= position + 5'd1;
    end else begin
      position <= 5'd0;
    end
  end

  // Frame state
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      target      <= 1'b0;
      frame_write <= 1'b0;
      refused     <= 1'b0;
      inserting   <= 1'b0;
    end else if (!byte_valid) begin
      target    <= 1'b0;
      inserting <= 1'b0;
    end else begin
      if (position == 5'd0) begin
        target    <= (byte_data == 8'd0);
        inserting <= 1'b0;
      end

      if (target && position == 5'd1) begin
        frame_write <= byte_data[7];
        refused     <= ~accept;
      end

      // Refuse a frame that sees the core side in reset before its request
      if (target && !core_up_sync && (position <= 5'd3 || (frame_write && position <= 5'd11))) begin
        refused <= 1'b1;
      end

      // Refuse a read whose data is late
      if (target && !frame_write && !refused && position == 5'd12) begin
        inserting <= returned;
        refused   <= ~returned;
      end
    end
  end

  // Four-phase request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request      <= 1'b0;
      request_done <= 1'b0;
      ring_up      <= 1'b0;
    end else begin
      ring_up <= 1'b1;
      if (request && acknowledge_sync) begin
        request      <= 1'b0;
        request_done <= 1'b1;
      end else if (request && !core_up_sync) begin
        // Drop the request while the core side is in reset, so that it cannot be
        // executed after the core side leaves reset.
        request <= 1'b0;
      end else if ((raise_read || raise_write) && core_up_sync) begin
        request      <= 1'b1;
        request_done <= 1'b0;
      end
    end
  end

  // Load the request hold registers
  always_ff @(posedge ring_clk) begin
    if (byte_valid && target && position == 5'd1 && accept) begin
      write_hold <= byte_data[7];
    end

    if (byte_valid && target && !refused && position == 5'd2) begin
      address_hold[15:8] <= byte_data;
    end

    if (byte_valid && target && !refused && position == 5'd3) begin
      address_hold[7:0] <= byte_data;
    end

    for (int index = 0; index < 8; index++) begin
      if (byte_valid && target && !refused && frame_write && position == 5'(4 + index)) begin
        wdata_hold[8 * index +: 8] <= byte_data;
      end
    end
  end

  assign cmd_write   = write_hold;
  assign cmd_address = address_hold;
  assign cmd_wdata   = wdata_hold;

  // Core side handshake
  assign start = request_sync & ring_up_sync & ~taken & ~pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up     <= 1'b0;
      cmd_valid   <= 1'b0;
      taken       <= 1'b0;
      pending     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_up     <= 1'b1;
      cmd_valid   <= start;
      taken       <= request_sync & (taken | start);
      pending     <= start | (pending & ~cmd_done);
      acknowledge <= request_sync & taken & (acknowledge | (pending & cmd_done));
    end
  end

  // Hold the read data
  always_ff @(posedge clk) begin
    if (pending && cmd_done) begin
      rdata_hold <= cmd_rdata;
    end
  end

endmodule
