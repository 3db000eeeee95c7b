deliberate test bug: the block ignores a miss being served, so sched_ready is high in the cycle after a first-line miss is decided

--- a/rtl/nfu_ctrl.sv
+++ b/rtl/nfu_ctrl.sv
@@ -214,7 +214,7 @@
     serial_busy = ~mshr_idle | (free_words != 7'd64);
     serial_lookup = s1_valid & ~s1_fill & ~s1_replay & ~s1_half;
     serial_taken = in_flight != 2'd0;
-    serial_block = serial_miss & (serial_busy | serial_lookup | serial_taken);
+    serial_block = serial_miss & (serial_lookup | serial_taken);
   end
 
   // Offer the next slot only when no fill or replay wants it and a park word is sure
