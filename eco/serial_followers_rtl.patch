RTL of release 2.1: with CONFIG.SERIAL_MISS at 1, no request is accepted while an accepted request is
still unsettled (Arnica-NFU specification, section "Metal-only fix of release 2.1").

--- a/rtl/nfu_ctrl.sv
+++ b/rtl/nfu_ctrl.sv
@@ -199,17 +199,22 @@
   logic       idle;
   logic       serial_busy;
   logic       serial_lookup;
+  logic       serial_taken;
   logic       serial_block;
   logic       serial_hold;
   logic       ready_next;
 
   // Hold requests for SERIAL_MISS
   // A miss is served while an entry or a returned line's slot is in use or a
-  // request is parked, and a new request's first lookup may still find one.
+  // request is parked, and an accepted request may still find one until it
+  // settles, at its first miss or once its last line has been looked up.
+  // serial_taken covers serial_lookup, which stays because the fix of
+  // release 2.1 is made in metal and leaves that term's gates in place.
   always_comb begin
     serial_busy = ~mshr_idle | (free_words != 7'd64);
     serial_lookup = s1_valid & ~s1_fill & ~s1_replay & ~s1_half;
-    serial_block = serial_miss & (serial_busy | serial_lookup);
+    serial_taken = in_flight != 2'd0;
+    serial_block = serial_miss & (serial_busy | serial_lookup | serial_taken);
   end
 
   // Offer the next slot only when no fill or replay wants it and a park word is sure
