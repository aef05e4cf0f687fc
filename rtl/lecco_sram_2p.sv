// ============================================================================
// lecco_sram_2p.sv : two-port SRAM macro wrapper
// ============================================================================

module lecco_sram_2p #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  input  logic                     core_clk,

  input  logic                     write_en,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,

  input  logic                     read_en,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  // Port A only writes and port B only reads. DLY must be tied high, and the
  // BIST ports are tied off.
  logic [WIDTH-1:0] write_dout_unused;

  if (WIDTH == 32 && DEPTH == 256) begin : g_macro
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
  end else if (WIDTH == 32) begin : g_macro
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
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
      .A_BIST_ADDR (9'h000),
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
      .B_BIST_ADDR (9'h000),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (DEPTH == 256) begin : g_macro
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
  end else begin : g_pair

    // Even slots in one macro and odd slots in the other, so that each
    // macro still reads in one cycle. The output follows the last read.
    logic             read_odd;
    logic [WIDTH-1:0] even_data;
    logic [WIDTH-1:0] odd_data;

    always_ff @(posedge core_clk) begin
      if (read_en) read_odd <= read_addr[0];
    end

    assign read_data = read_odd ? odd_data : even_data;

    lecco_sram_2p #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH / 2)
    ) u_even (
      .core_clk   (core_clk),
      .write_en   (write_en && !write_addr[0]),
      .write_addr (write_addr[$clog2(DEPTH)-1:1]),
      .write_data (write_data),
      .read_en    (read_en && !read_addr[0]),
      .read_addr  (read_addr[$clog2(DEPTH)-1:1]),
      .read_data  (even_data)
    );

    lecco_sram_2p #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH / 2)
    ) u_odd (
      .core_clk   (core_clk),
      .write_en   (write_en && write_addr[0]),
      .write_addr (write_addr[$clog2(DEPTH)-1:1]),
      .write_data (write_data),
      .read_en    (read_en && read_addr[0]),
      .read_addr  (read_addr[$clog2(DEPTH)-1:1]),
      .read_data  (odd_data)
    );

  end

endmodule
