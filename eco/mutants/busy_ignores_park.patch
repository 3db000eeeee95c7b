deliberate test bug: a parked request no longer counts as a miss being served, so a write of 1 just after the last entry is freed sets no hold

equivalent at the ports: it differs from the design only when the core's copy changes at the edge that takes the
last replay, and the interface places that edge only to within several core cycles before csr_ack, before which a
request may follow either value. The equivalence rests on this reasoning alone: no proof covers it, and the
locked testbench cannot get a case that would tell the two apart.

--- a/rtl/nfu_ctrl.sv
+++ b/rtl/nfu_ctrl.sv
@@ -211,7 +211,7 @@
   // serial_taken covers serial_lookup, which stays because the fix of
   // release 2.1 is made in metal and leaves that term's gates in place.
   always_comb begin
-    serial_busy = ~mshr_idle | (free_words != 7'd64);
+    serial_busy = ~mshr_idle;
     serial_lookup = s1_valid & ~s1_fill & ~s1_replay & ~s1_half;
     serial_taken = in_flight != 2'd0;
     serial_block = serial_miss & (serial_busy | serial_lookup | serial_taken);
