// ============================================================================
// lecco_key_extract.sv : offset, coarse and fine key field selects
// ============================================================================

module lecco_key_extract #(
  parameter int WINDOW_BYTES = 48,
  parameter int WORDS        = 13,
  parameter int PAY_BITS     = 6,
  parameter int ENTRY_BITS   = 4,
  parameter int HEADER_BITS  = 6
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n_sync,
  input  logic                  scan_en,

  input  logic                  end_valid,
  input  logic                  end_lane,
  input  logic [63:0]           end_head,
  input  logic [1:0]            end_first,
  input  logic [PAY_BITS-1:0]   end_payload,
  input  logic                  end_found,
  input  logic [ENTRY_BITS-1:0] end_entry,

  input  logic [WORDS*32-1:0]   window0,
  input  logic [WORDS*32-1:0]   window1,
  input  logic [15:0]           seq0,
  input  logic [15:0]           seq1,
  input  logic                  slotted0,
  input  logic                  slotted1,

  input  logic [15:0]           cfg_mtu,

  output logic                  key_wr_valid,
  output logic [191:0]          key_wr_data
);

  // ==========================================================================
  // Offset stage
  // ==========================================================================

  logic [7:0] head_bytes [8];
  logic [7:0] head       [4];

  for (genvar q = 0; q < 8; q++) begin : g_head_byte
    assign head_bytes[q] = end_head[(q/4)*32 + 24 - 8*(q%4) +: 8];
  end

  for (genvar k = 0; k < 4; k++) begin : g_head
    logic [7:0] candidates [4];
    for (genvar s = 0; s < 4; s++) begin : g_shift
      assign candidates[s] = head_bytes[k + s];
    end
    assign head[k] = candidates[end_first];
  end

  logic        standard;
  logic [15:0] protocol;
  logic        mpls;
  logic        ppp_ipv4;
  logic        entry0;
  logic        entry1;
  logic        entry2;
  logic        bottom;
  logic [1:0]  label_count;

  assign standard = head[0] == 8'hFF && head[1] == 8'h03 && !head[2][0];
  assign protocol = {head[2], head[3]};
  assign mpls     = standard && (protocol == 16'h0281 || protocol == 16'h0283);
  assign ppp_ipv4 = standard && protocol == 16'h0021;
  assign entry0   = end_payload >= PAY_BITS'(8);
  assign entry1   = end_payload >= PAY_BITS'(12);
  assign entry2   = end_payload >= PAY_BITS'(16);

  // the bottom entry counts only when all its bytes are in the payload
  assign bottom   = end_found && int'(end_payload) >= 8 + 4*int'(end_entry);

  always_comb begin
    if (!mpls) begin
      label_count = 2'd0;
    end else if (bottom) begin
      label_count = (end_entry > ENTRY_BITS'(1)) ? 2'd3 : 2'(end_entry) + 2'd1;
    end else begin
      // no bottom: the number of complete entries, at most 3
      label_count = {entry1, (entry0 && !entry1) || entry2};
    end
  end

  logic                   off_valid;
  logic                   off_lane;
  logic [1:0]             off_first;
  logic [PAY_BITS-1:0]    off_payload;
  logic [15:0]            off_protocol;
  logic [1:0]             off_count;
  logic                   off_keep0;
  logic                   off_keep1;
  logic                   off_ppp_ipv4;
  logic                   off_mpls_ipv4;
  logic [HEADER_BITS-1:0] off_header;
  logic                   off_nonstandard;
  logic                   off_partial;
  logic                   end_clk;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      off_valid <= 1'b0;
    end else begin
      off_valid <= end_valid;
    end
  end

  lecco_clock_gate u_gate_end (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (end_valid),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      off_lane        <= 1'b0;
      off_first       <= '0;
      off_payload     <= '0;
      off_protocol    <= '0;
      off_count       <= '0;
      off_keep0       <= 1'b0;
      off_keep1       <= 1'b0;
      off_ppp_ipv4    <= 1'b0;
      off_mpls_ipv4   <= 1'b0;
      off_header      <= '0;
      off_nonstandard <= 1'b0;
      off_partial     <= 1'b0;
    end else begin
      off_lane        <= end_lane;
      off_first       <= end_first;
      off_payload     <= end_payload;
      off_protocol    <= protocol;
      off_count       <= label_count;
      off_keep0       <= mpls && entry0;
      off_keep1       <= mpls && entry1 && !(bottom && end_entry == '0);
      off_ppp_ipv4    <= ppp_ipv4;
      off_mpls_ipv4   <= mpls && bottom;
      off_header      <= ppp_ipv4 ? HEADER_BITS'(4) : HEADER_BITS'(8 + 4*int'(end_entry));
      off_nonstandard <= !standard;
      off_partial     <= !standard || (mpls && !(bottom && end_entry <= ENTRY_BITS'(1)));
    end
  end

  // ==========================================================================
  // Coarse stage
  // ==========================================================================

  logic [WORDS*32-1:0]  frame_window;
  logic [7:0]           label_bytes [8];
  logic [HEADER_BITS:0] header_base;
  logic [191:0]         header_words;

  assign frame_window = off_lane ? window1 : window0;
  assign header_base  = (HEADER_BITS+1)'(off_first) + (HEADER_BITS+1)'(off_header);

  // label entries 0 and 1 sit at fixed offsets
  for (genvar k = 0; k < 8; k++) begin : g_label_byte
    logic [7:0] candidates [4];
    for (genvar s = 0; s < 4; s++) begin : g_shift
      localparam int Q = 4 + k + s;
      assign candidates[s] = frame_window[(Q/4)*32 + 24 - 8*(Q%4) +: 8];
    end
    assign label_bytes[k] = candidates[off_first];
  end

  // six words from the header's first word on
  always_comb begin
    header_words = '0;
    for (int m = 0; m < 6; m++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (int'(header_base[HEADER_BITS:2]) + m == w) begin
          header_words[191 - 32*m -: 32] = frame_window[w*32 +: 32];
        end
      end
    end
  end

  // field presence, by the last byte of each field
  function automatic logic field_in(input logic [HEADER_BITS-1:0] header, input int last_byte,
                                    input logic [PAY_BITS-1:0] payload);
    int position;
    position = int'(header) + last_byte;
    return position < int'(payload) && position < WINDOW_BYTES;
  endfunction

  logic         cut_valid;
  logic         cut_lane;
  logic [1:0]   cut_shift;
  logic [191:0] cut_words;
  logic         cut_ppp_ipv4;
  logic         cut_mpls_ipv4;
  logic         cut_partial;
  logic [7:0]   cut_has;
  logic         offset_clk;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= off_valid;
    end
  end

  lecco_clock_gate u_gate_offset (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (off_valid),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      cut_lane      <= 1'b0;
      cut_shift     <= '0;
      cut_words     <= '0;
      cut_ppp_ipv4  <= 1'b0;
      cut_mpls_ipv4 <= 1'b0;
      cut_partial   <= 1'b0;
      cut_has       <= '0;
    end else begin
      cut_lane      <= off_lane;
      cut_shift     <= header_base[1:0];
      cut_words     <= header_words;
      cut_ppp_ipv4  <= off_ppp_ipv4;
      cut_mpls_ipv4 <= off_mpls_ipv4;
      cut_partial   <= off_partial;
      cut_has[0]    <= field_in(off_header, 0, off_payload);
      cut_has[1]    <= field_in(off_header, 1, off_payload);
      cut_has[2]    <= field_in(off_header, 3, off_payload);
      cut_has[3]    <= field_in(off_header, 8, off_payload);
      cut_has[4]    <= field_in(off_header, 9, off_payload);
      cut_has[5]    <= field_in(off_header, 15, off_payload);
      cut_has[6]    <= field_in(off_header, 19, off_payload);
      cut_has[7]    <= field_in(off_header, 7, off_payload);
    end
  end

  // protocol and labels are final here
  logic [79:0] record_head;
  logic [1:0]  record_count;
  logic        record_nonstandard;

  always_ff @(posedge offset_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      record_head        <= '0;
      record_count       <= '0;
      record_nonstandard <= 1'b0;
    end else begin
      record_head[79:64] <= off_protocol;
      record_head[63:32] <= off_keep0 ? {label_bytes[0], label_bytes[1], label_bytes[2], label_bytes[3]} : '0;
      record_head[31:0]  <= off_keep1 ? {label_bytes[4], label_bytes[5], label_bytes[6], label_bytes[7]} : '0;
      record_count       <= off_count;
      record_nonstandard <= off_nonstandard;
    end
  end

  // ==========================================================================
  // Fine stage
  // ==========================================================================

  logic [7:0] cut_bytes [24];
  logic [7:0] header    [20];

  for (genvar q = 0; q < 24; q++) begin : g_cut_byte
    assign cut_bytes[q] = cut_words[191 - 8*q -: 8];
  end

  for (genvar j = 0; j < 20; j++) begin : g_header_byte
    logic [7:0] candidates [4];
    for (genvar s = 0; s < 4; s++) begin : g_shift
      assign candidates[s] = cut_bytes[j + s];
    end
    assign header[j] = candidates[cut_shift];
  end

  // An MPLS payload is IPv4 only when its first nibble is 4
  logic        ipv4;
  logic [7:0]  has;
  logic [15:0] total_length;
  logic        frame_slotted;
  logic [15:0] frame_seq;

  assign ipv4          = cut_ppp_ipv4 || (cut_mpls_ipv4 && cut_has[0] && header[0][7:4] == 4'h4);
  assign has           = ipv4 ? cut_has : '0;
  assign total_length  = {header[2], header[3]};
  assign frame_slotted = cut_lane ? slotted1 : slotted0;
  assign frame_seq     = cut_lane ? seq1 : seq0;

  logic [15:0] record_seq;
  logic [31:0] record_destination;
  logic [31:0] record_source;
  logic [7:0]  record_protocol;
  logic [5:0]  record_dscp;
  logic [7:0]  record_ttl;
  logic        record_ipv4;
  logic        record_options;
  logic        record_ttl_low;
  logic        record_over_mtu;
  logic        record_partial;
  logic        record_fragment;
  logic        cut_clk;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      key_wr_valid <= 1'b0;
    end else begin
      key_wr_valid <= cut_valid && frame_slotted;
    end
  end

  lecco_clock_gate u_gate_cut (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (cut_valid),
    .scan_en   (scan_en),
    .gated_clk (cut_clk)
  );

  always_ff @(posedge cut_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      record_seq         <= '0;
      record_destination <= '0;
      record_source      <= '0;
      record_protocol    <= '0;
      record_dscp        <= '0;
      record_ttl         <= '0;
      record_ipv4        <= 1'b0;
      record_options     <= 1'b0;
      record_ttl_low     <= 1'b0;
      record_over_mtu    <= 1'b0;
      record_partial     <= 1'b0;
      record_fragment    <= 1'b0;
    end else begin
      record_seq         <= frame_seq;
      record_destination <= has[6] ? {header[16], header[17], header[18], header[19]} : '0;
      record_source      <= has[5] ? {header[12], header[13], header[14], header[15]} : '0;
      record_protocol    <= has[4] ? header[9] : '0;
      record_dscp        <= has[1] ? header[1][7:2] : '0;
      record_ttl         <= has[3] ? header[8] : '0;
      record_ipv4        <= ipv4;
      record_options     <= has[0] && header[0][3:0] > 4'd5;
      record_ttl_low     <= has[3] && header[8] <= 8'd1;
      record_over_mtu    <= has[2] && total_length > cfg_mtu;
      record_partial     <= cut_partial || (ipv4 && !has[6]);
      // an IPv4 fragment: MF set or a fragment offset other than zero, read
      // only when header bytes 6 and 7 are in the payload and in the window
      record_fragment    <= has[7] && (header[6][5] || header[6][4:0] != '0 || header[7] != '0);
    end
  end

  // Key flag 0: IPv4 multicast (destination 224.0.0.0/4). Formed from the
  // record registers as they meet the key write data, as a five-input
  // condition with no register of its own, so that it can be built from
  // spare gates on a layout whose registers are fixed.
  logic record_multicast;

  assign record_multicast = record_ipv4 && record_destination[31] && record_destination[30] &&
                            record_destination[29] && !record_destination[28];

  assign key_wr_data = {record_seq,
                        record_head,
                        record_destination,
                        record_source,
                        record_protocol,
                        record_dscp,
                        record_ttl,
                        record_count,
                        record_ipv4,
                        record_options,
                        record_ttl_low,
                        record_over_mtu,
                        record_nonstandard,
                        record_partial,
                        record_fragment,
                        record_multicast};

endmodule
