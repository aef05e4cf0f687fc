// ============================================================================
// lecco_registers.sv : register block, configuration and counters
// ============================================================================

module lecco_registers (
  // hclk domain
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hresetn_sync,
  input  logic        host_core_active,
  input  logic        scan_en,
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

  // core_clk domain
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_host_active,
  output logic        cfg_descramble,
  output logic [13:0] cfg_mru,
  output logic [15:0] cfg_mtu,
  output logic        cfg_start,

  // Events
  input  logic        ev_commit,
  input  logic        ev_cancel,
  input  logic        ev_crc_error,
  input  logic        ev_ipv4_error,
  input  logic [1:0]  ev_abort,
  input  logic [1:0]  ev_runt,
  input  logic        ev_mru_cut,
  input  logic        ev_parity_error,
  input  logic        ev_fifo_overflow,
  input  logic        ev_queue_full,
  input  logic        ev_key_sent,
  input  logic        ev_mbist_cancel,

  // Self-test results
  input  logic [31:0] mbist_status,
  input  logic [31:0] mbist_fail,
  input  logic [31:0] mbist_fail_bits
);

  logic        reg_descramble;
  logic [13:0] reg_mru;
  logic [15:0] reg_mtu;
  logic        config_written;
  logic        start_written;
  logic        config_loaded;
  logic        count_start;
  logic [3:0]  count_index;
  logic        count_done;
  logic [31:0] count_data;
  logic [3:0]  counter_select;
  logic [31:0] counter_value;

  lecco_ahb_slave u_ahb_slave (
    .hclk             (hclk),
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
    .reg_descramble   (reg_descramble),
    .reg_mru          (reg_mru),
    .reg_mtu          (reg_mtu),
    .config_written   (config_written),
    .start_written    (start_written),
    .config_loaded    (config_loaded),
    .count_start      (count_start),
    .count_index      (count_index),
    .count_done       (count_done),
    .count_data       (count_data)
  );

  lecco_config_sync u_config_sync (
    .hclk             (hclk),
    .hresetn_sync     (hresetn_sync),
    .host_core_active (host_core_active),
    .scan_en          (scan_en),
    .reg_descramble   (reg_descramble),
    .reg_mru          (reg_mru),
    .reg_mtu          (reg_mtu),
    .config_written   (config_written),
    .start_written    (start_written),
    .config_loaded    (config_loaded),
    .core_clk         (core_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .core_host_active (core_host_active),
    .cfg_descramble   (cfg_descramble),
    .cfg_mru          (cfg_mru),
    .cfg_mtu          (cfg_mtu),
    .cfg_start        (cfg_start)
  );

  lecco_counter_read u_counter_read (
    .hclk             (hclk),
    .hresetn_sync     (hresetn_sync),
    .host_core_active (host_core_active),
    .scan_en          (scan_en),
    .count_start      (count_start),
    .count_index      (count_index),
    .count_done       (count_done),
    .count_data       (count_data),
    .core_clk         (core_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .core_host_active (core_host_active),
    .counter_select   (counter_select),
    .counter_value    (counter_value)
  );

  lecco_counters u_counters (
    .core_clk         (core_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .scan_en          (scan_en),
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
    .mbist_fail       (mbist_fail),
    .mbist_fail_bits  (mbist_fail_bits),
    .counter_select   (counter_select),
    .counter_value    (counter_value)
  );

endmodule
