deliberate test bug: the term for requests not yet settled ignores bit 1 of in_flight, so two requests not yet settled no longer block sched_ready

equivalent at the ports: two requests are unsettled only with the bit at 0, where a block is accepted before the
one ahead of it settles, so the mutant differs from the design only in the few edges after the core's copy turns to
1 under such traffic. The interface places that change only to within several core cycles before csr_ack, before
which a request may follow either value. The equivalence rests on this reasoning and on a probe of the serial,
reset and csr runs, which found in_flight at 2 with the copy set in 5 cycles, all during a write of CONFIG: no
proof covers it.

--- a/rtl/nfu_ctrl.sv
+++ b/rtl/nfu_ctrl.sv
@@ -213,7 +213,7 @@
   always_comb begin
     serial_busy = ~mshr_idle | (free_words != 7'd64);
     serial_lookup = s1_valid & ~s1_fill & ~s1_replay & ~s1_half;
-    serial_taken = in_flight != 2'd0;
+    serial_taken = in_flight[0];
     serial_block = serial_miss & (serial_busy | serial_lookup | serial_taken);
   end
 
