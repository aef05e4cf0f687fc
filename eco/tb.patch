--- a/tb/lecco_frame_builder.svh
+++ b/tb/lecco_frame_builder.svh
@@ -70,6 +70,19 @@
     data[header + 11] = 8'(~sum);
   endfunction
 
+  // Flags and fragment offset, with DF at random and three headers in eight
+  // a fragment. The kind comes from the upper bits of the same draw, so a
+  // header takes no more draws than in release 1.0.
+  function bit [15:0] fragment_field(bit [31:0] draw);
+    bit [15:0] field = draw[15:0] & 16'h5FFF;
+    case (draw[31:29])
+      3'd5:    return field | 16'h2000;
+      3'd6:    return (field & 16'h4000) | 16'h2000;
+      3'd7:    return field;
+      default: return field & 16'h4000;
+    endcase
+  endfunction
+
   // IPv4 header and data appended to data. total_length < 0 gives the true length.
   function void ipv4_packet(ref bytes_t data, input int ihl, int data_bytes, int total_length = -1,
                             int ttl = -1, bit good_checksum = 1);
@@ -86,7 +99,7 @@
     data.push_back(rng.octet());
     put16(data, 16'(length));
     put16(data, 16'(rng.next()));
-    put16(data, 16'(rng.next()) & 16'h5FFF);
+    put16(data, fragment_field(rng.next()));
     data.push_back(live);
     data.push_back(rng.chance(60) ? 8'd6 : (rng.chance(70) ? 8'd17 : rng.octet()));
     put16(data, 16'h0);
--- a/tb/lecco_prx_tb.sv
+++ b/tb/lecco_prx_tb.sv
@@ -688,6 +688,7 @@
     $display("lecco_prx_tb: %0d commits, %0d cancels, %0d keys, %0d latencies (%0d/%0d/%0d/%0d by phase), %0d key intervals, %0d errors",
              sb.commits, sb.cancels, sb.keys, sb.latencies, sb.phase_latencies[0], sb.phase_latencies[1],
              sb.phase_latencies[2], sb.phase_latencies[3], sb.key_intervals, total_errors());
+    $display("lecco_prx_tb: %0d keys with the fragment flag", sb.fragment_keys);
     if (total_errors() == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
--- a/tb/lecco_scoreboard.svh
+++ b/tb/lecco_scoreboard.svh
@@ -17,6 +17,16 @@
   bit        key_last;
 } east_sample_t;
 
+// Flags that a directed frame's key must carry, whatever the model says
+typedef struct {
+  string     name;
+  bytes_t    payload;
+  bit        keyed;
+  bit [9:0]  mask;
+  bit [9:0]  flags;
+  bit        seen;
+} flag_check_t;
+
 class LeccoScoreboard;
   LeccoModel  model;
   int         errors;
@@ -40,6 +50,7 @@
   int         last_key_index;
   int         skip_intervals;
   int         max_skip_interval;
+  flag_check_t flag_checks[$];
 
   // results
   int         max_latency;
@@ -49,6 +60,7 @@
   int         commits;
   int         cancels;
   int         keys;
+  int         fragment_keys;
   longint     payload_bytes;
   longint     last_commit_cycle;
 
@@ -67,6 +79,7 @@
     commits          = 0;
     cancels          = 0;
     keys             = 0;
+    fragment_keys    = 0;
     payload_bytes    = 0;
     flush();
   endfunction
@@ -329,12 +342,60 @@
       end
       beat++;
       if (beat == 3) begin
+        check_flags(key_frame, s.key_data[9:0]);
         beat = 0;
         keys++;
+        if (s.key_data[1]) fragment_keys++;
         void'(key_queue.pop_front());
         model.key_sent(key_frame, now);
         key_frame = null;
       end
     end
   endfunction
+
+  // --------------------------------------------------------------------------
+  // Directed key flags
+  // --------------------------------------------------------------------------
+
+  // keyed = 0 expects the frame to be cancelled, so that no key carries it.
+  function void expect_flags(string name, bytes_t payload, bit keyed, bit [9:0] mask, bit [9:0] flags);
+    flag_check_t check;
+    check.name    = name;
+    check.payload = payload;
+    check.keyed   = keyed;
+    check.mask    = mask;
+    check.flags   = flags;
+    check.seen    = 0;
+    flag_checks.push_back(check);
+  endfunction
+
+  function bit same_payload(LeccoFrame frame, bytes_t payload);
+    if (frame.bytes.size() != payload.size() + 4) return 0;
+    foreach (payload[i]) if (frame.bytes[i] != payload[i]) return 0;
+    return 1;
+  endfunction
+
+  // The model's flags are held to the same value, so that an error shared by
+  // the model and the RTL still shows.
+  function void check_flags(LeccoFrame frame, bit [9:0] flags);
+    foreach (flag_checks[i]) begin
+      if (flag_checks[i].seen || !same_payload(frame, flag_checks[i].payload)) continue;
+      flag_checks[i].seen = 1;
+      if (!flag_checks[i].keyed)
+        error($sformatf("key for %s, which should be cancelled (%s)", flag_checks[i].name, frame.describe()));
+      if (((flags ^ flag_checks[i].flags) & flag_checks[i].mask) != 0)
+        error($sformatf("key flags %b for %s, expected %b in mask %b (%s)", flags, flag_checks[i].name,
+                        flag_checks[i].flags, flag_checks[i].mask, frame.describe()));
+      if (((frame.key[9:0] ^ flag_checks[i].flags) & flag_checks[i].mask) != 0)
+        error($sformatf("model flags %b for %s, expected %b in mask %b (%s)", frame.key[9:0],
+                        flag_checks[i].name, flag_checks[i].flags, flag_checks[i].mask, frame.describe()));
+      return;
+    end
+  endfunction
+
+  function void flag_checks_done();
+    foreach (flag_checks[i])
+      if (flag_checks[i].keyed && !flag_checks[i].seen) error($sformatf("no key for %s", flag_checks[i].name));
+    flag_checks.delete();
+  endfunction
 endclass
--- a/tb/lecco_tb_tests.svh
+++ b/tb/lecco_tb_tests.svh
@@ -162,6 +162,103 @@
   if (commit) intended_commits++;
 endtask
 
+// Flags and fragment offset of the IPv4 header at header, checksum redone
+function automatic void set_fragment(ref bytes_t data, input int header, bit [15:0] field);
+  data[header + 6] = field[15:8];
+  data[header + 7] = field[7:0];
+  builder.set_checksum(data, header, int'(data[header][3:0]));
+endfunction
+
+// Directed frame with its key flags checked against a stated value. Zero to
+// two short frames go first, so that the header meets several byte lanes.
+task automatic flag_frame(string name, bytes_t data, bit commit, bit [9:0] flags, bit [9:0] mask);
+  repeat (rng.range(0, 2)) begin
+    send(sized_frame(rng.range(8, 11)), 1, rng.range(1, 2));
+    intended_commits++;
+  end
+  sb.expect_flags(name, data, commit, mask, flags);
+  header_frame(data, commit);
+endtask
+
+task automatic fragment_cases();
+  bytes_t    data;
+  string     ppp_names[7]   = '{"MF", "MF and offset 0x1FFF", "DF and MF", "DF", "reserved bit", "no fragment bits",
+                                "IHL 15 and offset 1"};
+  bit [15:0] ppp_fields[7]  = '{16'h2000, 16'h3FFF, 16'h6000, 16'h4000, 16'h8000, 16'h0000, 16'h0001};
+  bit [9:0]  ppp_flags[7]   = '{10'h082, 10'h082, 10'h082, 10'h080, 10'h080, 10'h080, 10'h082};
+  int        depths[6]      = '{1, 2, 13, 13, 13, 14};
+  bit [15:0] mpls_fields[6] = '{16'h2000, 16'h0801, 16'h2000, 16'h0001, 16'h4000, 16'h3FFF};
+  bit [9:0]  mpls_flags[6]  = '{10'h182, 10'h282, 10'h386, 10'h386, 10'h384, 10'h384};
+  mark_start();
+
+  // IPv4 directly over PPP, flags 7, 2, 1 and 0 checked
+  foreach (ppp_fields[i]) begin
+    data.delete();
+    builder.ppp_header(data, 16'h0021);
+    builder.ipv4_packet(data, (i == 6) ? 15 : 5, rng.range(0, 20));
+    set_fragment(data, 4, ppp_fields[i]);
+    flag_frame($sformatf("IPv4 with %s", ppp_names[i]), data, 1, ppp_flags[i], 10'h087);
+  end
+
+  // walking one over the fragment offset, MF and DF clear
+  for (int position = 0; position < 13; position++) begin
+    data.delete();
+    builder.ppp_header(data, 16'h0021);
+    builder.ipv4_packet(data, 5, rng.range(0, 20));
+    set_fragment(data, 4, 16'h0001 << position);
+    flag_frame($sformatf("IPv4 with offset bit %0d alone", position), data, 1, 10'h082, 10'h087);
+  end
+
+  // IPv4 under MPLS, label count checked too. At depth 13 header bytes 6
+  // and 7 are window bytes 62 and 63, and at depth 14 they lie beyond it.
+  foreach (depths[i]) begin
+    data.delete();
+    builder.ppp_header(data, rng.chance(50) ? 16'h0281 : 16'h0283);
+    builder.label_stack(data, depths[i]);
+    builder.ipv4_packet(data, 5, rng.range(0, 12));
+    set_fragment(data, 4 + 4 * depths[i], mpls_fields[i]);
+    flag_frame($sformatf("MPLS depth %0d IPv4 with fragment field %04h", depths[i], mpls_fields[i]), data, 1,
+               mpls_flags[i], 10'h387);
+  end
+
+  // bytes 6 and 7 beyond the payload, where the header check cancels
+  data.delete();
+  builder.ppp_header(data, 16'h0021);
+  builder.ipv4_packet(data, 5, 0);
+  set_fragment(data, 4, 16'h3FFF);
+  while (data.size() > 11) void'(data.pop_back());
+  flag_frame("IPv4 cut after header byte 6", data, 0, 10'h000, 10'h000);
+  data.delete();
+  builder.ppp_header(data, 16'h0281);
+  builder.label_stack(data, 1);
+  builder.ipv4_packet(data, 5, 0);
+  set_fragment(data, 8, 16'h2001);
+  while (data.size() > 14) void'(data.pop_back());
+  flag_frame("MPLS IPv4 cut after header byte 5", data, 0, 10'h000, 10'h000);
+
+  // fragment bytes where no IPv4 header is parsed
+  data.delete();
+  builder.ppp_header(data, 16'h0057);
+  builder.ipv4_packet(data, 5, 8);
+  set_fragment(data, 4, 16'h3FFF);
+  flag_frame("protocol 0057 with IPv4 fragment bytes", data, 1, 10'h000, 10'h3FF);
+  data.delete();
+  data.push_back(8'hFF);
+  data.push_back(8'h13);
+  builder.put16(data, 16'h0021);
+  builder.ipv4_packet(data, 5, 8);
+  set_fragment(data, 4, 16'h2000);
+  flag_frame("non-standard PPP header with IPv4 fragment bytes", data, 1, 10'h00C, 10'h3FF);
+  data = builder.mpls_other_frame(1, 4'h6, 20);
+  data[14] = 8'h3F;
+  data[15] = 8'hFF;
+  flag_frame("MPLS IPv6 with fragment bytes", data, 1, 10'h100, 10'h387);
+
+  drain();
+  expect_commits("fragment cases");
+  sb.flag_checks_done();
+endtask
+
 task automatic test_headers();
   bytes_t data;
   int     deep_stacks[8] = '{3, 6, 12, 16, 3, 6, 12, 20};
@@ -314,6 +411,7 @@
   header_frame(fcs_in_header_frame(), 0);
   drain();
   expect_commits("header cases");
+  fragment_cases();
 
   // MTU boundary
   write_config(REG_MTU, 32'd100);
