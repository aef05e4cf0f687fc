// ============================================================================
// xcheck_tb.sv : control outputs known after every reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real RX_PERIOD   = 12.860;
  localparam real CORE_PERIOD = 7.348;
  localparam real HCLK_PERIOD = 20.000;
  localparam real RESET_TIME  = 100.0;
  localparam int  SETTLE      = 8;
  localparam int  RUN_CYCLES  = 200;
  localparam int  MAX_REPORTS = 20;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        rx_clk     = 1'b0;
  logic        core_clk   = 1'b0;
  logic        hclk       = 1'b0;
  logic        rx_rst_n   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn    = 1'b0;
  logic        key_ready  = 1'b0;

  logic [31:0] pkt_data;
  logic [3:0]  pkt_be;
  logic [15:0] cmt_seq;
  logic [63:0] key_data;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;
  logic        pkt_valid, pkt_sop, pkt_eop, cmt_valid, cmt_commit;
  logic        key_valid, key_last, hreadyout, hresp;

  // Idle line (rx_pval low, odd parity kept) and an idle AHB-Lite bus.
`ifdef LECCO_PRX_Q512
  lecco_prx_q512 dut (
`else
  lecco_prx dut (
`endif
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (32'd0),
    .rx_pval    (1'b0),
    .rx_par     (1'b1),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data),
    .pkt_be     (pkt_be),
    .pkt_sop    (pkt_sop),
    .pkt_eop    (pkt_eop),
    .cmt_valid  (cmt_valid),
    .cmt_commit (cmt_commit),
    .cmt_seq    (cmt_seq),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .key_last   (key_last),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #(RX_PERIOD / 2)   rx_clk   = ~rx_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk     = ~hclk;

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  bit core_watch = 1'b0;
  bit host_watch = 1'b0;
  int errors     = 0;
  int core_checks = 0;
  int host_checks = 0;

  task automatic report(string name, logic value);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("%0.3f ns: %s is %b", $realtime, name, value);
  endtask

  always @(posedge core_clk) begin
    if (core_watch) begin
      core_checks++;
      if ($isunknown(pkt_valid))  report("pkt_valid", pkt_valid);
      if ($isunknown(pkt_sop))    report("pkt_sop", pkt_sop);
      if ($isunknown(pkt_eop))    report("pkt_eop", pkt_eop);
      if ($isunknown(cmt_valid))  report("cmt_valid", cmt_valid);
      if ($isunknown(cmt_commit)) report("cmt_commit", cmt_commit);
      if ($isunknown(key_valid))  report("key_valid", key_valid);
      if ($isunknown(key_last))   report("key_last", key_last);
    end
  end

  always @(posedge hclk) begin
    if (host_watch) begin
      host_checks++;
      if ($isunknown(hreadyout)) report("hreadyout", hreadyout);
      if ($isunknown(hresp))     report("hresp", hresp);
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // hresetn is released just after a rising hclk edge, as AHB-Lite requires.
  // The other two are released on a falling edge of their own clock.
  task automatic release_rx;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
  endtask

  task automatic release_core;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic release_host;
    @(posedge hclk);
    #1 hresetn = 1'b1;
  endtask

  task automatic run_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Monitors start SETTLE cycles after the release and stay on through the
  // later resets, which must drive the outputs to known values.
  initial begin
    #(RESET_TIME);
    fork
      release_rx;
      release_core;
      release_host;
    join
    fork
      begin repeat (SETTLE) @(posedge core_clk); core_watch = 1'b1; end
      begin repeat (SETTLE) @(posedge hclk);     host_watch = 1'b1; end
    join
    run_core(RUN_CYCLES);

    for (int ready = 0; ready < 2; ready++) begin
      key_ready = ready[0];
      run_core(RUN_CYCLES);

      $display("%0.3f ns: rx_rst_n alone, key_ready %0d", $realtime, ready);
      rx_rst_n = 1'b0;
      #(RESET_TIME);
      release_rx;
      run_core(RUN_CYCLES);

      $display("%0.3f ns: core_rst_n alone, key_ready %0d", $realtime, ready);
      core_rst_n = 1'b0;
      #(RESET_TIME);
      release_core;
      run_core(RUN_CYCLES);

      $display("%0.3f ns: hresetn alone, key_ready %0d", $realtime, ready);
      @(negedge hclk);
      hresetn = 1'b0;
      #(RESET_TIME);
      release_host;
      run_core(RUN_CYCLES);
    end

    $display("%0d core_clk and %0d hclk cycles checked, %0d unknown values", core_checks, host_checks, errors);
    if (errors != 0 || core_checks == 0 || host_checks == 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
