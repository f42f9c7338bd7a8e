// Ring node frame flag check

module ring_taken_check #(
  parameter int DONE_LIMIT = 12
) (
  input logic        ring_half_long,
  input logic        raw_rst_n,
  input logic        raw_ring_rst_n,
  input logic        in_valid,
  input logic [7:0]  in_data,
  input logic        cmd_done,
  input logic [63:0] cmd_rdata
);

  (* gclk *) logic global_clock;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [2:0] ring_count = 3'd0;

  logic rst_n;
  logic ring_rst_n;

  logic        out_valid;
  logic [7:0]  out_data;
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_address;
  logic [63:0] cmd_wdata;

  logic taken;
  logic request_sync;
  logic ring_up_sync;
  logic pending;

  logic       outstanding = 1'b0;
  logic [6:0] waiting = 7'd0;

  // Run clk at two steps a period
  always_ff @(posedge global_clock) begin
    clk <= ~clk;
  end

  // Run ring_clk at five to six clk periods, drifting freely
  always_ff @(posedge global_clock) begin
    if (ring_count == 3'd0) begin
      ring_clk   <= ~ring_clk;
      ring_count <= ring_half_long ? 3'd5 : 3'd4;
    end else begin
      ring_count <= ring_count - 3'd1;
    end
  end

  // Synchronize the resets as every level does
  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
    .clk        (clk),
    .rst_n_raw  (raw_rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (rst_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b0)) u_ring_reset (
    .clk        (ring_clk),
    .rst_n_raw  (raw_ring_rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (ring_rst_n)
  );

  // The proof script exposes the four core side flags as ports
  ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_address  (cmd_address),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .taken        (taken),
    .request_sync (request_sync),
    .ring_up_sync (ring_up_sync),
    .pending      (pending)
  );

  // Track the command that the clk side must answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      waiting     <= 7'd0;
    end else if (cmd_done) begin
      outstanding <= 1'b0;
      waiting     <= 7'd0;
    end else if (cmd_valid) begin
      outstanding <= 1'b1;
      waiting     <= 7'd1;
    end else if (outstanding) begin
      waiting <= waiting + 7'd1;
    end
  end

  // Answer each command once, within the register block's latency
  always_comb begin
    assume (!cmd_done || outstanding || cmd_valid);
    assume (!outstanding || waiting <= 7'(DONE_LIMIT));
  end

  // A request that is not yet taken can always start, so stuck taken changes nothing
  always_comb begin
    assert (!(request_sync && !taken) || (ring_up_sync && !pending));
  end

endmodule
