--- a/tb/lecco_model.sv
+++ b/tb/lecco_model.sv
@@ -486,6 +486,10 @@
       if (header < view) flags[6] = ihl > 5;
       if (header + 3 < view) flags[4] = total > frame.mtu_a;
       if (header + 3 < view && ((total > frame.mtu_a) != (total > frame.mtu_b))) frame.key_free[4] = 1;
+
+      // fragment flag from MF and the offset
+      if (header + 7 < view)
+        flags[1] = payload[header + 6][5] || {payload[header + 6][4:0], payload[header + 7]} != 13'd0;
     end
     flags[2] = partial;
     frame.key = {frame.seq, protocol, entry0, entry1, destination, source, ip_protocol, dscp, ttl, flags};
