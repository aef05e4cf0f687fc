// ============================================================================
// lecco_prx_extra_tb.sv : directed testbench for corner cases of Lecco-PRX
// ============================================================================

`include "lecco_tb_pkg.sv"
`include "lecco_ahb_master.sv"

module lecco_prx_extra_tb;
  import lecco_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        rx_clk = 0;
  logic        rx_rst_n;
  logic [31:0] rx_data;
  logic        rx_pval;
  logic        rx_par;
  logic        core_clk = 0;
  logic        core_rst_n;
  logic        hclk = 0;
  logic        hresetn;
  logic        pkt_valid;
  logic [31:0] pkt_data;
  logic [3:0]  pkt_be;
  logic        pkt_sop;
  logic        pkt_eop;
  logic        cmt_valid;
  logic        cmt_commit;
  logic [15:0] cmt_seq;
  logic        key_valid;
  logic        key_ready;
  logic [63:0] key_data;
  logic        key_last;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // drivers and monitors follow scan_clk in test mode
  wire line_clk = test_mode ? scan_clk : rx_clk;
  wire east_clk = test_mode ? scan_clk : core_clk;
  wire host_clk = test_mode ? scan_clk : hclk;

  `LECCO_DUT dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .rx_pval    (rx_pval),
    .rx_par     (rx_par),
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
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  lecco_ahb_master u_ahb (
    .hclk      (host_clk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string            test;
  int unsigned      seed;
  real              core_period;
  real              rx_period;
  real              rx_nominal;
  real              hclk_period;
  real              scan_period;
  LeccoRandom       rng;
  LeccoLineEncoder  encoder;
  LeccoFrameBuilder builder;
  LeccoModel        model;
  LeccoScoreboard   sb;
  int               bench_errors;
  bit               started = 0;

  typedef enum int {LINE_OFF, LINE_DATA} line_mode_t;

  line_mode_t       line_mode;
  int               gap_words;
  int               burst_words;
  int               burst_gap;
  int               burst_count;

  bit [31:0]        reg_control;
  bit [31:0]        reg_mru;
  bit [31:0]        reg_mtu;
  int               intended_commits;
  int               commits_at_start;

  function automatic void bench_error(string message);
    bench_errors++;
    if (bench_errors <= 30) $display("ERROR %0.1f ns bench: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + (sb == null ? 0 : sb.errors) + (model == null ? 0 : model.errors) + u_ahb.errors;
  endfunction

  initial begin
    real period_arg;
    if (!$value$plusargs("test=%s", test)) test = "frames";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    core_period = 7.348;
    if ($value$plusargs("period_ns=%f", period_arg)) core_period = period_arg;
    rx_nominal  = 12.860;
    rx_period   = rx_nominal;
    hclk_period = 20.0;
    scan_period = 40.0;

    rng     = new(seed);
    encoder = new(rng);
    builder = new(rng);
    model   = new(rx_period);
    sb      = new();
    model.sb = sb;
    sb.model = model;

    rx_rst_n         = 0;
    core_rst_n       = 0;
    hresetn          = 0;
    bench_errors     = 0;
    line_mode        = LINE_OFF;
    gap_words        = 0;
    burst_words      = 0;
    burst_gap        = 0;
    burst_count      = 0;
    reg_control      = CONTROL_RESET;
    reg_mru          = MRU_RESET;
    reg_mtu          = MTU_RESET;
    intended_commits = 0;
    commits_at_start = 0;
    started          = 1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Start phases are offset by 1 and 2 ps against a 4 ps grid, so no two
  // clocks ever have an edge at the same instant.
  initial begin
    realtime offset;
    core_clk = 0;
    wait (started);
    offset = 4.0e-3 * rng.below(1800);
    #(offset);
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    realtime offset;
    rx_clk = 0;
    wait (started);
    offset = 4.0e-3 * rng.below(3200) + 2.0e-3;
    #(offset);
    forever begin
      rx_clk = 1;
      #(rx_period / 2.0);
      rx_clk = 0;
      #(rx_period / 2.0);
    end
  end

  initial begin
    realtime offset;
    hclk = 0;
    wait (started);
    offset = 4.0e-3 * rng.below(5000) + 1.0e-3;
    #(offset);
    forever begin
      hclk = 1;
      #(hclk_period / 2.0);
      hclk = 0;
      #(hclk_period / 2.0);
    end
  end

  bit scan_running = 0;

  initial begin
    scan_clk  = 0;
    test_mode = 0;
    scan_en   = 0;
    scan_in   = '0;
  end

  // scan_clk must be high when scan_running is set. Each cycle starts with
  // the falling edge, so the clock always stops high.
  always begin
    wait (scan_running);
    #(scan_period / 2.0);
    scan_clk = 0;
    #(scan_period / 2.0);
    scan_clk = 1;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (started);
    #(3.0e6);
    $display("ERROR %0.1f ns bench: watchdog expired in test %s", $realtime, test);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Line driver and monitor
  // ==========================================================================

  // A burst sends burst_words words on consecutive rx_clk edges and then
  // leaves rx_pval low for burst_gap cycles.
  always @(negedge line_clk) if (started) begin
    bit [31:0] data;
    bit [31:0] line;
    bit        parity_error;
    if (line_mode == LINE_OFF || gap_words > 0) begin
      if (gap_words > 0) gap_words--;
      rx_pval <= 0;
      rx_data <= rng.next();
      rx_par  <= rng.chance(50);
    end else begin
      data = encoder.next_data(parity_error);
      gap_words = encoder.take_gap();
      if (burst_words > 0) begin
        burst_count++;
        if (burst_count == burst_words) begin
          burst_count = 0;
          gap_words  += burst_gap;
        end
      end
      line = encoder.line_word(data);
      rx_pval <= 1;
      rx_data <= line;
      rx_par  <= parity_error ? ^line : ~^line;
    end
  end

  always @(posedge line_clk) if (started) begin
    if (rx_pval === 1'b1 && rx_rst_n === 1'b1 && core_rst_n === 1'b1)
      model.take_word(rx_data, ~^{rx_data, rx_par}, 0, $realtime);
  end

  // ==========================================================================
  // East monitor and key_ready
  // ==========================================================================

  int high_sequence_keys = 0;

  always @(posedge east_clk) if (started) begin
    east_sample_t s;
    s.pkt_valid  = pkt_valid;
    s.pkt_data   = pkt_data;
    s.pkt_be     = pkt_be;
    s.pkt_sop    = pkt_sop;
    s.pkt_eop    = pkt_eop;
    s.cmt_valid  = cmt_valid;
    s.cmt_commit = cmt_commit;
    s.cmt_seq    = cmt_seq;
    s.key_valid  = key_valid;
    s.key_ready  = key_ready;
    s.key_data   = key_data;
    s.key_last   = key_last;
    if (core_rst_n === 1'b1 && $isunknown({pkt_valid, pkt_data, pkt_be, pkt_sop, pkt_eop, cmt_valid, cmt_commit,
                                            cmt_seq, key_valid, key_data, key_last}))
      bench_error("unknown value on an east output");
    if (core_rst_n === 1'b1 && key_valid && key_ready && sb.beat == 0 && key_data[63]) high_sequence_keys++;
    sb.sample(s, core_rst_n !== 1'b1, $realtime);
    if (total_errors() > 60) begin
      $display("ERROR %0.1f ns bench: too many errors", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(negedge east_clk) if (started) key_ready <= (core_rst_n === 1'b1) ? 1'b1 : rng.chance(50);

  // ==========================================================================
  // AHB tasks
  // ==========================================================================

  task automatic ahb_run(AhbItem items[$]);
    int cycles = 0;
    foreach (items[i]) u_ahb.submit(items[i]);
    while (!items[items.size() - 1].done) begin
      @(posedge hclk);
      if (++cycles > 1000) begin
        bench_error($sformatf("AHB transfer %s never completed", items[items.size() - 1].describe()));
        return;
      end
    end
  endtask

  function automatic void expect_response(AhbItem item, bit error, int most_waits = 0);
    if (item.resp != error)
      bench_error($sformatf("%s got %s, expected %s", item.describe(), item.resp ? "ERROR" : "OKAY",
                            error ? "ERROR" : "OKAY"));
    else if (error && item.waits != 1)
      bench_error($sformatf("%s ERROR took %0d wait states, not 1", item.describe(), item.waits));
    else if (!error && item.waits > most_waits)
      bench_error($sformatf("%s took %0d wait states, at most %0d allowed", item.describe(), item.waits, most_waits));
  endfunction

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    AhbItem items[$];
    items.push_back(make_item(AHB_WRITE, addr, data));
    ahb_run(items);
    expect_response(items[0], 0);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    AhbItem items[$];
    items.push_back(make_item(AHB_READ, addr));
    ahb_run(items);
    expect_response(items[0], 0);
    data = items[0].rdata;
  endtask

  // configuration load deadlines after a write and after a reset
  localparam realtime LOAD_NS       = 270.0;
  localparam realtime RESET_LOAD_NS = 330.0;

  // Written on an idle line only, so no frame can see either value
  task automatic write_config(bit [11:0] addr, bit [31:0] value);
    bit [31:0] status;
    int        polls = 0;
    case (addr)
      REG_CONTROL: reg_control = value & 32'h1;
      REG_MRU:     reg_mru     = value & 32'h3FFF;
      REG_MTU:     reg_mtu     = value & 32'hFFFF;
      default: ;
    endcase
    model.config_begin(reg_control[0], int'(reg_mru), int'(reg_mtu));
    reg_write(addr, value);
    model.config_settle($realtime + LOAD_NS + 10.0);
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] != 1 && polls < 40);
    if (status[0] != 1) bench_error("STATUS.CONFIG_LOADED never rose");
    #(LOAD_NS + 10.0);
  endtask

  // Every counter on a quiet line, where the count is exact
  task automatic check_counters(string what);
    AhbItem items[$];
    for (int i = 0; i < COUNTERS; i++) items.push_back(make_item(AHB_READ, REG_COUNTER + 12'(4 * i)));
    ahb_run(items);
    foreach (items[i]) begin
      expect_response(items[i], 0, 12);
      if (items[i].rdata != model.count_high[i] || model.count_low[i] != model.count_high[i])
        bench_error($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(i), items[i].rdata,
                              model.count_high[i]));
    end
  endtask

  // ==========================================================================
  // Line tasks
  // ==========================================================================

  task automatic line_wait(int most = 96);
    while (encoder.level() > most) @(negedge line_clk);
  endtask

  task automatic send(bytes_t data, bit commit = 1);
    line_wait();
    encoder.add_frame(data);
    encoder.add_flags(1);
    if (commit) intended_commits++;
  endtask

  task automatic line_flush(int flag_words = 8);
    line_wait(0);
    encoder.add_flags(4 * flag_words);
    line_wait(0);
  endtask

  task automatic wait_east_idle(realtime limit = 60000.0);
    realtime start = $realtime;
    while (!sb.idle() && $realtime - start < limit) @(posedge east_clk);
    if (!sb.idle())
      bench_error($sformatf("east buses not idle: %0d packets, %0d commits, %0d keys outstanding",
                            sb.packet_queue.size(), sb.commit_queue.size(), sb.key_queue.size()));
  endtask

  task automatic drain();
    line_flush();
    wait_east_idle();
    repeat (40) @(posedge east_clk);
  endtask

  task automatic mark_start();
    commits_at_start = sb.commits;
    intended_commits = 0;
  endtask

  task automatic expect_commits(string what);
    if (sb.commits - commits_at_start != intended_commits)
      bench_error($sformatf("%s: %0d commits, the frames sent should give %0d", what,
                            sb.commits - commits_at_start, intended_commits));
    mark_start();
  endtask

  task automatic set_rx_period(real period);
    rx_period       = period;
    model.rx_period = period;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start_up();
    rx_rst_n   = 0;
    core_rst_n = 0;
    hresetn    = 0;
    key_ready  = 0;
    rx_pval    = 0;
    rx_data    = '0;
    rx_par     = 1;
    line_mode  = LINE_OFF;
    #(50 + rng.range(0, 40));
    core_rst_n = 1;
    #(rng.range(0, 30));
    rx_rst_n = 1;
    @(posedge hclk);
    #0.5;
    hresetn = 1;
    model.reset_core($realtime);
    model.config_reset();
    repeat (20) @(posedge hclk);
    line_mode = LINE_DATA;
    encoder.add_flags(16);
    line_wait(0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "lecco_extra_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    wait (started);
    #1;
    $display("lecco_prx_extra_tb: test %s seed %0d core period %0.3f ns rx period %0.3f ns, %0d key slots", test,
             seed, core_period, rx_period, KEY_SLOTS);
    start_up();
    case (test)
      "frames":   test_frames();
      "host":     test_host();
      "sequence": test_sequence();
      default:    bench_error($sformatf("unknown test %s", test));
    endcase
    drain();
    check_counters("end of run");
    for (int i = 0; i < COUNTERS; i++)
      $display("lecco_prx_extra_tb: %-16s %0d", counter_name(i), model.count_high[i]);
    $display("lecco_prx_extra_tb: %0d commits, %0d cancels, %0d keys, %0d errors", sb.commits, sb.cancels, sb.keys,
             total_errors());
    $display("lecco_prx_extra_tb: %0d IPv4 keys with flag 0 set, %0d with it clear", sb.multicast_keys[1],
             sb.multicast_keys[0]);
    if (sb.multicast_keys[0] + sb.multicast_keys[1] > 0 && (sb.multicast_keys[0] == 0 || sb.multicast_keys[1] == 0))
      bench_error($sformatf("flag 0 of the IPv4 keys is %0d in every one", sb.multicast_keys[1] > 0));
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
