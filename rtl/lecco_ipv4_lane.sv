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

  // Word index within a frame of up to 16,383 bytes (the largest MRU), which
  // never wraps
  localparam int INDEX_BITS = 13;
  localparam int BYTE_BITS  = INDEX_BITS + 2;

  logic [1:0]            first;
  logic [INDEX_BITS-1:0] word_count;
  logic [1:0]            first_now;
  logic [INDEX_BITS-1:0] index_now;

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
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      word_count <= '0;
    end else begin
      word_count <= index_now + 1'b1;
    end
  end

  // ==========================================================================
  // PPP bytes
  // ==========================================================================

  function automatic logic [7:0] lane_byte(input logic [31:0] word, input logic [1:0] lane);
    case (lane)
      2'd0:    lane_byte = word[31:24];
      2'd1:    lane_byte = word[23:16];
      2'd2:    lane_byte = word[15:8];
      default: lane_byte = word[7:0];
    endcase
  endfunction

  logic [7:0] live     [4];
  logic       here     [4];

  for (genvar k = 0; k < 4; k++) begin : g_live
    logic [2:0] position;
    assign position = 3'(first_now) + 3'(k);
    assign here[k]  = take && index_now == INDEX_BITS'(position[2]);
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

  // Captured bytes are not cleared when a frame starts. Each is rewritten
  // before the held word that could use it.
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
      address_ok <= 1'b0;
      control_ok <= 1'b0;
      ipv4_type  <= 1'b0;
      mpls_type  <= 1'b0;
    end else begin
      address_ok <= address_now;
      control_ok <= control_now;
      if (here[3]) begin
        ipv4_type <= standard_now && {protocol_high_now, live[3]} == 16'h0021;
        mpls_type <= standard_now && ({protocol_high_now, live[3]} | 16'h0002) == 16'h0283;
      end
    end
  end

  // ==========================================================================
  // Label stack
  // ==========================================================================

  // Entry i holds its bottom-of-stack bit in byte 6 + 4i, so every word from
  // the one with byte 6 on has that bit in one lane. The header then starts
  // in lane first of the same word (first 2 or 3) or of the next word.
  logic [1:0]            stack_lane;
  logic                  stack_bit;
  logic                  stack_word;
  logic                  bottom_now;
  logic                  found;
  logic [INDEX_BITS-1:0] stack_header_word;
  logic                  bottom_clk;

  assign stack_lane = first_now + 2'd2;
  assign stack_word = index_now > INDEX_BITS'(first_now[1]);
  assign bottom_now = take && stack_word && !found && stack_bit;

  always_comb begin
    case (stack_lane)
      2'd0:    stack_bit = cw_data[24];
      2'd1:    stack_bit = cw_data[16];
      2'd2:    stack_bit = cw_data[8];
      default: stack_bit = cw_data[0];
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      found <= 1'b0;
    end else if (start) begin
      found <= 1'b0;
    end else if (bottom_now) begin
      found <= 1'b1;
    end
  end

  lecco_clock_gate u_gate_bottom (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (bottom_now),
    .scan_en   (scan_en),
    .gated_clk (bottom_clk)
  );

  always_ff @(posedge bottom_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      stack_header_word <= '0;
    end else begin
      stack_header_word <= index_now + INDEX_BITS'(!first_now[1]);
    end
  end

  // ==========================================================================
  // Header sum
  // ==========================================================================

  // header's first word, and its first byte counted from the frame's byte 0
  logic                  header_known;
  logic [INDEX_BITS-1:0] header_word;
  logic [BYTE_BITS-1:0]  header_offset;

  assign header_known  = ipv4_type || (mpls_type && found);
  assign header_word   = ipv4_type ? INDEX_BITS'(1) : stack_header_word;
  assign header_offset = {header_word, 2'b00};

  logic                  held_take;
  logic [INDEX_BITS-1:0] held_index;
  logic [7:0]            version_ihl;
  logic [7:0]            length_high;
  logic [7:0]            length_low;
  logic [15:0]           total_length;
  logic [6:0]            header_limit;
  logic [BYTE_BITS-1:0]  header_stop;
  logic [4:0]            header_words;
  logic [20:0]           sum;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      held_take  <= 1'b0;
      held_index <= '0;
    end else begin
      held_take  <= take;
      held_index <= index_now;
    end
  end

  // header_words counts the header's words already taken, from 0 before its
  // first word. It stops at 16, past the longest header in any lane.
  logic       first_word;
  logic [3:0] first_lanes;
  logic [3:0] in_header;

  assign first_word  = held_index == header_word;
  assign first_lanes = 4'b1111 >> first;

  for (genvar i = 0; i < 4; i++) begin : g_mask
    logic [6:0] position;
    assign position     = {header_words, 2'(i)};
    assign in_header[i] = held_take && header_known
                          && (first_word ? first_lanes[3-i]
                                         : header_words != 5'd0 && position < header_limit);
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
  assign byte2_here = held_take && header_known && (first[1] ? header_words == 5'd1 : first_word);
  assign byte3_here = held_take && header_known && (first != 2'd0 ? header_words == 5'd1 : first_word);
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
      version_ihl  <= '0;
      header_limit <= '0;
      header_stop  <= '0;
    end else begin
      version_ihl  <= byte0;
      header_limit <= 7'(first) + {1'b0, byte0[3:0], 2'b00};
      header_stop  <= header_offset + BYTE_BITS'({byte0[3:0], 2'b00});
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
      sum          <= '0;
      header_words <= '0;
    end else if (start) begin
      sum          <= '0;
      header_words <= '0;
    end else begin
      sum <= sum + 21'(half_high) + 21'(half_low);
      if (byte0_here) begin
        header_words <= 5'd1;
      end else if (header_words != 5'd0 && !header_words[4]) begin
        header_words <= header_words + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  logic [BYTE_BITS-1:0] payload;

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
      payload <= {index_now, end_lane} - BYTE_BITS'(first_now) - BYTE_BITS'(3);
    end
  end

  // A header's last byte is at least four bytes before the frame's last byte,
  // so its sum and fields are complete when the frame's end word is seen. A
  // header whose first byte is in the end word lies outside the payload, and
  // fails or is absent whatever its captured bytes hold.
  logic       ipv4;
  logic [5:0] header_bytes;
  logic       checks_pass;

  assign ipv4 = ipv4_type
                || (mpls_type && found && header_offset < payload && version_ihl[7:4] == 4'h4);

  assign header_bytes = {version_ihl[3:0], 2'b00};

  assign checks_pass = version_ihl[7:4] == 4'h4
                       && version_ihl[3:0] >= 4'd5
                       && total_length >= 16'(header_bytes)
                       && header_stop <= payload
                       && sum[15:0] == {11'h7FF, ~sum[20:16]};

  assign verdict_good = !ipv4 || checks_pass;

endmodule
