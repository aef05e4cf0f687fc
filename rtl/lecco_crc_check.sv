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

  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic        last;
  logic        word_clk;

  assign crc_start = cw_start ? PRESET : crc;

  always_comb begin
    case (cw_keep)
      4'b1000: crc_next = crc_bytes(crc_start, cw_data, 1);
      4'b1100: crc_next = crc_bytes(crc_start, cw_data, 2);
      4'b1110: crc_next = crc_bytes(crc_start, cw_data, 3);
      default: crc_next = crc_bytes(crc_start, cw_data, 4);
    endcase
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
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      last     <= 1'b0;
      crc_end  <= 1'b0;
      crc_good <= 1'b0;
    end else begin
      last     <= cw_valid & (|cw_eof);
      crc_end  <= last;
      crc_good <= last & (crc == RESIDUE);
    end
  end

endmodule
