// ============================================================================
// lecco_descrambler.sv : x^43+1 self-synchronous descrambler
// ============================================================================

module lecco_descrambler (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_line_active,
  input  logic        scan_en,
  input  logic        cfg_descramble,
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  input  logic        fifo_parity_error,
  input  logic        fifo_overflow,
  output logic        desc_valid,
  output logic [31:0] desc_data,
  output logic        desc_parity_error,
  output logic        desc_overflow
);

  // Last 43 line bits, oldest in bit 42
  logic [42:0] history;
  logic [31:0] key;
  logic        take;
  logic        take_clk;

  // The clear drops the word read as the line reset arrives, because the
  // write pointer's reset can reach the read side before the clear does.
  assign take = fifo_valid & core_line_active;

  // Bit 31 is first on the line, so it pairs with the oldest history bit
  assign key = cfg_descramble ? history[42:11] : 32'd0;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= take;
    end
  end

  lecco_clock_gate u_gate_take (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      history           <= '0;
      desc_data         <= '0;
      desc_parity_error <= 1'b0;
      desc_overflow     <= 1'b0;
    end else begin
      history           <= {history[10:0], fifo_data};
      desc_data         <= fifo_data ^ key;
      desc_parity_error <= fifo_parity_error;
      desc_overflow     <= fifo_overflow;
    end
  end

endmodule
