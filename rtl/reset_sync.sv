// Reset synchronizer

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Synchronize both edges or the release only
  if (SYNC_ASSERT) begin : g_sync_assert
    // Sample the raw reset without a clear, so the domain enters reset on a clock edge
    // and an SRAM access under way is not cut short.
    always_ff @(posedge clk) begin
      stage1 <= rst_n_raw;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_raw) begin
      if (!rst_n_raw) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // Bypass in scan mode
  assign rst_n_sync = scan_mode ? rst_n_raw : stage2;

endmodule
