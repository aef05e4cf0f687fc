// ============================================================================
// scan_flush_tb.sv : flush test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int    CHAINS      = 8;
  localparam real   SCAN_PERIOD = 40.0;
  localparam int    MARKER      = 5;
  localparam int    TAIL        = 48;
  localparam int    MAX_REPORTS = 10;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
        $fatal(1, "scan flush: no length given for chain %0d", chain);
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 1'b0;
      if (length[chain] < 1)
        $fatal(1, "scan flush: chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;

  logic [31:0] pkt_data;
  logic [3:0]  pkt_be;
  logic [15:0] cmt_seq;
  logic [63:0] key_data;
  logic [31:0] hrdata;
  logic        pkt_valid, pkt_sop, pkt_eop, cmt_valid, cmt_commit;
  logic        key_valid, key_last, hreadyout, hresp;

  // The functional clocks stay low, because the root muxes pass scan_clk in
  // test mode.
`ifdef LECCO_PRX_Q512
  lecco_prx_q512 dut (
`else
  lecco_prx dut (
`endif
    .rx_clk     (1'b0),
    .rx_rst_n   (1'b1),
    .rx_data    (32'd0),
    .rx_pval    (1'b0),
    .rx_par     (1'b1),
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .hclk       (1'b0),
    .hresetn    (1'b1),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data),
    .pkt_be     (pkt_be),
    .pkt_sop    (pkt_sop),
    .pkt_eop    (pkt_eop),
    .cmt_valid  (cmt_valid),
    .cmt_commit (cmt_commit),
    .cmt_seq    (cmt_seq),
    .key_valid  (key_valid),
    .key_ready  (1'b0),
    .key_data   (key_data),
    .key_last   (key_last),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Alternating bits with two of them turned over at MARKER, so that a chain
  // one or two flops off its length fails on either the phase or the marker.
  function automatic logic pattern(int chain, int position);
    logic bit_value;
    bit_value = logic'((position + chain) % 2);
    if (position == MARKER || position == MARKER + 1)
      bit_value = ~bit_value;
    return bit_value;
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  int errors  [CHAINS];
  int checked [CHAINS];

  initial begin
    int total_errors;
    logic expected;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    // Bit k goes in before rising edge k + 1 and is seen at scan_out after
    // rising edge k + length.
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (position >= 0 && position < TAIL) begin
          expected = pattern(chain, position) ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= MAX_REPORTS)
              $display("scan_out[%0d] after %0d shifts: %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %4d flops, %0d bits compared, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors != 0) begin
      $error("SCAN FLUSH FAIL: %0d wrong bits at scan_out", total_errors);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
