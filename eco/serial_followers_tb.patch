Testbench of release 2.1: with CONFIG.SERIAL_MISS at 1, no request may be accepted while an earlier one is
undecided, and the reads in flight are the lines of one request. New cases in the serial run check both.

--- a/tb/nfu_tb.sv
+++ b/tb/nfu_tb.sv
@@ -96,6 +96,16 @@
   localparam int SERIAL_CHECK_FOLLOW = 3;
   localparam int SERIAL_CHECK_RISE = 4;
 
+  // Under SERIAL_MISS no request is accepted while the lookups of an earlier
+  // one are undecided, which lasts until SERIAL_NODE_EDGES edges after a node
+  // and SERIAL_BLOCK_EDGES after a block, and the reads in flight are those of
+  // one request. The reads count from the first drain with the bit set.
+  localparam int SERIAL_NODE_EDGES = 4;
+  localparam int SERIAL_BLOCK_EDGES = 5;
+  localparam int SERIAL_CHECK_UNDECIDED = 5;
+  localparam int SERIAL_CHECK_READS = 6;
+  localparam int SERIAL_CHECKS = 7;
+
   // Cycles from the last answer to the flush, which waits for the outputs to drain
   localparam int FLUSH_LIMIT = 40;
 
@@ -595,6 +605,7 @@
   typedef struct {
     longint accept_time;
     int ray;
+    bit block;
     bit unsure0;
     bit unsure1;
   } serial_accept_t;
@@ -618,8 +629,8 @@
   bit serial_rise_open;
   int serial_rise_max;
   int serial_rises;
-  int serial_faults [5];
-  bit serial_reported [5];
+  int serial_faults [SERIAL_CHECKS];
+  bit serial_reported [SERIAL_CHECKS];
   serial_accept_t serial_recent [$];
   serial_park_t serial_parked [$];
   int serial_park_only;
@@ -629,6 +640,10 @@
   int serial_found;
   real serial_node_cycles;
   real serial_tri_rate;
+  int serial_undecided;
+  bit serial_reads_alone;
+  int serial_reads_max;
+  int serial_read_pairs;
 
   // Last drain of the block and the first sched_ready after it, in every mode
   bit block_busy;
@@ -668,7 +683,7 @@
   function automatic void test_begin();
     test_errors_at_start = errors;
     late_reported = 0;
-    for (int k = 0; k < 5; k++)
+    for (int k = 0; k < SERIAL_CHECKS; k++)
       serial_reported[k] = 0;
   endfunction
 
@@ -1221,6 +1236,8 @@
     int state0;
     int state1;
     int rise;
+    int window;
+    logic [33:0] lines [$];
 
     // time each drain and the first sched_ready after it
     busy = inflight_count > 0 || outstanding > 0;
@@ -1247,6 +1264,7 @@
       serial_held = 0;
       serial_rise_open = 0;
       serial_recent.delete();
+      serial_reads_alone = 0;
       return;
     end
 
@@ -1275,6 +1293,38 @@
                                                       SERIAL_LOOKUP_LOW, serial_recent[i].ray, serial_recent[i].accept_time));
       end
 
+    // check sched_ready low while the lookups of an earlier request are undecided
+    foreach (serial_recent[i]) begin
+      offset = int'(now - serial_recent[i].accept_time);
+      window = serial_recent[i].block ? SERIAL_BLOCK_EDGES : SERIAL_NODE_EDGES;
+      if (offset >= 1 && offset < window) begin
+        serial_undecided++;
+        if (sched_ready === 1'b1)
+          serial_fault(SERIAL_CHECK_UNDECIDED, $sformatf("sched_ready high%s %0d cycles after %s ray %0d was accepted @%0d, before its lookups are decided at t+%0d",
+                                                         last_accept_time == now ? $sformatf(" and ray %0d accepted", sched_current.ray) : "",
+                                                         offset, serial_recent[i].block ? "block" : "node", serial_recent[i].ray,
+                                                         serial_recent[i].accept_time, window));
+      end
+    end
+
+    // check that the reads in flight are the lines of one request, once the block has drained with the bit set
+    if (inflight_count == 0 && outstanding == 0 && !ar_waiting)
+      serial_reads_alone = 1;
+    if (serial_reads_alone) begin
+      for (int i = 0; i < 16; i++)
+        if (reads[i].busy)
+          lines.push_back(reads[i].line);
+      if (ar_waiting)
+        lines.push_back(axi_araddr[39:6]);
+      if (lines.size() > serial_reads_max)
+        serial_reads_max = lines.size();
+      if (lines.size() == 2 && lines[0][33:1] == lines[1][33:1])
+        serial_read_pairs++;
+      if (lines.size() > 2 || (lines.size() == 2 && lines[0][33:1] != lines[1][33:1]))
+        serial_fault(SERIAL_CHECK_READS, $sformatf("%0d reads in flight, lines %p, more than the lines of one request",
+                                                   lines.size(), lines));
+    end
+
     // A new read of a line that may have been present, offered just after a
     // request for it, shows that the request missed. No read is outstanding
     // when a request is accepted, so the line cannot have been evicted and
@@ -1306,9 +1356,8 @@
       offset = int'(now - serial_cause);
       if (offset > serial_accept_max[serial_kind])
         serial_accept_max[serial_kind] = offset;
-      if (offset != 2 && !(serial_kind == SERIAL_SECOND_LINE && offset == 4))
-        serial_fault(SERIAL_CHECK_FOLLOW, $sformatf("ray %0d accepted %0d cycles after %s", sched_current.ray, offset,
-                                                    serial_cause_text()));
+      serial_fault(SERIAL_CHECK_FOLLOW, $sformatf("ray %0d accepted %0d cycles after %s", sched_current.ray, offset,
+                                                  serial_cause_text()));
     end
 
     // Start a hold for a request that must miss. A line that may be present
@@ -1323,6 +1372,7 @@
         serial_begin(now + SERIAL_SECOND_LINE_LOW, now, SERIAL_SECOND_LINE, ray);
       entry.accept_time = now;
       entry.ray = ray;
+      entry.block = flight[ray].is_tri;
       entry.unsure0 = (state0 == 2);
       entry.unsure1 = (state0 != 0 && state1 == 2);
       if (entry.unsure0 || entry.unsure1)
@@ -6239,8 +6289,8 @@
         end
         wait_idle("requests behind a miss under SERIAL_MISS");
 
-        // check that the followers in the lookup shadow come at once and as usual, and the rest after the drain
-        allowed = (r % 4 == 2) ? 2 : 1;
+        // check that every request queued behind the miss comes after the drain
+        allowed = 0;
         accepted_at = flight[miss_ray].accept_time;
         answered_rays.delete();
         answered_rays.push_back(miss_ray);
@@ -6266,7 +6316,7 @@
           fail($sformatf("isolated hit under SERIAL_MISS, ray %0d: latency %0d, expected %0d", ray, latency_of[ray], HIT_LATENCY));
       end
       check_counters("misses under SERIAL_MISS");
-      test_end("serial_hit_under_miss", $sformatf("24 misses (node, block, block missing only its second line, block missing only its first), %0d with a second miss behind, six requests queued behind each: followers at t+2 (and t+4 after a second-line miss) at hit latency %0d (node) and %0d (block), the rest after the drain, an isolated hit after each",
+      test_end("serial_hit_under_miss", $sformatf("24 misses (node, block, block missing only its second line, block missing only its first), %0d with a second miss behind, six requests queued behind each: none accepted before the drain, isolated hit latency %0d (node) and %0d (block), an isolated hit after each",
                                                   seconds, node_latency, block_latency));
 
       // measure hit streams between misses
@@ -6288,8 +6338,8 @@
         measure = 0;
         span = box_last_time - box_first_time + 1;
         node_cycles = real'(span) / real'(nodes_done);
-        if (nodes_done != count || span != longint'(NODE_CYCLES * count))
-          fail($sformatf("node hits under SERIAL_MISS: %0d nodes in %0d cycles, expected %0d in %0d", nodes_done, span, count, NODE_CYCLES * count));
+        if (nodes_done != count || span != longint'(SERIAL_NODE_EDGES * (count - 1) + NODE_BEATS))
+          fail($sformatf("node hits under SERIAL_MISS: %0d nodes in %0d cycles, expected %0d in %0d", nodes_done, span, count, SERIAL_NODE_EDGES * (count - 1) + NODE_BEATS));
         foreach (rays[i])
           if (latency_of[rays[i]] != node_latency) begin
             fail($sformatf("node hit %0d of %0d under SERIAL_MISS: latency %0d, expected %0d", i, count, latency_of[rays[i]], node_latency));
@@ -6310,9 +6360,9 @@
         measure = 0;
         span = tri_last_time - tri_first_time + 1;
         tri_per_cycle = real'(triangles_done) / real'(span);
-        if (blocks_done != count || span != longint'(2 * count) || triangles_done != 8 * count)
+        if (blocks_done != count || span != longint'(SERIAL_BLOCK_EDGES * (count - 1) + 2) || triangles_done != 8 * count)
           fail($sformatf("block hits under SERIAL_MISS: %0d blocks, %0d triangles in %0d cycles, expected %0d, %0d in %0d",
-                         blocks_done, triangles_done, span, count, 8 * count, 2 * count));
+                         blocks_done, triangles_done, span, count, 8 * count, SERIAL_BLOCK_EDGES * (count - 1) + 2));
         foreach (rays[i])
           if (latency_of[rays[i]] != block_latency) begin
             fail($sformatf("block hit %0d of %0d under SERIAL_MISS: latency %0d, expected %0d", i, count, latency_of[rays[i]], block_latency));
@@ -6681,8 +6731,416 @@
                                                   cnt_requests, serial_starts[SERIAL_FIRST_LINE] + serial_starts[SERIAL_SECOND_LINE] - holds_before, max_outstanding));
     endtask
 
+    // Note the first fault of a kind in a case, and count them all
+    static function automatic void serial_note(inout int count, inout string first, input string text);
+      if (count == 0)
+        first = text;
+      count++;
+    endfunction
+
+    // Add a count of faults to the case's single report
+    static function automatic void serial_tally(inout string summary, input string what, input int count, input int total,
+                                                input string first);
+      if (count > 0)
+        summary = {summary, summary == "" ? "" : "; ", $sformatf("%0d of %0d %s (first: %s)", count, total, what, first)};
+    endfunction
+
+    // Check that a request offered behind a miss is not accepted while the L1 holds the read
+    static task automatic serial_still_waiting(input string what, inout int count, inout string first);
+      int unsigned accepted;
+      accepted = total_requests;
+      cycles(40);
+      if (total_requests != accepted || !(sched_active || sched_queue.size() > 0))
+        serial_note(count, first, $sformatf("%s: follower accepted while the read was held", what));
+    endtask
+
+    static task automatic serial_node_follower();
+      logic [39:0] hot;
+      logic [39:0] hot_block;
+      logic [39:0] missing;
+      int miss_ray;
+      int ray;
+      int kind;
+      int block_latency;
+      int expected;
+      int unsigned reads_before;
+      longint nearest;
+      string what;
+      int early;
+      int waited;
+      int slow;
+      int wrong_reads;
+      string first_early;
+      string first_waited;
+      string first_slow;
+      string first_reads;
+      string summary;
+
+      // warm a node and a block, and time an isolated block hit
+      test_begin();
+      serial_config(1, 7'h25);
+      hot = node_addr(new_tag(), 40);
+      hot_block = block_addr(new_tag(), 42);
+      warm(hot, 0);
+      warm(hot_block, 1);
+      send_ray(rebase(hot_block, 1), 1, ray);
+      wait_idle("isolated block hit before the node followers");
+      block_latency = latency_of[ray];
+
+      // offer a follower from t+1 on behind a node miss: a node hit, a block hit, the missing line, another miss
+      early = 0;
+      waited = 0;
+      slow = 0;
+      wrong_reads = 0;
+      nearest = 1000000;
+      for (int r = 0; r < 16; r++) begin
+        kind = r % 4;
+        what = $sformatf("node miss %0d, follower kind %0d%s", r, kind, r < 8 ? ", read held" : "");
+        missing = node_addr(new_tag(), r);
+        reads_before = cnt_reads;
+        l1_hold = (r < 8);
+        send_ray(missing, 0, miss_ray);
+        case (kind)
+          0: send_ray(rebase(hot, 0), 0, ray);
+          1: send_ray(rebase(hot_block, 1), 1, ray);
+          2: send_ray(rebase(missing, 0), 0, ray);
+          default: send_ray(node_addr(new_tag(), r + 16), 0, ray);
+        endcase
+        if (r < 8) begin
+          wait_outstanding(what, 1);
+          serial_still_waiting(what, waited, first_waited);
+          l1_hold = 0;
+        end
+        wait_idle(what);
+
+        // check that the follower came after the drain and was served on its own
+        if (flight[ray].accept_time - answer_time[miss_ray] < nearest)
+          nearest = flight[ray].accept_time - answer_time[miss_ray];
+        if (flight[ray].accept_time <= answer_time[miss_ray])
+          serial_note(early, first_early, $sformatf("%s: ray %0d accepted t+%0d, the miss answered @%0d", what, ray,
+                                                    flight[ray].accept_time - flight[miss_ray].accept_time, answer_time[miss_ray]));
+        expected = (kind == 3) ? 2 : 1;
+        if (cnt_reads - reads_before != expected)
+          serial_note(wrong_reads, first_reads, $sformatf("%s: %0d reads, expected %0d", what, cnt_reads - reads_before, expected));
+        expected = (kind == 1) ? block_latency : HIT_LATENCY;
+        if (kind != 3 && latency_of[ray] != expected)
+          serial_note(slow, first_slow, $sformatf("%s: latency %0d, expected %0d for a hit after the drain", what, latency_of[ray], expected));
+      end
+      summary = "";
+      serial_tally(summary, "accepted while the read was held", waited, 8, first_waited);
+      serial_tally(summary, "accepted before the miss was answered", early, 16, first_early);
+      serial_tally(summary, "not served as hits after the drain", slow, 12, first_slow);
+      serial_tally(summary, "with the wrong number of reads", wrong_reads, 16, first_reads);
+      if (summary != "")
+        fail({"node followers: ", summary});
+      check_counters("node misses with a follower under SERIAL_MISS");
+      test_end("serial_node_follower", $sformatf("16 node misses, 8 with the read held, each with a follower offered from t+1 (node hit, block hit, the missing line, another miss): none accepted before the miss was answered (nearest %0d cycles after), hits and the missing line at hit latency after it, one read per missing line",
+                                                 nearest));
+    endtask
+
+    static task automatic serial_block_followers();
+      logic [39:0] hot;
+      logic [39:0] hot_block;
+      logic [39:0] block;
+      logic [27:0] tag;
+      int set;
+      int miss_ray;
+      int rays [2];
+      int kind;
+      int block_latency;
+      int expected;
+      int unsigned reads_before;
+      longint nearest;
+      string what;
+      int early;
+      int waited;
+      int slow;
+      int wrong_reads;
+      string first_early;
+      string first_waited;
+      string first_slow;
+      string first_reads;
+      string summary;
+
+      test_begin();
+      serial_config(1, 7'h25);
+      hot = node_addr(new_tag(), 41);
+      hot_block = block_addr(new_tag(), 44);
+      warm(hot, 0);
+      warm(hot_block, 1);
+      send_ray(rebase(hot_block, 1), 1, miss_ray);
+      wait_idle("isolated block hit before the block followers");
+      block_latency = latency_of[miss_ray];
+
+      // a block that finds its first line and misses its second, with two followers offered from t+1 on
+      early = 0;
+      waited = 0;
+      slow = 0;
+      wrong_reads = 0;
+      nearest = 1000000;
+      for (int r = 0; r < 16; r++) begin
+        kind = r % 4;
+        what = $sformatf("second-line miss %0d, followers kind %0d%s", r, kind, r < 8 ? ", read held" : "");
+        tag = new_tag();
+        set = 16 + 2 * (r % 8);
+        warm(node_addr(tag, set), 0);
+        block = block_addr(tag, set);
+        reads_before = cnt_reads;
+        l1_hold = (r < 8);
+        send_ray(block, 1, miss_ray);
+        case (kind)
+          0: begin
+            send_ray(rebase(hot, 0), 0, rays[0]);
+            send_ray(rebase(hot_block, 1), 1, rays[1]);
+          end
+          1: begin
+            send_ray(rebase(hot_block, 1), 1, rays[0]);
+            send_ray(node_addr(tag, set + 1), 0, rays[1]);
+          end
+          2: begin
+            send_ray(node_addr(tag, set), 0, rays[0]);
+            send_ray(node_addr(new_tag(), set + 1), 0, rays[1]);
+          end
+          default: begin
+            send_ray(rebase(block, 1), 1, rays[0]);
+            send_ray(rebase(hot, 0), 0, rays[1]);
+          end
+        endcase
+        if (r < 8) begin
+          wait_outstanding(what, 1);
+          serial_still_waiting(what, waited, first_waited);
+          l1_hold = 0;
+        end
+        wait_idle(what);
+
+        // check that both followers came after the drain and were served on their own
+        for (int i = 0; i < 2; i++) begin
+          if (flight[rays[i]].accept_time - answer_time[miss_ray] < nearest)
+            nearest = flight[rays[i]].accept_time - answer_time[miss_ray];
+          if (flight[rays[i]].accept_time <= answer_time[miss_ray])
+            serial_note(early, first_early, $sformatf("%s: follower %0d, ray %0d, accepted t+%0d, the block answered @%0d", what, i,
+                                                      rays[i], flight[rays[i]].accept_time - flight[miss_ray].accept_time,
+                                                      answer_time[miss_ray]));
+          expected = flight[rays[i]].is_tri ? block_latency : HIT_LATENCY;
+          if (!(kind == 2 && i == 1) && latency_of[rays[i]] != expected)
+            serial_note(slow, first_slow, $sformatf("%s: follower %0d, ray %0d, latency %0d, expected %0d for a hit after the drain",
+                                                    what, i, rays[i], latency_of[rays[i]], expected));
+        end
+        expected = (kind == 2) ? 2 : 1;
+        if (cnt_reads - reads_before != expected)
+          serial_note(wrong_reads, first_reads, $sformatf("%s: %0d reads, expected %0d", what, cnt_reads - reads_before, expected));
+      end
+      summary = "";
+      serial_tally(summary, "accepted while the read was held", waited, 8, first_waited);
+      serial_tally(summary, "accepted before the block was answered", early, 32, first_early);
+      serial_tally(summary, "not served as hits after the drain", slow, 28, first_slow);
+      serial_tally(summary, "with the wrong number of reads", wrong_reads, 16, first_reads);
+      if (summary != "")
+        fail({"block followers: ", summary});
+      check_counters("second-line misses with followers under SERIAL_MISS");
+      test_end("serial_block_followers", $sformatf("16 blocks missing only their second line, 8 with the read held, each with followers offered from t+1 (there at t+2 and t+4: hits, the missing line, the block itself, another miss): none accepted before the block was answered (nearest %0d cycles after), hits at hit latency after it, one read per missing line",
+                                                   nearest));
+    endtask
+
+    // Count the reads in flight under hit and miss traffic, with the bit clear first to show that the traffic can exceed the limit
+    static task automatic serial_read_count();
+      int tri_pct [4];
+      int limit [4];
+      int seen [4];
+      int checked [4];
+      int faults_before;
+      int most;
+      int pairs_before;
+      string summary;
+
+      test_begin();
+      tri_pct = '{40, 0, 100, 40};
+      limit = '{16, 1, 2, 2};
+      faults_before = serial_faults[SERIAL_CHECK_READS];
+      most = serial_reads_max;
+      pairs_before = serial_read_pairs;
+      summary = "";
+      l1_lat_min = 4;
+      l1_lat_max = 30;
+      l1_order = ORDER_RANDOM;
+      l1_arready_pct = 80;
+      for (int p = 0; p < 4; p++) begin
+        serial_config(p != 0, 7'h25);
+        build_pool(16, 2, 8, 48, 0);
+        max_outstanding = 0;
+        serial_reads_max = 0;
+        random_traffic(300, tri_pct[p], 0, 0);
+        wait_idle($sformatf("traffic %0d for the read count", p));
+        seen[p] = max_outstanding;
+        checked[p] = serial_reads_max;
+        if (serial_reads_max > most)
+          most = serial_reads_max;
+        if (max_outstanding > limit[p] || serial_reads_max > limit[p])
+          summary = {summary, $sformatf("%s%0d%% blocks, SERIAL_MISS %0d: %0d reads outstanding, %0d in flight at the ports, limit %0d",
+                                        summary == "" ? "" : "; ", tri_pct[p], p != 0, max_outstanding, serial_reads_max, limit[p])};
+      end
+      if (summary != "")
+        fail({"reads in flight: ", summary});
+      if (seen[0] <= 2)
+        fail($sformatf("traffic with SERIAL_MISS clear had at most %0d reads outstanding, too few to test the limit", seen[0]));
+      if (checked[1] == 0 || checked[2] == 0)
+        fail("no read in flight seen by the checker with SERIAL_MISS set");
+      serial_reads_max = most;
+      l1_defaults();
+      sched_defaults();
+      check_counters("read count under SERIAL_MISS");
+      test_end("serial_read_count", $sformatf("300 requests each: SERIAL_MISS clear %0d reads outstanding; set, nodes alone %0d (limit 1), blocks alone %0d, mixed %0d (limit 2), %0d cycles with both lines of a block in flight, %0d faults of the port check",
+                                              seen[0], checked[1], checked[2], checked[3], serial_read_pairs - pairs_before,
+                                              serial_faults[SERIAL_CHECK_READS] - faults_before));
+    endtask
+
+    // Check the gap from each acceptance to the next in a stream with the bit at `on`
+    static task automatic serial_gaps(input int rays [$], input bit on, inout int judged, inout int wrong, inout string first);
+      int expected;
+      int gap;
+      for (int i = 1; i < rays.size(); i++) begin
+        gap = int'(flight[rays[i]].accept_time - flight[rays[i - 1]].accept_time);
+        expected = !on ? NODE_CYCLES : flight[rays[i - 1]].is_tri ? SERIAL_BLOCK_EDGES : SERIAL_NODE_EDGES;
+        judged++;
+        if (gap != expected)
+          serial_note(wrong, first, $sformatf("SERIAL_MISS %0d: ray %0d accepted %0d cycles after %s ray %0d @%0d, expected %0d",
+                                              on, rays[i], gap, flight[rays[i - 1]].is_tri ? "block" : "node", rays[i - 1],
+                                              flight[rays[i - 1]].accept_time, expected));
+      end
+    endtask
+
+    static task automatic serial_hit_spacing();
+      logic [39:0] nodes [$];
+      logic [39:0] blocks [$];
+      int rays [$];
+      int stream [$];
+      int ray;
+      int pick;
+      int judged;
+      int wrong;
+      int slow;
+      int block_latency;
+      string first;
+      string first_slow;
+      longint starts [$];
+      longint dones [$];
+      bit values [$];
+      bit stop;
+      int window;
+      int pairs [2];
+      bit on;
+      string summary;
+
+      // warm four nodes and four blocks
+      test_begin();
+      serial_config(1, 7'h25);
+      for (int i = 0; i < 4; i++) begin
+        nodes.push_back(node_addr(new_tag(), 36 + i));
+        blocks.push_back(block_addr(new_tag(), 52 + 2 * i));
+        send(nodes[i], 0);
+        send(blocks[i], 1);
+      end
+      wait_idle("lines for the hit spacing");
+      cycles(FILL_MARGIN + 4);
+      send_ray(rebase(blocks[0], 1), 1, ray);
+      wait_idle("isolated block hit before the hit spacing");
+      block_latency = latency_of[ray];
+
+      // back-to-back hits: nodes, blocks and both mixed with the bit set, then mixed with it clear
+      judged = 0;
+      wrong = 0;
+      slow = 0;
+      for (int s = 0; s < 4; s++) begin
+        if (s == 3)
+          serial_config(0, 7'h25);
+        rays.delete();
+        for (int i = 0; i < 40; i++) begin
+          pick = (s == 0) ? 0 : (s == 1) ? 1 : urange(0, 1);
+          if (pick == 0)
+            send_ray(rebase(nodes[urange(0, 3)], 0), 0, ray);
+          else
+            send_ray(rebase(blocks[urange(0, 3)], 1), 1, ray);
+          rays.push_back(ray);
+        end
+        wait_idle($sformatf("hit stream %0d", s));
+        serial_gaps(rays, s != 3, judged, wrong, first);
+        foreach (rays[i])
+          if (latency_of[rays[i]] != (flight[rays[i]].is_tri ? block_latency : HIT_LATENCY))
+            serial_note(slow, first_slow, $sformatf("stream %0d: ray %0d latency %0d", s, rays[i], latency_of[rays[i]]));
+      end
+      summary = "";
+      serial_tally(summary, "gaps not as expected", wrong, judged, first);
+      serial_tally(summary, "hits not at the isolated latency", slow, 160, first_slow);
+      if (summary != "")
+        fail({"hit spacing: ", summary});
+      check_counters("hit spacing");
+      test_end("serial_hit_spacing", $sformatf("back-to-back hits, 40 nodes, 40 blocks and 40 mixed with SERIAL_MISS set, 40 mixed with it clear: %0d gaps, each %0d cycles after a node and %0d after a block with the bit set, %0d with it clear, every hit at its isolated latency",
+                                               judged, SERIAL_NODE_EDGES, SERIAL_BLOCK_EDGES, NODE_CYCLES));
+
+      // write the bit under a stream of hits, and judge the gaps between writes
+      test_begin();
+      judged = 0;
+      wrong = 0;
+      pairs = '{0, 0};
+      stop = 0;
+      fork
+        begin
+          while (!stop && !finished) begin
+            if (sched_queue.size() < 3) begin
+              pick = urange(0, 7);
+              if (pick < 4)
+                send_ray(rebase(nodes[pick], 0), 0, ray);
+              else
+                send_ray(rebase(blocks[pick - 4], 1), 1, ray);
+              stream.push_back(ray);
+            end
+            @(posedge clk);
+          end
+        end
+        begin
+          for (int i = 0; i < 10; i++) begin
+            cycles(urange(60, 160));
+            starts.push_back(now);
+            serial_config(i % 2 == 0, 7'h25);
+            dones.push_back(now);
+            values.push_back(i % 2 == 0);
+          end
+          cycles(100);
+          stop = 1;
+        end
+      join
+      wait_idle("hits while SERIAL_MISS was written");
+      for (int i = 1; i < stream.size(); i++) begin
+        window = -1;
+        foreach (dones[k])
+          if (dones[k] < flight[stream[i - 1]].accept_time)
+            window = k;
+        if (window + 1 < starts.size() && flight[stream[i]].accept_time >= starts[window + 1])
+          continue;
+        on = (window >= 0) && values[window];
+        rays.delete();
+        rays.push_back(stream[i - 1]);
+        rays.push_back(stream[i]);
+        serial_gaps(rays, on, judged, wrong, first);
+        pairs[on]++;
+      end
+      summary = "";
+      serial_tally(summary, "gaps not as expected", wrong, judged, first);
+      if (summary != "")
+        fail({"hits while SERIAL_MISS was written: ", summary});
+      if (pairs[0] == 0 || pairs[1] == 0)
+        fail("no gap judged with SERIAL_MISS set or with it clear");
+      check_counters("hits while SERIAL_MISS was written");
+      test_end("serial_bit_under_hits", $sformatf("10 writes of SERIAL_MISS under a stream of %0d node and block hits: %0d gaps between writes judged, %0d with the bit set (4 after a node, 5 after a block) and %0d with it clear (2)",
+                                                  stream.size(), judged, pairs[1], pairs[0]));
+    endtask
+
     static task automatic test_serial();
       serial_read_back();
+      serial_node_follower();
+      serial_block_followers();
+      serial_read_count();
+      serial_hit_spacing();
       serial_hits();
       serial_backlog();
       serial_set_and_clear();
@@ -6693,8 +7151,9 @@
 
       $display("serial: %0d first-line misses, %0d second-line misses and %0d writes of 1 while a miss was served began or extended a hold",
                serial_starts[SERIAL_FIRST_LINE], serial_starts[SERIAL_SECOND_LINE], serial_starts[SERIAL_WRITE]);
-      $display("serial: latest acceptance after a first-line miss t+%0d (allowed t+%0d), after a second-line miss t+%0d (allowed t+2 and t+%0d)",
-               serial_accept_max[SERIAL_FIRST_LINE], SERIAL_FIRST_LINE_LOW - 1, serial_accept_max[SERIAL_SECOND_LINE], SERIAL_SECOND_LINE_LOW - 1);
+      $display("serial: requests accepted before the drain of a miss, latest after a first-line miss %s, after a second-line miss %s (none allowed)",
+               serial_accept_max[SERIAL_FIRST_LINE] < 0 ? "none" : $sformatf("t+%0d", serial_accept_max[SERIAL_FIRST_LINE]),
+               serial_accept_max[SERIAL_SECOND_LINE] < 0 ? "none" : $sformatf("t+%0d", serial_accept_max[SERIAL_SECOND_LINE]));
       $display("serial: longest drain to sched_ready %0d cycles over %0d timed holds (bound %0d)",
                serial_rise_max, serial_rises, SERIAL_RISE_LIMIT);
       $display("serial: hits between misses at %.2f cycles per node and %.2f triangles a cycle",
@@ -6705,9 +7164,13 @@
       $display("serial: faults: %0d lookup cycles high, %0d cycles high while a miss was served, %0d holds high before the drain, %0d followers out of place, %0d late rises",
                serial_faults[SERIAL_CHECK_LOOKUP], serial_faults[SERIAL_CHECK_READ], serial_faults[SERIAL_CHECK_HELD],
                serial_faults[SERIAL_CHECK_FOLLOW], serial_faults[SERIAL_CHECK_RISE]);
+      $display("serial: %0d undecided lookup cycles checked, most reads in flight %0d, two lines of one block %0d times; faults: %0d undecided cycles high, %0d cycles with reads of more than one request",
+               serial_undecided, serial_reads_max, serial_read_pairs, serial_faults[SERIAL_CHECK_UNDECIDED], serial_faults[SERIAL_CHECK_READS]);
       if (serial_starts[SERIAL_FIRST_LINE] == 0 || serial_starts[SERIAL_SECOND_LINE] == 0 || serial_starts[SERIAL_WRITE] == 0
           || serial_rises == 0 || serial_lookups == 0)
         fail("serial: a kind of hold, the lookup cycle or the drain timing was never seen");
+      if (serial_undecided == 0 || serial_read_pairs == 0)
+        fail("serial: no undecided lookup cycle or no read of both lines of a block was seen");
     endtask
 
   endclass
@@ -6853,7 +7316,7 @@
     serial_rise_open = 0;
     serial_rise_max = -1;
     serial_rises = 0;
-    for (int k = 0; k < 5; k++) begin
+    for (int k = 0; k < SERIAL_CHECKS; k++) begin
       serial_faults[k] = 0;
       serial_reported[k] = 0;
     end
@@ -6866,6 +7329,10 @@
     serial_found = 0;
     serial_node_cycles = 0.0;
     serial_tri_rate = 0.0;
+    serial_undecided = 0;
+    serial_reads_alone = 0;
+    serial_reads_max = 0;
+    serial_read_pairs = 0;
     block_busy = 0;
     drain_time = 0;
     drain_rise_time = 0;
