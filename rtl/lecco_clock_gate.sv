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

  logic open;

  // The gate stays open while the bank is in reset. A simulation that starts
  // with the reset already low has no reset edge, so the registers behind
  // the gate would otherwise keep their start value until the first enable.
  assign open = enable | ~rst_n;

  // Latch on the low phase, so the enable must settle before the rising edge
  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (open),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
