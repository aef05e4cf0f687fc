// ============================================================================
// lecco_prx.sv : OC-48c POS receive and header classification
// ============================================================================

// The 512-slot derivative is the same block under its own name.
`ifdef LECCO_PRX_Q512
module lecco_prx_q512 #(
  parameter int HDR_WINDOW_BYTES = 64,
  parameter int KEY_SLOTS        = 512
) (
`else
module lecco_prx #(
  parameter int HDR_WINDOW_BYTES = 64,
  parameter int KEY_SLOTS        = 256
) (
`endif
  // Line, west
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic        rx_pval,
  input  logic        rx_par,

  // Clocks and resets, north
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Packet bus, east
  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  output logic [3:0]  pkt_be,
  output logic        pkt_sop,
  output logic        pkt_eop,

  // Commit bus, east
  output logic        cmt_valid,
  output logic        cmt_commit,
  output logic [15:0] cmt_seq,

  // Key bus, east
  output logic        key_valid,
  input  logic        key_ready,
  output logic [63:0] key_data,
  output logic        key_last,

  // AHB-Lite, north
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Test, north
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic rx_clk_root;
  logic core_clk_root;
  logic hclk_root;

  lecco_clock_mux u_rx_clock_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_root)
  );

  lecco_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  lecco_clock_mux u_host_clock_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rx_rst_n_sync;
  logic core_rst_n_sync;
  logic hresetn_sync;
  logic rx_released;
  logic core_released;
  logic host_released;

  lecco_reset_sync u_rx_reset_sync (
    .clk        (rx_clk_root),
    .rst_n_raw  (rx_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rx_rst_n_sync),
    .released   (rx_released)
  );

  lecco_reset_sync u_core_reset_sync (
    .clk        (core_clk_root),
    .rst_n_raw  (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync),
    .released   (core_released)
  );

  lecco_reset_sync u_host_reset_sync (
    .clk        (hclk_root),
    .rst_n_raw  (hresetn),
    .test_mode  (test_mode),
    .rst_n_sync (hresetn_sync),
    .released   (host_released)
  );

  // Each domain sees another's reset as that domain's own synchronized
  // reset, passed through two flops of its own clock. A domain whose clock
  // is stopped therefore reads as in reset, and a reset of the reading
  // domain leaves its flag as it was. The flags take no reset, since the
  // logic that reads them is held in reset until they have been clocked.
  logic rx_core_active;
  logic core_line_active;
  logic host_core_active;
  logic core_host_active;

  lecco_sync_bit u_rx_core_sync (
    .clk   (rx_clk_root),
    .rst_n (1'b1),
    .d     (core_released),
    .q     (rx_core_active)
  );

  lecco_sync_bit u_core_line_sync (
    .clk   (core_clk_root),
    .rst_n (1'b1),
    .d     (rx_released),
    .q     (core_line_active)
  );

  lecco_sync_bit u_host_core_sync (
    .clk   (hclk_root),
    .rst_n (1'b1),
    .d     (core_released),
    .q     (host_core_active)
  );

  lecco_sync_bit u_core_host_sync (
    .clk   (core_clk_root),
    .rst_n (1'b1),
    .d     (host_released),
    .q     (core_host_active)
  );

  // ==========================================================================
  // Line side and FIFO
  // ==========================================================================

  logic        cap_valid;
  logic [31:0] cap_data;
  logic        cap_parity_error;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_parity_error;
  logic        fifo_overflow;

  lecco_rx_capture u_rx_capture (
    .rx_clk           (rx_clk_root),
    .rx_rst_n_sync    (rx_rst_n_sync),
    .rx_data          (rx_data),
    .rx_pval          (rx_pval),
    .rx_par           (rx_par),
    .cap_valid        (cap_valid),
    .cap_data         (cap_data),
    .cap_parity_error (cap_parity_error)
  );

  lecco_rx_fifo u_rx_fifo (
    .rx_clk            (rx_clk_root),
    .rx_rst_n_sync     (rx_rst_n_sync),
    .rx_core_active    (rx_core_active),
    .scan_en           (scan_en),
    .cap_valid         (cap_valid),
    .cap_data          (cap_data),
    .cap_parity_error  (cap_parity_error),
    .core_clk          (core_clk_root),
    .core_rst_n_sync   (core_rst_n_sync),
    .core_line_active  (core_line_active),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_parity_error (fifo_parity_error),
    .fifo_overflow     (fifo_overflow)
  );

  // ==========================================================================
  // Frame path
  // ==========================================================================

  logic        cfg_descramble;
  logic [13:0] cfg_mru;
  logic [15:0] cfg_mtu;
  logic        cfg_start;

  logic        desc_valid;
  logic [31:0] desc_data;
  logic        desc_parity_error;
  logic        desc_overflow;

  logic        dl_valid;
  logic [31:0] dl_data;
  logic [3:0]  dl_data_en;
  logic [3:0]  dl_flag;
  logic [3:0]  dl_abort;
  logic        dl_error;
  logic        dl_line_reset;

  logic        cw_valid;
  logic [31:0] cw_data;
  logic [3:0]  cw_keep;
  logic [3:0]  cw_sof;
  logic [3:0]  cw_eof;
  logic [1:0]  cw_end_kind;
  logic        cw_drop;
  logic        cw_admit;
  logic [3:0]  cw_error;

  logic        ev_commit;
  logic        ev_cancel;
  logic        ev_crc_error;
  logic        ev_ipv4_error;
  logic [1:0]  ev_abort;
  logic [1:0]  ev_runt;
  logic        ev_mru_cut;
  logic        ev_parity_error;
  logic        ev_fifo_overflow;
  logic        ev_queue_full;
  logic        ev_key_sent;
  logic        ev_mbist_cancel;

  lecco_descrambler u_descrambler (
    .core_clk          (core_clk_root),
    .core_rst_n_sync   (core_rst_n_sync),
    .core_line_active  (core_line_active),
    .scan_en           (scan_en),
    .cfg_descramble    (cfg_descramble),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_parity_error (fifo_parity_error),
    .fifo_overflow     (fifo_overflow),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_parity_error (desc_parity_error),
    .desc_overflow     (desc_overflow)
  );

  lecco_delineator u_delineator (
    .core_clk          (core_clk_root),
    .core_rst_n_sync   (core_rst_n_sync),
    .core_line_active  (core_line_active),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_parity_error (desc_parity_error),
    .desc_overflow     (desc_overflow),
    .dl_valid          (dl_valid),
    .dl_data           (dl_data),
    .dl_data_en        (dl_data_en),
    .dl_flag           (dl_flag),
    .dl_abort          (dl_abort),
    .dl_error          (dl_error),
    .dl_line_reset     (dl_line_reset),
    .ev_parity_error   (ev_parity_error),
    .ev_fifo_overflow  (ev_fifo_overflow)
  );

  lecco_destuffer u_destuffer (
    .core_clk        (core_clk_root),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .cfg_mru         (cfg_mru),
    .dl_valid        (dl_valid),
    .dl_data         (dl_data),
    .dl_data_en      (dl_data_en),
    .dl_flag         (dl_flag),
    .dl_abort        (dl_abort),
    .dl_error        (dl_error),
    .dl_line_reset   (dl_line_reset),
    .cw_valid        (cw_valid),
    .cw_data         (cw_data),
    .cw_keep         (cw_keep),
    .cw_sof          (cw_sof),
    .cw_eof          (cw_eof),
    .cw_end_kind     (cw_end_kind),
    .cw_drop         (cw_drop),
    .cw_admit        (cw_admit),
    .cw_error        (cw_error),
    .ev_runt         (ev_runt),
    .ev_abort        (ev_abort),
    .ev_mru_cut      (ev_mru_cut)
  );

  // ==========================================================================
  // Checks, keys and outputs
  // ==========================================================================

  logic         crc_end;
  logic         crc_good;
  logic         v4_end;
  logic         v4_good;
  logic         slot_free;
  logic         adm_valid;
  logic [15:0]  adm_seq;
  logic         adm_slotted;
  logic         vrd_valid;
  logic         vrd_pass;
  logic         key_wr_valid;
  logic [191:0] key_wr_data;

  // The destuffer starts every frame at lane 0 of a new word
  lecco_crc_check u_crc_check (
    .core_clk        (core_clk_root),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .cw_valid        (cw_valid),
    .cw_data         (cw_data),
    .cw_keep         (cw_keep),
    .cw_start        (cw_sof[3]),
    .cw_eof          (cw_eof),
    .crc_end         (crc_end),
    .crc_good        (crc_good)
  );

  lecco_ipv4_check u_ipv4_check (
    .core_clk        (core_clk_root),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .cw_valid        (cw_valid),
    .cw_data         (cw_data),
    .cw_sof          (cw_sof),
    .cw_eof          (cw_eof),
    .v4_end          (v4_end),
    .v4_good         (v4_good)
  );

  lecco_header_align #(
    .HDR_WINDOW_BYTES (HDR_WINDOW_BYTES)
  ) u_header_align (
    .core_clk        (core_clk_root),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .cfg_mtu         (cfg_mtu),
    .cw_valid        (cw_valid),
    .cw_data         (cw_data),
    .cw_sof          (cw_sof),
    .cw_eof          (cw_eof),
    .cw_drop         (cw_drop),
    .cw_admit        (cw_admit),
    .adm_valid       (adm_valid),
    .adm_seq         (adm_seq),
    .adm_slotted     (adm_slotted),
    .key_wr_valid    (key_wr_valid),
    .key_wr_data     (key_wr_data)
  );

  lecco_packet_out u_packet_out (
    .core_clk        (core_clk_root),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .cw_valid        (cw_valid),
    .cw_data         (cw_data),
    .cw_keep         (cw_keep),
    .cw_start        (cw_sof[3]),
    .cw_eof          (cw_eof),
    .cw_end_kind     (cw_end_kind),
    .cw_admit        (cw_admit),
    .cw_error        (cw_error),
    .crc_end         (crc_end),
    .crc_good        (crc_good),
    .v4_end          (v4_end),
    .v4_good         (v4_good),
    .slot_free       (slot_free),
    .adm_valid       (adm_valid),
    .adm_seq         (adm_seq),
    .adm_slotted     (adm_slotted),
    .vrd_valid       (vrd_valid),
    .vrd_pass        (vrd_pass),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_be          (pkt_be),
    .pkt_sop         (pkt_sop),
    .pkt_eop         (pkt_eop),
    .cmt_valid       (cmt_valid),
    .cmt_commit      (cmt_commit),
    .cmt_seq         (cmt_seq),
    .ev_commit       (ev_commit),
    .ev_cancel       (ev_cancel),
    .ev_crc_error    (ev_crc_error),
    .ev_ipv4_error   (ev_ipv4_error),
    .ev_queue_full   (ev_queue_full)
  );

  // ==========================================================================
  // Memory self-test
  // ==========================================================================

  localparam int SLOT_BITS = $clog2(KEY_SLOTS);

  logic                 mbist_hold;
  logic                 mbist_select;
  logic                 mbist_clear;
  logic                 mbist_key_write;
  logic                 mbist_verdict_write;
  logic                 mbist_key_read;
  logic                 mbist_verdict_read;
  logic [SLOT_BITS-1:0] mbist_address;
  logic [31:0]          mbist_data;
  logic                 mbist_load;
  logic                 mbist_verdict_load;
  logic                 mbist_compare;
  logic                 mbist_verdict_compare;
  logic [31:0]          mbist_expected;
  logic [6:0]           mbist_fail;
  logic                 slots_empty;
  logic [191:0]         read_key;
  logic [15:0]          read_verdict;
  logic [31:0]          mbist_status;
  logic [31:0]          mbist_fail_record;
  logic [31:0]          mbist_fail_bits;

  lecco_key_stage #(
    .KEY_SLOTS (KEY_SLOTS)
  ) u_key_stage (
    .core_clk              (core_clk_root),
    .core_rst_n_sync       (core_rst_n_sync),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .adm_valid             (adm_valid),
    .adm_slotted           (adm_slotted),
    .key_wr_valid          (key_wr_valid),
    .key_wr_data           (key_wr_data),
    .vrd_valid             (vrd_valid),
    .vrd_pass              (vrd_pass),
    .slot_free             (slot_free),
    .key_valid             (key_valid),
    .key_ready             (key_ready),
    .key_data              (key_data),
    .key_last              (key_last),
    .ev_key_sent           (ev_key_sent),
    .ev_mbist_cancel       (ev_mbist_cancel),
    .mbist_hold            (mbist_hold),
    .mbist_select          (mbist_select),
    .mbist_clear           (mbist_clear),
    .mbist_key_write       (mbist_key_write),
    .mbist_verdict_write   (mbist_verdict_write),
    .mbist_key_read        (mbist_key_read),
    .mbist_verdict_read    (mbist_verdict_read),
    .mbist_address         (mbist_address),
    .mbist_data            (mbist_data),
    .mbist_load            (mbist_load),
    .mbist_verdict_load    (mbist_verdict_load),
    .mbist_compare         (mbist_compare),
    .mbist_verdict_compare (mbist_verdict_compare),
    .mbist_expected        (mbist_expected),
    .mbist_fail            (mbist_fail),
    .slots_empty           (slots_empty),
    .read_key              (read_key),
    .read_verdict          (read_verdict)
  );

  lecco_mbist #(
    .KEY_SLOTS (KEY_SLOTS)
  ) u_mbist (
    .core_clk        (core_clk_root),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .cfg_start       (cfg_start),
    .slots_empty     (slots_empty),
    .hold            (mbist_hold),
    .select          (mbist_select),
    .clear           (mbist_clear),
    .key_write       (mbist_key_write),
    .verdict_write   (mbist_verdict_write),
    .key_read        (mbist_key_read),
    .verdict_read    (mbist_verdict_read),
    .address         (mbist_address),
    .data            (mbist_data),
    .load            (mbist_load),
    .verdict_load    (mbist_verdict_load),
    .compare         (mbist_compare),
    .verdict_compare (mbist_verdict_compare),
    .expected        (mbist_expected),
    .fail            (mbist_fail),
    .read_key        (read_key),
    .read_verdict    (read_verdict),
    .status          (mbist_status),
    .fail_record     (mbist_fail_record),
    .fail_bits       (mbist_fail_bits)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  lecco_registers u_registers (
    .hclk             (hclk_root),
    .hresetn          (hresetn),
    .hresetn_sync     (hresetn_sync),
    .host_core_active (host_core_active),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .core_clk         (core_clk_root),
    .core_rst_n_sync  (core_rst_n_sync),
    .core_host_active (core_host_active),
    .cfg_descramble   (cfg_descramble),
    .cfg_mru          (cfg_mru),
    .cfg_mtu          (cfg_mtu),
    .cfg_start        (cfg_start),
    .ev_commit        (ev_commit),
    .ev_cancel        (ev_cancel),
    .ev_crc_error     (ev_crc_error),
    .ev_ipv4_error    (ev_ipv4_error),
    .ev_abort         (ev_abort),
    .ev_runt          (ev_runt),
    .ev_mru_cut       (ev_mru_cut),
    .ev_parity_error  (ev_parity_error),
    .ev_fifo_overflow (ev_fifo_overflow),
    .ev_queue_full    (ev_queue_full),
    .ev_key_sent      (ev_key_sent),
    .ev_mbist_cancel  (ev_mbist_cancel),
    .mbist_status     (mbist_status),
    .mbist_fail       (mbist_fail_record),
    .mbist_fail_bits  (mbist_fail_bits)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
