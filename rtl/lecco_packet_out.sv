// ============================================================================
// lecco_packet_out.sv : packet bus, admission and commit decision
// ============================================================================

module lecco_packet_out (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,

  // Compacted stream
  input  logic        cw_valid,
  input  logic [31:0] cw_data,
  input  logic [3:0]  cw_keep,
  input  logic        cw_start,
  input  logic [3:0]  cw_eof,
  input  logic [1:0]  cw_end_kind,
  input  logic        cw_admit,
  input  logic [3:0]  cw_error,

  // Verdicts and key queue
  input  logic        crc_end,
  input  logic        crc_good,
  input  logic        v4_end,
  input  logic        v4_good,
  input  logic        slot_free,
  output logic        adm_valid,
  output logic [15:0] adm_seq,
  output logic        adm_slotted,
  output logic        vrd_valid,
  output logic        vrd_pass,

  // Packet and commit buses
  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  output logic [3:0]  pkt_be,
  output logic        pkt_sop,
  output logic        pkt_eop,
  output logic        cmt_valid,
  output logic        cmt_commit,
  output logic [15:0] cmt_seq,

  // Events
  output logic        ev_commit,
  output logic        ev_cancel,
  output logic        ev_crc_error,
  output logic        ev_ipv4_error,
  output logic        ev_queue_full
);

  localparam logic [1:0] END_FLAG = 2'd0;

  // ==========================================================================
  // Open frame
  // ==========================================================================

  // The word before the current one waits, because the frame's last
  // payload word is known only when the word holding its FCS end arrives.
  logic        held_valid;
  logic        held_first;
  logic [31:0] held_data;

  logic        admitted;
  logic [15:0] frame_seq;
  logic        frame_slotted;
  logic        frame_error;
  logic [15:0] next_seq;

  logic        word_error;
  logic        last_word;
  logic        send;
  logic        closing;
  logic        word_clk;
  logic        held_clk;
  logic        admit_clk;
  logic        end_clk;

  assign word_error = |(cw_error & cw_keep);
  assign last_word  = |cw_eof;

  // A runt never passes its first word, so its words never leave
  assign send    = cw_valid & held_valid & ~cw_start & (admitted | cw_admit);
  assign closing = cw_valid & last_word & (admitted | cw_admit);

  lecco_clock_gate u_gate_word (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (cw_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      held_valid <= 1'b0;
      held_first <= 1'b0;
    end else begin
      held_valid <= ~last_word;
      held_first <= cw_start;
    end
  end

  lecco_clock_gate u_gate_held (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (cw_valid & ~last_word),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      held_data <= '0;
    end else begin
      held_data <= cw_data;
    end
  end

  // Frame attributes
  always_ff @(posedge word_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      admitted    <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      admitted    <= ~last_word & (cw_admit | (admitted & ~cw_start));
      frame_error <= ~last_word & (word_error | (frame_error & ~cw_start));
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  lecco_clock_gate u_gate_admit (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (cw_valid & cw_admit),
    .scan_en   (scan_en),
    .gated_clk (admit_clk)
  );

  always_ff @(posedge admit_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      next_seq      <= '0;
      frame_seq     <= '0;
      frame_slotted <= 1'b0;
    end else begin
      next_seq      <= next_seq + 16'd1;
      frame_seq     <= next_seq;
      frame_slotted <= slot_free;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      adm_valid   <= 1'b0;
      adm_slotted <= 1'b0;
    end else begin
      adm_valid   <= cw_valid & cw_admit;
      adm_slotted <= cw_valid & cw_admit & slot_free;
    end
  end

  // The sequence number is zero between admissions, so its clock runs only
  // to load a number and to clear it again.
  logic adm_seq_clk;

  lecco_clock_gate u_gate_adm_seq (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    ((cw_valid & cw_admit) | adm_valid),
    .scan_en   (scan_en),
    .gated_clk (adm_seq_clk)
  );

  always_ff @(posedge adm_seq_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      adm_seq <= '0;
    end else begin
      adm_seq <= (cw_valid & cw_admit) ? next_seq : 16'd0;
    end
  end

  // ==========================================================================
  // Packet bus
  // ==========================================================================

  logic [3:0] byte_enable;

  // The FCS end word holds as many bytes as the last payload word
  assign byte_enable = last_word ? cw_keep : 4'b1111;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      pkt_valid <= 1'b0;
      pkt_data  <= '0;
      pkt_be    <= '0;
      pkt_sop   <= 1'b0;
      pkt_eop   <= 1'b0;
    end else begin
      pkt_valid <= send;
      pkt_data  <= send ? held_data & {{8{byte_enable[3]}}, {8{byte_enable[2]}}, {8{byte_enable[1]}}, {8{byte_enable[0]}}} : 32'd0;
      pkt_be    <= send ? byte_enable : 4'd0;
      pkt_sop   <= send & held_first;
      pkt_eop   <= send & last_word;
    end
  end

  // ==========================================================================
  // Commit decision
  // ==========================================================================

  // Frame end details wait two cycles for the CRC and IPv4 verdicts
  logic        end_pending;
  logic        end_decide;
  logic [15:0] end_seq;
  logic        end_slotted;
  logic        end_flag_closed;
  logic        end_error;
  logic        crc_ok;
  logic        v4_ok;
  logic        commit;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      end_pending <= 1'b0;
      end_decide  <= 1'b0;
    end else begin
      end_pending <= closing;
      end_decide  <= end_pending;
    end
  end

  lecco_clock_gate u_gate_end (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (closing),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      end_seq         <= '0;
      end_slotted     <= 1'b0;
      end_flag_closed <= 1'b0;
      end_error       <= 1'b0;
    end else begin
      end_seq         <= cw_admit ? next_seq : frame_seq;
      end_slotted     <= cw_admit ? slot_free : frame_slotted;
      end_flag_closed <= cw_end_kind == END_FLAG;
      end_error       <= word_error | (frame_error & ~cw_start);
    end
  end

  assign crc_ok = crc_end & crc_good;
  assign v4_ok  = v4_end & v4_good;
  assign commit = end_flag_closed & crc_ok & v4_ok & ~end_error & end_slotted;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      cmt_valid     <= 1'b0;
      cmt_commit    <= 1'b0;
      vrd_valid     <= 1'b0;
      vrd_pass      <= 1'b0;
      ev_commit     <= 1'b0;
      ev_cancel     <= 1'b0;
      ev_crc_error  <= 1'b0;
      ev_ipv4_error <= 1'b0;
      ev_queue_full <= 1'b0;
    end else begin
      cmt_valid     <= end_decide;
      cmt_commit    <= end_decide & commit;
      vrd_valid     <= end_decide & end_slotted;
      vrd_pass      <= end_decide & commit;
      ev_commit     <= end_decide & commit;
      ev_cancel     <= end_decide & ~commit;
      ev_crc_error  <= end_decide & end_flag_closed & ~crc_ok;
      ev_ipv4_error <= end_decide & end_flag_closed & ~v4_ok;
      ev_queue_full <= end_decide & ~end_slotted;
    end
  end

  // zero between decisions, like the sequence number above
  logic cmt_seq_clk;

  lecco_clock_gate u_gate_cmt_seq (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (end_decide | cmt_valid),
    .scan_en   (scan_en),
    .gated_clk (cmt_seq_clk)
  );

  always_ff @(posedge cmt_seq_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      cmt_seq <= '0;
    end else begin
      cmt_seq <= end_decide ? end_seq : 16'd0;
    end
  end

endmodule
