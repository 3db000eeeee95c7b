deliberate test bug: the term for requests not yet settled ignores bit 0 of in_flight, so one request not yet settled no longer blocks sched_ready

--- a/rtl/nfu_ctrl.sv
+++ b/rtl/nfu_ctrl.sv
@@ -213,7 +213,7 @@
   always_comb begin
     serial_busy = ~mshr_idle | (free_words != 7'd64);
     serial_lookup = s1_valid & ~s1_fill & ~s1_replay & ~s1_half;
-    serial_taken = in_flight != 2'd0;
+    serial_taken = in_flight[1];
     serial_block = serial_miss & (serial_busy | serial_lookup | serial_taken);
   end
 
