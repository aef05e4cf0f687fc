--- a/rtl/lecco_key_extract.sv
+++ b/rtl/lecco_key_extract.sv
@@ -195,7 +195,7 @@
   logic         cut_ppp_ipv4;
   logic         cut_mpls_ipv4;
   logic         cut_partial;
-  logic [6:0]   cut_has;
+  logic [7:0]   cut_has;
   logic         offset_clk;
 
   always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
@@ -237,6 +237,7 @@
       cut_has[4]    <= field_in(off_header, 9, off_payload);
       cut_has[5]    <= field_in(off_header, 15, off_payload);
       cut_has[6]    <= field_in(off_header, 19, off_payload);
+      cut_has[7]    <= field_in(off_header, 7, off_payload);
     end
   end
 
@@ -280,7 +281,7 @@
 
   // An MPLS payload is IPv4 only when its first nibble is 4
   logic        ipv4;
-  logic [6:0]  has;
+  logic [7:0]  has;
   logic [15:0] total_length;
   logic        frame_slotted;
   logic [15:0] frame_seq;
@@ -302,6 +303,7 @@
   logic        record_ttl_low;
   logic        record_over_mtu;
   logic        record_partial;
+  logic        record_fragment;
   logic        cut_clk;
 
   always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
@@ -333,6 +335,7 @@
       record_ttl_low     <= 1'b0;
       record_over_mtu    <= 1'b0;
       record_partial     <= 1'b0;
+      record_fragment    <= 1'b0;
     end else begin
       record_seq         <= frame_seq;
       record_destination <= has[6] ? {header[16], header[17], header[18], header[19]} : '0;
@@ -345,6 +348,9 @@
       record_ttl_low     <= has[3] && header[8] <= 8'd1;
       record_over_mtu    <= has[2] && total_length > cfg_mtu;
       record_partial     <= cut_partial || (ipv4 && !has[6]);
+      // an IPv4 fragment: MF set or a fragment offset other than zero, read
+      // only when header bytes 6 and 7 are in the payload and in the window
+      record_fragment    <= has[7] && (header[6][5] || header[6][4:0] != '0 || header[7] != '0);
     end
   end
 
@@ -362,6 +368,7 @@
                         record_over_mtu,
                         record_nonstandard,
                         record_partial,
-                        2'b00};
+                        record_fragment,
+                        1'b0};
 
 endmodule
