// ============================================================================
// lecco_clock_mux.sv : root clock select for scan shift
// ============================================================================

module lecco_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  // Kit cell keeps synthesis from building the mux out of gates on a clock
  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
