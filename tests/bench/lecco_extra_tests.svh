// ============================================================================
// lecco_extra_tests.svh : test sequences of the directed testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Frame contents
// ----------------------------------------------------------------------------

function automatic bit clean_line(bytes_t data);
  bytes_t whole = data;
  bit [31:0] fcs = encoder.fcs_of(data);
  for (int i = 0; i < 4; i++) whole.push_back(fcs[8 * i +: 8]);
  foreach (whole[i]) if (whole[i] == FLAG || whole[i] == ESCAPE) return 0;
  return 1;
endfunction

// Frame of exactly total bytes including the FCS, with no byte that needs an escape
function automatic bytes_t sized_frame(int total, bit [15:0] protocol = 16'h0057);
  bytes_t data;
  do begin
    data.delete();
    builder.ppp_header(data, protocol);
    while (data.size() < total - 4) begin
      byte unsigned value = rng.octet();
      if (value != FLAG && value != ESCAPE) data.push_back(value);
    end
  end while (!clean_line(data));
  return data;
endfunction

// Entries 0 to 2 start with 4, so that a header start misplaced onto one of
// them reads as an IPv4 version.
function automatic bytes_t mpls_stack(int depth);
  bytes_t data;
  builder.ppp_header(data, 16'h0281);
  for (int i = 0; i < depth; i++) begin
    bit [31:0] entry = builder.label_entry(i == depth - 1);
    if (i < 3) entry[31:28] = 4'h4;
    builder.put32(data, entry);
  end
  return data;
endfunction

// FCS change that leaves exactly one bit of the CRC residue wrong. The FCS
// enters the register whole and is followed by 32 steps, so the change is
// the wanted residue error run back through those steps.
function automatic bit [31:0] fcs_error_for(int bit_index);
  bit [31:0] value = 32'h1 << bit_index;
  for (int i = 0; i < 32; i++) begin
    bit low = value[31];
    value = ((value ^ (low ? 32'hEDB88320 : 32'h0)) << 1) | 32'(low);
  end
  return value;
endfunction

task automatic send_residue_error(int total, int bit_index);
  bytes_t    whole = sized_frame(total);
  bit [31:0] fcs   = encoder.fcs_of(whole) ^ fcs_error_for(bit_index);
  for (int i = 0; i < 4; i++) whole.push_back(fcs[8 * i +: 8]);
  if (crc_of(whole) != (CRC_RESIDUE ^ (32'h1 << bit_index)))
    bench_error($sformatf("FCS for residue bit %0d gives residue %08h", bit_index, crc_of(whole)));
  line_wait();
  foreach (whole[i]) encoder.add_escaped(whole[i]);
  encoder.add_flags(1);
endtask

// Sent twice, so that the frame meets both header lanes
task automatic send_both_lanes(string name, bytes_t data, bit commit, bit [9:0] flags = '0,
                               bit [9:0] mask = '0);
  repeat (2) begin
    if (mask != 0) sb.expect_flags(name, data, commit, mask, flags);
    send(data, commit);
  end
endtask

// ----------------------------------------------------------------------------
// Frames: header fields, truncated headers, FIFO bursts, frame ends
// ----------------------------------------------------------------------------

task automatic test_frames();
  bytes_t data;
  encoder.escape_percent  = 0;
  builder.special_percent = 0;

  // PPP address and control, one bit wrong
  mark_start();
  for (int bit_index = 0; bit_index < 8; bit_index++) begin
    for (int field = 0; field < 2; field++) begin
      data.delete();
      builder.ppp_header(data, (bit_index % 2 == 0) ? 16'h0021 : 16'h0281);
      if (bit_index % 2 == 1) builder.label_stack(data, 1);
      builder.ipv4_packet(data, 5, 8);
      data[field] ^= 8'(1 << bit_index);
      send_both_lanes($sformatf("PPP byte %0d bit %0d inverted", field, bit_index), data, 1, 10'h00C, 10'h3FF);
    end
  end
  drain();
  sb.flag_checks_done();
  expect_commits("PPP header with one bit wrong");

  // IPv4 header cut short by the FCS
  mark_start();
  for (int labels = 0; labels <= 3; labels++) begin
    for (int header_bytes = 1; header_bytes <= 6; header_bytes++) begin
      data.delete();
      builder.ppp_header(data, (labels == 0) ? 16'h0021 : 16'h0283);
      builder.label_stack(data, labels);
      data.push_back(8'h45);
      for (int i = 1; i < header_bytes; i++) data.push_back(rng.octet());
      send_both_lanes($sformatf("IPv4 header of %0d bytes under %0d labels", header_bytes, labels), data, 0);
    end
  end
  // MPLS payload other than IPv4, cut short
  for (int labels = 1; labels <= 3; labels++) begin
    for (int header_bytes = 1; header_bytes <= 4; header_bytes++) begin
      data.delete();
      builder.ppp_header(data, 16'h0281);
      builder.label_stack(data, labels);
      data.push_back(8'h60);
      for (int i = 1; i < header_bytes; i++) data.push_back(rng.octet());
      send_both_lanes($sformatf("IPv6 start of %0d bytes under %0d labels", header_bytes, labels), data, 1);
    end
  end
  drain();
  expect_commits("IPv4 headers cut short");

  // Bottom of stack past the header window
  mark_start();
  for (int depth = 15; depth <= 20; depth++) begin
    data = mpls_stack(depth);
    builder.ipv4_packet(data, 5, rng.range(0, 30));
    send_both_lanes($sformatf("stack of %0d entries", depth), data, 1, 10'h304, 10'h3FF);
  end
  drain();
  sb.flag_checks_done();
  expect_commits("stacks past the window");

  // CRC residue one bit off, last word of 1 to 4 bytes
  mark_start();
  for (int total = 12; total < 16; total++) begin
    for (int bit_index = 0; bit_index < 32; bit_index++) send_residue_error(total, bit_index);
  end
  drain();
  expect_commits("residue one bit off");

  // MRU cuts in every lane
  mark_start();
  line_wait(0);
  write_config(REG_MRU, 32'd40);
  for (int pad = 8; pad < 12; pad++) begin
    for (int extra = 1; extra <= 8; extra++) begin
      send(sized_frame(pad));
      send(sized_frame(40 + extra), 0);
    end
  end
  drain();
  write_config(REG_MRU, MRU_RESET);
  expect_commits("frames cut at the MRU");

  // Bursts of seven words on a 4 ns rx_clk, each into a drained FIFO. At
  // most seven words are then unread, so none may be dropped. Seven is prime
  // to 16, so the bursts start at every value of a 4-bit FIFO pointer.
  mark_start();
  set_rx_period(4.0);
  burst_words = 7;
  burst_gap   = 40;
  burst_count = 0;
  repeat (48) send(sized_frame(rng.range(20, 40)));
  line_flush(16);
  burst_words = 0;
  set_rx_period(rx_nominal);
  drain();
  expect_commits("bursts into a drained FIFO");

  // A 13-byte frame and a 5-byte runt in five words, at line rate. Both
  // ends leave five bytes to flush, one word apart.
  mark_start();
  encoder.add_flags(3);
  line_wait(0);
  repeat (300) begin
    line_wait();
    encoder.add_frame(sized_frame(13));
    encoder.add_flags(1);
    encoder.add_raw(sized_frame(9));
    encoder.add_flags(1);
    intended_commits++;
  end
  drain();
  expect_commits("frames and runts at line rate");
endtask

// ----------------------------------------------------------------------------
// Host: STATUS across core resets, counter reads back to back in test mode
// ----------------------------------------------------------------------------

// Commits, CRC errors, runts and aborts
task automatic counter_traffic();
  bytes_t data;
  mark_start();
  repeat (9) send(sized_frame(rng.range(8, 40)));
  repeat (4) begin
    line_wait();
    encoder.add_frame(sized_frame(12), 0);
    encoder.add_flags(1);
  end
  repeat (3) begin
    line_wait();
    encoder.add_raw(builder.random_bytes(rng.range(1, 7)));
    encoder.add_flags(1);
  end
  repeat (2) begin
    line_wait();
    data = sized_frame(30);
    for (int i = 0; i < 12; i++) encoder.add_escaped(data[i]);
    encoder.add_abort();
  end
  drain();
  expect_commits("counter traffic");
endtask

// STATUS read in every hclk cycle around a core reset. CONFIG_LOADED must
// never read 1 while CORE_ACTIVE reads 0.
task automatic status_through_reset();
  static int rounds = 0;
  AhbItem  items[$];
  bytes_t  data;
  realtime release_time;
  for (int i = 0; i < 40; i++) items.push_back(make_item(AHB_READ, REG_STATUS));
  fork
    ahb_run(items);
    begin
      repeat (6 + rng.below(4)) @(posedge hclk);
      #(rng.range(1, 19) + 0.003);
      core_rst_n = 0;
      model.reset_core($realtime);
      model.config_reset();
      model.config_begin(reg_control[0], int'(reg_mru), int'(reg_mtu));
      sb.flush();
      #(150 + rng.range(0, 60));
      core_rst_n   = 1;
      release_time = $realtime;
      model.config_settle(release_time + RESET_LOAD_NS + 10.0);
    end
  join
  foreach (items[i]) begin
    expect_response(items[i], 0);
    if (items[i].rdata[31:2] != 0 || items[i].rdata[1:0] == 2'b01)
      bench_error($sformatf("STATUS read %0d of the train reads %08h across a core reset", i, items[i].rdata));
  end
  if (items[0].rdata != 32'h3) bench_error($sformatf("STATUS reads %08h before the core reset", items[0].rdata));
  #(RESET_LOAD_NS + 20.0);

  // compressed protocol, then MPLS IPv4
  mark_start();
  line_mode = LINE_DATA;
  encoder.add_flags(8);
  data = '{8'hFF, 8'h03, 8'h21, 8'h45};
  builder.put_data(data, 12);
  send(data);

  // every second round to a multicast group (header at byte 8, destination
  // from byte 24), so that the run sees flag 0 both set and clear
  data = builder.ipv4_frame(1, 5, 10);
  if (rounds++ % 2 == 1) begin
    data[24] = {4'b1110, data[24][3:0]};
    builder.set_checksum(data, 8, 5);
  end
  send(data);
  drain();
  expect_commits("first frames after a core reset");
  line_mode = LINE_OFF;
endtask

// Counter reads back to back in test mode. The bus and the core then share
// scan_clk, so each fetch follows the last one closer than the functional
// clocks allow.
task automatic test_mode_counter_reads();
  AhbItem items[$];
  int     order[$];
  line_mode = LINE_OFF;
  scan_clk  = 1;
  wait_clocks_at(1);
  test_mode    = 1;
  scan_running = 1;
  repeat (4) @(posedge scan_clk);
  for (int round = 0; round < 3; round++) begin
    items.delete();
    order.delete();
    for (int i = 0; i < COUNTERS; i++) order.push_back(i);
    if (round > 0) begin
      for (int i = COUNTERS - 1; i > 0; i--) begin
        int other = int'(rng.below(i + 1));
        int value = order[i];
        order[i]     = order[other];
        order[other] = value;
      end
    end
    if (round == 2) order.push_back(order[0]);
    foreach (order[i]) items.push_back(make_item(AHB_READ, REG_COUNTER + 12'(4 * order[i])));
    ahb_run(items);
    foreach (items[i]) begin
      if (!items[i].done) continue;
      expect_response(items[i], 0, 12);
      if (items[i].rdata != model.count_high[order[i]])
        bench_error($sformatf("%s reads %0d in a back-to-back read in test mode, expected %0d",
                              counter_name(order[i]), items[i].rdata, model.count_high[order[i]]));
    end
  end
  scan_running = 0;
  #(scan_period);
  wait_clocks_at(1);
  test_mode = 0;
  line_mode = LINE_DATA;
endtask

// All functional clocks at level, so that a switch to scan_clk makes no edge
task automatic wait_clocks_at(bit level);
  do begin
    wait (core_clk == level && rx_clk == level && hclk == level);
    #0.1;
  end while (!(core_clk == level && rx_clk == level && hclk == level));
endtask

task automatic test_host();
  encoder.escape_percent  = 0;
  builder.special_percent = 0;

  // Unscrambled, so the line needs no history after a core reset
  line_mode = LINE_OFF;
  write_config(REG_CONTROL, 32'h0);
  encoder.scramble = 0;
  line_mode        = LINE_DATA;
  encoder.add_flags(8);
  counter_traffic();

  // core resets
  line_mode = LINE_OFF;
  repeat (8) status_through_reset();
  line_mode = LINE_DATA;
  counter_traffic();

  // test mode
  test_mode_counter_reads();
  counter_traffic();
  check_counters("after test mode");
endtask

// ----------------------------------------------------------------------------
// Sequence: numbers past 32,767
// ----------------------------------------------------------------------------

task automatic test_sequence();
  localparam int FRAMES = 32800;
  encoder.escape_percent  = 0;
  builder.special_percent = 0;
  mark_start();
  for (int i = 0; i < FRAMES; i++) send(sized_frame(8));
  drain();
  expect_commits("minimum frames");
  if (high_sequence_keys != FRAMES - 32768)
    bench_error($sformatf("%0d keys carry sequence bit 15, expected %0d", high_sequence_keys, FRAMES - 32768));
endtask
