// ============================================================================
// lecco_reset_sync.sv : asynchronous assert, two-flop release
// ============================================================================

module lecco_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic released
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift drives the raw reset straight through
  assign rst_n_sync = test_mode ? rst_n_raw : stage2;

  // Other domains synchronize the second stage itself
  assign released = stage2;

endmodule
