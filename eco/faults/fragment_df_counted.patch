deliberate test bug: the fragment flag counts DF as well, as a mutant of the
new flag logic would. A header with DF alone must fail the testbench.

--- a/build/eco/src/rtl/lecco_key_extract.sv
+++ b/build/eco/src/rtl/lecco_key_extract.sv
@@ -350,7 +350,7 @@
       record_partial     <= cut_partial || (ipv4 && !has[6]);
       // an IPv4 fragment: MF set or a fragment offset other than zero, read
       // only when header bytes 6 and 7 are in the payload and in the window
-      record_fragment    <= has[7] && (header[6][5] || header[6][4:0] != '0 || header[7] != '0);
+      record_fragment    <= has[7] && (header[6][5] || header[6][6:0] != '0 || header[7] != '0);
     end
   end
 
