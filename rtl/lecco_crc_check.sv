// ============================================================================
// lecco_crc_check.sv : FCS-32 check of every frame
// ============================================================================

module lecco_crc_check (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,
  input  logic        cw_valid,
  input  logic [31:0] cw_data,
  input  logic [3:0]  cw_keep,
  input  logic        cw_start,
  input  logic [3:0]  cw_eof,
  output logic        crc_end,
  output logic        crc_good
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] PRESET     = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE    = 32'hDEBB20E3;

  // Runs the first count bytes of data, lane 0 first, least significant bit first
  function automatic logic [31:0] crc_bytes(input logic [31:0] crc_in, input logic [31:0] data, input int count);
    logic [31:0] crc;
    crc = crc_in;
    for (int lane = 0; lane < count; lane++) begin
      crc[7:0] = crc[7:0] ^ data[8*(3-lane) +: 8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = (crc >> 1) ^ (POLYNOMIAL & {32{crc[0]}});
      end
    end
    return crc;
  endfunction

  // Parity taps of a four-byte update, [result bit][input bit]
  typedef logic [31:0][31:0] tap_table_t;

  function automatic tap_table_t tap_table(input logic from_data);
    tap_table_t  taps;
    logic [31:0] image;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      if (from_data) begin
        image = crc_bytes(32'h0, 32'h1 << input_bit, 4);
      end else begin
        image = crc_bytes(32'h1 << input_bit, 32'h0, 4);
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        taps[bit_index][input_bit] = image[bit_index];
      end
    end
    return taps;
  endfunction

  // The residue after zero to three further zero bytes
  function automatic logic [3:0][31:0] residue_table();
    logic [3:0][31:0] residues;
    for (int zeros = 0; zeros < 4; zeros++) begin
      residues[zeros] = crc_bytes(RESIDUE, 32'h0, zeros);
    end
    return residues;
  endfunction

  localparam tap_table_t       STATE_TAPS = tap_table(1'b0);
  localparam tap_table_t       DATA_TAPS  = tap_table(1'b1);
  localparam logic [3:0][31:0] RESIDUES   = residue_table();

  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] data_kept;
  logic [31:0] crc_next;
  logic [3:0]  last_keep;
  logic [31:0] last_residue;
  logic        last;
  logic        word_clk;

  // Every word takes the four-byte update, with the lanes that a frame's
  // short last word leaves out set to zero. Each result bit is then the
  // parity of fixed state and data bits, one balanced XOR tree, where the
  // update byte by byte set the worst path at 155.52 MHz. The zero bytes
  // move the CRC on by one fixed step each, so the residue check of that
  // word compares with the residue moved on by the same steps.
  assign crc_start = cw_start ? PRESET : crc;

  always_comb begin
    case (cw_keep)
      4'b1000: data_kept = cw_data & 32'hFF000000;
      4'b1100: data_kept = cw_data & 32'hFFFF0000;
      4'b1110: data_kept = cw_data & 32'hFFFFFF00;
      default: data_kept = cw_data;
    endcase
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc_next[bit_index] = ^(crc_start & STATE_TAPS[bit_index]) ^ ^(data_kept & DATA_TAPS[bit_index]);
    end
  end

  // Update loop
  lecco_clock_gate u_gate_word (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (cw_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      crc <= PRESET;
    end else begin
      crc <= crc_next;
    end
  end

  // Residue compare
  always_comb begin
    case (last_keep)
      4'b1000: last_residue = RESIDUES[3];
      4'b1100: last_residue = RESIDUES[2];
      4'b1110: last_residue = RESIDUES[1];
      default: last_residue = RESIDUES[0];
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      last      <= 1'b0;
      last_keep <= 4'b1111;
      crc_end   <= 1'b0;
      crc_good  <= 1'b0;
    end else begin
      last      <= cw_valid & (|cw_eof);
      last_keep <= cw_keep;
      crc_end   <= last;
      crc_good  <= last & (crc == last_residue);
    end
  end

endmodule
