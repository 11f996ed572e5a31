// Reset synchronizer

module bwl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic sync_release_first;
  logic sync_release_second;
  logic sync_reset_first;
  logic sync_reset_second;

  // Assert at once, release through two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_release_first <= 1'b0;
      sync_release_second <= 1'b0;
    end else begin
      sync_release_first <= 1'b1;
      sync_release_second <= sync_release_first;
    end
  end

  // Retime the assertion as well, so every user sees it on the same edge
  always_ff @(posedge clk) begin
    sync_reset_first <= ~sync_release_second;
    sync_reset_second <= sync_reset_first;
  end

  // Drive the reset straight from the pin in test mode. Both terms are kept wires, because
  // synthesis otherwise builds the choice with the extra term rst_n & sync_reset_second, which
  // wires rst_n past the synchronizer in functional mode.
  (* keep *) logic reset_bypass;
  (* keep *) logic reset_synced;

  assign reset_bypass = test_mode & ~rst_n;
  assign reset_synced = ~test_mode & sync_reset_second;
  assign reset = reset_bypass | reset_synced;

endmodule
