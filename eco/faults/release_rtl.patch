deliberate test bug: the key extractor of the patched copy goes back to
release 1.0, which leaves key flag 1 at zero. Every key of a fragment, and
the directed fragment cases, must then fail the testbench.

--- a/build/eco/src/rtl/lecco_key_extract.sv
+++ b/build/eco/src/rtl/lecco_key_extract.sv
@@ -195,7 +195,7 @@
   logic         cut_ppp_ipv4;
   logic         cut_mpls_ipv4;
   logic         cut_partial;
-  logic [7:0]   cut_has;
+  logic [6:0]   cut_has;
   logic         offset_clk;
 
   always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
@@ -237,7 +237,6 @@
       cut_has[4]    <= field_in(off_header, 9, off_payload);
       cut_has[5]    <= field_in(off_header, 15, off_payload);
       cut_has[6]    <= field_in(off_header, 19, off_payload);
-      cut_has[7]    <= field_in(off_header, 7, off_payload);
     end
   end
 
@@ -281,7 +280,7 @@
 
   // An MPLS payload is IPv4 only when its first nibble is 4
   logic        ipv4;
-  logic [7:0]  has;
+  logic [6:0]  has;
   logic [15:0] total_length;
   logic        frame_slotted;
   logic [15:0] frame_seq;
@@ -303,7 +302,6 @@
   logic        record_ttl_low;
   logic        record_over_mtu;
   logic        record_partial;
-  logic        record_fragment;
   logic        cut_clk;
 
   always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
@@ -335,7 +333,6 @@
       record_ttl_low     <= 1'b0;
       record_over_mtu    <= 1'b0;
       record_partial     <= 1'b0;
-      record_fragment    <= 1'b0;
     end else begin
       record_seq         <= frame_seq;
       record_destination <= has[6] ? {header[16], header[17], header[18], header[19]} : '0;
@@ -348,9 +345,6 @@
       record_ttl_low     <= has[3] && header[8] <= 8'd1;
       record_over_mtu    <= has[2] && total_length > cfg_mtu;
       record_partial     <= cut_partial || (ipv4 && !has[6]);
-      // an IPv4 fragment: MF set or a fragment offset other than zero, read
-      // only when header bytes 6 and 7 are in the payload and in the window
-      record_fragment    <= has[7] && (header[6][5] || header[6][4:0] != '0 || header[7] != '0);
     end
   end
 
@@ -368,7 +362,6 @@
                         record_over_mtu,
                         record_nonstandard,
                         record_partial,
-                        record_fragment,
-                        1'b0};
+                        2'b00};
 
 endmodule
