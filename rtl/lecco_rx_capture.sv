// ============================================================================
// lecco_rx_capture.sv : line capture flops and parity check
// ============================================================================

module lecco_rx_capture (
  input  logic        rx_clk,
  input  logic        rx_rst_n_sync,
  input  logic [31:0] rx_data,
  input  logic        rx_pval,
  input  logic        rx_par,
  output logic        cap_valid,
  output logic [31:0] cap_data,
  output logic        cap_parity_error
);

  logic cap_par;

  // Capture flops, no logic ahead of them
  always_ff @(posedge rx_clk or negedge rx_rst_n_sync) begin
    if (!rx_rst_n_sync) begin
      cap_valid <= 1'b0;
      cap_data  <= '0;
      cap_par   <= 1'b0;
    end else begin
      cap_valid <= rx_pval;
      cap_data  <= rx_data;
      cap_par   <= rx_par;
    end
  end

  // Odd parity over data and parity bit
  assign cap_parity_error = ~(^{cap_data, cap_par});

endmodule
