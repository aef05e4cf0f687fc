// ============================================================================
// lecco_ipv4_lane.sv : IPv4 header checks of one frame
// ============================================================================

module lecco_ipv4_lane (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,

  input  logic        start,
  input  logic        take,
  input  logic [1:0]  start_lane,
  input  logic        ending,
  input  logic [1:0]  end_lane,
  input  logic [31:0] cw_data,
  input  logic [31:0] held_data,

  output logic        verdict_valid,
  output logic        verdict_good
);

  // Byte k of the frame is at position first + k, counted in bytes from lane 0
  // of the frame's first word. The PPP and label bytes are taken from the
  // live word. Header bytes are taken one cycle later from the held word,
  // because the word that completes the label stack can also hold the
  // header's first byte.

  logic [1:0] first;
  logic [4:0] word_count;
  logic [1:0] first_now;
  logic [4:0] index_now;

  assign first_now = start ? start_lane : first;
  assign index_now = start ? '0 : word_count;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      first <= '0;
    end else if (start) begin
      first <= start_lane;
    end
  end

  logic count_clk;

  lecco_clock_gate u_gate_count (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (take && index_now != 5'd31),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      word_count <= '0;
    end else begin
      word_count <= index_now + 5'd1;
    end
  end

  // ==========================================================================
  // PPP and label bytes
  // ==========================================================================

  function automatic logic [7:0] lane_byte(input logic [31:0] word, input logic [1:0] lane);
    return word[31 - 8*lane -: 8];
  endfunction

  logic [7:0] live     [13];
  logic       here     [13];

  for (genvar k = 0; k < 13; k++) begin : g_live
    logic [3:0] position;
    assign position = 4'(first_now) + 4'(k);
    assign here[k]  = take && index_now == 5'(position[3:2]);
    assign live[k]  = lane_byte(cw_data, position[1:0]);
  end

  logic       address_ok;
  logic       control_ok;
  logic [7:0] protocol_high;
  logic       address_now;
  logic       control_now;
  logic [7:0] protocol_high_now;
  logic       standard_now;
  logic       ipv4_type;
  logic       mpls_type;
  logic       bottom0;
  logic       bottom1;
  logic       version8;
  logic       version12;

  // Captured bytes are not cleared when a frame starts. Each is rewritten
  // before the held word that could use it, and the verdict reads bytes 8
  // and 12 only when the payload holds them.
  assign address_now       = here[0] ? live[0] == 8'hFF : address_ok;
  assign control_now       = here[1] ? live[1] == 8'h03 : control_ok;
  assign protocol_high_now = here[2] ? live[2] : protocol_high;
  assign standard_now      = address_now && control_now && !protocol_high_now[0];

  logic protocol_clk;

  lecco_clock_gate u_gate_protocol (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (here[2]),
    .scan_en   (scan_en),
    .gated_clk (protocol_clk)
  );

  always_ff @(posedge protocol_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      protocol_high <= '0;
    end else begin
      protocol_high <= live[2];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      address_ok    <= 1'b0;
      control_ok    <= 1'b0;
      ipv4_type     <= 1'b0;
      mpls_type     <= 1'b0;
      bottom0       <= 1'b0;
      version8      <= 1'b0;
      bottom1       <= 1'b0;
      version12     <= 1'b0;
    end else begin
      address_ok    <= address_now;
      control_ok    <= control_now;
      if (here[3]) begin
        ipv4_type <= standard_now && {protocol_high_now, live[3]} == 16'h0021;
        mpls_type <= standard_now && ({protocol_high_now, live[3]} | 16'h0002) == 16'h0283;
      end
      if (here[6]) begin
        bottom0 <= live[6][0];
      end
      if (here[8]) begin
        version8 <= live[8][7:4] == 4'h4;
      end
      if (here[10]) begin
        bottom1 <= live[10][0];
      end
      if (here[12]) begin
        version12 <= live[12][7:4] == 4'h4;
      end
    end
  end

  // ==========================================================================
  // Header sum
  // ==========================================================================

  // header offset 4, 8 or 12 as a word count, and its first position
  logic        header_known;
  logic [1:0]  header_word;
  logic [3:0]  header_offset;
  logic [5:0]  header_first;

  assign header_known  = ipv4_type || (mpls_type && (bottom0 || bottom1));
  assign header_word   = ipv4_type ? 2'd1 : (bottom0 ? 2'd2 : 2'd3);
  assign header_offset = {header_word, 2'b00};
  assign header_first  = {2'b00, header_word, first};

  logic        held_take;
  logic [4:0]  held_index;
  logic [7:0]  version_ihl;
  logic [7:0]  length_high;
  logic [7:0]  length_low;
  logic [15:0] total_length;
  logic [6:0]  header_end;
  logic [20:0] sum;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      held_take  <= 1'b0;
      held_index <= '0;
    end else begin
      held_take  <= take;
      held_index <= index_now;
    end
  end

  logic       first_word;
  logic [3:0] in_header;

  assign first_word = held_index == {3'b000, header_word};

  for (genvar i = 0; i < 4; i++) begin : g_mask
    logic [6:0] position;
    assign position     = {held_index, 2'(i)};
    assign in_header[i] = held_take && header_known && 7'(header_first) <= position
                          && (first_word || position < header_end);
  end

  // held-word lanes of header bytes 0, 2 and 3
  logic       byte0_here;
  logic       byte2_here;
  logic       byte3_here;
  logic [1:0] byte2_lane;
  logic [1:0] byte3_lane;
  logic [7:0] byte0;

  assign byte2_lane = first + 2'd2;
  assign byte3_lane = first + 2'd3;
  assign byte0_here = held_take && header_known && first_word;
  assign byte2_here = held_take && header_known && held_index == 5'(header_word) + 5'(first > 2'd1);
  assign byte3_here = held_take && header_known && held_index == 5'(header_word) + 5'(first != 2'd0);
  assign byte0      = lane_byte(held_data, first);

  logic byte0_clk;
  logic byte2_clk;
  logic byte3_clk;

  lecco_clock_gate u_gate_byte0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (byte0_here),
    .scan_en   (scan_en),
    .gated_clk (byte0_clk)
  );

  lecco_clock_gate u_gate_byte2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (byte2_here),
    .scan_en   (scan_en),
    .gated_clk (byte2_clk)
  );

  lecco_clock_gate u_gate_byte3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (byte3_here),
    .scan_en   (scan_en),
    .gated_clk (byte3_clk)
  );

  always_ff @(posedge byte0_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      version_ihl <= '0;
      header_end  <= '0;
    end else begin
      version_ihl <= byte0;
      header_end  <= 7'(header_first) + {1'b0, byte0[3:0], 2'b00};
    end
  end

  always_ff @(posedge byte2_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      length_high <= '0;
    end else begin
      length_high <= lane_byte(held_data, byte2_lane);
    end
  end

  always_ff @(posedge byte3_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      length_low <= '0;
    end else begin
      length_low <= lane_byte(held_data, byte3_lane);
    end
  end

  assign total_length = {length_high, length_low};

  // Header bytes are summed as they stand in the word halves. An odd first
  // position only swaps the bytes of every term, which leaves a sum of
  // 0xFFFF unchanged.
  logic [15:0] half_high;
  logic [15:0] half_low;

  assign half_high = {in_header[0] ? held_data[31:24] : 8'h00, in_header[1] ? held_data[23:16] : 8'h00};
  assign half_low  = {in_header[2] ? held_data[15:8]  : 8'h00, in_header[3] ? held_data[7:0]   : 8'h00};

  logic sum_clk;

  lecco_clock_gate u_gate_sum (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (start || held_take),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      sum <= '0;
    end else if (start) begin
      sum <= '0;
    end else begin
      sum <= sum + 21'(half_high) + 21'(half_low);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  logic [6:0] payload;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= ending;
    end
  end

  logic ending_clk;

  lecco_clock_gate u_gate_ending (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (ending),
    .scan_en   (scan_en),
    .gated_clk (ending_clk)
  );

  always_ff @(posedge ending_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      payload <= '0;
    end else begin
      payload <= {word_count, end_lane} - 7'(first) - 7'd3;
    end
  end

  // A header's last byte is at least four bytes before the frame's last byte,
  // so its sum is complete when the frame's end word is seen.
  logic       ipv4;
  logic [5:0] header_bytes;
  logic       checks_pass;

  assign ipv4 = ipv4_type
                || (mpls_type && bottom0 && payload >= 7'd9 && version8)
                || (mpls_type && !bottom0 && bottom1 && payload >= 7'd13 && version12);

  assign header_bytes = {version_ihl[3:0], 2'b00};

  assign checks_pass = version_ihl[7:4] == 4'h4
                       && version_ihl[3:0] >= 4'd5
                       && total_length >= 16'(header_bytes)
                       && 7'(header_offset) + 7'(header_bytes) <= payload
                       && sum[15:0] == {11'h7FF, ~sum[20:16]};

  assign verdict_good = !ipv4 || checks_pass;

endmodule
