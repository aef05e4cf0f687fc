// ============================================================================
// lecco_tb_mbist.svh : memory self-test phases of the testbench
// ============================================================================

localparam bit [31:0] MBIST_BUSY    = 32'h1;
localparam bit [31:0] MBIST_DONE    = 32'h2;
localparam bit [31:0] MBIST_PASS    = 32'h4;
localparam bit [31:0] MBIST_REFUSED = 32'h8;

// A frame's admission in the core trails the model's by at most this
localparam realtime ADMIT_LAG_NS = 250.0;

bit mbist_traffic_stop;

// ----------------------------------------------------------------------------
// Start and status
// ----------------------------------------------------------------------------

// Core cycles that the START transfer and two STATUS reads may add to a run,
// beside the block's own MBIST_END. A poll takes at most 16 hclk cycles: the
// address phase, 12 wait states, the data phase and the master's turnaround.
function automatic int mbist_slack();
  return int'($ceil((LOAD_NS + 2 * 16 * hclk_period) / core_period));
endfunction

// Writes START with random bits beside it. With accept the queue is empty,
// so the run must begin and the model holds every frame admitted from the
// end of the transfer until the earliest end of the run. Otherwise the hold
// lasts only until the start is refused.
task automatic mbist_start(bit accept, output realtime written);
  AhbItem items[$];
  model.clear_hold();
  model.hold_maybe_from  = $realtime - ADMIT_LAG_NS;
  model.hold_maybe_until = 1.0e15;
  items.push_back(make_item(AHB_WRITE, REG_MBIST_CONTROL, rng.next() | 32'h1));
  ahb_run(items);
  expect_response(items[0], 0);
  written = items[0].t_done;
  if (accept) begin
    model.hold_from  = written + LOAD_NS + (MBIST_END + 2) * core_period;
    model.hold_until = written + MBIST_OPS * core_period - ADMIT_LAG_NS;
  end else begin
    model.hold_maybe_until = written + LOAD_NS + (MBIST_END + 2) * core_period;
  end
endtask

function automatic void mbist_form(bit [31:0] status);
  bit [31:0] fields = 32'hF | (((32'h1 << MBIST_MACROS) - 1) << 8);
  if ((status & ~fields) != 0)
    bench_error($sformatf("MBIST_STATUS %08h sets a bit outside its fields", status));
  if (status[0] && status[3:1] != 0)
    bench_error($sformatf("MBIST_STATUS %08h: BUSY with DONE, PASS or REFUSED", status));
  if (status[2] && (!status[1] || status[15:8] != 0))
    bench_error($sformatf("MBIST_STATUS %08h: PASS without DONE or with a FAIL bit", status));
  if (status[3] && (status[2:1] != 0 || status[15:8] != 0))
    bench_error($sformatf("MBIST_STATUS %08h: REFUSED after a run", status));
  if (status[1] && !status[2] && status[15:8] == 0)
    bench_error($sformatf("MBIST_STATUS %08h: DONE with neither PASS nor a FAIL bit", status));
endfunction

// The first failing read must name a macro that failed, a background that
// macro takes, an element that reads and a word that exists.
function automatic void mbist_fail_form(bit [31:0] status, bit [31:0] fail, bit [31:0] fail_bits);
  int macro      = fail[23:20];
  int background = fail[18:16];
  int element    = fail[14:12];
  if (status[2] || !status[1]) begin
    if (fail != 0 || fail_bits != 0)
      bench_error($sformatf("MBIST_FAIL %08h MBIST_FAIL_BITS %08h without a failed run", fail, fail_bits));
    return;
  end
  if (!fail[31] || (fail & 32'h7F088E00) != 0 || macro >= MBIST_MACROS || !status[8 + macro] ||
      background > ((macro >= 6) ? 4 : 5) || element == 0 || fail[8:0] >= KEY_SLOTS || fail_bits == 0 ||
      (macro >= 6 && fail_bits[31:16] != 0))
    bench_error($sformatf("MBIST_FAIL %08h MBIST_FAIL_BITS %08h do not describe a failing read of STATUS %08h",
                          fail, fail_bits, status));
endfunction

// Polls MBIST_STATUS until DONE or REFUSED. cycles counts core_clk cycles
// from the START write to the completion of the read that shows the end.
task automatic mbist_wait(realtime written, output bit [31:0] status, output int cycles);
  AhbItem  items[$];
  realtime limit = written + (MBIST_OPS + 4000) * core_period;
  do begin
    items.delete();
    items.push_back(make_item(AHB_READ, REG_MBIST_STATUS));
    ahb_run(items);
    expect_response(items[0], 0, 12);
    status = items[0].rdata;
    mbist_form(status);
  end while (!status[1] && !status[3] && $realtime < limit);
  cycles = int'($floor((items[0].t_done - written) / core_period));
  if (!status[1] && !status[3]) bench_error($sformatf("memory self-test neither done nor refused, STATUS %08h", status));
  if (model.hold_until > items[0].t_done) model.hold_until = items[0].t_done;
  model.hold_maybe_until = items[0].t_done;
endtask

task automatic mbist_result(string what, bit [31:0] status, int cycles, output bit [31:0] fail,
                            output bit [31:0] fail_bits);
  reg_read(REG_MBIST_FAIL, fail);
  reg_read(REG_MBIST_FAIL_BITS, fail_bits);
  $display("lecco_prx_tb: self-test %s: STATUS %08h FAIL %08h FAIL_BITS %08h, %0d core cycles after START", what,
           status, fail, fail_bits, cycles);
  if (fail[31])
    $display("lecco_prx_tb: self-test %s: first failing read in macro %0d, background %0d, element %0d, word %0d",
             what, fail[23:20], fail[18:16], fail[14:12], fail[8:0]);
  mbist_fail_form(status, fail, fail_bits);
endtask

// A run begun on an empty queue must end with DONE and PASS, within
// MBIST_OPS to MBIST_OPS + MBIST_END + mbist_slack() cycles of its START.
task automatic mbist_expect_pass(string what, realtime written, bit figure = 0);
  bit [31:0] status;
  bit [31:0] fail;
  bit [31:0] fail_bits;
  int        cycles;
  int        most = MBIST_OPS + MBIST_END + mbist_slack();
  mbist_wait(written, status, cycles);
  mbist_result(what, status, cycles, fail, fail_bits);
  if (status != (MBIST_DONE | MBIST_PASS))
    bench_error($sformatf("self-test %s: MBIST_STATUS reads %08h, expected %08h (DONE, PASS)", what, status,
                          MBIST_DONE | MBIST_PASS));
  if (fail != 0 || fail_bits != 0)
    bench_error($sformatf("self-test %s: MBIST_FAIL %08h MBIST_FAIL_BITS %08h after a pass", what, fail, fail_bits));
  if (status[1] && (cycles < MBIST_OPS || cycles > most))
    bench_error($sformatf("self-test %s: DONE read %0d core cycles after START, expected %0d to %0d", what, cycles,
                          MBIST_OPS, most));
  // The run's window, for power with the self-test's activity
  if (figure) begin
    $display("FIGURE mbist_cycles %0d", cycles);
    $display("FIGURE mbist_start_ns %0.0f", written);
    $display("FIGURE mbist_end_ns %0.0f", written + cycles * core_period);
  end
endtask

task automatic mbist_expect_refused(string what, realtime written);
  bit [31:0] status;
  bit [31:0] fail;
  bit [31:0] fail_bits;
  int        cycles;
  mbist_wait(written, status, cycles);
  mbist_result(what, status, cycles, fail, fail_bits);
  if (status != MBIST_REFUSED)
    bench_error($sformatf("self-test %s: MBIST_STATUS reads %08h, expected %08h (REFUSED)", what, status,
                          MBIST_REFUSED));
  if (fail != 0 || fail_bits != 0)
    bench_error($sformatf("self-test %s: MBIST_FAIL %08h MBIST_FAIL_BITS %08h after a refused start", what, fail,
                          fail_bits));
endtask

// STATUS.CONFIG_LOADED falls with the START write and rises once, after the
// transfer that clears START. The run has then begun.
task automatic mbist_loaded_after_start(realtime written);
  bit [31:0] value;
  int        reads = 0;
  do begin
    reg_read(REG_STATUS, value);
    if (reads == 0 && value[0]) bench_error("STATUS.CONFIG_LOADED is 1 right after a START write");
    reads++;
  end while (!value[0] && $realtime < written + 2000.0);
  if (!value[0]) bench_error("STATUS.CONFIG_LOADED still 0 2 us after a START write");
  $display("lecco_prx_tb: CONFIG_LOADED read 1 %0.1f ns after a START write, on read %0d", $realtime - written,
           reads);
  repeat (3) begin
    reg_read(REG_STATUS, value);
    if (value != 32'h3) bench_error($sformatf("STATUS reads %08h after CONFIG_LOADED rose behind a START", value));
  end
endtask

// ----------------------------------------------------------------------------
// Traffic during a run
// ----------------------------------------------------------------------------

task automatic send_good_frame();
  if (rng.chance(50)) send(clean_minimum_ipv4(), 1, 1);
  else send(builder.workload_frame(200), 1, rng.range(1, 2));
endtask

task automatic mbist_traffic(int after_stop);
  while (!mbist_traffic_stop) send_good_frame();
  repeat (after_stop) send_good_frame();
endtask

// Counts on a quiet line, exact against the model
task automatic quiet_count(int index, output bit [31:0] value);
  reg_read(REG_COUNTER + 12'(4 * index), value);
  if (model.count_low[index] != model.count_high[index])
    bench_error($sformatf("%s open between %0d and %0d on a quiet line", counter_name(index),
                          model.count_low[index], model.count_high[index]));
  else if (value != model.count_high[index])
    bench_error($sformatf("%s reads %0d on a quiet line, expected %0d", counter_name(index), value,
                          model.count_high[index]));
endtask

// Every slot is back after a run: KEY_SLOTS frames fit behind a waiting
// lookup engine and one more finds the queue full.
task automatic mbist_slots_back();
  bit [31:0] full_before;
  bit [31:0] full_after;
  drain();
  mark_start();
  reg_read(REG_COUNTER + 4 * C_QFULL, full_before);
  ready_mode = READY_LOW;
  model.key_block_until = 1.0e15;
  repeat (KEY_SLOTS) begin
    send(sized_frame(12));
    intended_commits++;
  end
  send(sized_frame(12));
  line_flush(1);
  repeat (100) @(posedge core_clk);
  reg_read(REG_COUNTER + 4 * C_QFULL, full_after);
  if (full_after - full_before != 1)
    bench_error($sformatf("QUEUE_FULL rose by %0d for %0d frames after a self-test run, expected 1",
                          full_after - full_before, KEY_SLOTS + 1));
  model.key_block_until = $realtime;
  drain();
  expect_commits("full queue after a self-test run");
endtask

// ----------------------------------------------------------------------------
// Registers and a run on a quiet line, ahead of the registers test
// ----------------------------------------------------------------------------

// No frame is sent here, because the registers test begins by reading every
// counter at its reset value.

task automatic mbist_prologue();
  realtime written;
  bit [2:0] sizes[3] = '{3'b000, 3'b001, 3'b011};

  // reset values
  reg_expect(REG_MBIST_CONTROL, 0);
  reg_expect(REG_MBIST_STATUS, 0);
  reg_expect(REG_MBIST_FAIL, 0);
  reg_expect(REG_MBIST_FAIL_BITS, 0);
  reg_expect(REG_COUNTER + 4 * C_MBIST, 0);

  // read-only registers, sizes and alignment
  expect_error_access(AHB_WRITE, REG_COUNTER + 4 * C_MBIST);
  expect_error_access(AHB_WRITE, REG_MBIST_STATUS);
  expect_error_access(AHB_WRITE, REG_MBIST_FAIL);
  expect_error_access(AHB_WRITE, REG_MBIST_FAIL_BITS);
  foreach (sizes[i]) begin
    expect_error_access(AHB_WRITE, REG_MBIST_CONTROL, sizes[i]);
    expect_error_access(AHB_READ, REG_MBIST_STATUS, sizes[i]);
  end
  for (int offset = 1; offset < 4; offset++) begin
    expect_error_access(AHB_WRITE, REG_MBIST_CONTROL + 12'(offset));
    expect_error_access(AHB_READ, REG_MBIST_FAIL + 12'(offset));
  end

  // START at 0 does nothing
  reg_write(REG_MBIST_CONTROL, rng.next() & 32'hFFFFFFFE);
  reg_expect(REG_MBIST_CONTROL, 0);
  repeat (60) @(posedge hclk);
  reg_expect(REG_MBIST_STATUS, 0);
  check_config_registers();
  reg_expect(REG_STATUS, 32'h3);

  // fault-free run on a quiet line
  mbist_start(1, written);
  reg_expect(REG_MBIST_CONTROL, 0);
  mbist_loaded_after_start(written);
  reg_expect(REG_MBIST_STATUS, MBIST_BUSY);
  mbist_expect_pass("on a quiet line", written, 1);
  reg_expect(REG_MBIST_CONTROL, 0);
  reg_expect(REG_MBIST_STATUS, MBIST_DONE | MBIST_PASS);
endtask

// ----------------------------------------------------------------------------
// Refused starts and a run under traffic, after the registers test
// ----------------------------------------------------------------------------

task automatic mbist_run_phase();
  realtime   written;
  bit [31:0] full_before;
  bit [31:0] full_after;
  bit [31:0] mbist_before;
  bit [31:0] mbist_after;
  bit [31:0] cancelled_before;
  bit [31:0] cancelled_after;
  int        cancels_before;
  int        cancels;
  encoder.escape_percent  = 4;
  builder.special_percent = 2;
  write_config(REG_MRU, MRU_RESET);
  write_config(REG_MTU, MTU_RESET);
  wait_config_loaded();

  // refused: keys waiting on key_ready
  drain();
  mark_start();
  ready_mode = READY_LOW;
  repeat (rng.range(1, 6)) begin
    send(clean_minimum_ipv4());
    intended_commits++;
  end
  line_flush(1);
  while (sb.commit_queue.size() > 0) @(posedge core_clk);
  repeat (40) @(posedge core_clk);
  mbist_start(0, written);
  mbist_expect_refused("with keys waiting", written);
  ready_mode = READY_HIGH;
  drain();
  expect_commits("keys waiting across a refused start");

  // refused: frames back to back, so that a slot is always taken
  mark_start();
  ready_mode = READY_RANDOM;
  fork
    repeat (60) begin
      send(sized_frame(rng.range(64, 120)));
      intended_commits++;
    end
    begin
      repeat (rng.range(40, 80)) @(posedge hclk);
      mbist_start(0, written);
      mbist_expect_refused("in traffic", written);
    end
  join
  drain();

  // run under traffic, with configuration writes, counter reads and a
  // second START, which must change nothing
  drain();
  quiet_count(C_QFULL, full_before);
  quiet_count(C_MBIST, mbist_before);
  quiet_count(C_CANCELLED, cancelled_before);
  cancels_before = sb.cancels;
  mbist_start(1, written);
  wait_config_loaded();
  reg_expect(REG_MBIST_STATUS, MBIST_BUSY);
  ready_mode         = READY_RANDOM;
  mbist_traffic_stop = 0;
  fork
    mbist_traffic(60);
    begin
      repeat (rng.range(200, 400)) @(posedge hclk);
      read_all_counters();
      write_config(REG_MTU, 32'(rng.range(600, 1500)));
      wait_config_loaded();
      reg_expect(REG_MTU, reg_mtu);
      reg_write(REG_MBIST_CONTROL, 32'h1);
      wait_config_loaded();
      reg_expect(REG_MBIST_STATUS, MBIST_BUSY);
      repeat (rng.range(100, 300)) @(posedge hclk);
      read_all_counters();
      reg_expect(REG_MBIST_STATUS, MBIST_BUSY);
      mbist_expect_pass("under traffic", written);
      mbist_traffic_stop = 1;
    end
  join
  drain();
  cancels = sb.cancels - cancels_before;
  quiet_count(C_QFULL, full_after);
  quiet_count(C_MBIST, mbist_after);
  quiet_count(C_CANCELLED, cancelled_after);
  $display("lecco_prx_tb: self-test under traffic: %0d frames cancelled on the commit bus, MBIST_CANCELS +%0d",
           cancels, mbist_after - mbist_before);
  if (cancels == 0) bench_error("no frame was cancelled during a self-test run under traffic");
  if (mbist_after - mbist_before != cancels || full_after - full_before != cancels ||
      cancelled_after - cancelled_before != cancels)
    bench_error($sformatf("%0d cancels on the commit bus, but FRAMES_CANCELLED +%0d QUEUE_FULL +%0d MBIST_CANCELS +%0d",
                          cancels, cancelled_after - cancelled_before, full_after - full_before,
                          mbist_after - mbist_before));

  // no second run from the START in the run, and every slot back
  mbist_slots_back();
  reg_expect(REG_MBIST_STATUS, MBIST_DONE | MBIST_PASS);
  write_config(REG_MTU, MTU_RESET);
  wait_config_loaded();
endtask

// ----------------------------------------------------------------------------
// Resets in a run, after the resets test
// ----------------------------------------------------------------------------

task automatic mbist_core_reset();
  bit [31:0] value;
  line_off();
  wait_before_core_edge();
  core_rst_n = 0;
  model.reset_core($realtime);
  model.config_reset();
  model.config_begin(reg_control[0], int'(reg_mru), int'(reg_mtu));
  sb.flush();
  counter_checks.delete();
  repeat (4) @(posedge hclk);
  reg_expect(REG_STATUS, 32'h0);
  reg_read(REG_MBIST_STATUS, value, 1);
  reg_read(REG_MBIST_FAIL, value, 1);
  reg_read(REG_MBIST_FAIL_BITS, value, 1);
  reg_read(REG_COUNTER + 4 * C_MBIST, value, 1);
  reg_expect(REG_MBIST_CONTROL, 0);
  #(rng.range(20, 200));
  core_rst_n = 1;
  model.config_settle($realtime + reset_load_time());
  wait_config_loaded();
  line_mode = LINE_DATA;
  encoder.add_flags(12);
endtask

// No run follows: STATUS keeps its value and frames commit.
task automatic mbist_no_second_run(string what, bit [31:0] status);
  mark_start();
  fork
    repeat (40) begin
      send_good_frame();
      intended_commits++;
    end
    repeat (8) begin
      repeat (rng.range(20, 60)) @(posedge hclk);
      reg_expect(REG_MBIST_STATUS, status);
    end
  join
  drain();
  expect_commits(what);
endtask

task automatic mbist_resets_phase();
  realtime   written;
  bit [31:0] value;
  encoder.escape_percent  = 4;
  builder.special_percent = 2;
  ready_mode = READY_RANDOM;
  write_config(REG_MRU, MRU_RESET);
  write_config(REG_MTU, MTU_RESET);
  wait_config_loaded();

  // core reset in a run under traffic
  drain();
  reg_expect(REG_MBIST_STATUS, 0);
  mbist_start(1, written);
  wait_config_loaded();
  reg_expect(REG_MBIST_STATUS, MBIST_BUSY);
  mbist_traffic_stop = 0;
  fork
    mbist_traffic(0);
    begin
      #(MBIST_OPS * core_period * rng.range(20, 70) / 100.0);
      mbist_traffic_stop = 1;
    end
  join
  drain();
  quiet_count(C_MBIST, value);
  if (value == 0) bench_error("no frame counted in MBIST_CANCELS before the core reset");
  reg_expect(REG_MBIST_STATUS, MBIST_BUSY);
  mbist_core_reset();
  reg_expect(REG_MBIST_STATUS, 0);
  reg_expect(REG_MBIST_FAIL, 0);
  reg_expect(REG_MBIST_FAIL_BITS, 0);
  quiet_count(C_MBIST, value);
  mbist_no_second_run("frames after a core reset in a self-test run", 0);

  // core reset while START is on its way
  drain();
  mbist_start(1, written);
  repeat (rng.range(0, 4)) @(posedge hclk);
  mbist_core_reset();
  reg_expect(REG_MBIST_STATUS, 0);
  mbist_no_second_run("frames after a core reset behind a START", 0);

  // hresetn in a run: the run goes on and its result reads back
  drain();
  mbist_start(1, written);
  wait_config_loaded();
  reg_expect(REG_MBIST_STATUS, MBIST_BUSY);
  mbist_traffic_stop = 0;
  fork
    mbist_traffic(20);
    begin
      #(MBIST_OPS * core_period * rng.range(20, 70) / 100.0);
      hreset_pulse(rng.range(4, 8));
      repeat (8) @(posedge hclk);
      reg_expect(REG_MBIST_CONTROL, 0);
      check_config_registers();
      reg_expect(REG_MBIST_STATUS, MBIST_BUSY);
      wait_config_loaded();
      mbist_expect_pass("across hresetn", written);
      mbist_traffic_stop = 1;
    end
  join
  drain();
  mbist_no_second_run("frames after a self-test run across hresetn", MBIST_DONE | MBIST_PASS);

  // START in the first and in the second hclk cycle after hresetn
  for (int cycle = 1; cycle <= 2; cycle++) mbist_start_after_hreset(cycle);
endtask

// START written with its address phase in the given hclk cycle after an
// hresetn release, with the key queue empty. The run must begin and pass.
task automatic mbist_start_after_hreset(int cycle);
  AhbItem    item;
  realtime   written;
  bit [31:0] value;
  string     what = $sformatf("START in hclk cycle %0d after hresetn", cycle);
  quiet_line();
  model.clear_hold();
  model.hold_maybe_from  = $realtime - ADMIT_LAG_NS;
  model.hold_maybe_until = 1.0e15;
  item = make_item(AHB_WRITE, REG_MBIST_CONTROL, rng.next() | 32'h1);
  hreset_then_submit(item, cycle);
  wait_item(item, 40);
  if (!item.done || item.resp || item.waits > 3)
    bench_error($sformatf("%s: %s after %0d wait states, expected OKAY", what, item.resp ? "ERROR" : "OKAY",
                          item.waits));
  written = item.t_done;
  model.hold_from  = written + LOAD_NS + (MBIST_END + 2) * core_period;
  model.hold_until = written + MBIST_OPS * core_period - ADMIT_LAG_NS;
  wait_config_loaded();
  reg_read(REG_MBIST_STATUS, value);
  if (value != MBIST_BUSY)
    bench_error($sformatf("%s: MBIST_STATUS reads %08h once the configuration is loaded, expected BUSY", what, value));
  mbist_expect_pass(what, written);
  line_mode = LINE_DATA;
  encoder.add_flags(8);
endtask
