// ============================================================================
// lecco_sram_2p.sv : two-port 256-word SRAM macro wrapper
// ============================================================================

module lecco_sram_2p #(
  parameter int WIDTH = 32
) (
  input  logic             core_clk,

  input  logic             write_en,
  input  logic [7:0]       write_addr,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_en,
  input  logic [7:0]       read_addr,
  output logic [WIDTH-1:0] read_data
);

  // Port A only writes and port B only reads. DLY must be tied high, and the
  // BIST ports are tied off.
  logic [WIDTH-1:0] write_dout_unused;

  if (WIDTH == 32) begin : g_macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (core_clk),
      .A_MEN       (write_en),
      .A_WEN       (write_en),
      .A_REN       (1'b0),
      .A_ADDR      (write_addr),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (write_dout_unused),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'h00),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (core_clk),
      .B_MEN       (read_en),
      .B_WEN       (1'b0),
      .B_REN       (read_en),
      .B_ADDR      (read_addr),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        ({WIDTH{1'b0}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'h00),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end else begin : g_macro
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
      .A_CLK       (core_clk),
      .A_MEN       (write_en),
      .A_WEN       (write_en),
      .A_REN       (1'b0),
      .A_ADDR      (write_addr),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (write_dout_unused),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'h00),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (core_clk),
      .B_MEN       (read_en),
      .B_WEN       (1'b0),
      .B_REN       (read_en),
      .B_ADDR      (read_addr),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        ({WIDTH{1'b0}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'h00),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end

endmodule
