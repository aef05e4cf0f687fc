// ============================================================================
// lecco_delineator.sv : HDLC flag, escape and abort detection
// ============================================================================

module lecco_delineator (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_line_active,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  logic [31:0] desc_data,
  input  logic        desc_parity_error,
  input  logic        desc_overflow,
  output logic        dl_valid,
  output logic [31:0] dl_data,
  output logic [3:0]  dl_data_en,
  output logic [3:0]  dl_flag,
  output logic [3:0]  dl_abort,
  output logic        dl_error,
  output logic        dl_line_reset,
  output logic        ev_parity_error,
  output logic        ev_fifo_overflow
);

  localparam logic [7:0] FLAG   = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  logic       hunt;
  logic       escape_pending;
  logic       take;
  logic       take_clk;

  logic [7:0]  lane_byte [4];
  logic [3:0]  is_flag;
  logic [3:0]  is_escape_byte;
  logic [4:0]  escaped;
  logic [3:0]  escape;
  logic [4:0]  hunting;
  logic [3:0]  data_en;
  logic [3:0]  abort;
  logic [31:0] unescaped;

  assign take = desc_valid & core_line_active;

  // ==========================================================================
  // Byte classification
  // ==========================================================================

  // Chains run in line order (index i is lane i); masks keep lane 0 in bit 3

  assign escaped[0] = escape_pending;
  assign hunting[0] = hunt;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign lane_byte[i]      = desc_data[31-8*i -: 8];
    assign is_flag[3-i]        = lane_byte[i] == FLAG;
    assign is_escape_byte[3-i] = lane_byte[i] == ESCAPE;

    // An escaped 0x7D is data, and every 0x7E is a boundary
    assign escape[3-i]  = is_escape_byte[3-i] & ~escaped[i];
    assign escaped[i+1] = escape[3-i];
    assign hunting[i+1] = hunting[i] & ~is_flag[3-i];

    assign data_en[3-i] = ~hunting[i] & ~is_flag[3-i] & ~escape[3-i];
    assign abort[3-i]   = ~hunting[i] & is_flag[3-i] & escaped[i];
    assign unescaped[31-8*i -: 8] = lane_byte[i] ^ {2'b00, escaped[i], 5'b00000};
  end

  // ==========================================================================
  // State and output register
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      hunt           <= 1'b1;
      escape_pending <= 1'b0;
    end else if (!core_line_active) begin
      hunt           <= 1'b1;
      escape_pending <= 1'b0;
    end else if (take) begin
      hunt           <= hunting[4];
      escape_pending <= escaped[4];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      dl_valid         <= 1'b0;
      dl_line_reset    <= 1'b0;
      ev_parity_error  <= 1'b0;
      ev_fifo_overflow <= 1'b0;
    end else begin
      dl_valid         <= take;
      dl_line_reset    <= ~core_line_active;
      ev_parity_error  <= take & desc_parity_error;
      ev_fifo_overflow <= take & desc_overflow;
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
      dl_data    <= '0;
      dl_data_en <= '0;
      dl_flag    <= '0;
      dl_abort   <= '0;
      dl_error   <= 1'b0;
    end else begin
      dl_data    <= unescaped;
      dl_data_en <= data_en;
      dl_flag    <= is_flag;
      dl_abort   <= abort;
      dl_error   <= desc_parity_error | desc_overflow;
    end
  end

endmodule
