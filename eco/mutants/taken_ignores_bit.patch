deliberate test bug: the term for requests not yet settled blocks sched_ready whatever SERIAL_MISS holds, so hits with the bit at 0 arrive one node every four cycles

--- a/rtl/nfu_ctrl.sv
+++ b/rtl/nfu_ctrl.sv
@@ -214,7 +214,7 @@
     serial_busy = ~mshr_idle | (free_words != 7'd64);
     serial_lookup = s1_valid & ~s1_fill & ~s1_replay & ~s1_half;
     serial_taken = in_flight != 2'd0;
-    serial_block = serial_miss & (serial_busy | serial_lookup | serial_taken);
+    serial_block = serial_miss & (serial_busy | serial_lookup) | serial_taken;
   end
 
   // Offer the next slot only when no fill or replay wants it and a park word is sure
