// ============================================================================
// agg_reset_sync.sv    reset synchronizer with early and late outputs
// ============================================================================

module agg_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_early,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assertion is sampled like release, so the pin never clears a flop
  // asynchronously.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Held inactive in test mode
  assign rst_early = ~stage2 & ~scan_mode;
  assign rst       = ~stage3 & ~scan_mode;

endmodule
