diff --git a/tb/nfu_tb.sv b/tb/nfu_tb.sv
index e3b6b29..68d7c6c 100644
--- a/tb/nfu_tb.sv
+++ b/tb/nfu_tb.sv
@@ -14,7 +14,9 @@ module nfu_tb;
   localparam real CSR_PERIOD_NS = 4.0;
 
   localparam logic [31:0] ID_VALUE = 32'h4E46_5531;
-  localparam logic [6:0] CONFIG_RESET = 7'h02;
+  localparam logic [7:0] CONFIG_RESET = 8'h02;
+  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_00FF;
+  localparam int SERIAL_MISS_BIT = 7;
 
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_CONFIG = 8'h04;
@@ -70,6 +72,30 @@ module nfu_tb;
   // sched_ready is low for exactly two cycles.
   localparam int INVALIDATE_IDLE_LOW = 2;
 
+  // Serial misses. With SERIAL_MISS set, sched_ready is low SERIAL_LOOKUP_LOW
+  // cycles after every accepted request. It stays low from SERIAL_FIRST_LINE_LOW
+  // cycles after a request that misses its first line, or SERIAL_SECOND_LINE_LOW
+  // after a block that misses only its second, until the block drains, and it
+  // is high again at most SERIAL_RISE_LIMIT cycles after the drain. The copy
+  // changes before a write completes, so a request that waits when the bit is
+  // cleared is accepted within SERIAL_CLEAR_ACCEPT cycles of the completion.
+  // Each acceptance is kept SERIAL_RECENT cycles, for its lookup cycle and to
+  // match the read that it may start.
+  localparam int SERIAL_LOOKUP_LOW = 3;
+  localparam int SERIAL_FIRST_LINE_LOW = 3;
+  localparam int SERIAL_SECOND_LINE_LOW = 5;
+  localparam int SERIAL_RISE_LIMIT = 7;
+  localparam int SERIAL_CLEAR_ACCEPT = 3;
+  localparam int SERIAL_RECENT = 5;
+  localparam int SERIAL_FIRST_LINE = 0;
+  localparam int SERIAL_SECOND_LINE = 1;
+  localparam int SERIAL_WRITE = 2;
+  localparam int SERIAL_CHECK_LOOKUP = 0;
+  localparam int SERIAL_CHECK_READ = 1;
+  localparam int SERIAL_CHECK_HELD = 2;
+  localparam int SERIAL_CHECK_FOLLOW = 3;
+  localparam int SERIAL_CHECK_RISE = 4;
+
   // Cycles from the last answer to the flush, which waits for the outputs to drain
   localparam int FLUSH_LIMIT = 40;
 
@@ -529,9 +555,9 @@ module nfu_tb;
   logic [3:0] ar_prev_cache;
   logic [2:0] ar_prev_prot;
 
-  // Expected CONFIG in the core: {ARPROT, ARCACHE}
-  logic [6:0] cfg_now;
-  logic [6:0] cfg_alt;
+  // Expected CONFIG in the core: {SERIAL_MISS, ARPROT, ARCACHE}
+  logic [7:0] cfg_now;
+  logic [7:0] cfg_alt;
   bit cfg_alt_on;
 
   // Invalidation: 0 none, 1 write issued, 2 write done and waiting for the flush.
@@ -565,6 +591,51 @@ module nfu_tb;
   bit tri_open;
   int tri_open_ray;
 
+  // Serial misses
+  typedef struct {
+    longint accept_time;
+    int ray;
+    bit unsure0;
+    bit unsure1;
+  } serial_accept_t;
+
+  typedef struct {
+    int ray;
+    longint accept_time;
+    longint from;
+    logic [33:0] line;
+  } serial_park_t;
+
+  bit serial_on;
+  bit serial_held;
+  bit serial_flagged;
+  longint serial_low_from;
+  longint serial_cause;
+  int serial_kind;
+  int serial_cause_ray;
+  int serial_starts [3];
+  int serial_accept_max [2];
+  bit serial_rise_open;
+  int serial_rise_max;
+  int serial_rises;
+  int serial_faults [5];
+  bit serial_reported [5];
+  serial_accept_t serial_recent [$];
+  serial_park_t serial_parked [$];
+  int serial_park_only;
+  bit serial_ar_waiting;
+  int serial_lookups;
+  int serial_unsure;
+  int serial_found;
+  real serial_node_cycles;
+  real serial_tri_rate;
+
+  // Last drain of the block and the first sched_ready after it, in every mode
+  bit block_busy;
+  longint drain_time;
+  longint drain_rise_time;
+  bit drain_rise_open;
+
   // ---------------------------------------------------------------------------
   // Reporting
 
@@ -597,6 +668,8 @@ module nfu_tb;
   function automatic void test_begin();
     test_errors_at_start = errors;
     late_reported = 0;
+    for (int k = 0; k < 5; k++)
+      serial_reported[k] = 0;
   endfunction
 
   function automatic void test_end(string name, string detail);
@@ -697,6 +770,8 @@ module nfu_tb;
       end
     end
 
+    serial_watch(in_reset);
+
     hist_requests[6'(now)] = cnt_requests;
     hist_reads[6'(now)] = cnt_reads;
     hist_drops[6'(now)] = cnt_drops;
@@ -1050,6 +1125,234 @@ module nfu_tb;
     inval_start_time = now;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Serial misses
+
+  function automatic void serial_begin(longint low_from, longint cause, int kind, int ray);
+    if (!serial_held)
+      serial_flagged = 0;
+    if (!serial_held || low_from < serial_low_from) begin
+      serial_low_from = low_from;
+      serial_cause = cause;
+      serial_kind = kind;
+      serial_cause_ray = ray;
+    end
+    serial_held = 1;
+    serial_starts[kind]++;
+  endfunction
+
+  // Count every fault, and report the first of each check in a test
+  function automatic void serial_fault(int check, string text);
+    serial_faults[check]++;
+    if (!serial_reported[check])
+      fail({"SERIAL_MISS: ", text});
+    serial_reported[check] = 1;
+  endfunction
+
+  function automatic string serial_cause_text();
+    if (serial_kind == SERIAL_FIRST_LINE)
+      return $sformatf("the miss of ray %0d accepted @%0d", serial_cause_ray, serial_cause);
+    if (serial_kind == SERIAL_SECOND_LINE)
+      return $sformatf("the second-line miss of block ray %0d accepted @%0d", serial_cause_ray, serial_cause);
+    return $sformatf("the write of SERIAL_MISS, done @%0d while a miss was served", serial_cause);
+  endfunction
+
+  // Count the requests known to wait in the park. A line that was absent at
+  // acceptance parks its request from the lookup that finds it missing until
+  // the line is filled. The replay after the fill is not seen at the ports,
+  // so the park may hold a request longer than the bench counts it.
+  function automatic int serial_park_count(bit in_reset);
+    serial_park_t entry;
+    bit counted [int];
+    int ray;
+
+    if (in_reset) begin
+      serial_parked.delete();
+      return 0;
+    end
+
+    // note the missing lines of a request accepted in this cycle
+    if (last_accept_time == now && core_judged) begin
+      ray = sched_current.ray;
+      entry.ray = ray;
+      entry.accept_time = now;
+      if (line_state(flight[ray].line0) == 0) begin
+        entry.from = now + SERIAL_FIRST_LINE_LOW;
+        entry.line = flight[ray].line0;
+        serial_parked.push_back(entry);
+        if (flight[ray].is_tri && line_state(flight[ray].line1) == 0) begin
+          entry.line = flight[ray].line1;
+          serial_parked.push_back(entry);
+        end
+      end else if (flight[ray].is_tri && line_state(flight[ray].line1) == 0) begin
+        entry.from = now + SERIAL_SECOND_LINE_LOW;
+        entry.line = flight[ray].line1;
+        serial_parked.push_back(entry);
+      end
+    end
+
+    // drop filled lines and answered requests
+    for (int i = serial_parked.size() - 1; i >= 0; i--) begin
+      entry = serial_parked[i];
+      if (!in_flight[entry.ray] || flight[entry.ray].accept_time != entry.accept_time || fill_data.exists(entry.line))
+        serial_parked.delete(i);
+      else if (now >= entry.from)
+        counted[entry.ray] = 1;
+    end
+    return counted.num();
+  endfunction
+
+  // The checker acts only while every value that the core's copy of CONFIG
+  // may hold has SERIAL_MISS set. A write of 1 changes the copy before it
+  // completes, so the bench counts the write hold from the completion.
+  function automatic void serial_watch(bit in_reset);
+    bit busy;
+    bit drained;
+    bit on;
+    bit accepted;
+    bit read_seen;
+    bit served;
+    bit read_new;
+    int parked;
+    logic [33:0] read_line;
+    serial_accept_t entry;
+    int offset;
+    int ray;
+    int state0;
+    int state1;
+    int rise;
+
+    // time each drain and the first sched_ready after it
+    busy = inflight_count > 0 || outstanding > 0;
+    drained = block_busy && !busy;
+    block_busy = busy;
+    if (drained) begin
+      drain_time = now;
+      drain_rise_open = 1;
+    end
+    if (drain_rise_open && sched_ready === 1'b1) begin
+      drain_rise_time = now;
+      drain_rise_open = 0;
+    end
+
+    // note a read offered for the first time in this cycle
+    read_new = !in_reset && axi_arvalid === 1'b1 && !serial_ar_waiting;
+    read_line = axi_araddr[39:6];
+    serial_ar_waiting = ar_waiting;
+    parked = serial_park_count(in_reset);
+
+    on = cfg_now[SERIAL_MISS_BIT] && (!cfg_alt_on || cfg_alt[SERIAL_MISS_BIT]);
+    if (in_reset || !core_judged || !on) begin
+      serial_on = 0;
+      serial_held = 0;
+      serial_rise_open = 0;
+      serial_recent.delete();
+      return;
+    end
+
+    // start a hold for a write of 1 that finds a miss being served
+    read_seen = axi_arvalid === 1'b1 || outstanding > 0;
+    served = read_seen || parked > 0;
+    if (parked > 0 && !read_seen)
+      serial_park_only++;
+    if (!serial_on && served)
+      serial_begin(now, now, SERIAL_WRITE, -1);
+    serial_on = 1;
+
+    // check sched_ready low while a miss is being served
+    if (served && sched_ready === 1'b1)
+      serial_fault(SERIAL_CHECK_READ, $sformatf("sched_ready high with %0d reads outstanding, axi_arvalid %b and %0d requests parked",
+                                                outstanding, axi_arvalid, parked));
+
+    // check sched_ready low in the lookup cycle of every request
+    while (serial_recent.size() > 0 && now - serial_recent[0].accept_time > SERIAL_RECENT)
+      void'(serial_recent.pop_front());
+    foreach (serial_recent[i])
+      if (now - serial_recent[i].accept_time == SERIAL_LOOKUP_LOW) begin
+        serial_lookups++;
+        if (sched_ready === 1'b1)
+          serial_fault(SERIAL_CHECK_LOOKUP, $sformatf("sched_ready high %0d cycles after ray %0d was accepted @%0d",
+                                                      SERIAL_LOOKUP_LOW, serial_recent[i].ray, serial_recent[i].accept_time));
+      end
+
+    // A new read of a line that may have been present, offered just after a
+    // request for it, shows that the request missed. No read is outstanding
+    // when a request is accepted, so the line cannot have been evicted and
+    // read again in between.
+    if (read_new)
+      foreach (serial_recent[i]) begin
+        entry = serial_recent[i];
+        if (entry.unsure0 && flight[entry.ray].line0 == read_line) begin
+          serial_found++;
+          serial_recent[i].unsure0 = 0;
+          serial_begin(now, entry.accept_time, SERIAL_FIRST_LINE, entry.ray);
+        end else if (entry.unsure1 && flight[entry.ray].line1 == read_line) begin
+          serial_found++;
+          serial_recent[i].unsure1 = 0;
+          serial_begin(now, entry.accept_time, SERIAL_SECOND_LINE, entry.ray);
+        end
+      end
+
+    // check sched_ready low from the bound to the drain, one fault for each hold
+    if (serial_held && now >= serial_low_from && sched_ready === 1'b1 && !serial_flagged) begin
+      serial_flagged = 1;
+      serial_fault(SERIAL_CHECK_HELD, $sformatf("sched_ready high %0d cycles after %s, %0d requests in flight and %0d reads outstanding",
+                                                now - serial_cause, serial_cause_text(), inflight_count, outstanding));
+    end
+
+    // check that only the requests in the lookup shadow follow a miss
+    accepted = (last_accept_time == now);
+    if (accepted && serial_held && serial_kind != SERIAL_WRITE) begin
+      offset = int'(now - serial_cause);
+      if (offset > serial_accept_max[serial_kind])
+        serial_accept_max[serial_kind] = offset;
+      if (offset != 2 && !(serial_kind == SERIAL_SECOND_LINE && offset == 4))
+        serial_fault(SERIAL_CHECK_FOLLOW, $sformatf("ray %0d accepted %0d cycles after %s", sched_current.ray, offset,
+                                                    serial_cause_text()));
+    end
+
+    // Start a hold for a request that must miss. A line that may be present
+    // counts as found until its read is seen, which can only move the bound later.
+    if (accepted) begin
+      ray = sched_current.ray;
+      state0 = line_state(flight[ray].line0);
+      state1 = flight[ray].is_tri ? line_state(flight[ray].line1) : 1;
+      if (state0 == 0)
+        serial_begin(now + SERIAL_FIRST_LINE_LOW, now, SERIAL_FIRST_LINE, ray);
+      else if (state1 == 0)
+        serial_begin(now + SERIAL_SECOND_LINE_LOW, now, SERIAL_SECOND_LINE, ray);
+      entry.accept_time = now;
+      entry.ray = ray;
+      entry.unsure0 = (state0 == 2);
+      entry.unsure1 = (state0 != 0 && state1 == 2);
+      if (entry.unsure0 || entry.unsure1)
+        serial_unsure++;
+      serial_recent.push_back(entry);
+    end
+
+    // end the hold at the drain
+    if (drained) begin
+      if (serial_held || sched_ready !== 1'b1)
+        serial_rise_open = 1;
+      serial_held = 0;
+    end
+
+    // check the rise, unless an invalidation holds sched_ready
+    if (serial_rise_open) begin
+      rise = int'(now - drain_time);
+      if (sched_ready === 1'b1) begin
+        serial_rises++;
+        if (rise > serial_rise_max)
+          serial_rise_max = rise;
+        serial_rise_open = 0;
+      end else if (inval_state != 0) begin
+        serial_rise_open = 0;
+      end else if (rise == SERIAL_RISE_LIMIT) begin
+        serial_fault(SERIAL_CHECK_RISE, $sformatf("sched_ready still low %0d cycles after the block drained @%0d", rise, drain_time));
+      end
+    end
+  endfunction
+
   // ---------------------------------------------------------------------------
   // L1 model: AR and R channels
 
@@ -1219,7 +1522,7 @@ module nfu_tb;
       if (!line_need.exists(line))
         fail($sformatf("read of line %h, which no request in flight needs", line));
       cfg_seen = {axi_arprot, axi_arcache};
-      if (cfg_seen !== cfg_now && !(cfg_alt_on && cfg_seen === cfg_alt))
+      if (cfg_seen !== cfg_now[6:0] && !(cfg_alt_on && cfg_seen === cfg_alt[6:0]))
         fail($sformatf("AR carries arprot %h arcache %h, CONFIG holds arprot %h arcache %h",
                        axi_arprot, axi_arcache, cfg_now[6:4], cfg_now[3:0]));
       if (!reads[id].busy) begin
@@ -1726,7 +2029,7 @@ module nfu_tb;
     static task automatic config_write(input logic [31:0] value);
       cfg_alt = cfg_now;
       cfg_alt_on = 1;
-      cfg_now = value[6:0];
+      cfg_now = value[7:0];
       csr_write_reg(REG_CONFIG, value);
       cfg_alt_on = 0;
     endtask
@@ -2508,9 +2811,9 @@ module nfu_tb;
       send(node_addr(new_tag(), 5), 0);
       wait_idle("read with the reset CONFIG");
       config_write(32'hFFFF_FFFF);
-      csr_expect(REG_CONFIG, 32'h7F, 32'hFFFF_FFFF, "CONFIG after writing all ones");
+      csr_expect(REG_CONFIG, 32'hFF, 32'hFFFF_FFFF, "CONFIG after writing all ones");
       send(node_addr(new_tag(), 6), 0);
-      wait_idle("read with CONFIG 0x7F");
+      wait_idle("read with CONFIG 0xFF");
       cfg_alt = cfg_now;
       cfg_alt_on = 1;
       cfg_now = 7'h35;
@@ -3033,6 +3336,8 @@ module nfu_tb;
       logic [31:0] value;
       logic [39:0] kept;
       logic [39:0] first;
+      logic [39:0] hot;
+      int unsigned reads_before;
       int ray;
       int waited;
       int unsigned counted;
@@ -3058,6 +3363,69 @@ module nfu_tb;
       check_counters("after the register reset ends");
       test_end("power_up_core_first", "core released while the register domain stays in reset, 8 reads with ARCACHE 2 and ARPROT 0");
 
+      // Both resets at once return the core's copy of CONFIG to its reset value
+      // The CONFIG write is the last access before the resets, so that only
+      // the overlap of the resets can bring the copy back to 0x02.
+      test_begin();
+      hot = node_addr(new_tag(), 58);
+      serial_config(1, 7'h5B);
+      warm(hot, 0);
+      serial_probe("SERIAL_MISS set before both resets", hot, 3, 1);
+
+      // assert both resets for 6 csr_clk cycles
+      @(posedge clk);
+      #(period_ns / 4.0);
+      rst_n = 1'b0;
+      @(posedge csr_clk);
+      #1.0;
+      csr_rst_n = 1'b0;
+      cfg_now = CONFIG_RESET;
+      cfg_alt_on = 0;
+      repeat (6) @(posedge csr_clk);
+      @(posedge clk);
+      #(period_ns / 4.0);
+      rst_n = 1'b1;
+
+      // send misses and a hit with the register domain still in reset
+      warm(hot, 0);
+      reads_before = cnt_reads;
+      l1_hold = 1;
+      for (int i = 0; i < 3; i++)
+        send(node_addr(new_tag(), 40 + 2 * i), 0);
+      send(block_addr(new_tag(), 48), 1);
+      send_ray(rebase(hot, 0), 0, ray);
+      waited = 0;
+      while (!finished && waited <= 200 && (sched_active || sched_queue.size() > 0)) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (waited > 200)
+        fail($sformatf("both resets over for the core only: %0d requests behind held misses not accepted after 200 cycles",
+                       sched_queue.size() + int'(sched_active)));
+      else begin
+        wait_answered("hit behind held misses after both resets", ray);
+        if (latency_of[ray] != HIT_LATENCY)
+          fail($sformatf("hit behind held misses after both resets: latency %0d, expected %0d", latency_of[ray], HIT_LATENCY));
+      end
+      l1_hold = 0;
+      wait_idle("misses after both resets");
+      if (cnt_reads - reads_before != 5)
+        fail($sformatf("%0d reads for three nodes and a block after both resets, expected 5", cnt_reads - reads_before));
+
+      // release the register domain, then check the reload and a new write
+      @(posedge csr_clk);
+      #1.0;
+      csr_rst_n = 1'b1;
+      csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, "CONFIG after both resets");
+      send(node_addr(new_tag(), 50), 0);
+      wait_idle("miss after the reload");
+      serial_probe("no hold after the reload", hot, 52, 0);
+      serial_config(1, 7'h5B);
+      serial_probe("SERIAL_MISS written after both resets", hot, 54, 1);
+      config_write(32'(CONFIG_RESET));
+      check_counters("after both resets");
+      test_end("both_resets_core_first", "CONFIG 0xDB holding, both resets for 6 csr_clk cycles, core released first: 5 reads with ARCACHE 2 and ARPROT 0 and a hit under them at latency 8, CONFIG 0x02 and no hold after the reload, 0xDB holds again once written");
+
       r12_core_reset_cases();
       r12_register_reset_case();
       r24_short_reset_pulse();
@@ -5686,6 +6054,662 @@ module nfu_tb;
                $sformatf("block T on sets %0d and %0d holds X, Y answered with an error response after seven lines of X's set filled, err on both beats, err until Y evicted", set, set + 1));
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Serial misses
+
+    static task automatic serial_config(input bit on, input logic [6:0] fields);
+      config_write({24'd0, on, fields});
+    endtask
+
+    static task automatic warm(input logic [39:0] addr, input bit is_tri);
+      send(addr, is_tri);
+      wait_idle("warm line");
+      cycles(FILL_MARGIN + 4);
+    endtask
+
+    // Check that no request is accepted for `count` cycles while one waits
+    static task automatic expect_waiting(input string what, input int count);
+      int unsigned accepted;
+      accepted = total_requests;
+      cycles(count);
+      if (total_requests != accepted)
+        fail($sformatf("%s: %0d requests accepted during a hold", what, total_requests - accepted));
+      else if (!sched_active && sched_queue.size() == 0)
+        fail($sformatf("%s: no request waiting", what));
+    endtask
+
+    static task automatic expect_accepted(input string what, input int limit);
+      int waited;
+      waited = 0;
+      while (!finished && waited <= limit && (sched_active || sched_queue.size() > 0)) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (waited > limit)
+        fail($sformatf("%s: request not accepted within %0d cycles", what, limit));
+    endtask
+
+    // Send a miss that the L1 holds and a hit behind it, which waits only under SERIAL_MISS
+    static task automatic serial_probe(input string what, input logic [39:0] hot, input int set, input bit held);
+      int ray;
+      l1_hold = 1;
+      send(node_addr(new_tag(), set), 0);
+      wait_outstanding(what, outstanding + 1);
+      cycles(10);
+      send_ray(rebase(hot, 0), 0, ray);
+      if (held) begin
+        expect_waiting(what, 40);
+      end else begin
+        wait_answered(what, ray);
+        if (latency_of[ray] != HIT_LATENCY)
+          fail($sformatf("%s: hit under a held miss, latency %0d, expected %0d", what, latency_of[ray], HIT_LATENCY));
+      end
+      l1_hold = 0;
+      wait_idle(what);
+    endtask
+
+    // Wait for the next drain and return the cycles to the first sched_ready after it
+    static task automatic time_drain(input string what, output int rise);
+      longint start;
+      int waited;
+      start = now;
+      waited = 0;
+      while (!finished && waited <= 4000 && (drain_time <= start || drain_rise_open)) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (waited > 4000)
+        fail($sformatf("%s: no drain and rise within 4000 cycles", what));
+      rise = int'(drain_rise_time - drain_time);
+    endtask
+
+    static function automatic longint last_answer(int rays [$]);
+      longint latest;
+      latest = 0;
+      foreach (rays[i])
+        if (answer_time[rays[i]] > latest)
+          latest = answer_time[rays[i]];
+      return latest;
+    endfunction
+
+    static task automatic serial_register_reset_end(input string what);
+      cfg_alt = cfg_now;
+      cfg_alt_on = 1;
+      cfg_now = CONFIG_RESET;
+      @(posedge csr_clk);
+      #1.0;
+      csr_rst_n = 1'b1;
+      csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, what);
+      cfg_alt_on = 0;
+    endtask
+
+    static task automatic serial_read_back();
+      logic [31:0] values [8];
+
+      test_begin();
+      csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, "CONFIG reset value");
+      values = '{32'h0000_0080, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_01C5,
+                 32'h0000_007F, 32'hFFFF_FF80, 32'h0000_0102, 32'h0000_00A6};
+      foreach (values[i]) begin
+        config_write(values[i]);
+        csr_expect(REG_CONFIG, values[i] & CONFIG_FIELDS, 32'hFFFF_FFFF, $sformatf("CONFIG after writing %h", values[i]));
+        csr_expect(8'h07, values[i] & CONFIG_FIELDS, 32'hFFFF_FFFF, $sformatf("CONFIG at 0x07 after writing %h", values[i]));
+        send(node_addr(new_tag(), i), 0);
+        wait_idle($sformatf("miss with CONFIG %h", values[i] & CONFIG_FIELDS));
+      end
+      test_end("serial_config_read_back", "CONFIG reads 0x02 from reset, SERIAL_MISS read back alone, with the other fields and with bits 31:8 written, a miss after each write");
+    endtask
+
+    static task automatic serial_hits();
+      logic [39:0] hot [$];
+      logic [39:0] blocks [$];
+      logic [27:0] tag;
+      int set;
+      int ray;
+      int miss_ray;
+      int rays [$];
+      int answered_rays [$];
+      bit second [$];
+      int allowed;
+      int seconds;
+      int count;
+      int node_latency;
+      int block_latency;
+      longint accepted_at;
+      longint span;
+      real node_cycles;
+      real tri_per_cycle;
+
+      // queue requests behind a miss of each kind
+      test_begin();
+      serial_config(1, 7'h25);
+      tag = new_tag();
+      for (int s = 0; s < 16; s++)
+        hot.push_back(node_addr(tag, 32 + s));
+      for (int s = 0; s < 8; s++) begin
+        blocks.push_back(block_addr(tag, 48 + 2 * s));
+        make_full_block(blocks[s]);
+      end
+      foreach (hot[i])
+        send(hot[i], 0);
+      foreach (blocks[i])
+        send(blocks[i], 1);
+      wait_idle("lines for hits under SERIAL_MISS");
+      cycles(FILL_MARGIN + 4);
+
+      // time an isolated hit of each kind
+      send_ray(rebase(hot[0], 0), 0, ray);
+      wait_idle("isolated node hit under SERIAL_MISS");
+      node_latency = latency_of[ray];
+      send_ray(rebase(blocks[0], 1), 1, ray);
+      wait_idle("isolated block hit under SERIAL_MISS");
+      block_latency = latency_of[ray];
+      if (node_latency != HIT_LATENCY)
+        fail($sformatf("isolated node hit under SERIAL_MISS: latency %0d, expected %0d", node_latency, HIT_LATENCY));
+
+      seconds = 0;
+      for (int r = 0; r < 24; r++) begin
+        set = (2 * r) % 32;
+        tag = new_tag();
+        case (r % 4)
+          0: send_ray(node_addr(tag, set), 0, miss_ray);
+          1: send_ray(block_addr(tag, set), 1, miss_ray);
+          2: begin
+            warm(node_addr(tag, set), 0);
+            send_ray(block_addr(tag, set), 1, miss_ray);
+          end
+          default: begin
+            warm(node_addr(tag, set + 1), 0);
+            send_ray(block_addr(tag, set), 1, miss_ray);
+          end
+        endcase
+        rays.delete();
+        second.delete();
+        for (int i = 0; i < 6; i++) begin
+          if (i == 1 && r % 3 == 0) begin
+            send_ray(node_addr(new_tag(), set + 1), 0, ray);
+            seconds++;
+          end else if (chance(50)) begin
+            send_ray(rebase(hot[urange(0, hot.size() - 1)], 0), 0, ray);
+          end else begin
+            send_ray(rebase(blocks[urange(0, blocks.size() - 1)], 1), 1, ray);
+          end
+          rays.push_back(ray);
+          second.push_back(i == 1 && r % 3 == 0);
+        end
+        wait_idle("requests behind a miss under SERIAL_MISS");
+
+        // check that the followers in the lookup shadow come at once and as usual, and the rest after the drain
+        allowed = (r % 4 == 2) ? 2 : 1;
+        accepted_at = flight[miss_ray].accept_time;
+        answered_rays.delete();
+        answered_rays.push_back(miss_ray);
+        for (int i = 0; i < allowed; i++) begin
+          ray = rays[i];
+          answered_rays.push_back(ray);
+          if (flight[ray].accept_time != accepted_at + 2 * (i + 1))
+            fail($sformatf("miss %0d: follower ray %0d accepted t+%0d, expected t+%0d", r, ray,
+                           flight[ray].accept_time - accepted_at, 2 * (i + 1)));
+          else if (!second[i] && latency_of[ray] != (flight[ray].is_tri ? block_latency : node_latency))
+            fail($sformatf("miss %0d: hit ray %0d accepted t+%0d, latency %0d, expected %0d", r, ray, 2 * (i + 1),
+                           latency_of[ray], flight[ray].is_tri ? block_latency : node_latency));
+        end
+        ray = rays[allowed];
+        if (flight[ray].accept_time <= last_answer(answered_rays))
+          fail($sformatf("miss %0d: ray %0d accepted t+%0d, before the drain @%0d", r, ray,
+                         flight[ray].accept_time - accepted_at, last_answer(answered_rays)));
+
+        // time an isolated hit after the drain
+        send_ray(rebase(hot[r % hot.size()], 0), 0, ray);
+        wait_idle("isolated hit under SERIAL_MISS");
+        if (latency_of[ray] != HIT_LATENCY)
+          fail($sformatf("isolated hit under SERIAL_MISS, ray %0d: latency %0d, expected %0d", ray, latency_of[ray], HIT_LATENCY));
+      end
+      check_counters("misses under SERIAL_MISS");
+      test_end("serial_hit_under_miss", $sformatf("24 misses (node, block, block missing only its second line, block missing only its first), %0d with a second miss behind, six requests queued behind each: followers at t+2 (and t+4 after a second-line miss) at hit latency %0d (node) and %0d (block), the rest after the drain, an isolated hit after each",
+                                                  seconds, node_latency, block_latency));
+
+      // measure hit streams between misses
+      test_begin();
+      count = 240;
+      node_cycles = 0.0;
+      tri_per_cycle = 0.0;
+      for (int r = 0; r < 2; r++) begin
+        send(node_addr(new_tag(), 2 * r + 1), 0);
+        wait_idle("miss before the node hits");
+        nodes_done = 0;
+        measure = 1;
+        rays.delete();
+        for (int i = 0; i < count; i++) begin
+          send_ray(rebase(hot[urange(0, hot.size() - 1)], 0), 0, ray);
+          rays.push_back(ray);
+        end
+        wait_idle("node hits between misses");
+        measure = 0;
+        span = box_last_time - box_first_time + 1;
+        node_cycles = real'(span) / real'(nodes_done);
+        if (nodes_done != count || span != longint'(NODE_CYCLES * count))
+          fail($sformatf("node hits under SERIAL_MISS: %0d nodes in %0d cycles, expected %0d in %0d", nodes_done, span, count, NODE_CYCLES * count));
+        foreach (rays[i])
+          if (latency_of[rays[i]] != node_latency) begin
+            fail($sformatf("node hit %0d of %0d under SERIAL_MISS: latency %0d, expected %0d", i, count, latency_of[rays[i]], node_latency));
+            break;
+          end
+
+        send(block_addr(new_tag(), 4 * r + 8), 1);
+        wait_idle("miss before the block hits");
+        blocks_done = 0;
+        triangles_done = 0;
+        measure = 1;
+        rays.delete();
+        for (int i = 0; i < count; i++) begin
+          send_ray(rebase(blocks[urange(0, blocks.size() - 1)], 1), 1, ray);
+          rays.push_back(ray);
+        end
+        wait_idle("block hits between misses");
+        measure = 0;
+        span = tri_last_time - tri_first_time + 1;
+        tri_per_cycle = real'(triangles_done) / real'(span);
+        if (blocks_done != count || span != longint'(2 * count) || triangles_done != 8 * count)
+          fail($sformatf("block hits under SERIAL_MISS: %0d blocks, %0d triangles in %0d cycles, expected %0d, %0d in %0d",
+                         blocks_done, triangles_done, span, count, 8 * count, 2 * count));
+        foreach (rays[i])
+          if (latency_of[rays[i]] != block_latency) begin
+            fail($sformatf("block hit %0d of %0d under SERIAL_MISS: latency %0d, expected %0d", i, count, latency_of[rays[i]], block_latency));
+            break;
+          end
+      end
+      serial_node_cycles = node_cycles;
+      serial_tri_rate = tri_per_cycle;
+      check_counters("hit streams under SERIAL_MISS");
+      test_end("serial_hit_rate", $sformatf("hit streams of %0d requests between misses: %.2f cycles per node, %.2f triangles a cycle, every hit at the isolated latency",
+                                            count, node_cycles, tri_per_cycle));
+    endtask
+
+    static task automatic serial_backlog();
+      logic [39:0] hot;
+      logic [39:0] lines [$];
+      int rays [$];
+      int ray;
+      int late_ray;
+      int unsigned reads_before;
+      int unsigned accepted_before;
+      int waited;
+      longint answered_at;
+
+      // set SERIAL_MISS with every miss entry busy
+      test_begin();
+      serial_config(0, 7'h4A);
+      hot = node_addr(new_tag(), 63);
+      warm(hot, 0);
+      reads_before = cnt_reads;
+      l1_hold = 1;
+      for (int s = 0; s < 16; s++) begin
+        send_ray(node_addr(new_tag(), s), 0, ray);
+        rays.push_back(ray);
+      end
+      wait_until_accepted("sixteen misses");
+      wait_outstanding("sixteen misses", 16);
+      cycles(20);
+      check_status("STATUS with sixteen misses, SERIAL_MISS clear", 16, 16);
+      serial_config(1, 7'h4A);
+      check_status("STATUS with sixteen misses, SERIAL_MISS set", 16, 16);
+      send_ray(rebase(hot, 0), 0, ray);
+      expect_waiting("hit with SERIAL_MISS set and sixteen reads outstanding", 40);
+      l1_hold = 0;
+      wait_idle("sixteen misses released");
+      answered_at = last_answer(rays);
+      if (flight[ray].accept_time <= answered_at)
+        fail($sformatf("hit accepted @%0d, before the last of the sixteen misses was answered @%0d", flight[ray].accept_time, answered_at));
+      if (latency_of[ray] != HIT_LATENCY)
+        fail($sformatf("hit after the sixteen misses: latency %0d, expected %0d", latency_of[ray], HIT_LATENCY));
+      if (cnt_reads - reads_before != 16)
+        fail($sformatf("%0d reads for sixteen misses", cnt_reads - reads_before));
+      check_counters("sixteen misses under SERIAL_MISS");
+      test_end("serial_16_outstanding", $sformatf("SERIAL_MISS set with 16 reads held: all 16 answered, a hit waiting behind them accepted %0d cycles after the last answer, latency %0d",
+                                                  flight[ray].accept_time - answered_at, latency_of[ray]));
+
+      // set SERIAL_MISS with the park full
+      test_begin();
+      serial_config(0, 7'h4A);
+      reads_before = cnt_reads;
+      accepted_before = cnt_requests;
+      rays.delete();
+      for (int j = 0; j < 32; j++)
+        lines.push_back(node_addr(new_tag(), j));
+      l1_hold = 1;
+      for (int i = 0; i < 64; i++) begin
+        send_ray(rebase(lines[i % 32], 0), 0, ray);
+        rays.push_back(ray);
+      end
+      send_ray(rebase(hot, 0), 0, late_ray);
+      waited = 0;
+      while (!finished && waited <= 2000 && cnt_requests - accepted_before < 64) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (waited > 2000)
+        fail($sformatf("%0d of 64 requests accepted with the L1 holding", cnt_requests - accepted_before));
+      wait_outstanding("64 parked requests", 16);
+      cycles(40);
+      check_status("STATUS with 64 requests parked, SERIAL_MISS clear", 16, 64);
+      serial_config(1, 7'h4A);
+      check_status("STATUS with 64 requests parked, SERIAL_MISS set", 16, 64);
+      l1_hold = 0;
+      wait_idle("64 parked requests released");
+      answered_at = last_answer(rays);
+      if (flight[late_ray].accept_time <= answered_at)
+        fail($sformatf("hit accepted @%0d, before the last of 64 parked requests was answered @%0d", flight[late_ray].accept_time, answered_at));
+      if (cnt_reads - reads_before != 32)
+        fail($sformatf("%0d reads for 64 requests on 32 lines", cnt_reads - reads_before));
+      check_counters("64 parked requests under SERIAL_MISS");
+      test_end("serial_64_parked", $sformatf("SERIAL_MISS set with 64 requests on 32 lines parked and 16 reads held: all answered with 32 reads, a hit waiting behind them accepted %0d cycles after the last answer",
+                                             flight[late_ray].accept_time - answered_at));
+    endtask
+
+    static task automatic serial_set_and_clear();
+      logic [39:0] hot;
+      logic [39:0] first;
+      int ray;
+      int unsigned reads_before;
+      int holds_before;
+      int holds;
+      int under;
+
+      // set and clear SERIAL_MISS with four reads held
+      test_begin();
+      serial_config(0, 7'h5C);
+      hot = node_addr(new_tag(), 62);
+      warm(hot, 0);
+      reads_before = cnt_reads;
+      l1_hold = 1;
+      first = node_addr(new_tag(), 1);
+      send(first, 0);
+      for (int s = 1; s < 4; s++)
+        send(node_addr(new_tag(), 2 * s + 1), 0);
+      wait_until_accepted("four misses");
+      wait_outstanding("four misses", 4);
+      send_ray(rebase(hot, 0), 0, ray);
+      wait_answered("hit under four misses, SERIAL_MISS clear", ray);
+      if (latency_of[ray] != HIT_LATENCY)
+        fail($sformatf("hit under four misses, SERIAL_MISS clear: latency %0d, expected %0d", latency_of[ray], HIT_LATENCY));
+      serial_config(1, 7'h5C);
+      send_ray(rebase(hot, 0), 0, ray);
+      expect_waiting("hit after SERIAL_MISS was set with four reads held", 40);
+      serial_config(0, 7'h5C);
+      expect_accepted("hit after SERIAL_MISS was cleared with four reads held", SERIAL_CLEAR_ACCEPT);
+      wait_answered("hit after SERIAL_MISS was cleared", ray);
+      under = latency_of[ray];
+      if (under != HIT_LATENCY)
+        fail($sformatf("hit after SERIAL_MISS was cleared with four reads held: latency %0d, expected %0d", under, HIT_LATENCY));
+      send(rebase(first, 0), 0);
+      expect_accepted("miss on a held line after SERIAL_MISS was cleared", 4);
+      l1_hold = 0;
+      wait_idle("four misses released");
+      if (cnt_reads - reads_before != 4)
+        fail($sformatf("%0d reads for four lines and a merged miss", cnt_reads - reads_before));
+      check_counters("SERIAL_MISS set and cleared with reads held");
+
+      // write SERIAL_MISS during random traffic
+      holds_before = serial_starts[SERIAL_FIRST_LINE] + serial_starts[SERIAL_SECOND_LINE] + serial_starts[SERIAL_WRITE];
+      build_pool(20, 1, 6, 8, 5);
+      l1_lat_min = 4;
+      l1_lat_max = 30;
+      l1_order = ORDER_RANDOM;
+      l1_arready_pct = 80;
+      sched_valid_pct = 90;
+      fork
+        random_traffic(900, 40, 0, 0);
+        begin
+          for (int i = 0; i < 12; i++) begin
+            cycles(urange(40, 200));
+            serial_config(i % 2 == 0, 7'(rand32()));
+          end
+        end
+      join
+      wait_idle("traffic with SERIAL_MISS written");
+      check_counters("SERIAL_MISS written during traffic");
+      holds = serial_starts[SERIAL_FIRST_LINE] + serial_starts[SERIAL_SECOND_LINE] + serial_starts[SERIAL_WRITE] - holds_before;
+      if (holds == 0)
+        fail("no hold seen while SERIAL_MISS was set during random traffic");
+      l1_defaults();
+      sched_defaults();
+      test_end("serial_set_and_clear", $sformatf("set with 4 reads held: hit waits; cleared: hit accepted, latency %0d, miss merged into a held read; 12 writes during random traffic, %0d misses seen under the bit",
+                                                 under, holds));
+    endtask
+
+    static task automatic serial_invalidate();
+      logic [39:0] hot;
+      logic [31:0] value;
+      int flushes_before;
+      int alone;
+      int both;
+      int waited;
+
+      test_begin();
+      flushes_before = flushes;
+
+      // invalidate with a held miss and SERIAL_MISS clear
+      serial_config(0, 7'h02);
+      hot = node_addr(new_tag(), 61);
+      warm(hot, 0);
+      l1_hold = 1;
+      send(node_addr(new_tag(), 5), 0);
+      send(rebase(hot, 0), 0);
+      send(rebase(hot, 0), 0);
+      wait_until_accepted("requests before the invalidation");
+      wait_outstanding("miss before the invalidation", 1);
+      invalidate_begin();
+      csr_write_reg(REG_CONTROL, 32'd1);
+      inval_state = 2;
+      cycles(30);
+      if (sched_ready !== 1'b0)
+        fail("sched_ready high while an invalidation waits for a held read");
+      l1_hold = 0;
+      time_drain("invalidation, SERIAL_MISS clear", alone);
+      waited = 0;
+      while (!finished && waited < FLUSH_LIMIT && inval_state != 0) begin
+        @(posedge clk);
+        waited++;
+      end
+      wait_idle("invalidation, SERIAL_MISS clear");
+
+      // invalidate during a hold
+      serial_config(1, 7'h02);
+      warm(hot, 0);
+      l1_hold = 1;
+      send(node_addr(new_tag(), 7), 0);
+      send(rebase(hot, 0), 0);
+      wait_outstanding("held miss under SERIAL_MISS", 1);
+      cycles(20);
+      invalidate_begin();
+      csr_write_reg(REG_CONTROL, 32'd1);
+      inval_state = 2;
+      csr_read(REG_STATUS, value);
+      if (value[0] !== 1'b1)
+        fail($sformatf("STATUS %h with an invalidation pending under SERIAL_MISS, INVALIDATE_BUSY clear", value));
+      send(rebase(hot, 0), 0);
+      expect_waiting("request during a hold and a pending invalidation", 30);
+      l1_hold = 0;
+      time_drain("invalidation, SERIAL_MISS set", both);
+      waited = 0;
+      while (!finished && waited < FLUSH_LIMIT && inval_state != 0) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (inval_state != 0)
+        fail("invalidation under SERIAL_MISS not done after the drain");
+      if (both > alone && both > SERIAL_RISE_LIMIT)
+        fail($sformatf("sched_ready rose %0d cycles after the drain with a hold and an invalidation, %0d with the invalidation alone", both, alone));
+      wait_idle("request after the invalidation, SERIAL_MISS set");
+      if (flushes - flushes_before != 2)
+        fail($sformatf("%0d flushes for two invalidations", flushes - flushes_before));
+
+      // invalidate an idle block
+      invalidate_idle();
+      check_counters("invalidation under SERIAL_MISS");
+      test_end("serial_invalidate", $sformatf("INVALIDATE with a held miss: sched_ready %0d cycles after the drain with SERIAL_MISS clear, %0d with it set, the next request misses and holds; idle invalidation",
+                                              alone, both));
+    endtask
+
+    static task automatic serial_core_reset();
+      logic [39:0] hot;
+      int ray;
+      int waited;
+
+      test_begin();
+      serial_config(1, 7'h25);
+      hot = node_addr(new_tag(), 60);
+      warm(hot, 0);
+      l1_hold = 1;
+      send(node_addr(new_tag(), 9), 0);
+      wait_outstanding("held miss before the core reset", 1);
+      cycles(10);
+      send(rebase(hot, 0), 0);
+      expect_waiting("hit behind a held miss before the core reset", 40);
+      core_reset_pulse(6);
+      l1_hold = 0;
+
+      // check that the reset ends the hold
+      send_ray(rebase(hot, 0), 0, ray);
+      waited = 0;
+      while (waited <= READY_LIMIT && (sched_active || sched_queue.size() > 0)) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (waited > READY_LIMIT)
+        fail($sformatf("request after a core reset that ended a hold not accepted within %0d cycles", READY_LIMIT));
+      wait_idle("request after the core reset");
+      csr_expect(REG_CONFIG, 32'h0000_00A5, 32'hFFFF_FFFF, "CONFIG after a core reset");
+      warm(hot, 0);
+      serial_probe("SERIAL_MISS kept through a core reset", hot, 11, 1);
+
+      // write SERIAL_MISS in a core reset
+      @(posedge clk);
+      #(period_ns / 4.0);
+      rst_n = 1'b0;
+      repeat (CORE_RESET_SEEN) @(posedge csr_clk);
+      serial_config(0, 7'h25);
+      csr_expect(REG_CONFIG, 32'h0000_0025, 32'hFFFF_FFFF, "CONFIG written in a core reset");
+      @(posedge clk);
+      #(period_ns / 4.0);
+      rst_n = 1'b1;
+      warm(hot, 0);
+      serial_probe("SERIAL_MISS cleared in a core reset", hot, 13, 0);
+      @(posedge clk);
+      #(period_ns / 4.0);
+      rst_n = 1'b0;
+      repeat (CORE_RESET_SEEN) @(posedge csr_clk);
+      serial_config(1, 7'h25);
+      @(posedge clk);
+      #(period_ns / 4.0);
+      rst_n = 1'b1;
+      warm(hot, 0);
+      serial_probe("SERIAL_MISS set in a core reset", hot, 15, 1);
+      check_counters("core resets under SERIAL_MISS");
+      test_end("serial_core_reset", $sformatf("core reset during a hold: request after it accepted in %0d cycles, bit kept and still holding; bit cleared and set in a core reset take effect",
+                                              waited));
+    endtask
+
+    static task automatic serial_register_reset();
+      logic [39:0] hot;
+      int ray;
+
+      // keep a hold through a register reset
+      test_begin();
+      serial_config(1, 7'h33);
+      hot = node_addr(new_tag(), 59);
+      warm(hot, 0);
+      l1_hold = 1;
+      send(node_addr(new_tag(), 17), 0);
+      wait_outstanding("held miss before the register reset", 1);
+      cycles(10);
+      send_ray(rebase(hot, 0), 0, ray);
+      @(posedge csr_clk);
+      #1.0;
+      csr_rst_n = 1'b0;
+      expect_waiting("hit behind a held miss in a register reset", 60);
+      serial_register_reset_end("CONFIG after a register reset during a hold");
+      expect_accepted("hit once the register reset ended the hold", SERIAL_CLEAR_ACCEPT);
+      wait_answered("hit after the register reset", ray);
+      if (latency_of[ray] != HIT_LATENCY)
+        fail($sformatf("hit under a held miss after the register reset: latency %0d, expected %0d", latency_of[ray], HIT_LATENCY));
+      l1_hold = 0;
+      wait_idle("held miss after the register reset");
+
+      // miss in a register reset
+      serial_config(1, 7'h33);
+      @(posedge csr_clk);
+      #1.0;
+      csr_rst_n = 1'b0;
+      l1_hold = 1;
+      send(node_addr(new_tag(), 19), 0);
+      wait_outstanding("miss in a register reset", 1);
+      cycles(10);
+      send_ray(rebase(hot, 0), 0, ray);
+      expect_waiting("hit behind a miss made in a register reset", 40);
+      serial_register_reset_end("CONFIG after a register reset with a miss in it");
+      expect_accepted("hit once the register reset ended", SERIAL_CLEAR_ACCEPT);
+      l1_hold = 0;
+      wait_idle("miss made in a register reset");
+      check_counters("register resets under SERIAL_MISS");
+      test_end("serial_register_reset", "hold kept while csr_rst_n is low, CONFIG reads 0x02 after it, the hit accepted once the first access is done; a miss in the reset holds too");
+    endtask
+
+    static task automatic serial_random();
+      int holds_before;
+
+      test_begin();
+      serial_config(1, 7'h47);
+      build_pool(24, 1, 6, 10, 5);
+      l1_lat_min = 2;
+      l1_lat_max = 40;
+      l1_order = ORDER_RANDOM;
+      l1_arready_pct = 70;
+      l1_gap_pct = 10;
+      l1_drop_pct = 2;
+      sched_valid_pct = 75;
+      sched_change_pct = 5;
+      max_outstanding = 0;
+      holds_before = serial_starts[SERIAL_FIRST_LINE] + serial_starts[SERIAL_SECOND_LINE];
+      random_traffic(1000, 40, 300, 100);
+      wait_idle("random traffic under SERIAL_MISS");
+      check_counters("random traffic under SERIAL_MISS");
+      l1_defaults();
+      sched_defaults();
+      test_end("serial_random_traffic", $sformatf("%0d requests under SERIAL_MISS with merges, error responses, unknown IDs and L1 stalls: %0d misses began a hold, up to %0d reads outstanding",
+                                                  cnt_requests, serial_starts[SERIAL_FIRST_LINE] + serial_starts[SERIAL_SECOND_LINE] - holds_before, max_outstanding));
+    endtask
+
+    static task automatic test_serial();
+      serial_read_back();
+      serial_hits();
+      serial_backlog();
+      serial_set_and_clear();
+      serial_invalidate();
+      serial_core_reset();
+      serial_register_reset();
+      serial_random();
+
+      $display("serial: %0d first-line misses, %0d second-line misses and %0d writes of 1 while a miss was served began or extended a hold",
+               serial_starts[SERIAL_FIRST_LINE], serial_starts[SERIAL_SECOND_LINE], serial_starts[SERIAL_WRITE]);
+      $display("serial: latest acceptance after a first-line miss t+%0d (allowed t+%0d), after a second-line miss t+%0d (allowed t+2 and t+%0d)",
+               serial_accept_max[SERIAL_FIRST_LINE], SERIAL_FIRST_LINE_LOW - 1, serial_accept_max[SERIAL_SECOND_LINE], SERIAL_SECOND_LINE_LOW - 1);
+      $display("serial: longest drain to sched_ready %0d cycles over %0d timed holds (bound %0d)",
+               serial_rise_max, serial_rises, SERIAL_RISE_LIMIT);
+      $display("serial: hits between misses at %.2f cycles per node and %.2f triangles a cycle",
+               serial_node_cycles, serial_tri_rate);
+      $display("serial: %0d lookup cycles checked, %0d requests on a line that may have been present, %0d of those lines seen to miss by their read",
+               serial_lookups, serial_unsure, serial_found);
+      $display("serial: %0d cycles with a request known to be parked and no read offered or outstanding", serial_park_only);
+      $display("serial: faults: %0d lookup cycles high, %0d cycles high while a miss was served, %0d holds high before the drain, %0d followers out of place, %0d late rises",
+               serial_faults[SERIAL_CHECK_LOOKUP], serial_faults[SERIAL_CHECK_READ], serial_faults[SERIAL_CHECK_HELD],
+               serial_faults[SERIAL_CHECK_FOLLOW], serial_faults[SERIAL_CHECK_RISE]);
+      if (serial_starts[SERIAL_FIRST_LINE] == 0 || serial_starts[SERIAL_SECOND_LINE] == 0 || serial_starts[SERIAL_WRITE] == 0
+          || serial_rises == 0 || serial_lookups == 0)
+        fail("serial: a kind of hold, the lookup cycle or the drain timing was never seen");
+    endtask
+
   endclass
 
   // ---------------------------------------------------------------------------
@@ -5815,6 +6839,37 @@ module nfu_tb;
     box_open_ray = 0;
     tri_open = 0;
     tri_open_ray = 0;
+    serial_on = 0;
+    serial_held = 0;
+    serial_flagged = 0;
+    serial_low_from = 0;
+    serial_cause = 0;
+    serial_kind = SERIAL_FIRST_LINE;
+    serial_cause_ray = -1;
+    for (int k = 0; k < 3; k++)
+      serial_starts[k] = 0;
+    serial_accept_max[SERIAL_FIRST_LINE] = -1;
+    serial_accept_max[SERIAL_SECOND_LINE] = -1;
+    serial_rise_open = 0;
+    serial_rise_max = -1;
+    serial_rises = 0;
+    for (int k = 0; k < 5; k++) begin
+      serial_faults[k] = 0;
+      serial_reported[k] = 0;
+    end
+    serial_recent.delete();
+    serial_parked.delete();
+    serial_park_only = 0;
+    serial_ar_waiting = 0;
+    serial_lookups = 0;
+    serial_unsure = 0;
+    serial_found = 0;
+    serial_node_cycles = 0.0;
+    serial_tri_rate = 0.0;
+    block_busy = 0;
+    drain_time = 0;
+    drain_rise_time = 0;
+    drain_rise_open = 0;
     csr_cmd_valid = 0;
     csr_cmd_done = 0;
     csr_cmd_write = 0;
@@ -5893,6 +6948,7 @@ module nfu_tb;
       "review": test_program::test_review();
       "cache": test_program::test_cache();
       "protocol": test_program::test_protocol();
+      "serial": test_program::test_serial();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     test_program::cycles(10);
