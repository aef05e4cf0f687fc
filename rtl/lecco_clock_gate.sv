// ============================================================================
// lecco_clock_gate.sv : integrated clock gate with scan enable
// ============================================================================

module lecco_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic test_open;

  // The gate stays open while the bank is in reset. A simulation that starts
  // with the reset already low has no reset edge, so the registers behind
  // the gate would otherwise keep their start value until the first enable.
  // The reset term joins the test enable, not the enable: on the enable, the
  // shared reset inverter drew each gate's OR far from its logic and its
  // cell, and the header lanes' enables crossed the die twice.
  assign test_open = scan_en | ~rst_n;

  // Latch on the low phase, so the enable must settle before the rising edge
  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_open)
  );

endmodule
