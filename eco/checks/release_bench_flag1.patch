Release 1.0's testbench with key flag 1 left out of the key comparison, for
the check that release 1.1 changes nothing else on release 1.0's traffic.

--- a/tb/lecco_scoreboard.svh
+++ b/tb/lecco_scoreboard.svh
@@ -297,7 +297,7 @@
 
     if (!stalled) begin
       bit [63:0] expected = key_frame.key[191 - 64 * beat -: 64];
-      bit [63:0] free     = key_frame.key_free[191 - 64 * beat -: 64];
+      bit [63:0] free     = key_frame.key_free[191 - 64 * beat -: 64] | (beat == 2 ? 64'h2 : 64'h0);
       if (((s.key_data ^ expected) & ~free) != 0)
         error($sformatf("key beat %0d is %016h, expected %016h (%s)", beat, s.key_data, expected,
                         key_frame.describe()));
