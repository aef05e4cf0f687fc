// ============================================================================
// lecco_destuffer.sv : frame byte compaction into marked words
// ============================================================================

module lecco_destuffer (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,
  input  logic [13:0] cfg_mru,

  // Delineated bytes
  input  logic        dl_valid,
  input  logic [31:0] dl_data,
  input  logic [3:0]  dl_data_en,
  input  logic [3:0]  dl_flag,
  input  logic [3:0]  dl_abort,
  input  logic        dl_error,
  input  logic        dl_line_reset,

  // Compacted stream
  output logic        cw_valid,
  output logic [31:0] cw_data,
  output logic [3:0]  cw_keep,
  output logic [3:0]  cw_sof,
  output logic [3:0]  cw_eof,
  output logic [1:0]  cw_end_kind,
  output logic        cw_drop,
  output logic        cw_admit,
  output logic [3:0]  cw_error,

  // Events
  output logic [1:0]  ev_runt,
  output logic [1:0]  ev_abort,
  output logic        ev_mru_cut
);

  localparam logic [1:0] END_FLAG  = 2'd0;
  localparam logic [1:0] END_ABORT = 2'd1;
  localparam logic [1:0] END_CUT   = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic [3:0]  keep;
    logic [3:0]  sof;
    logic [3:0]  eof;
    logic [1:0]  end_kind;
    logic        drop;
    logic        admit;
    logic [3:0]  error;
  } cw_word_t;

  // Packs the bytes of mask into the lowest lanes, lane 0 first. The masks
  // are listed in full, because a part-select write at a variable offset is
  // not read alike by every tool.
  function automatic logic [31:0] compact(input logic [3:0] mask, input logic [31:0] data);
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    logic [7:0] byte3;
    byte0 = data[31:24];
    byte1 = data[23:16];
    byte2 = data[15:8];
    byte3 = data[7:0];
    case (mask)
      4'b0001: compact = {byte3, 24'd0};
      4'b0010: compact = {byte2, 24'd0};
      4'b0011: compact = {byte2, byte3, 16'd0};
      4'b0100: compact = {byte1, 24'd0};
      4'b0101: compact = {byte1, byte3, 16'd0};
      4'b0110: compact = {byte1, byte2, 16'd0};
      4'b0111: compact = {byte1, byte2, byte3, 8'd0};
      4'b1000: compact = {byte0, 24'd0};
      4'b1001: compact = {byte0, byte3, 16'd0};
      4'b1010: compact = {byte0, byte2, 16'd0};
      4'b1011: compact = {byte0, byte2, byte3, 8'd0};
      4'b1100: compact = {byte0, byte1, 16'd0};
      4'b1101: compact = {byte0, byte1, byte3, 8'd0};
      4'b1110: compact = {byte0, byte1, byte2, 8'd0};
      4'b1111: compact = data;
      default: compact = 32'd0;
    endcase
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] mask);
    count_ones = {2'b00, mask[0]} + {2'b00, mask[1]} + {2'b00, mask[2]} + {2'b00, mask[3]};
  endfunction

  // Keep mask of the first n lanes, n at most 4
  function automatic logic [3:0] lanes(input logic [3:0] n);
    lanes = 4'b1111 << (4'd4 - n);
  endfunction

  // ==========================================================================
  // Stage 1: split the word at its boundaries
  // ==========================================================================

  logic [3:0]  lane_data;
  logic [3:0]  lane_flag;
  logic [3:0]  lane_abort;
  logic [3:0]  flag_before;
  logic [3:0]  flag_after;
  logic [3:0]  data_since_flag;
  logic [3:0]  head_mask;
  logic [3:0]  tail_mask;

  logic        sa_line_reset;
  logic        sa_boundary;
  logic        sa_first_abort;
  logic        sa_inner_runt;
  logic        sa_inner_abort;
  logic        sa_error;
  logic [31:0] sa_head;
  logic [2:0]  sa_head_count;
  logic [31:0] sa_tail;
  logic [2:0]  sa_tail_count;

  assign lane_data  = dl_data_en & {4{dl_valid}};
  assign lane_flag  = dl_flag & {4{dl_valid}};
  assign lane_abort = dl_abort & {4{dl_valid}};

  // Bit 3-l belongs to lane l
  always_comb begin
    flag_before     = '0;
    flag_after      = '0;
    data_since_flag = '0;
    for (int l = 1; l < 4; l++) begin
      flag_before[3-l]     = flag_before[4-l] | lane_flag[4-l];
      data_since_flag[3-l] = ~lane_flag[4-l] & (data_since_flag[4-l] | lane_data[4-l]);
    end
    for (int l = 2; l >= 0; l--) begin
      flag_after[3-l] = flag_after[2-l] | lane_flag[2-l];
    end
  end

  // Head continues the open frame, tail opens the next one
  assign head_mask = lane_data & ~flag_before;
  assign tail_mask = lane_data & flag_before & ~flag_after;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      sa_line_reset  <= 1'b0;
      sa_boundary    <= 1'b0;
      sa_first_abort <= 1'b0;
      sa_inner_runt  <= 1'b0;
      sa_inner_abort <= 1'b0;
      sa_error       <= 1'b0;
      sa_head_count  <= '0;
      sa_tail_count  <= '0;
    end else begin
      sa_line_reset  <= dl_line_reset;
      sa_boundary    <= |lane_flag;
      sa_first_abort <= |(lane_abort & ~flag_before);
      // Frames closed after the first boundary lie wholly in this word
      sa_inner_runt  <= |(lane_flag & ~lane_abort & flag_before & data_since_flag);
      sa_inner_abort <= |(lane_abort & flag_before);
      sa_error       <= dl_error;
      sa_head_count  <= count_ones(head_mask);
      sa_tail_count  <= count_ones(tail_mask);
    end
  end

  // The split bytes load only with a line word and hold otherwise. Stage 2
  // reads the head through its count, which is zero after an idle cycle,
  // and the tail only at a boundary, which only a line word gives.
  logic split_clk;

  lecco_clock_gate u_gate_split (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (dl_valid),
    .scan_en   (scan_en),
    .gated_clk (split_clk)
  );

  always_ff @(posedge split_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      sa_head <= '0;
      sa_tail <= '0;
    end else begin
      sa_head <= compact(head_mask, dl_data);
      sa_tail <= compact(tail_mask, dl_data);
    end
  end

  // ==========================================================================
  // Stage 2: pack the open frame, at most two words a cycle
  // ==========================================================================

  // Open frame: unsent bytes (lane 0 first), words sent, MRU countdown
  logic [31:0] held;
  logic [3:0]  held_error;
  logic [2:0]  held_count;
  logic [1:0]  words_sent;
  logic        discard;
  logic [13:0] bytes_left;

  logic        frame_empty;
  logic        cut;
  logic [2:0]  take_count;
  logic [3:0]  total;
  logic [63:0] joined;
  logic [7:0]  joined_error;
  logic        closing;
  logic        ending;
  logic        runt;
  logic [1:0]  end_kind;
  logic        update;
  logic        update_clk;
  logic        first_bytes;

  cw_word_t    produced [2];
  logic [1:0]  produced_count;

  assign frame_empty = held_count == 3'd0;

  // The byte that reaches the MRU ends the frame
  assign cut = ~discard & ~frame_empty & (bytes_left[13:3] == 11'd0) & (bytes_left[2:0] != 3'd0)
             & (bytes_left[2:0] <= sa_head_count);

  always_comb begin
    if (discard) begin
      take_count = 3'd0;
    end else if (cut) begin
      take_count = bytes_left[2:0];
    end else begin
      take_count = sa_head_count;
    end
  end

  assign total = {1'b0, held_count} + {1'b0, take_count};

  // Held bytes followed by the taken head bytes
  always_comb begin
    logic [31:0] head;
    logic [3:0]  head_error;
    head       = sa_head & {{8{take_count > 3'd0}}, {8{take_count > 3'd1}}, {8{take_count > 3'd2}}, {8{take_count > 3'd3}}};
    head_error = lanes({1'b0, take_count}) & {4{sa_error}};
    joined       = {held, 32'd0} | ({head, 32'd0} >> (8 * held_count));
    joined_error = {held_error, 4'd0} | ({head_error, 4'd0} >> held_count);
  end

  assign closing  = sa_boundary & ~discard & ~cut;
  assign ending   = cut | closing | (sa_line_reset & ~discard);
  assign runt     = (words_sent == 2'd0 & total < 4'd8) | (words_sent == 2'd1 & total < 4'd4);
  assign update   = sa_boundary | sa_line_reset | (sa_head_count != 3'd0);
  assign first_bytes = frame_empty & ~discard;

  always_comb begin
    if (cut) begin
      end_kind = END_CUT;
    end else if (sa_first_abort | sa_line_reset) begin
      end_kind = END_ABORT;
    end else begin
      end_kind = END_FLAG;
    end
  end

  // Words produced this cycle
  always_comb begin
    produced[0]    = '0;
    produced[1]    = '0;
    produced_count = 2'd0;

    if (ending && total != 4'd0) begin
      if (words_sent == 2'd0 && total <= 4'd4) begin
        // A frame wholly inside one word is a runt and never leaves
        produced_count = 2'd0;
      end else if (total <= 4'd4) begin
        produced[0].valid    = 1'b1;
        produced[0].data     = joined[63:32];
        produced[0].keep     = lanes(total);
        produced[0].eof      = lanes(total) & ~(lanes(total) << 1);
        produced[0].end_kind = end_kind;
        produced[0].drop     = runt;
        produced[0].admit    = words_sent == 2'd1 && total == 4'd4;
        produced[0].error    = joined_error[7:4];
        produced_count       = 2'd1;
      end else begin
        produced[0].valid    = 1'b1;
        produced[0].data     = joined[63:32];
        produced[0].keep     = 4'b1111;
        produced[0].sof      = {words_sent == 2'd0, 3'b000};
        produced[0].admit    = words_sent == 2'd1;
        produced[0].error    = joined_error[7:4];
        produced[1].valid    = 1'b1;
        produced[1].data     = joined[31:0];
        produced[1].keep     = lanes(total - 4'd4);
        produced[1].eof      = lanes(total - 4'd4) & ~(lanes(total - 4'd4) << 1);
        produced[1].end_kind = end_kind;
        produced[1].drop     = runt;
        produced[1].admit    = words_sent == 2'd0 && total == 4'd8;
        produced[1].error    = joined_error[3:0];
        produced_count       = 2'd2;
      end
    end else if (!ending && total > 4'd4) begin
      // A full word leaves only once a later byte of its frame is known
      produced[0].valid = 1'b1;
      produced[0].data  = joined[63:32];
      produced[0].keep  = 4'b1111;
      produced[0].sof   = {words_sent == 2'd0, 3'b000};
      produced[0].admit = words_sent == 2'd1;
      produced[0].error = joined_error[7:4];
      produced_count    = 2'd1;
    end
  end

  // Open frame state
  lecco_clock_gate u_gate_update (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (update),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      held       <= '0;
      held_error <= '0;
      held_count <= '0;
      words_sent <= '0;
      discard    <= 1'b0;
      bytes_left <= '0;
    end else if (sa_line_reset) begin
      held       <= '0;
      held_error <= '0;
      held_count <= '0;
      words_sent <= '0;
      discard    <= 1'b0;
    end else if (sa_boundary) begin
      held       <= sa_tail;
      held_error <= lanes({1'b0, sa_tail_count}) & {4{sa_error}};
      held_count <= sa_tail_count;
      words_sent <= '0;
      discard    <= 1'b0;
      bytes_left <= cfg_mru - {11'd0, sa_tail_count};
    end else if (cut) begin
      held       <= '0;
      held_error <= '0;
      held_count <= '0;
      words_sent <= '0;
      discard    <= 1'b1;
    end else if (!discard) begin
      if (total > 4'd4) begin
        held       <= joined[31:0];
        held_error <= joined_error[3:0];
        held_count <= total[2:0] - 3'd4;
        words_sent <= (words_sent == 2'd2) ? 2'd2 : words_sent + 2'd1;
      end else begin
        held       <= joined[63:32];
        held_error <= joined_error[7:4];
        held_count <= total[2:0];
      end
      // The MRU is read at the first byte of each frame
      if (first_bytes) begin
        bytes_left <= cfg_mru - {11'd0, take_count};
      end else begin
        bytes_left <= bytes_left - {11'd0, take_count};
      end
    end
  end

  // ==========================================================================
  // Output queue: the cw register and two words behind it
  // ==========================================================================

  // Two words are produced only when a frame end flushes five to seven
  // bytes, and the line rate leaves a free cycle before the queue fills.
  cw_word_t   backlog [2];
  logic [1:0] backlog_count;
  cw_word_t   next_out;
  cw_word_t   next_backlog [2];
  logic [2:0] queued;

  always_comb begin
    next_out        = '0;
    next_backlog[0] = '0;
    next_backlog[1] = '0;
    case (backlog_count)
      2'd0: begin
        next_out        = produced[0];
        next_backlog[0] = produced[1];
      end
      2'd1: begin
        next_out        = backlog[0];
        next_backlog[0] = produced[0];
        next_backlog[1] = produced[1];
      end
      default: begin
        next_out        = backlog[0];
        next_backlog[0] = backlog[1];
        next_backlog[1] = produced[0];
      end
    endcase
  end

  assign queued = {1'b0, backlog_count} + {1'b0, produced_count};

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      backlog_count <= '0;
    end else begin
      backlog_count <= (queued == 3'd0) ? 2'd0 : queued[1:0] - 2'd1;
    end
  end

  // The word's data loads only with a valid word and holds between words,
  // so that idle cycles do not toggle the data inputs downstream. Every
  // reader of cw_data takes it only with cw_valid.
  logic        out_valid;
  logic [31:0] out_data;
  logic [3:0]  out_keep;
  logic [3:0]  out_sof;
  logic [3:0]  out_eof;
  logic [1:0]  out_end_kind;
  logic        out_drop;
  logic        out_admit;
  logic [3:0]  out_error;
  logic        out_clk;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      out_valid    <= 1'b0;
      out_keep     <= '0;
      out_sof      <= '0;
      out_eof      <= '0;
      out_end_kind <= '0;
      out_drop     <= 1'b0;
      out_admit    <= 1'b0;
      out_error    <= '0;
    end else begin
      out_valid    <= next_out.valid;
      out_keep     <= next_out.keep;
      out_sof      <= next_out.sof;
      out_eof      <= next_out.eof;
      out_end_kind <= next_out.end_kind;
      out_drop     <= next_out.drop;
      out_admit    <= next_out.admit;
      out_error    <= next_out.error;
    end
  end

  lecco_clock_gate u_gate_out (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (next_out.valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      out_data <= '0;
    end else begin
      out_data <= next_out.data;
    end
  end

  // An empty slot holds zeros and takes zeros, so each slot's clock runs
  // only while it holds a word or takes one.
  for (genvar b = 0; b < 2; b++) begin : g_backlog
    logic backlog_clk;

    lecco_clock_gate u_gate_backlog (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .enable    (next_backlog[b].valid | backlog[b].valid),
      .scan_en   (scan_en),
      .gated_clk (backlog_clk)
    );

    always_ff @(posedge backlog_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        backlog[b] <= '0;
      end else begin
        backlog[b] <= next_backlog[b];
      end
    end
  end

  assign cw_valid    = out_valid;
  assign cw_data     = out_data;
  assign cw_keep     = out_keep;
  assign cw_sof      = out_sof;
  assign cw_eof      = out_eof;
  assign cw_end_kind = out_end_kind;
  assign cw_drop     = out_drop;
  assign cw_admit    = out_admit;
  assign cw_error    = out_error;

  // ==========================================================================
  // Events
  // ==========================================================================

  logic first_runt;
  logic first_abort;

  assign first_runt  = closing & ~sa_first_abort & total != 4'd0 & runt;
  assign first_abort = (sa_boundary & sa_first_abort & ~discard & ~cut)
                     | (sa_line_reset & ~discard & total != 4'd0);

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      ev_runt    <= '0;
      ev_abort   <= '0;
      ev_mru_cut <= 1'b0;
    end else begin
      ev_runt    <= {1'b0, first_runt} + {1'b0, sa_inner_runt};
      ev_abort   <= {1'b0, first_abort} + {1'b0, sa_inner_abort};
      ev_mru_cut <= cut;
    end
  end

endmodule
