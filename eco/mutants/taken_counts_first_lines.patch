deliberate test bug: the term for requests not yet settled leaves out the lookup of a block's second line, as serial_lookup does, so the next request is let in four cycles after a block, before its second line is decided

--- a/rtl/nfu_ctrl.sv
+++ b/rtl/nfu_ctrl.sv
@@ -213,7 +213,7 @@
   always_comb begin
     serial_busy = ~mshr_idle | (free_words != 7'd64);
     serial_lookup = s1_valid & ~s1_fill & ~s1_replay & ~s1_half;
-    serial_taken = in_flight != 2'd0;
+    serial_taken = (in_flight != 2'd0) & ~(s1_valid & s1_tri & s1_half);
     serial_block = serial_miss & (serial_busy | serial_lookup | serial_taken);
   end
 
