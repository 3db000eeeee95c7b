// Arnica-NFU testbench

`timescale 1ns/1ps

module nfu_tb;
  import nfu_ref::*;

  localparam int CPC = 4;
  localparam int NODE_BEATS = (6 + CPC - 1) / CPC;
  localparam int NODE_SLOTS = (NODE_BEATS > 2) ? NODE_BEATS : 2;
  localparam int BLOCK_SLOTS = 2;
  localparam int NODE_CYCLES = 2;
  localparam int HIT_LATENCY = 8;
  localparam real CSR_PERIOD_NS = 4.0;

  localparam logic [31:0] ID_VALUE = 32'h4E46_5531;
  localparam logic [7:0] CONFIG_RESET = 8'h02;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_00FF;
  localparam int SERIAL_MISS_BIT = 7;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_REQUESTS = 8'h10;
  localparam logic [7:0] REG_HITS = 8'h14;
  localparam logic [7:0] REG_MISSES = 8'h18;
  localparam logic [7:0] REG_READS = 8'h1C;
  localparam logic [7:0] REG_ERRORS = 8'h20;
  localparam logic [7:0] REG_DROPS = 8'h24;
  localparam logic [31:0] STATUS_FIELDS = 32'h007F_1F01;

  // Bench bounds where the specification gives no number. The bench drops
  // its requests in flight RESET_EDGES cycles into a reset, or at once when
  // the reset input is high again before then. Every fall of a reset input
  // starts a reset of at least RESET_EDGES + 1 cycles in the bench, even a
  // pulse that meets no edge, because the block must reset its whole domain
  // for any pulse and the units at the far end are reset with it. A filled line is
  // taken as present FILL_MARGIN cycles after its R beat; inside that window
  // a request may hit or miss. The register domain sees a core reset only
  // after CORE_RESET_SEEN cycles of csr_clk.
  localparam int RESET_EDGES = 3;
  localparam real SHORT_PULSE = 0.35;
  localparam int FILL_MARGIN = 32;
  localparam int CORE_RESET_SEEN = 4;
  localparam int COUNT_LAG = 16;
  localparam int CSR_RELEASE_LIMIT = 8;

  // Register access times in csr_clk cycles, from the rise of csr_req. The
  // first access after a register reset waits for the reload of CONFIG, so it
  // may take until CSR_FIRST_LIMIT cycles after the rise of csr_rst_n if that
  // is later.
  localparam int CSR_LOCAL_LIMIT = 2;
  localparam int CSR_CORE_LIMIT = 8;
  localparam int CSR_FIRST_LIMIT = 20;

  // A core reset that begins less than about three csr_clk cycles before
  // csr_ack rises may leave the value read before it. The bench takes half a
  // cycle more, and demands zero read data for a reset that begins earlier.
  localparam real CORE_RESET_WINDOW_NS = 3.5 * CSR_PERIOD_NS;
  localparam int READY_LIMIT = 32;
  localparam int RREADY_LOW_LIMIT = 64;

  // Every accepted request must be answered within a limit counted in cycles
  // in which the L1 model neither holds its answers nor stalls AR. A request
  // can wait behind every other park word, and under set conflicts a
  // triangle block may need up to ROUND_TRIPS replays, each after a read,
  // one after another. A round trip is the L1 latency bound of the test plus
  // ROUND_TRIP_CYCLES of AR, fill, replay and output, so the limit is
  // 64 x 5 x (latency + 32), 14,080 cycles at the default latency of 12 and
  // 16,640 at 20.
  localparam int PARK_WORDS = 64;
  localparam int ROUND_TRIPS = 5;
  localparam int ROUND_TRIP_CYCLES = 32;

  // An invalidation of an idle block sets its pending flag at one edge and
  // clears the lines at the next, and sched_ready follows one edge later, so
  // sched_ready is low for exactly two cycles.
  localparam int INVALIDATE_IDLE_LOW = 2;

  // Serial misses. With SERIAL_MISS set, sched_ready is low SERIAL_LOOKUP_LOW
  // cycles after every accepted request. It stays low from SERIAL_FIRST_LINE_LOW
  // cycles after a request that misses its first line, or SERIAL_SECOND_LINE_LOW
  // after a block that misses only its second, until the block drains, and it
  // is high again at most SERIAL_RISE_LIMIT cycles after the drain. The copy
  // changes before a write completes, so a request that waits when the bit is
  // cleared is accepted within SERIAL_CLEAR_ACCEPT cycles of the completion.
  // Each acceptance is kept SERIAL_RECENT cycles, for its lookup cycle and to
  // match the read that it may start.
  localparam int SERIAL_LOOKUP_LOW = 3;
  localparam int SERIAL_FIRST_LINE_LOW = 3;
  localparam int SERIAL_SECOND_LINE_LOW = 5;
  localparam int SERIAL_RISE_LIMIT = 7;
  localparam int SERIAL_CLEAR_ACCEPT = 3;
  localparam int SERIAL_RECENT = 5;
  localparam int SERIAL_FIRST_LINE = 0;
  localparam int SERIAL_SECOND_LINE = 1;
  localparam int SERIAL_WRITE = 2;
  localparam int SERIAL_CHECK_LOOKUP = 0;
  localparam int SERIAL_CHECK_READ = 1;
  localparam int SERIAL_CHECK_HELD = 2;
  localparam int SERIAL_CHECK_FOLLOW = 3;
  localparam int SERIAL_CHECK_RISE = 4;

  // Under SERIAL_MISS no request is accepted while the lookups of an earlier
  // one are undecided, which lasts until SERIAL_NODE_EDGES edges after a node
  // and SERIAL_BLOCK_EDGES after a block, and the reads in flight are those of
  // one request. The reads count from the first drain with the bit set.
  localparam int SERIAL_NODE_EDGES = 4;
  localparam int SERIAL_BLOCK_EDGES = 5;
  localparam int SERIAL_CHECK_UNDECIDED = 5;
  localparam int SERIAL_CHECK_READS = 6;
  localparam int SERIAL_CHECKS = 7;

  // The register reset cases judge the spacing of acceptances for
  // RELOAD_WINDOW cycles after csr_ack rises, and want a miss accepted in
  // every trial within RELOAD_EARLY cycles of it.
  localparam real RELOAD_WINDOW = 24.0;
  localparam real RELOAD_EARLY = 8.0;

  // Cycles from the last answer to the flush, which waits for the outputs to drain
  localparam int FLUSH_LIMIT = 40;

  // Review cases R11 and R13. A round of R11 is one read of a line of block
  // T. With a pin or a joint fetch T leaves by its second read, and one
  // more read is allowed.
  localparam int SET_PAIR_LATENCY = 20;
  localparam int STREAM_LATENCY = 50;
  localparam int STREAM_ROUNDS = 40;
  localparam int STREAM_ROUND_LIMIT = 3;
  localparam int STREAM_DELAYS [6] = '{10, 2, 6, 14, 18, 22};
  localparam int MAX_ERRORS = 20;

  // Review case R16. The block under test lies TURN_GAP park words after the
  // block that holds the turn, and PRESSURE_LINES new lines fill its set.
  localparam int TURN_GAP = 12;
  localparam int PRESSURE_LINES = 7;

  // Review cases R3 and R15. HEAD_ROUNDS entries are freed one at a time
  // while new misses arrive, and each line that pins a way of the held
  // line's set keeps PIN_WAITERS requests, enough to outlast the return of X.
  localparam int HEAD_ROUNDS = 6;
  localparam int HEAD_STREAM = 6;
  localparam int PIN_WAITERS = 12;

  // Due time of a read that the L1 model keeps back
  localparam longint L1_DUE_NEVER = 64'h0FFF_FFFF_FFFF_FFFF;

  localparam int ORDER_FIFO = 0;
  localparam int ORDER_LIFO = 1;
  localparam int ORDER_RANDOM = 2;
  localparam int ORDER_ASCENDING = 3;
  localparam int ORDER_DESCENDING = 4;

  // Ports
  logic clk;
  logic rst_n;
  logic csr_clk;
  logic csr_rst_n;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic sched_valid;
  logic sched_ready;
  logic [11:0] sched_ray_id;
  logic [39:0] sched_addr;
  logic sched_is_tri;
  logic box_valid;
  logic [11:0] box_ray_id;
  logic box_last;
  logic box_err;
  logic [CPC*32-1:0] box_lo_x;
  logic [CPC*32-1:0] box_lo_y;
  logic [CPC*32-1:0] box_lo_z;
  logic [CPC*32-1:0] box_hi_x;
  logic [CPC*32-1:0] box_hi_y;
  logic [CPC*32-1:0] box_hi_z;
  logic [CPC*8-1:0] box_meta;
  logic [31:0] box_child_base;
  logic tri_valid;
  logic [11:0] tri_ray_id;
  logic tri_last;
  logic tri_err;
  logic [3:0] tri_mask;
  logic [11:0] tri_index;
  logic [1151:0] tri_vertex;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic csr_req;
  logic csr_ack;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

  nfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sched_valid(sched_valid),
    .sched_ready(sched_ready),
    .sched_ray_id(sched_ray_id),
    .sched_addr(sched_addr),
    .sched_is_tri(sched_is_tri),
    .box_valid(box_valid),
    .box_ray_id(box_ray_id),
    .box_last(box_last),
    .box_err(box_err),
    .box_lo_x(box_lo_x),
    .box_lo_y(box_lo_y),
    .box_lo_z(box_lo_z),
    .box_hi_x(box_hi_x),
    .box_hi_y(box_hi_y),
    .box_hi_z(box_hi_z),
    .box_meta(box_meta),
    .box_child_base(box_child_base),
    .tri_valid(tri_valid),
    .tri_ray_id(tri_ray_id),
    .tri_last(tri_last),
    .tri_err(tri_err),
    .tri_mask(tri_mask),
    .tri_index(tri_index),
    .tri_vertex(tri_vertex),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  // ---------------------------------------------------------------------------
  // Clocks

  real period_ns;
  int period_ps;
  int high_ps;

  // Split the period in whole picoseconds, so that every simulator makes the same clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Offset csr_clk from clk, since the two are asynchronous
  initial begin
    csr_clk = 1'b0;
    #1.37;
    forever begin
      #(CSR_PERIOD_NS / 2.0);
      csr_clk = ~csr_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state and reporting

  string test_name;
  int unsigned seed;
  int errors;
  bit finished;
  int test_errors_at_start;
  longint now;
  longint csr_now;

  // ---------------------------------------------------------------------------
  // Random numbers (own generator, so that runs repeat on every simulator)

  longint unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic logic [511:0] rand512();
    logic [511:0] value;
    for (int w = 0; w < 16; w++)
      value[32*w +: 32] = rand32();
    return value;
  endfunction

  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // ---------------------------------------------------------------------------
  // L1 memory contents

  line_t mem_override [logic [33:0]];
  bit mem_bad [logic [33:0]];
  int unsigned mem_version;

  // Most lines get a node-like shape (moderate origins, exponents a few steps
  // below them), so that the normal rounding paths see real work. The rest
  // stay raw random bits, which reach NaN, infinity and overflow.
  function automatic line_t mem_line(logic [33:0] line);
    line_t data;
    longint unsigned key;
    longint unsigned shape;
    int origin_exp;

    if (mem_override.exists(line))
      return mem_override[line];
    key = mix64({30'd0, line} ^ (longint'(mem_version) << 40));
    for (int w = 0; w < 8; w++)
      data[64*w +: 64] = mix64(key + longint'(w));
    shape = mix64(key ^ 64'h5A5A_0F0F_3C3C_9696);
    if (shape[3:0] < 4'd11) begin
      for (int a = 0; a < 3; a++) begin
        origin_exp = 100 + int'(shape[8*a + 8 +: 6]);
        data[32*a + 23 +: 8] = 8'(origin_exp);
        data[8*(12 + a) +: 8] = 8'(origin_exp - int'(shape[8*a + 40 +: 4]));
      end
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard

  typedef struct {
    bit is_tri;
    logic [39:0] addr;
    logic [33:0] line0;
    logic [33:0] line1;
    longint accept_time;
    real accept_ns;
    int beats;
    int outstanding_at_accept;
    bit after_write;
    bit after_flush;
    bit err;
    bit data_known;
    line_t data0;
    line_t data1;
  } flight_t;

  flight_t flight [4096];
  bit in_flight [4096];
  bit ray_reserved [4096];
  int latency_of [4096];
  longint answer_time [4096];
  longint answer_served [4096];
  int next_ray;
  int inflight_count;
  int answered;

  int line_need [logic [33:0]];
  line_t fill_data [logic [33:0]];
  bit fill_err [logic [33:0]];
  longint fill_time [logic [33:0]];
  int set_lines [64];

  // Event counts since the last core reset, as the block must count them
  int unsigned cnt_requests;
  int unsigned cnt_reads;
  int unsigned cnt_errors;
  int unsigned cnt_drops;
  int unsigned cnt_must_hit;
  int unsigned cnt_must_miss;
  int unsigned cnt_either;
  int unsigned total_requests;
  int unsigned total_reads;
  int unsigned total_error_beats;
  int unsigned total_drops;

  int unsigned hist_requests [64];
  int unsigned hist_reads [64];
  int unsigned hist_drops [64];

  // Throughput window
  bit measure;
  longint box_first_time;
  longint box_last_time;
  int nodes_done;
  longint tri_first_time;
  longint tri_last_time;
  int blocks_done;
  int triangles_done;
  int stream_max_latency;

  // Dequantizer results seen, by kind
  int seen_subnormal;
  int seen_neg_zero;
  int seen_pos_zero;
  int seen_nan;
  int seen_inf;
  int seen_max_finite;
  int seen_normal;

  function automatic logic [33:0] node_line(logic [39:0] addr);
    return addr[39:6];
  endfunction

  function automatic logic [33:0] block_even(logic [39:0] addr);
    return {addr[39:7], 1'b0};
  endfunction

  function automatic void need_add(logic [33:0] line, int delta);
    if (!line_need.exists(line))
      line_need[line] = 0;
    line_need[line] = line_need[line] + delta;
    if (line_need[line] <= 0)
      line_need.delete(line);
  endfunction

  // 0 absent, 1 present, 2 either
  function automatic int line_state(logic [33:0] line);
    if (!fill_data.exists(line))
      return 0;
    if (set_lines[line[5:0]] > 4)
      return 2;
    if (now - fill_time[line] > longint'(FILL_MARGIN))
      return 1;
    return 2;
  endfunction

  function automatic void clear_cache_view();
    fill_data.delete();
    fill_err.delete();
    fill_time.delete();
    for (int s = 0; s < 64; s++)
      set_lines[s] = 0;
  endfunction

  function automatic int new_ray();
    for (int i = 0; i < 4096; i++) begin
      next_ray = (next_ray + 1) % 4096;
      if (!ray_reserved[next_ray]) begin
        ray_reserved[next_ray] = 1;
        return next_ray;
      end
    end
    fail("bench ran out of ray IDs");
    return 0;
  endfunction

  function automatic void classify_value(logic [31:0] value);
    if (value[30:23] == 8'hFF)
      if (value[22:0] != 0)
        seen_nan++;
      else
        seen_inf++;
    else if (value == 32'h8000_0000)
      seen_neg_zero++;
    else if (value == 32'h0000_0000)
      seen_pos_zero++;
    else if (value[30:23] == 0)
      seen_subnormal++;
    else if (value[30:0] == LARGEST_FINITE[30:0])
      seen_max_finite++;
    else
      seen_normal++;
  endfunction

  // ---------------------------------------------------------------------------
  // Scheduler driver

  typedef struct {
    logic [39:0] addr;
    bit is_tri;
    int ray;
  } sched_item_t;

  sched_item_t sched_queue [$];
  sched_item_t sched_current;
  bit sched_active;
  int sched_valid_pct;
  int sched_change_pct;
  bit sched_hold;
  longint last_accept_time;

  // L1 model
  typedef struct {
    bit busy;
    logic [33:0] line;
    longint due;
  } read_t;

  read_t reads [16];
  int read_order [$];
  int outstanding;
  int max_outstanding;
  bit l1_hold;
  bit l1_ar_stall;
  int release_ray;
  int release_delay;
  bit release_armed;
  bit hold_one;
  bit hold_one_kept;
  logic [33:0] hold_line;
  bit held_lines [logic [33:0]];
  int l1_lat_min;
  int l1_lat_max;
  int l1_order;
  int l1_arready_pct;
  int l1_gap_pct;
  int l1_drop_pct;
  int l1_exokay_pct;
  logic [33:0] fill_log [$];
  logic [3:0] fill_id_log [$];
  logic [33:0] ar_log [$];
  logic [6:0] ar_config_of [logic [33:0]];
  logic [3:0] inject_ids [$];
  bit beat_on_ar;
  int rready_low;
  int rready_low_max;

  bit r_active;
  bit r_drop;
  bit drop_now;
  logic [3:0] drop_id;
  logic [3:0] r_id;
  logic [511:0] r_data;
  logic [1:0] r_resp;
  bit ar_waiting;
  logic [3:0] ar_prev_id;
  logic [39:0] ar_prev_addr;
  logic [7:0] ar_prev_len;
  logic [2:0] ar_prev_size;
  logic [1:0] ar_prev_burst;
  logic [3:0] ar_prev_cache;
  logic [2:0] ar_prev_prot;

  // Expected CONFIG in the core: {SERIAL_MISS, ARPROT, ARCACHE}
  logic [7:0] cfg_now;
  logic [7:0] cfg_alt;
  bit cfg_alt_on;

  // Invalidation: 0 none, 1 write issued, 2 write done and waiting for the flush.
  // Requests accepted while the write crosses may come before or after the
  // flush, so they count as either a hit or a miss.
  int inval_state;
  int flushes;
  int idle_pulses;
  int idle_low;
  bit idle_low_open;
  bit ready_before;
  longint inval_start_time;
  longint flush_time;

  // Response time in cycles of L1 service
  longint served_cycles;
  longint served_at_accept [4096];
  int response_limit_of [4096];
  bit late_flag [4096];
  int response_max;
  int late_count;
  bit late_reported;

  // Core reset tracking
  int core_reset_age;
  bit core_judged;
  bit core_fell;
  bit core_cleared;
  bit box_open;
  int box_open_ray;
  bit tri_open;
  int tri_open_ray;

  // Serial misses
  typedef struct {
    longint accept_time;
    int ray;
    bit block;
    bit unsure0;
    bit unsure1;
  } serial_accept_t;

  typedef struct {
    int ray;
    longint accept_time;
    longint from;
    logic [33:0] line;
  } serial_park_t;

  bit serial_on;
  bit serial_held;
  bit serial_flagged;
  longint serial_low_from;
  longint serial_cause;
  int serial_kind;
  int serial_cause_ray;
  int serial_starts [3];
  int serial_accept_max [2];
  bit serial_rise_open;
  int serial_rise_max;
  int serial_rises;
  int serial_faults [SERIAL_CHECKS];
  bit serial_reported [SERIAL_CHECKS];
  serial_accept_t serial_recent [$];
  serial_park_t serial_parked [$];
  int serial_park_only;
  bit serial_ar_waiting;
  int serial_lookups;
  int serial_unsure;
  int serial_found;
  real serial_node_cycles;
  real serial_tri_rate;
  int serial_undecided;
  bit serial_reads_alone;
  int serial_reads_max;
  int serial_read_pairs;

  // Last drain of the block and the first sched_ready after it, in every mode
  bit block_busy;
  longint drain_time;
  longint drain_rise_time;
  bit drain_rise_open;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("response time: longest %0d cycles of L1 service, %0d requests over their limit",
             response_max, late_count);
    $display("register access time: answered locally %0d, longest %.1f csr_clk cycles (bound %0d); through the core %0d, longest %.1f (bound %0d); first after a register reset %0d, longest %.1f from the rise of csr_rst_n (bound %0d) and %.1f from csr_req",
             csr_local_count, csr_local_worst, CSR_LOCAL_LIMIT, csr_core_count, csr_core_worst, CSR_CORE_LIMIT,
             csr_first_count, csr_first_worst, CSR_FIRST_LIMIT, csr_first_req_worst);
    $display("summary: test=%s errors=%0d requests=%0d answered=%0d reads=%0d error_beats=%0d drops=%0d cycles=%0d",
             test_name, errors, total_requests, answered, total_reads, total_error_beats, total_drops, now);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR @%0d: %s", now, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void test_begin();
    test_errors_at_start = errors;
    late_reported = 0;
    for (int k = 0; k < SERIAL_CHECKS; k++)
      serial_reported[k] = 0;
  endfunction

  function automatic void test_end(string name, string detail);
    if (errors == test_errors_at_start)
      $display("test %s: %s ... ok", name, detail);
    else
      $display("test %s: %s ... FAILED (%0d errors)", name, detail, errors - test_errors_at_start);
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock cycle: observe the outputs, then drive the inputs for the next edge

  always @(negedge clk) begin
    if (!finished) begin
      now = now + 1;
      core_cycle();
    end
  end

  function automatic void core_cycle();
    bit in_reset;
    bit reset_held;

    if (rst_n === 1'b0 || core_fell || (core_reset_age >= 0 && core_reset_age < RESET_EDGES)) begin
      if (core_reset_age < 0) begin
        core_reset_age = 0;
        l1_clear();
        sched_flush();
      end else begin
        core_reset_age++;
      end

      // drop the requests at once when the input is already high again
      if (!core_cleared && (core_reset_age == RESET_EDGES || rst_n === 1'b1)) begin
        scoreboard_clear();
        core_judged = 1;
        core_cleared = 1;
      end
      core_fell = 0;
    end else begin
      core_reset_age = -1;
      core_cleared = 0;
    end
    in_reset = (core_reset_age >= 0);
    reset_held = (core_reset_age >= RESET_EDGES && rst_n === 1'b0);
    if (!in_reset && !l1_hold && !l1_ar_stall && !hold_one && held_lines.size() == 0)
      served_cycles++;
    if (now % 32 == 0)
      response_watch();

    if (core_judged) begin
      if (reset_held) begin
        if (sched_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || box_valid !== 1'b0 || tri_valid !== 1'b0)
          fail($sformatf("core reset held, but sched_ready %b axi_arvalid %b axi_rready %b box_valid %b tri_valid %b",
                         sched_ready, axi_arvalid, axi_rready, box_valid, tri_valid));
      end else if ($isunknown({sched_ready, axi_arvalid, axi_rready, box_valid, tri_valid})) begin
        fail($sformatf("unknown control output: sched_ready %b axi_arvalid %b axi_rready %b box_valid %b tri_valid %b",
                       sched_ready, axi_arvalid, axi_rready, box_valid, tri_valid));
      end
      if (!reset_held) begin
        beat_checker::box_monitor(in_reset);
        beat_checker::tri_monitor(in_reset);
      end
      invalidation_watch();
      idle_invalidation_watch();
    end

    // send a beat with the ARID of a read in the first cycle that its AR is offered
    if (beat_on_ar && !in_reset && axi_arvalid === 1'b1) begin
      inject_ids.push_back(axi_arid);
      beat_on_ar = 0;
    end

    r_channel(in_reset);
    ar_channel(in_reset);
    sched_channel(in_reset);

    // longest stretch of axi_rready low outside reset
    if (!in_reset && axi_rready !== 1'b1)
      rready_low++;
    else
      rready_low = 0;
    if (rready_low > rready_low_max)
      rready_low_max = rready_low;

    // let held R beats go a set number of cycles after a chosen request is accepted
    // A delay of -1 drives the beat now, so that the edge that accepts the request also takes the beat.
    if (release_armed) begin
      if (release_delay <= 0) begin
        l1_hold = 0;
        if (!hold_one_kept)
          hold_one = 0;
        release_armed = 0;
        if (release_delay < 0 && axi_rvalid !== 1'b1)
          r_channel(in_reset);
      end else begin
        release_delay--;
      end
    end

    serial_watch(in_reset);

    hist_requests[6'(now)] = cnt_requests;
    hist_reads[6'(now)] = cnt_reads;
    hist_drops[6'(now)] = cnt_drops;
  endfunction

  function automatic void scoreboard_clear();
    for (int r = 0; r < 4096; r++)
      if (in_flight[r]) begin
        in_flight[r] = 0;
        ray_reserved[r] = 0;
      end
    inflight_count = 0;
    line_need.delete();
    clear_cache_view();
    box_open = 0;
    tri_open = 0;
    cnt_requests = 0;
    cnt_reads = 0;
    cnt_errors = 0;
    cnt_drops = 0;
    cnt_must_hit = 0;
    cnt_must_miss = 0;
    cnt_either = 0;
    inval_state = 0;
    for (int i = 0; i < 64; i++) begin
      hist_requests[i] = 0;
      hist_reads[i] = 0;
      hist_drops[i] = 0;
    end
  endfunction

  function automatic int response_limit();
    return PARK_WORDS * ROUND_TRIPS * (l1_lat_max + ROUND_TRIP_CYCLES);
  endfunction

  // Flag a request once, at the answer or while it still waits
  function automatic void response_check(int ray);
    int served;
    served = int'(served_cycles - served_at_accept[ray]);
    if (served > response_max)
      response_max = served;
    if (served > response_limit_of[ray] && !late_flag[ray]) begin
      late_flag[ray] = 1;
      late_count++;
      if (!late_reported)
        fail($sformatf("ray %0d, accepted @%0d, not answered within %0d cycles of L1 service",
                       ray, flight[ray].accept_time, response_limit_of[ray]));
      late_reported = 1;
    end
  endfunction

  function automatic void response_watch();
    for (int r = 0; r < 4096; r++)
      if (in_flight[r])
        response_check(r);
  endfunction

  function automatic void retire(int ray);
    response_check(ray);
    answer_time[ray] = now;
    answer_served[ray] = served_cycles;
    in_flight[ray] = 0;
    ray_reserved[ray] = 0;
    inflight_count--;
    answered++;
    need_add(flight[ray].line0, -1);
    if (flight[ray].is_tri)
      need_add(flight[ray].line1, -1);
  endfunction

  // Output checks, in a class so that they compile once
  class beat_checker;

    // take the data that the last fill of each line brought
    static function automatic void start_response(int ray);
      flight_t f;
      f = flight[ray];
      f.data_known = 1;
      f.err = 0;
      if (!fill_data.exists(f.line0)) begin
        fail($sformatf("ray %0d answered, but line %h has not been read since the last reset or invalidation",
                       ray, f.line0));
        f.data_known = 0;
      end else begin
        f.data0 = fill_data[f.line0];
        f.err = fill_err[f.line0];
      end
      if (f.is_tri) begin
        if (!fill_data.exists(f.line1)) begin
          fail($sformatf("ray %0d answered, but line %h has not been read since the last reset or invalidation",
                         ray, f.line1));
          f.data_known = 0;
        end else begin
          f.data1 = fill_data[f.line1];
          f.err = f.err | fill_err[f.line1];
        end
      end
      if (f.after_flush && f.data_known)
        if (fill_time[f.line0] < inval_start_time || (f.is_tri && fill_time[f.line1] < inval_start_time))
          fail($sformatf("ray %0d, accepted after the invalidation, answered from a line filled before it", ray));
      latency_of[ray] = int'(now - f.accept_time);
      flight[ray] = f;
    endfunction

    static function automatic void compare32(int ray, int beat, string field, logic [31:0] seen, logic [31:0] expected);
      if (seen !== expected)
        fail($sformatf("ray %0d beat %0d %s: expected %h, seen %h", ray, beat, field, expected, seen));
    endfunction

    // Lane bounds of a box beat: a is the axis, upper selects hi over lo
    static function automatic void compare_bound(int ray, int beat, int lane, int a, bit upper, logic [31:0] seen, logic [31:0] expected);
      string axis_name [3];
      if (seen !== expected) begin
        axis_name = '{"x", "y", "z"};
        fail($sformatf("ray %0d beat %0d lane %0d %s_%s: expected %h, seen %h", ray, beat, lane,
                       upper ? "hi" : "lo", axis_name[a], expected, seen));
      end
    endfunction

    // Box output port
    static function automatic void box_monitor(bit in_reset);
      int ray;
      int beat;
      int c;
      child_t child;
      line_t data;

      if (box_valid !== 1'b1) begin
        if (box_open && !in_reset)
          fail($sformatf("node response to ray %0d stopped after beat %0d", box_open_ray, flight[box_open_ray].beats - 1));
        box_open = 0;
        return;
      end
      if ($isunknown(box_ray_id)) begin
        fail("box beat with an unknown ray ID");
        return;
      end
      ray = int'(box_ray_id);
      if (box_open && ray != box_open_ray) begin
        fail($sformatf("box beat of ray %0d inside the response to ray %0d", ray, box_open_ray));
        box_open = 0;
      end
      if (!box_open) begin
        if (!in_flight[ray]) begin
          fail($sformatf("box beat for ray %0d, which has no request in flight", ray));
          return;
        end
        if (flight[ray].is_tri) begin
          fail($sformatf("box beat for ray %0d, which asked for a triangle block", ray));
          return;
        end
        if (flight[ray].beats != 0) begin
          fail($sformatf("box beat for ray %0d after its response ended", ray));
          return;
        end
        start_response(ray);
        box_open = 1;
        box_open_ray = ray;
        if (measure) begin
          if (nodes_done == 0)
            box_first_time = now;
          if (latency_of[ray] > stream_max_latency)
            stream_max_latency = latency_of[ray];
        end
      end

      beat = flight[ray].beats;
      data = flight[ray].data0;
      if (box_last !== (beat == NODE_BEATS - 1))
        fail($sformatf("ray %0d beat %0d: box_last %b", ray, beat, box_last));
      if (box_err !== flight[ray].err)
        fail($sformatf("ray %0d beat %0d: box_err %b, expected %b", ray, beat, box_err, flight[ray].err));
      if (flight[ray].data_known && !flight[ray].err) begin
        compare32(ray, beat, "child_base", box_child_base, node_child_base(data));
        for (int l = 0; l < CPC; l++) begin
          c = beat * CPC + l;
          if (c <= 5) begin
            child = node_child(data, c);
            compare_bound(ray, beat, l, 0, 0, box_lo_x[32*l +: 32], child.lo[0]);
            compare_bound(ray, beat, l, 1, 0, box_lo_y[32*l +: 32], child.lo[1]);
            compare_bound(ray, beat, l, 2, 0, box_lo_z[32*l +: 32], child.lo[2]);
            compare_bound(ray, beat, l, 0, 1, box_hi_x[32*l +: 32], child.hi[0]);
            compare_bound(ray, beat, l, 1, 1, box_hi_y[32*l +: 32], child.hi[1]);
            compare_bound(ray, beat, l, 2, 1, box_hi_z[32*l +: 32], child.hi[2]);
            if (box_meta[8*l +: 8] !== child.meta)
              fail($sformatf("ray %0d beat %0d lane %0d meta: expected %h, seen %h", ray, beat, l, child.meta, box_meta[8*l +: 8]));
            for (int a = 0; a < 3; a++) begin
              classify_value(child.lo[a]);
              classify_value(child.hi[a]);
            end
          end
        end
      end

      flight[ray].beats++;
      if (beat == NODE_BEATS - 1) begin
        box_open = 0;
        if (measure) begin
          nodes_done++;
          box_last_time = now;
        end
        retire(ray);
      end
    endfunction

    // Triangle output port
    static function automatic void tri_monitor(bit in_reset);
      int ray;
      int beat;
      logic [1151:0] vertex;
      logic [11:0] index;
      logic [3:0] mask;

      if (tri_valid !== 1'b1) begin
        if (tri_open && !in_reset)
          fail($sformatf("triangle response to ray %0d stopped after beat 0", tri_open_ray));
        tri_open = 0;
        return;
      end
      if ($isunknown(tri_ray_id)) begin
        fail("triangle beat with an unknown ray ID");
        return;
      end
      ray = int'(tri_ray_id);
      if (tri_open && ray != tri_open_ray) begin
        fail($sformatf("triangle beat of ray %0d inside the response to ray %0d", ray, tri_open_ray));
        tri_open = 0;
      end
      if (!tri_open) begin
        if (!in_flight[ray]) begin
          fail($sformatf("triangle beat for ray %0d, which has no request in flight", ray));
          return;
        end
        if (!flight[ray].is_tri) begin
          fail($sformatf("triangle beat for ray %0d, which asked for a node", ray));
          return;
        end
        if (flight[ray].beats != 0) begin
          fail($sformatf("triangle beat for ray %0d after its response ended", ray));
          return;
        end
        start_response(ray);
        tri_open = 1;
        tri_open_ray = ray;
        if (measure && blocks_done == 0)
          tri_first_time = now;
      end

      beat = flight[ray].beats;
      if (tri_last !== (beat == 1))
        fail($sformatf("ray %0d triangle beat %0d: tri_last %b", ray, beat, tri_last));
      if (tri_err !== flight[ray].err)
        fail($sformatf("ray %0d triangle beat %0d: tri_err %b, expected %b", ray, beat, tri_err, flight[ray].err));
      if (flight[ray].data_known) begin
        tri_beat({flight[ray].data1, flight[ray].data0}, beat, vertex, index, mask);
        if (flight[ray].err)
          mask = 4'b0000;
        if (tri_mask !== mask)
          fail($sformatf("ray %0d triangle beat %0d tri_mask: expected %b, seen %b", ray, beat, mask, tri_mask));
        if (tri_index !== index)
          fail($sformatf("ray %0d triangle beat %0d tri_index: expected %h, seen %h", ray, beat, index, tri_index));
        if (!flight[ray].err && tri_vertex !== vertex)
          for (int s = 0; s < 4; s++)
            for (int j = 0; j < 3; j++)
              for (int a = 0; a < 3; a++)
                if (tri_vertex[288*s + 96*j + 32*a +: 32] !== vertex[288*s + 96*j + 32*a +: 32])
                  fail($sformatf("ray %0d triangle beat %0d slot %0d corner %0d axis %0d: expected %h, seen %h", ray, beat, s, j, a,
                                 vertex[288*s + 96*j + 32*a +: 32], tri_vertex[288*s + 96*j + 32*a +: 32]));
        if (measure)
          for (int s = 0; s < 4; s++)
            triangles_done += int'(tri_mask[s] === 1'b1);
      end

      flight[ray].beats++;
      if (beat == 1) begin
        tri_open = 0;
        if (measure) begin
          blocks_done++;
          tri_last_time = now;
        end
        retire(ray);
      end
    endfunction

  endclass

  // The core may raise sched_ready after an invalidation only once it has drained
  function automatic void invalidation_watch();
    int older;
    int newer;
    logic [33:0] stale [$];

    if (inval_state == 2 && sched_ready === 1'b1) begin
      older = 0;
      newer = 0;
      for (int r = 0; r < 4096; r++)
        if (in_flight[r]) begin
          if (flight[r].after_write)
            newer++;
          else
            older++;
        end
      if (older != 0 || (newer == 0 && outstanding != 0))
        fail($sformatf("sched_ready high during a pending invalidation, with %0d requests in flight and %0d reads outstanding",
                       older, outstanding));

      // forget lines filled before the write, the only ones the flush surely removed
      foreach (fill_time[line])
        if (fill_time[line] < inval_start_time)
          stale.push_back(line);
      foreach (stale[i]) begin
        fill_data.delete(stale[i]);
        fill_err.delete(stale[i]);
        fill_time.delete(stale[i]);
      end
      for (int set = 0; set < 64; set++)
        set_lines[set] = 0;
      foreach (fill_time[line])
        set_lines[line[5:0]]++;
      inval_state = 0;
      flushes++;
      flush_time = now;
    end
  endfunction

  // Time the drop of sched_ready while an invalidation of an idle block is written
  function automatic void idle_invalidation_watch();
    bit quiet;

    quiet = inflight_count == 0 && outstanding == 0 && (!r_active || r_drop) && !sched_active && sched_queue.size() == 0;
    if (inval_state != 1 || !quiet) begin
      idle_low_open = 0;
    end else if (sched_ready === 1'b0) begin
      if (ready_before === 1'b1) begin
        idle_low_open = 1;
        idle_low = 0;
      end
      if (idle_low_open)
        idle_low++;
    end else if (idle_low_open) begin
      if (idle_low != INVALIDATE_IDLE_LOW)
        fail($sformatf("invalidation of an idle block held sched_ready low for %0d cycles, expected %0d", idle_low, INVALIDATE_IDLE_LOW));
      idle_pulses++;
      idle_low_open = 0;
    end
    ready_before = sched_ready;
  endfunction

  function automatic void invalidate_begin();
    inval_state = 1;
    inval_start_time = now;
  endfunction

  // ---------------------------------------------------------------------------
  // Serial misses

  function automatic void serial_begin(longint low_from, longint cause, int kind, int ray);
    if (!serial_held)
      serial_flagged = 0;
    if (!serial_held || low_from < serial_low_from) begin
      serial_low_from = low_from;
      serial_cause = cause;
      serial_kind = kind;
      serial_cause_ray = ray;
    end
    serial_held = 1;
    serial_starts[kind]++;
  endfunction

  // Count every fault, and report the first of each check in a test
  function automatic void serial_fault(int check, string text);
    serial_faults[check]++;
    if (!serial_reported[check])
      fail({"SERIAL_MISS: ", text});
    serial_reported[check] = 1;
  endfunction

  function automatic string serial_cause_text();
    if (serial_kind == SERIAL_FIRST_LINE)
      return $sformatf("the miss of ray %0d accepted @%0d", serial_cause_ray, serial_cause);
    if (serial_kind == SERIAL_SECOND_LINE)
      return $sformatf("the second-line miss of block ray %0d accepted @%0d", serial_cause_ray, serial_cause);
    return $sformatf("the write of SERIAL_MISS, done @%0d while a miss was served", serial_cause);
  endfunction

  // Count the requests known to wait in the park. A line that was absent at
  // acceptance parks its request from the lookup that finds it missing until
  // the line is filled. The replay after the fill is not seen at the ports,
  // so the park may hold a request longer than the bench counts it.
  function automatic int serial_park_count(bit in_reset);
    serial_park_t entry;
    bit counted [int];
    int ray;

    if (in_reset) begin
      serial_parked.delete();
      return 0;
    end

    // note the missing lines of a request accepted in this cycle
    if (last_accept_time == now && core_judged) begin
      ray = sched_current.ray;
      entry.ray = ray;
      entry.accept_time = now;
      if (line_state(flight[ray].line0) == 0) begin
        entry.from = now + SERIAL_FIRST_LINE_LOW;
        entry.line = flight[ray].line0;
        serial_parked.push_back(entry);
        if (flight[ray].is_tri && line_state(flight[ray].line1) == 0) begin
          entry.line = flight[ray].line1;
          serial_parked.push_back(entry);
        end
      end else if (flight[ray].is_tri && line_state(flight[ray].line1) == 0) begin
        entry.from = now + SERIAL_SECOND_LINE_LOW;
        entry.line = flight[ray].line1;
        serial_parked.push_back(entry);
      end
    end

    // drop filled lines and answered requests
    for (int i = serial_parked.size() - 1; i >= 0; i--) begin
      entry = serial_parked[i];
      if (!in_flight[entry.ray] || flight[entry.ray].accept_time != entry.accept_time || fill_data.exists(entry.line))
        serial_parked.delete(i);
      else if (now >= entry.from)
        counted[entry.ray] = 1;
    end
    return counted.num();
  endfunction

  // The checker acts only while every value that the core's copy of CONFIG
  // may hold has SERIAL_MISS set. A write of 1 changes the copy before it
  // completes, so the bench counts the write hold from the completion.
  function automatic void serial_watch(bit in_reset);
    bit busy;
    bit drained;
    bit on;
    bit accepted;
    bit read_seen;
    bit served;
    bit read_new;
    int parked;
    logic [33:0] read_line;
    serial_accept_t entry;
    int offset;
    int ray;
    int state0;
    int state1;
    int rise;
    int window;
    logic [33:0] lines [$];

    // time each drain and the first sched_ready after it
    busy = inflight_count > 0 || outstanding > 0;
    drained = block_busy && !busy;
    block_busy = busy;
    if (drained) begin
      drain_time = now;
      drain_rise_open = 1;
    end
    if (drain_rise_open && sched_ready === 1'b1) begin
      drain_rise_time = now;
      drain_rise_open = 0;
    end

    // note a read offered for the first time in this cycle
    read_new = !in_reset && axi_arvalid === 1'b1 && !serial_ar_waiting;
    read_line = axi_araddr[39:6];
    serial_ar_waiting = ar_waiting;
    parked = serial_park_count(in_reset);

    on = cfg_now[SERIAL_MISS_BIT] && (!cfg_alt_on || cfg_alt[SERIAL_MISS_BIT]);
    if (in_reset || !core_judged || !on) begin
      serial_on = 0;
      serial_held = 0;
      serial_rise_open = 0;
      serial_recent.delete();
      serial_reads_alone = 0;
      return;
    end

    // start a hold for a write of 1 that finds a miss being served
    read_seen = axi_arvalid === 1'b1 || outstanding > 0;
    served = read_seen || parked > 0;
    if (parked > 0 && !read_seen)
      serial_park_only++;
    if (!serial_on && served)
      serial_begin(now, now, SERIAL_WRITE, -1);
    serial_on = 1;

    // check sched_ready low while a miss is being served
    if (served && sched_ready === 1'b1)
      serial_fault(SERIAL_CHECK_READ, $sformatf("sched_ready high with %0d reads outstanding, axi_arvalid %b and %0d requests parked",
                                                outstanding, axi_arvalid, parked));

    // check sched_ready low in the lookup cycle of every request
    while (serial_recent.size() > 0 && now - serial_recent[0].accept_time > SERIAL_RECENT)
      void'(serial_recent.pop_front());
    foreach (serial_recent[i])
      if (now - serial_recent[i].accept_time == SERIAL_LOOKUP_LOW) begin
        serial_lookups++;
        if (sched_ready === 1'b1)
          serial_fault(SERIAL_CHECK_LOOKUP, $sformatf("sched_ready high %0d cycles after ray %0d was accepted @%0d",
                                                      SERIAL_LOOKUP_LOW, serial_recent[i].ray, serial_recent[i].accept_time));
      end

    // check sched_ready low while the lookups of an earlier request are undecided
    foreach (serial_recent[i]) begin
      offset = int'(now - serial_recent[i].accept_time);
      window = serial_recent[i].block ? SERIAL_BLOCK_EDGES : SERIAL_NODE_EDGES;
      if (offset >= 1 && offset < window) begin
        serial_undecided++;
        if (sched_ready === 1'b1)
          serial_fault(SERIAL_CHECK_UNDECIDED, $sformatf("sched_ready high%s %0d cycles after %s ray %0d was accepted @%0d, before its lookups are decided at t+%0d",
                                                         last_accept_time == now ? $sformatf(" and ray %0d accepted", sched_current.ray) : "",
                                                         offset, serial_recent[i].block ? "block" : "node", serial_recent[i].ray,
                                                         serial_recent[i].accept_time, window));
      end
    end

    // check that the reads in flight are the lines of one request, once the block has drained with the bit set
    if (inflight_count == 0 && outstanding == 0 && !ar_waiting)
      serial_reads_alone = 1;
    if (serial_reads_alone) begin
      for (int i = 0; i < 16; i++)
        if (reads[i].busy)
          lines.push_back(reads[i].line);
      if (ar_waiting)
        lines.push_back(axi_araddr[39:6]);
      if (lines.size() > serial_reads_max)
        serial_reads_max = lines.size();
      if (lines.size() == 2 && lines[0][33:1] == lines[1][33:1])
        serial_read_pairs++;
      if (lines.size() > 2 || (lines.size() == 2 && lines[0][33:1] != lines[1][33:1]))
        serial_fault(SERIAL_CHECK_READS, $sformatf("%0d reads in flight, lines %p, more than the lines of one request",
                                                   lines.size(), lines));
    end

    // A new read of a line that may have been present, offered just after a
    // request for it, shows that the request missed. No read is outstanding
    // when a request is accepted, so the line cannot have been evicted and
    // read again in between.
    if (read_new)
      foreach (serial_recent[i]) begin
        entry = serial_recent[i];
        if (entry.unsure0 && flight[entry.ray].line0 == read_line) begin
          serial_found++;
          serial_recent[i].unsure0 = 0;
          serial_begin(now, entry.accept_time, SERIAL_FIRST_LINE, entry.ray);
        end else if (entry.unsure1 && flight[entry.ray].line1 == read_line) begin
          serial_found++;
          serial_recent[i].unsure1 = 0;
          serial_begin(now, entry.accept_time, SERIAL_SECOND_LINE, entry.ray);
        end
      end

    // check sched_ready low from the bound to the drain, one fault for each hold
    if (serial_held && now >= serial_low_from && sched_ready === 1'b1 && !serial_flagged) begin
      serial_flagged = 1;
      serial_fault(SERIAL_CHECK_HELD, $sformatf("sched_ready high %0d cycles after %s, %0d requests in flight and %0d reads outstanding",
                                                now - serial_cause, serial_cause_text(), inflight_count, outstanding));
    end

    // check that only the requests in the lookup shadow follow a miss
    accepted = (last_accept_time == now);
    if (accepted && serial_held && serial_kind != SERIAL_WRITE) begin
      offset = int'(now - serial_cause);
      if (offset > serial_accept_max[serial_kind])
        serial_accept_max[serial_kind] = offset;
      serial_fault(SERIAL_CHECK_FOLLOW, $sformatf("ray %0d accepted %0d cycles after %s", sched_current.ray, offset,
                                                  serial_cause_text()));
    end

    // Start a hold for a request that must miss. A line that may be present
    // counts as found until its read is seen, which can only move the bound later.
    if (accepted) begin
      ray = sched_current.ray;
      state0 = line_state(flight[ray].line0);
      state1 = flight[ray].is_tri ? line_state(flight[ray].line1) : 1;
      if (state0 == 0)
        serial_begin(now + SERIAL_FIRST_LINE_LOW, now, SERIAL_FIRST_LINE, ray);
      else if (state1 == 0)
        serial_begin(now + SERIAL_SECOND_LINE_LOW, now, SERIAL_SECOND_LINE, ray);
      entry.accept_time = now;
      entry.ray = ray;
      entry.block = flight[ray].is_tri;
      entry.unsure0 = (state0 == 2);
      entry.unsure1 = (state0 != 0 && state1 == 2);
      if (entry.unsure0 || entry.unsure1)
        serial_unsure++;
      serial_recent.push_back(entry);
    end

    // end the hold at the drain
    if (drained) begin
      if (serial_held || sched_ready !== 1'b1)
        serial_rise_open = 1;
      serial_held = 0;
    end

    // check the rise, unless an invalidation holds sched_ready
    if (serial_rise_open) begin
      rise = int'(now - drain_time);
      if (sched_ready === 1'b1) begin
        serial_rises++;
        if (rise > serial_rise_max)
          serial_rise_max = rise;
        serial_rise_open = 0;
      end else if (inval_state != 0) begin
        serial_rise_open = 0;
      end else if (rise == SERIAL_RISE_LIMIT) begin
        serial_fault(SERIAL_CHECK_RISE, $sformatf("sched_ready still low %0d cycles after the block drained @%0d", rise, drain_time));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // L1 model: AR and R channels

  function automatic void l1_clear();
    for (int i = 0; i < 16; i++)
      reads[i].busy = 0;
    read_order.delete();
    held_lines.delete();
    outstanding = 0;
    r_active = 0;
    ar_waiting = 0;
  endfunction

  function automatic int pick_read();
    int pick;
    int due [$];

    pick = -1;
    foreach (read_order[i])
      if (reads[read_order[i]].due <= now && !(hold_one && reads[read_order[i]].line == hold_line)
          && !held_lines.exists(reads[read_order[i]].line))
        due.push_back(read_order[i]);
    if (due.size() == 0)
      return -1;
    case (l1_order)
      ORDER_FIFO: pick = (due[0] == read_order[0]) ? due[0] : -1;
      ORDER_LIFO: pick = due[due.size() - 1];
      ORDER_RANDOM: pick = due[urange(0, due.size() - 1)];
      ORDER_ASCENDING: begin
        pick = due[0];
        foreach (due[i])
          if (reads[due[i]].line < reads[pick].line)
            pick = due[i];
      end
      default: begin
        pick = due[0];
        foreach (due[i])
          if (reads[due[i]].line > reads[pick].line)
            pick = due[i];
      end
    endcase
    return pick;
  endfunction

  function automatic void r_channel(bit in_reset);
    int pick;
    logic [33:0] line;

    if (in_reset) begin
      r_active = 0;
    end else if (!r_active) begin
      pick = -1;
      if (!l1_hold && !chance(l1_gap_pct))
        pick = pick_read();
      if (pick >= 0) begin
        line = reads[pick].line;
        r_active = 1;
        r_drop = 0;
        r_id = 4'(pick);
        if (mem_bad.exists(line)) begin
          r_resp = chance(50) ? 2'b10 : 2'b11;
          r_data = rand512();
        end else begin
          r_resp = chance(l1_exokay_pct) ? 2'b01 : 2'b00;
          r_data = mem_line(line);
        end
      end else if (inject_ids.size() > 0 && axi_rready === 1'b1) begin
        // a beat for an ID chosen by the test, taken only while no read owns it
        r_id = inject_ids.pop_front();
        if (reads[r_id].busy) begin
          fail($sformatf("bench asked for a beat with ID %0d, which has a read outstanding", r_id));
        end else begin
          r_active = 1;
          r_drop = 1;
          r_resp = 2'b00;
          r_data = rand512();
        end
      end else if (l1_drop_pct > 0 && axi_rready === 1'b1 && chance(l1_drop_pct)) begin
        // An unknown ID goes out only when it is taken at once, so that no read can claim it
        pick = urange(0, 15);
        for (int i = 0; i < 16 && reads[pick].busy; i++)
          pick = (pick + 1) % 16;
        if (!reads[pick].busy) begin
          r_active = 1;
          r_drop = 1;
          r_id = 4'(pick);
          r_resp = 2'(rand32());
          r_data = rand512();
        end
      end
    end

    axi_rvalid = r_active;
    axi_rlast = r_active ? 1'b1 : 1'(rand32());
    axi_rid = r_active ? r_id : 4'(rand32());
    axi_rresp = r_active ? r_resp : 2'(rand32());
    axi_rdata = r_active ? r_data : rand512();

    drop_now = 0;
    if (r_active && axi_rready === 1'b1) begin
      if (r_drop) begin
        drop_now = 1;
        drop_id = r_id;
        cnt_drops++;
        total_drops++;
      end else begin
        line = reads[r_id].line;
        reads[r_id].busy = 0;
        outstanding--;
        foreach (read_order[i])
          if (read_order[i] == int'(r_id)) begin
            read_order.delete(i);
            break;
          end
        if (r_resp[1]) begin
          cnt_errors++;
          total_error_beats++;
        end
        if (!fill_data.exists(line))
          set_lines[line[5:0]]++;
        fill_data[line] = r_data;
        fill_err[line] = r_resp[1];
        fill_time[line] = now;
        fill_log.push_back(line);
        fill_id_log.push_back(r_id);
      end
      r_active = 0;
    end
  endfunction

  function automatic void ar_channel(bit in_reset);
    bit ready;
    logic [33:0] line;
    logic [6:0] cfg_seen;
    int id;

    ready = 0;
    if (!in_reset) begin
      if (axi_arvalid === 1'b1) begin
        if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}))
          fail("AR payload unknown while axi_arvalid is high");
        if (axi_araddr[5:0] !== 6'd0 || axi_arlen !== 8'd0 || axi_arsize !== 3'd6 || axi_arburst !== 2'd1)
          fail($sformatf("AR payload: araddr %h arlen %0d arsize %0d arburst %0d", axi_araddr, axi_arlen, axi_arsize, axi_arburst));
        if (ar_waiting && {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot} !==
                          {ar_prev_id, ar_prev_addr, ar_prev_len, ar_prev_size, ar_prev_burst, ar_prev_cache, ar_prev_prot})
          fail($sformatf("AR payload changed before axi_arready: id %h addr %h, was id %h addr %h",
                         axi_arid, axi_araddr, ar_prev_id, ar_prev_addr));
        ready = !l1_ar_stall && chance(l1_arready_pct);
        if (drop_now && axi_arid == drop_id)
          ready = 0;
      end else begin
        if (ar_waiting && core_judged)
          fail("axi_arvalid fell before axi_arready");
        ready = !l1_ar_stall && chance(l1_arready_pct);
      end
    end
    axi_arready = ready;

    if (ready && axi_arvalid === 1'b1) begin
      id = int'(axi_arid);
      line = axi_araddr[39:6];
      if (reads[id].busy)
        fail($sformatf("AR with ID %0d, which has a read outstanding", id));
      for (int i = 0; i < 16; i++)
        if (reads[i].busy && reads[i].line == line)
          fail($sformatf("second read of line %h while ID %0d has it outstanding", line, i));
      if (!line_need.exists(line))
        fail($sformatf("read of line %h, which no request in flight needs", line));
      cfg_seen = {axi_arprot, axi_arcache};
      if (cfg_seen !== cfg_now[6:0] && !(cfg_alt_on && cfg_seen === cfg_alt[6:0]))
        fail($sformatf("AR carries arprot %h arcache %h, CONFIG holds arprot %h arcache %h",
                       axi_arprot, axi_arcache, cfg_now[6:4], cfg_now[3:0]));
      if (!reads[id].busy) begin
        reads[id].busy = 1;
        reads[id].line = line;
        reads[id].due = now + longint'(urange(l1_lat_min, l1_lat_max));
        read_order.push_back(id);
        outstanding++;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
      end
      cnt_reads++;
      total_reads++;
      ar_log.push_back(line);
      ar_config_of[line] = cfg_seen;
    end

    ar_waiting = !in_reset && axi_arvalid === 1'b1 && !ready;
    ar_prev_id = axi_arid;
    ar_prev_addr = axi_araddr;
    ar_prev_len = axi_arlen;
    ar_prev_size = axi_arsize;
    ar_prev_burst = axi_arburst;
    ar_prev_cache = axi_arcache;
    ar_prev_prot = axi_arprot;
  endfunction

  // ---------------------------------------------------------------------------
  // Scheduler port

  function automatic void sched_flush();
    if (sched_active)
      ray_reserved[sched_current.ray] = 0;
    sched_active = 0;
    foreach (sched_queue[i])
      ray_reserved[sched_queue[i].ray] = 0;
    sched_queue.delete();
  endfunction

  function automatic void sched_channel(bit in_reset);
    int ray;
    int state0;
    int state1;
    flight_t f;

    // change the request while sched_ready is low
    if (sched_active && sched_ready !== 1'b1 && sched_queue.size() > 0 && chance(sched_change_pct)) begin
      sched_queue.push_back(sched_current);
      sched_active = 0;
    end
    if (!sched_active && !sched_hold && sched_queue.size() > 0 && chance(sched_valid_pct)) begin
      sched_current = sched_queue.pop_front();
      sched_active = 1;
    end

    sched_valid = sched_active;
    sched_ray_id = sched_active ? 12'(sched_current.ray) : 12'(rand32());
    sched_addr = sched_active ? sched_current.addr : {8'(rand32()), rand32()};
    sched_is_tri = sched_active ? sched_current.is_tri : 1'(rand32());

    if (sched_active && sched_ready === 1'b1 && core_judged) begin
      ray = sched_current.ray;
      if (in_flight[ray])
        fail($sformatf("bench presented ray %0d twice", ray));
      f.is_tri = sched_current.is_tri;
      f.addr = sched_current.addr;
      f.line0 = f.is_tri ? block_even(f.addr) : node_line(f.addr);
      f.line1 = f.line0 | 34'd1;
      f.accept_time = now;
      // the accepting edge is the next rising edge
      f.accept_ns = $realtime + real'(period_ps - high_ps) / 1000.0;
      f.beats = 0;
      f.outstanding_at_accept = outstanding;
      f.after_write = (inval_state != 0);
      f.after_flush = (inval_state == 2);
      f.err = 0;
      f.data_known = 0;
      flight[ray] = f;
      in_flight[ray] = 1;
      served_at_accept[ray] = served_cycles;
      response_limit_of[ray] = response_limit();
      late_flag[ray] = 0;
      inflight_count++;
      cnt_requests++;
      total_requests++;
      latency_of[ray] = -1;
      last_accept_time = now;
      need_add(f.line0, 1);
      state0 = line_state(f.line0);
      state1 = f.is_tri ? line_state(f.line1) : 1;
      if (inval_state != 0)
        cnt_either++;
      else if (state0 == 0 || state1 == 0)
        cnt_must_miss++;
      else if (state0 == 1 && state1 == 1)
        cnt_must_hit++;
      else
        cnt_either++;
      if (f.is_tri)
        need_add(f.line1, 1);
      if (ray == release_ray)
        release_armed = 1;
      sched_active = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register port driver and monitor

  bit csr_cmd_valid;
  bit csr_cmd_done;
  bit csr_cmd_write;
  logic [7:0] csr_cmd_addr;
  logic [31:0] csr_cmd_wdata;
  logic [31:0] csr_result;
  bit csr_abandoned;
  bit csr_owner;
  int csr_state;
  int csr_wait;
  int csr_hold;
  int csr_limit;
  bit csr_req_driven;
  logic csr_ack_prev;
  real csr_req_rise_ns;
  real csr_deadline_ns;
  bit csr_first_open;
  bit csr_first_access;
  real csr_rst_rise_ns;
  real csr_local_worst;
  real csr_core_worst;
  real csr_first_worst;
  real csr_first_req_worst;
  int csr_local_count;
  int csr_core_count;
  int csr_first_count;
  int csr_reset_age;
  bit csr_judged;
  bit csr_fell;
  int unsigned snap_lo_requests;
  int unsigned snap_lo_reads;
  int unsigned snap_lo_drops;
  int unsigned snap_hi_requests;
  int unsigned snap_hi_reads;
  int unsigned snap_hi_drops;
  int unsigned snap_hi_errors;

  real csr_ack_rise_ns;

  always @(posedge csr_ack)
    csr_ack_rise_ns = $realtime;

  // An access that starts soon after a register reset has the bound of the first access
  always @(posedge csr_rst_n) begin
    csr_rst_rise_ns = $realtime;
    csr_first_open = 1;
  end

  always @(negedge csr_clk) begin
    if (!finished) begin
      csr_now = csr_now + 1;
      csr_cycle();
    end
  end

  // Only reads of STATUS to DROPS and writes of CONFIG and CONTROL need the core
  function automatic bit csr_local(logic [7:0] addr, bit write);
    if (write)
      return addr[7:2] != REG_CONFIG[7:2] && addr[7:2] != REG_CONTROL[7:2];
    return addr[7:2] < REG_STATUS[7:2] || addr[7:2] > REG_DROPS[7:2];
  endfunction

  // Record the access time of each kind, in csr_clk cycles
  function automatic void csr_timed();
    real taken;
    taken = (csr_ack_rise_ns - csr_req_rise_ns) / CSR_PERIOD_NS;
    if (csr_first_access) begin
      csr_first_count++;
      if ((csr_ack_rise_ns - csr_rst_rise_ns) / CSR_PERIOD_NS > csr_first_worst)
        csr_first_worst = (csr_ack_rise_ns - csr_rst_rise_ns) / CSR_PERIOD_NS;
      if (taken > csr_first_req_worst)
        csr_first_req_worst = taken;
    end else if (csr_local(csr_cmd_addr, csr_cmd_write)) begin
      csr_local_count++;
      if (taken > csr_local_worst)
        csr_local_worst = taken;
    end else begin
      csr_core_count++;
      if (taken > csr_core_worst)
        csr_core_worst = taken;
    end
  endfunction

  function automatic void csr_abandon();
    csr_abandoned = 1;
    csr_cmd_done = 1;
    csr_state = 0;
  endfunction

  function automatic void csr_cycle();
    bit in_reset;

    if (csr_rst_n === 1'b0 || csr_fell || (csr_reset_age >= 0 && csr_reset_age < RESET_EDGES)) begin
      if (csr_reset_age < 0)
        csr_reset_age = 0;
      else
        csr_reset_age++;
      if (csr_reset_age == RESET_EDGES)
        csr_judged = 1;
      csr_fell = 0;
    end else begin
      csr_reset_age = -1;
    end
    in_reset = (csr_reset_age >= 0);

    // four-phase rules
    // After a short pulse csr_req stays low for the rest of the reset, so an
    // acknowledge then can only belong to the access that the reset cut.
    if (csr_judged) begin
      if (csr_reset_age >= RESET_EDGES && csr_rst_n === 1'b0 && csr_ack !== 1'b0)
        fail($sformatf("csr_ack %b while the register reset is held", csr_ack));
      if (in_reset && csr_rst_n === 1'b1 && csr_ack !== 1'b0)
        fail($sformatf("csr_ack %b after a register reset pulse, with csr_req low since", csr_ack));
      if (!in_reset && $isunknown(csr_ack))
        fail("csr_ack unknown");
      if (!in_reset && csr_ack_prev === 1'b0 && csr_ack === 1'b1 && !csr_req_driven)
        fail("csr_ack rose without csr_req");
      if (!in_reset && csr_ack_prev === 1'b1 && csr_ack === 1'b0 && csr_req_driven)
        fail("csr_ack fell while csr_req was held");
    end

    if (in_reset) begin
      if (csr_state != 0)
        csr_abandon();
    end else begin
      case (csr_state)
        0: begin
          if (csr_cmd_valid && !csr_cmd_done && csr_ack === 1'b0) begin
            csr_state = 1;
            csr_limit = csr_local(csr_cmd_addr, csr_cmd_write) ? CSR_LOCAL_LIMIT : CSR_CORE_LIMIT;
            csr_req_rise_ns = $realtime;
            csr_deadline_ns = csr_req_rise_ns + csr_limit * CSR_PERIOD_NS;
            csr_first_access = csr_first_open && csr_rst_rise_ns + CSR_FIRST_LIMIT * CSR_PERIOD_NS > csr_deadline_ns;
            if (csr_first_access)
              csr_deadline_ns = csr_rst_rise_ns + CSR_FIRST_LIMIT * CSR_PERIOD_NS;
            snap_lo_requests = hist_requests[6'(now - COUNT_LAG)];
            snap_lo_reads = hist_reads[6'(now - COUNT_LAG)];
            snap_lo_drops = hist_drops[6'(now - COUNT_LAG)];
          end
        end
        1: begin
          if (csr_ack === 1'b1) begin
            csr_timed();
            if (csr_ack_rise_ns > csr_deadline_ns + 0.001)
              fail($sformatf("register access to %h (write %0d) acknowledged %.1f csr_clk cycles after csr_req, later than its bound",
                             csr_cmd_addr, csr_cmd_write, (csr_ack_rise_ns - csr_req_rise_ns) / CSR_PERIOD_NS));
            csr_first_open = 0;
            csr_result = csr_rdata;
            snap_hi_requests = cnt_requests;
            snap_hi_reads = cnt_reads;
            snap_hi_drops = cnt_drops;
            snap_hi_errors = cnt_errors;
            csr_hold = urange(0, 2);
            csr_state = 2;
          end else begin
            // csr_ack rises at a rising edge, half a cycle from now at the earliest
            if ($realtime + CSR_PERIOD_NS / 2.0 > csr_deadline_ns + 0.001) begin
              if (csr_first_access)
                fail($sformatf("first register access after a register reset, to %h (write %0d), not acknowledged within %0d csr_clk cycles of csr_req or %0d of the rise of csr_rst_n",
                               csr_cmd_addr, csr_cmd_write, csr_limit, CSR_FIRST_LIMIT));
              else
                fail($sformatf("register access to %h (write %0d) not acknowledged within %0d csr_clk cycles",
                               csr_cmd_addr, csr_cmd_write, csr_limit));
              csr_abandon();
            end
          end
        end
        2: begin
          if (csr_ack !== 1'b1)
            fail("csr_ack fell while csr_req was held");
          if (!csr_cmd_write && csr_rdata !== csr_result)
            fail($sformatf("csr_rdata changed from %h to %h while csr_ack was high", csr_result, csr_rdata));
          if (csr_hold == 0) begin
            csr_state = 3;
            csr_wait = 0;
          end else begin
            csr_hold--;
          end
        end
        3: begin
          if (csr_ack === 1'b0) begin
            csr_abandoned = 0;
            csr_cmd_done = 1;
            csr_state = 0;
          end else begin
            if (!csr_cmd_write && csr_rdata !== csr_result)
              fail($sformatf("csr_rdata changed from %h to %h while csr_ack was high", csr_result, csr_rdata));
            csr_wait++;
            if (csr_wait > CSR_RELEASE_LIMIT) begin
              fail("csr_ack still high long after csr_req fell");
              csr_abandon();
            end
          end
        end
        default: csr_state = 0;
      endcase
    end

    csr_req_driven = (csr_state == 1 || csr_state == 2);
    csr_req = csr_req_driven;
    csr_write = csr_req_driven ? csr_cmd_write : 1'(rand32());
    csr_addr = csr_req_driven ? csr_cmd_addr : 8'(rand32());
    csr_wdata = csr_req_driven ? csr_cmd_wdata : rand32();
    csr_ack_prev = csr_ack;
  endfunction

  // ---------------------------------------------------------------------------
  // Handshakes in reset

  // Each reset input passes two synchronizer flops, so the handshakes of its
  // domain must be low at every edge while the input is low and at the first
  // two edges after it rises, and may be high from the third. They must also
  // be low RESET_FALL_NS after the input falls, with no edge in between. The
  // first edge of the run is not judged, because the time-zero fall of a
  // reset from its unknown start need not act in every simulator. From the
  // second edge on, an unknown handshake fails.
  localparam int SYNC_STAGES = 2;
  localparam real RESET_FALL_NS = 0.05;

  int core_edges;
  int core_release;
  bit core_fault_seen;
  int core_edges_judged;
  int core_fall_checks;
  real rst_n_changed_ns;
  bit core_fell_edge;
  int csr_edges;
  int csr_release;
  bit csr_fault_seen;
  int csr_edges_judged;
  int csr_fall_checks;
  real csr_rst_n_changed_ns;
  bit csr_fell_edge;

  always @(posedge rst_n or negedge rst_n)
    rst_n_changed_ns = $realtime;

  always @(posedge csr_rst_n or negedge csr_rst_n)
    csr_rst_n_changed_ns = $realtime;

  // Take the handshakes and the reset input as the edge sees them, and look
  // one step later for a change of the input in the edge's own time step,
  // whose order against the edge is a race. Such a change counts as made just
  // before the edge: a fall is not judged at that edge, and a rise makes it
  // the first edge after the rise.
  always @(posedge clk) begin
    logic [4:0] seen;
    logic level;
    real edge_ns;
    bit coincident;
    bit judge;

    seen = {sched_ready, axi_arvalid, axi_rready, box_valid, tri_valid};
    level = rst_n;
    edge_ns = $realtime;
    #1ps;
    core_edges++;
    coincident = (rst_n_changed_ns == edge_ns);
    if (coincident)
      level = rst_n;

    // a pulse between two edges counts as a release just before this one
    if (core_fell_edge && level === 1'b1 && !coincident)
      core_release = 0;
    core_fell_edge = 0;
    if (level !== 1'b1) begin
      core_release = 0;
      judge = !coincident;
    end else if (coincident) begin
      core_release = 1;
      judge = 1;
    end else if (core_release <= SYNC_STAGES) begin
      core_release++;
      judge = (core_release <= SYNC_STAGES);
    end else begin
      judge = 0;
    end
    if (core_release > SYNC_STAGES)
      core_fault_seen = 0;

    // report the first bad edge of each reset
    if (judge && core_edges > 1) begin
      core_edges_judged++;
      if (seen !== 5'b0 && !core_fault_seen) begin
        core_fault_seen = 1;
        fail($sformatf("%s at the clk edge at %.3f ns: sched_ready %b axi_arvalid %b axi_rready %b box_valid %b tri_valid %b",
                       core_release == 0 ? "rst_n low" : $sformatf("synchronizer not released, edge %0d after rst_n rose", core_release),
                       edge_ns, seen[4], seen[3], seen[2], seen[1], seen[0]));
      end
    end
  end

  always @(posedge csr_clk) begin
    logic seen;
    logic level;
    real edge_ns;
    bit coincident;
    bit judge;

    seen = csr_ack;
    level = csr_rst_n;
    edge_ns = $realtime;
    #1ps;
    csr_edges++;
    coincident = (csr_rst_n_changed_ns == edge_ns);
    if (coincident)
      level = csr_rst_n;
    if (csr_fell_edge && level === 1'b1 && !coincident)
      csr_release = 0;
    csr_fell_edge = 0;
    if (level !== 1'b1) begin
      csr_release = 0;
      judge = !coincident;
    end else if (coincident) begin
      csr_release = 1;
      judge = 1;
    end else if (csr_release <= SYNC_STAGES) begin
      csr_release++;
      judge = (csr_release <= SYNC_STAGES);
    end else begin
      judge = 0;
    end
    if (csr_release > SYNC_STAGES)
      csr_fault_seen = 0;

    if (judge && csr_edges > 1) begin
      csr_edges_judged++;
      if (seen !== 1'b0 && !csr_fault_seen) begin
        csr_fault_seen = 1;
        fail($sformatf("%s at the csr_clk edge at %.3f ns: csr_ack %b",
                       csr_release == 0 ? "csr_rst_n low" : $sformatf("synchronizer not released, edge %0d after csr_rst_n rose", csr_release),
                       edge_ns, seen));
      end
    end
  end

  // The handshakes fall with the reset input, without waiting for an edge
  always @(negedge rst_n) begin
    real fall_ns;
    fall_ns = $realtime;
    if (fall_ns > 0.0) begin
      core_fell = 1;
      core_fell_edge = 1;
      #(RESET_FALL_NS);
      if (rst_n === 1'b0) begin
        core_fall_checks++;
        if ({sched_ready, axi_arvalid, axi_rready, box_valid, tri_valid} !== 5'b0)
          fail($sformatf("%.0f ps after rst_n fell at %.3f ns: sched_ready %b axi_arvalid %b axi_rready %b box_valid %b tri_valid %b",
                         RESET_FALL_NS * 1000.0, fall_ns, sched_ready, axi_arvalid, axi_rready, box_valid, tri_valid));
      end
    end
  end

  always @(negedge csr_rst_n) begin
    real fall_ns;
    fall_ns = $realtime;
    if (fall_ns > 0.0) begin
      csr_fell = 1;
      csr_fell_edge = 1;
      #(RESET_FALL_NS);
      if (csr_rst_n === 1'b0) begin
        csr_fall_checks++;
        if (csr_ack !== 1'b0)
          fail($sformatf("%.0f ps after csr_rst_n fell at %.3f ns: csr_ack %b", RESET_FALL_NS * 1000.0, fall_ns, csr_ack));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test program

  logic [27:0] fresh_tag;
  logic [39:0] pool_node [$];
  logic [39:0] pool_block [$];
  bit background_csr;

  // Request stream of the register reset cases
  bit reload_feeding;
  bit reload_misses;
  bit reload_all_misses;
  int reload_rays [$];
  bit reload_fresh [int];
  logic [39:0] reload_hot [4];

  // Tree pseudo-LRU state of one set under each way of pairing its lines:
  // slot s of pair p holds line resident[h][2p+s], root names the pair that
  // holds the victim and side[p] the slot in pair p.
  typedef struct {
    int resident [3][4];
    bit root [3];
    bit side [3][2];
    bit alive [3];
  } plru_view_t;

  // Lines and trees of every set, as the tree pseudo-LRU case leaves them
  logic [39:0] plru_pool [64][6];
  plru_view_t plru_view [64];

  // Origin and exponent of one axis, with the q planes of the fixed child table
  typedef struct {
    logic [31:0] origin;
    logic [7:0] exponent;
  } axis_case_t;

  // The sequences sit in a class so that every call stays a call, which keeps
  // the compiled bench small.
  class test_program;

    // ---------------------------------------------------------------------------
    // Test helpers

    // Loops that wait on the clock end on their condition and not with break.
    // With a break inside, Verilator 5.046 (--timing) can carry a value set just
    // before the loop past it unchanged, and drop a write made just ahead of it.

    static task automatic cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task automatic csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit ok);
      while (csr_owner)
        @(posedge csr_clk);
      csr_owner = 1;
      @(posedge csr_clk);
      csr_cmd_write = write;
      csr_cmd_addr = addr;
      csr_cmd_wdata = wdata;
      csr_cmd_done = 0;
      csr_cmd_valid = 1;
      do
        @(posedge csr_clk);
      while (!csr_cmd_done && !finished);
      csr_cmd_valid = 0;
      rdata = csr_result;
      ok = !csr_abandoned;
      csr_owner = 0;
    endtask

    static task automatic csr_read(input logic [7:0] addr, output logic [31:0] data);
      bit ok;
      csr_access(0, addr, 32'd0, data, ok);
      if (!ok)
        data = 32'hxxxx_xxxx;
    endtask

    static task automatic csr_write_reg(input logic [7:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit ok;
      csr_access(1, addr, data, unused, ok);
    endtask

    static task automatic csr_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] data;
      csr_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
    endtask

    // CONFIG writes cross to the core, so both values are taken until the write is done
    static task automatic config_write(input logic [31:0] value);
      cfg_alt = cfg_now;
      cfg_alt_on = 1;
      cfg_now = value[7:0];
      csr_write_reg(REG_CONFIG, value);
      cfg_alt_on = 0;
    endtask

    static task automatic send(input logic [39:0] addr, input bit is_tri);
      sched_item_t item;
      item.addr = addr;
      item.is_tri = is_tri;
      item.ray = new_ray();
      sched_queue.push_back(item);
    endtask

    // send and return the ray ID
    static task automatic send_ray(input logic [39:0] addr, input bit is_tri, output int ray);
      send(addr, is_tri);
      ray = sched_queue[sched_queue.size() - 1].ray;
    endtask

    static task automatic wait_idle(input string what, input int limit = 20000);
      int waited;
      waited = 0;
      while (!finished && (sched_queue.size() > 0 || sched_active || inflight_count > 0 || outstanding > 0 || r_active)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: not idle after %0d cycles (%0d queued, %0d in flight, %0d reads outstanding, sched_ready %b, axi_rready %b)",
                         what, limit, sched_queue.size() + int'(sched_active), inflight_count, outstanding, sched_ready, axi_rready));
          report_stuck();
          finish_run();
        end
      end
      // once idle the block must take requests and R beats again
      waited = 0;
      while (!finished && waited <= READY_LIMIT && inval_state == 0 && core_reset_age < 0
             && (sched_ready !== 1'b1 || axi_rready !== 1'b1)) begin
        @(posedge clk);
        waited++;
      end
      if (waited > READY_LIMIT)
        fail($sformatf("%s: idle, but sched_ready %b axi_rready %b", what, sched_ready, axi_rready));
    endtask

    static function automatic void report_stuck();
      int shown;
      shown = 0;
      for (int r = 0; r < 4096 && shown < 8; r++)
        if (in_flight[r]) begin
          if (flight[r].is_tri)
            $display("  in flight: ray %0d, block at %h, accepted @%0d", r, flight[r].addr, flight[r].accept_time);
          else
            $display("  in flight: ray %0d, node at %h, accepted @%0d", r, flight[r].addr, flight[r].accept_time);
          shown++;
        end
      for (int i = 0; i < 16; i++)
        if (reads[i].busy)
          $display("  outstanding: ID %0d line %h", i, reads[i].line);
    endfunction

    static task automatic wait_until_accepted(input string what, input int limit = 2000);
      int waited;
      waited = 0;
      while (!finished && (sched_queue.size() > 0 || sched_active)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d requests not accepted after %0d cycles", what, sched_queue.size() + int'(sched_active), limit));
          finish_run();
        end
      end
    endtask

    static task automatic wait_outstanding(input string what, input int count, input int limit = 2000);
      int waited;
      waited = 0;
      while (!finished && outstanding < count) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d reads outstanding after %0d cycles, expected %0d", what, outstanding, limit, count));
          finish_run();
        end
      end
    endtask

    static task automatic wait_answered(input string what, input int ray, input int limit = 2000);
      int waited;
      waited = 0;
      while (!finished && (ray_reserved[ray])) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: ray %0d not answered after %0d cycles", what, ray, limit));
          finish_run();
        end
      end
    endtask

    // Invalidate with nothing in flight
    static task automatic invalidate_idle();
      int pulses_before;
      sched_hold = 1;
      pulses_before = idle_pulses;
      invalidate_begin();
      csr_write_reg(REG_CONTROL, 32'd1);
      if (idle_pulses != pulses_before + 1)
        fail("sched_ready did not drop and rise while the INVALIDATE write to an idle block crossed");
      inval_state = 2;
      cycles(40);
      if (inval_state != 0)
        fail("sched_ready still low 40 cycles after an invalidation of an idle block");
      sched_hold = 0;
    endtask

    // Counters, once idle
    static task automatic check_counters(input string what);
      logic [31:0] requests;
      logic [31:0] hits;
      logic [31:0] misses;
      int drop_pct;

      // no unknown-ID beats while the counters are read
      drop_pct = l1_drop_pct;
      l1_drop_pct = 0;
      cycles(2);
      csr_read(REG_REQUESTS, requests);
      csr_read(REG_HITS, hits);
      csr_read(REG_MISSES, misses);
      if (requests !== cnt_requests)
        fail($sformatf("%s: REQUESTS reads %0d, %0d accepted", what, requests, cnt_requests));
      if (hits + misses !== requests)
        fail($sformatf("%s: HITS %0d + MISSES %0d is not REQUESTS %0d", what, hits, misses, requests));
      if (hits < cnt_must_hit || hits > cnt_must_hit + cnt_either)
        fail($sformatf("%s: HITS reads %0d, expected %0d to %0d", what, hits, cnt_must_hit, cnt_must_hit + cnt_either));
      if (misses < cnt_must_miss || misses > cnt_must_miss + cnt_either)
        fail($sformatf("%s: MISSES reads %0d, expected %0d to %0d", what, misses, cnt_must_miss, cnt_must_miss + cnt_either));
      csr_expect(REG_READS, cnt_reads, 32'hFFFF_FFFF, {what, ": READS"});
      csr_expect(REG_ERRORS, cnt_errors, 32'hFFFF_FFFF, {what, ": ERRORS"});
      csr_expect(REG_DROPS, cnt_drops, 32'hFFFF_FFFF, {what, ": DROPS"});
      csr_expect(REG_STATUS, 32'd0, STATUS_FIELDS, {what, ": STATUS when idle"});
      l1_drop_pct = drop_pct;
    endtask

    // STATUS while the L1 holds its answers
    static task automatic check_status(input string what, input int entries, input int parked);
      csr_expect(REG_STATUS, (32'(parked) << 16) | (32'(entries) << 8), STATUS_FIELDS, what);
    endtask

    // With the L1 holding its answers and no new request for a while, every
    // request in flight waits in the park and every busy entry has its read out.
    static task automatic check_quiet_status(input string what);
      logic [31:0] value;
      int unsigned reads_seen;
      bit settled;
      sched_hold = 1;
      cycles(60);
      // The specification sets no time for the replays to settle, so wait until no read has gone out for 100 cycles
      settled = 0;
      for (int tries = 0; tries < 40 && !settled; tries++) begin
        reads_seen = cnt_reads;
        cycles(100);
        settled = (cnt_reads == reads_seen);
      end
      if (!r_active) begin
        csr_read(REG_STATUS, value);
        if (value[22:16] !== 7'(inflight_count) || value[12:8] !== 5'(outstanding) || value[0] !== 1'b0)
          fail($sformatf("%s: STATUS %h, expected %0d park words and %0d entries in use", what, value, inflight_count, outstanding));
      end
      sched_hold = 0;
    endtask

    // ---------------------------------------------------------------------------
    // Addresses


    static function automatic logic [27:0] new_tag();
      fresh_tag = fresh_tag + 28'd1;
      return fresh_tag;
    endfunction

    static function automatic logic [39:0] node_addr(logic [27:0] tag, int set);
      return {tag, 6'(set), 6'(rand32())};
    endfunction

    static function automatic logic [39:0] block_addr(logic [27:0] tag, int set);
      return {tag, 5'(set >> 1), 7'(rand32())};
    endfunction

    static function automatic logic [39:0] rebase(logic [39:0] addr, bit is_tri);
      return is_tri ? {addr[39:7], 7'(rand32())} : {addr[39:6], 6'(rand32())};
    endfunction

    // Give a block a full count, for the throughput runs
    static function automatic void make_full_block(logic [39:0] addr);
      logic [33:0] odd;
      line_t data;
      odd = block_even(addr) | 34'd1;
      data = mem_line(odd);
      data[8*41 +: 4] = 4'(urange(8, 15));
      mem_override[odd] = data;
    endfunction

    static function automatic void l1_defaults();
      l1_hold = 0;
      l1_ar_stall = 0;
      l1_lat_min = 4;
      l1_lat_max = 12;
      l1_order = ORDER_FIFO;
      l1_arready_pct = 100;
      l1_gap_pct = 0;
      l1_drop_pct = 0;
      l1_exokay_pct = 10;
    endfunction

    static function automatic void sched_defaults();
      sched_valid_pct = 100;
      sched_change_pct = 0;
      sched_hold = 0;
    endfunction

    // ---------------------------------------------------------------------------
    // Resets

    static task automatic core_reset_pulse(input int length);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
    endtask

    // ---------------------------------------------------------------------------
    // Random traffic


    // Lines in their own sets, two crowded sets that force evictions, and blocks.
    // Some lines answer with an error response.
    static task automatic build_pool(input int singles, input int crowded_sets, input int per_crowded, input int blocks, input int bad_pct);
      int set;
      logic [27:0] tag;
      pool_node.delete();
      pool_block.delete();
      for (int i = 0; i < singles; i++)
        pool_node.push_back(node_addr(new_tag(), urange(0, 63)));
      for (int k = 0; k < crowded_sets; k++) begin
        set = urange(0, 63);
        for (int i = 0; i < per_crowded; i++)
          pool_node.push_back(node_addr(new_tag(), set));
      end
      for (int i = 0; i < blocks; i++) begin
        tag = new_tag();
        set = urange(0, 31) * 2;
        pool_block.push_back(block_addr(tag, set));
        // a node on one line of the block, so that both formats share the line
        if (chance(30))
          pool_node.push_back(node_addr(tag, set + urange(0, 1)));
      end
      foreach (pool_node[i])
        if (chance(bad_pct))
          mem_bad[node_line(pool_node[i])] = 1;
      foreach (pool_block[i])
        if (chance(bad_pct / 2))
          mem_bad[block_even(pool_block[i]) | 34'(urange(0, 1))] = 1;
    endtask

    static task automatic random_request(input int tri_pct);
      if (pool_block.size() > 0 && chance(tri_pct))
        send(rebase(pool_block[urange(0, pool_block.size() - 1)], 1), 1);
      else
        send(rebase(pool_node[urange(0, pool_node.size() - 1)], 0), 0);
    endtask


    // Counter reads during traffic land between the counts before and after the access
    static task automatic csr_background();
      logic [31:0] value;
      int pick;
      while (background_csr && !finished) begin
        pick = urange(0, 6);
        case (pick)
          0: begin
            csr_read(REG_REQUESTS, value);
            if (value < snap_lo_requests || value > snap_hi_requests)
              fail($sformatf("REQUESTS read %0d during traffic, outside %0d to %0d", value, snap_lo_requests, snap_hi_requests));
          end
          1: begin
            csr_read(REG_READS, value);
            if (value < snap_lo_reads || value > snap_hi_reads)
              fail($sformatf("READS read %0d during traffic, outside %0d to %0d", value, snap_lo_reads, snap_hi_reads));
          end
          2: begin
            csr_read(REG_DROPS, value);
            if (value < snap_lo_drops || value > snap_hi_drops)
              fail($sformatf("DROPS read %0d during traffic, outside %0d to %0d", value, snap_lo_drops, snap_hi_drops));
          end
          3: begin
            csr_read(REG_ERRORS, value);
            if (value > snap_hi_errors)
              fail($sformatf("ERRORS read %0d during traffic, above %0d", value, snap_hi_errors));
          end
          4: begin
            csr_read(REG_STATUS, value);
            if (value[0] !== 1'b0 || value[12:8] > 16 || value[22:16] > 64)
              fail($sformatf("STATUS read %h during traffic", value));
          end
          5: csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during traffic");
          default: csr_expect(REG_CONFIG, 32'(cfg_now), 32'hFFFF_FFFF, "CONFIG during traffic");
        endcase
        repeat (urange(1, 6))
          @(posedge csr_clk);
      end
    endtask

    // Keeps a short queue of random requests, with stretches in which the L1
    // holds every answer so that miss entries, the waiting list and the park fill.
    static task automatic random_traffic(input int count, input int tri_pct, input int hold_every, input int hold_cycles);
      int sent;
      int until_hold;
      sent = 0;
      until_hold = hold_every;
      while (sent < count && !finished) begin
        if (sched_queue.size() < 3) begin
          random_request(tri_pct);
          sent++;
        end
        @(posedge clk);
        if (hold_every > 0) begin
          until_hold--;
          if (until_hold == 0) begin
            l1_hold = 1;
            repeat (hold_cycles) begin
              if (sched_queue.size() < 3 && sent < count) begin
                random_request(tri_pct);
                sent++;
              end
              @(posedge clk);
            end
            check_quiet_status("random traffic, L1 holding");
            l1_hold = 0;
            until_hold = urange(hold_every / 2, hold_every);
          end
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // Tests

    static task automatic test_workload();
      logic [39:0] nodes [$];
      logic [39:0] blocks [$];
      logic [27:0] tags [4];
      int reads_before;
      real node_cycles;
      real tri_per_cycle;
      longint span;
      int count;

      test_begin();
      for (int t = 0; t < 4; t++)
        tags[t] = new_tag();
      for (int s = 0; s < 64; s++) begin
        nodes.push_back(node_addr(tags[0], s));
        nodes.push_back(node_addr(tags[1], s));
      end
      for (int s = 0; s < 64; s += 2) begin
        blocks.push_back(block_addr(tags[2], s));
        blocks.push_back(block_addr(tags[3], s));
      end
      foreach (blocks[i])
        make_full_block(blocks[i]);
      l1_lat_min = 4;
      l1_lat_max = 30;
      l1_order = ORDER_RANDOM;
      foreach (nodes[i])
        send(nodes[i], 0);
      foreach (blocks[i])
        send(blocks[i], 1);
      wait_idle("warm");
      check_counters("warm");
      test_end("workload_warm", $sformatf("%0d node lines and %0d blocks filled, four lines in every set", nodes.size(), blocks.size()));

      // node hits
      test_begin();
      reads_before = cnt_reads;
      count = 1200;
      nodes_done = 0;
      stream_max_latency = 0;
      measure = 1;
      for (int i = 0; i < count; i++)
        send(rebase(nodes[urange(0, nodes.size() - 1)], 0), 0);
      wait_idle("node stream");
      measure = 0;
      span = box_last_time - box_first_time + 1;
      node_cycles = real'(span) / real'(nodes_done);
      if (nodes_done != count || span != longint'(NODE_CYCLES * count))
        fail($sformatf("node stream: %0d nodes in %0d cycles, expected %0d in %0d", nodes_done, span, count, NODE_CYCLES * count));
      test_end("workload_nodes", $sformatf("%0d node hits, sched_valid held, %0d cycles, %.2f cycles per node, latency up to %0d",
                                           nodes_done, span, node_cycles, stream_max_latency));

      // triangle hits
      test_begin();
      count = 1200;
      blocks_done = 0;
      triangles_done = 0;
      measure = 1;
      for (int i = 0; i < count; i++)
        send(rebase(blocks[urange(0, blocks.size() - 1)], 1), 1);
      wait_idle("triangle stream");
      measure = 0;
      span = tri_last_time - tri_first_time + 1;
      tri_per_cycle = real'(triangles_done) / real'(span);
      if (blocks_done != count || span != longint'(2 * count) || triangles_done != 8 * count)
        fail($sformatf("triangle stream: %0d blocks, %0d triangles in %0d cycles, expected %0d, %0d in %0d",
                       blocks_done, triangles_done, span, count, 8 * count, 2 * count));
      test_end("workload_triangles", $sformatf("%0d block hits, %0d triangles in %0d cycles, %.2f triangles per cycle",
                                               blocks_done, triangles_done, span, tri_per_cycle));

      // mixed hits
      test_begin();
      for (int i = 0; i < 800; i++)
        if (chance(50))
          send(rebase(blocks[urange(0, blocks.size() - 1)], 1), 1);
        else
          send(rebase(nodes[urange(0, nodes.size() - 1)], 0), 0);
      wait_idle("mixed stream");
      if (cnt_reads != reads_before)
        fail($sformatf("hit streams issued %0d reads", cnt_reads - reads_before));
      check_counters("workload");
      test_end("workload_mixed", "800 mixed hits, no reads, counters");

      $display("FIGURE node_cycles %.2f", node_cycles);
      $display("FIGURE tri_per_cycle %.2f", tri_per_cycle);
      $display("FIGURE children_per_cycle %0d", CPC);
    endtask

    static task automatic test_latency();
      logic [39:0] nodes [$];
      logic [39:0] blocks [$];
      int ray;
      int worst;
      int tri_worst;
      int lat;

      test_begin();
      for (int i = 0; i < 8; i++)
        nodes.push_back(node_addr(new_tag(), urange(0, 63)));
      for (int i = 0; i < 3; i++)
        blocks.push_back(block_addr(new_tag(), urange(0, 31) * 2));
      foreach (nodes[i])
        send(nodes[i], 0);
      foreach (blocks[i])
        send(blocks[i], 1);
      wait_idle("warm");
      worst = 0;
      for (int i = 0; i < 48; i++) begin
        cycles(urange(FILL_MARGIN, FILL_MARGIN + 12));
        send_ray(rebase(nodes[i % nodes.size()], 0), 0, ray);
        wait_idle("isolated hit");
        lat = latency_of[ray];
        if (lat != HIT_LATENCY)
          fail($sformatf("isolated node hit, ray %0d: latency %0d cycles, expected %0d", ray, lat, HIT_LATENCY));
        if (lat > worst)
          worst = lat;
      end
      tri_worst = 0;
      for (int i = 0; i < 8; i++) begin
        cycles(20);
        send_ray(rebase(blocks[i % blocks.size()], 1), 1, ray);
        wait_idle("isolated block hit");
        if (latency_of[ray] > tri_worst)
          tri_worst = latency_of[ray];
      end
      check_counters("latency");
      test_end("hit_latency", $sformatf("48 isolated node hits at %0d cycles (8 block hits up to %0d, not bounded)", worst, tri_worst));
      $display("FIGURE hit_latency %0d", worst);
    endtask

    static task automatic test_hit_under_miss();
      logic [39:0] hot;
      logic [39:0] cold [$];
      int ray;
      int lat;
      int lat_full;
      int under;

      test_begin();
      hot = node_addr(new_tag(), 0);
      send(hot, 0);
      wait_idle("warm");
      cycles(FILL_MARGIN + 4);
      send_ray(rebase(hot, 0), 0, ray);
      wait_idle("uncontended hit");
      lat = latency_of[ray];
      if (lat != HIT_LATENCY)
        fail($sformatf("uncontended node hit: latency %0d, expected %0d", lat, HIT_LATENCY));
      $display("FIGURE hit_latency %0d", lat);

      l1_hold = 1;
      for (int s = 1; s <= 16; s++) begin
        cold.push_back(node_addr(new_tag(), s));
        send(cold[cold.size() - 1], 0);
      end
      wait_until_accepted("sixteen misses");
      wait_outstanding("sixteen misses", 16);
      cycles(20);
      check_status("STATUS with sixteen misses outstanding", 16, 16);
      send_ray(rebase(hot, 0), 0, ray);
      wait_answered("hit under sixteen misses", ray);
      lat = latency_of[ray];
      under = flight[ray].outstanding_at_accept;
      if (outstanding < under)
        under = outstanding;
      if (lat != HIT_LATENCY)
        fail($sformatf("node hit with %0d reads outstanding: latency %0d, expected %0d", under, lat, HIT_LATENCY));
      if (under != 16)
        fail($sformatf("hit under miss saw %0d reads outstanding, expected 16", under));
      test_end("hit_under_16_misses", $sformatf("hit latency %0d with %0d reads outstanding", lat, under));

      // with every entry busy further misses wait, and hits still pass
      test_begin();
      for (int s = 17; s <= 20; s++)
        send(node_addr(new_tag(), s), 0);
      wait_until_accepted("four more misses");
      cycles(20);
      if (outstanding != 16)
        fail($sformatf("%0d reads outstanding with 20 missing lines, expected 16", outstanding));
      check_status("STATUS with four misses waiting for an entry", 16, 20);
      send_ray(rebase(hot, 0), 0, ray);
      wait_answered("hit with misses waiting for an entry", ray);
      lat_full = latency_of[ray];
      if (lat_full != HIT_LATENCY)
        fail($sformatf("node hit with misses waiting for an entry: latency %0d, expected %0d", lat_full, HIT_LATENCY));
      l1_hold = 0;
      wait_idle("release");
      if (cnt_reads != 21)
        fail($sformatf("%0d reads for 21 distinct lines", cnt_reads));
      check_counters("hit under miss");
      test_end("hit_under_waiting_misses", $sformatf("hit latency %0d with 16 reads outstanding and 4 misses waiting", lat_full));

      $display("FIGURE hit_under_miss_latency %0d", lat);
      $display("FIGURE hit_under_miss_outstanding %0d", under);
    endtask

    static task automatic test_random();
      test_begin();
      build_pool(28, 2, 7, 14, 8);
      l1_lat_min = 2;
      l1_lat_max = 40;
      l1_order = ORDER_RANDOM;
      l1_arready_pct = 70;
      l1_gap_pct = 10;
      l1_drop_pct = 2;
      sched_valid_pct = 75;
      sched_change_pct = 5;
      background_csr = 1;
      fork
        csr_background();
      join_none
      random_traffic(2200, 40, 500, 160);
      wait_idle("random traffic");
      background_csr = 0;
      while (csr_owner)
        @(posedge clk);
      check_counters("random");
      test_end("random_traffic", $sformatf("%0d requests, %0d reads, %0d error beats, %0d unknown-ID beats, up to %0d reads outstanding",
                                           cnt_requests, cnt_reads, cnt_errors, cnt_drops, max_outstanding));
    endtask


    static function automatic line_t special_node(axis_case_t x, axis_case_t y, axis_case_t z);
      line_t data;
      logic [7:0] q_pairs [6][2];
      axis_case_t axes [3];

      q_pairs = '{'{8'd0, 8'd0}, '{8'd255, 8'd255}, '{8'd1, 8'd254}, '{8'd128, 8'd127}, '{8'd0, 8'd255}, '{8'd2, 8'd1}};
      axes = '{x, y, z};
      data = rand512();
      for (int a = 0; a < 3; a++) begin
        data[32*a +: 32] = axes[a].origin;
        data[8*(12 + a) +: 8] = axes[a].exponent;
        for (int c = 0; c < 6; c++) begin
          data[8*(26 + 6*c + a) +: 8] = q_pairs[(c + a) % 6][0];
          data[8*(26 + 6*c + 3 + a) +: 8] = q_pairs[(c + a) % 6][1];
        end
      end
      return data;
    endfunction

    // -q * 2^(exp - 127) as binary32, for a normal result
    static function automatic logic [31:0] negative_scaled(logic [7:0] q, logic [7:0] exponent);
      int msb;
      msb = 0;
      for (int b = 0; b < 8; b++)
        if (q[b])
          msb = b;
      return {1'b1, 8'(msb + int'(exponent)), 23'((32'(q) << (23 - msb)) & 32'h007F_FFFF)};
    endfunction

    static function automatic line_t cancelling_node();
      line_t data;
      logic [7:0] q [3];
      logic [7:0] exponent [3];
      logic [31:0] origin;
      int step;
      data = rand512();
      for (int a = 0; a < 3; a++) begin
        q[a] = 8'(urange(1, 255));
        exponent[a] = 8'(urange(1, 240));
        origin = negative_scaled(q[a], exponent[a]);
        step = urange(0, 22);
        origin = origin + 32'(urange(-(1 << step), 1 << step));
        origin[31] = 1'b1;
        data[32*a +: 32] = origin;
        data[8*(12 + a) +: 8] = exponent[a];
        for (int c = 0; c < 6; c++) begin
          data[8*(26 + 6*c + a) +: 8] = (c < 4) ? q[a] + 8'(c) - 8'd1 : 8'(rand32());
          data[8*(26 + 6*c + 3 + a) +: 8] = (c < 4) ? q[a] - 8'(c) + 8'd1 : 8'(rand32());
        end
      end
      return data;
    endfunction

    static task automatic test_dequant();
      axis_case_t cases [$];
      logic [39:0] addr;
      logic [39:0] addrs [$];
      int nodes;

      test_begin();
      // zeros, subnormals and the normal boundary
      cases.push_back('{32'h0000_0000, 8'd0});
      cases.push_back('{32'h8000_0000, 8'd0});
      cases.push_back('{32'h8000_0000, 8'd127});
      cases.push_back('{32'h0000_0001, 8'd0});
      cases.push_back('{32'h8000_0001, 8'd0});
      cases.push_back('{32'h8000_0001, 8'd1});
      cases.push_back('{32'h007F_FFFF, 8'd0});
      cases.push_back('{32'h807F_FFFF, 8'd1});
      cases.push_back('{32'h0080_0000, 8'd0});
      cases.push_back('{32'h8080_0000, 8'd0});
      cases.push_back('{32'h8080_0000, 8'd1});
      cases.push_back('{32'h8040_0000, 8'd0});
      // exact cancellation to zero of both signs
      cases.push_back('{32'hBF80_0000, 8'd127});
      cases.push_back('{32'hBF80_0000, 8'd126});
      cases.push_back('{32'hCB80_0000, 8'd151});
      cases.push_back('{32'hC040_0000, 8'd128});
      cases.push_back('{32'hC300_0000, 8'd127});
      // sticky bits, carries into the next binade
      cases.push_back('{32'h3F80_0000, 8'd0});
      cases.push_back('{32'h3FFF_FFFF, 8'd0});
      cases.push_back('{32'hBFFF_FFFF, 8'd0});
      cases.push_back('{32'h4B80_0000, 8'd127});
      cases.push_back('{32'h7149_F2CA, 8'd0});
      cases.push_back('{32'hBF80_0001, 8'd103});
      // overflow, exponents 0 and 255
      cases.push_back('{32'h7F7F_FFFF, 8'd0});
      cases.push_back('{32'h7F7F_FFFF, 8'd255});
      cases.push_back('{32'h0000_0000, 8'd255});
      cases.push_back('{32'hFF7F_FFFF, 8'd255});
      cases.push_back('{32'h7F00_0000, 8'd254});
      cases.push_back('{32'h8000_0000, 8'd255});
      cases.push_back('{32'h7380_0000, 8'd254});
      // infinities and NaNs
      cases.push_back('{32'h7F80_0000, 8'd127});
      cases.push_back('{32'hFF80_0000, 8'd255});
      cases.push_back('{32'h7FC0_0000, 8'd0});
      cases.push_back('{32'h7F80_0001, 8'd127});
      cases.push_back('{32'hFFC0_0001, 8'd255});
      cases.push_back('{32'h7FFF_FFFF, 8'd3});

      nodes = 0;
      for (int i = 0; i < cases.size(); i += 3) begin
        addr = node_addr(new_tag(), urange(0, 63));
        mem_override[node_line(addr)] = special_node(cases[i], cases[(i + 1) % cases.size()], cases[(i + 2) % cases.size()]);
        addrs.push_back(addr);
        nodes++;
      end
      // every case on every axis
      for (int i = 0; i < cases.size(); i++) begin
        addr = node_addr(new_tag(), urange(0, 63));
        mem_override[node_line(addr)] = special_node(cases[(i + 1) % cases.size()], cases[i], cases[(i + 5) % cases.size()]);
        addrs.push_back(addr);
        nodes++;
      end
      l1_order = ORDER_RANDOM;
      foreach (addrs[i])
        send(addrs[i], 0);
      wait_idle("special nodes, misses");
      cycles(FILL_MARGIN + 4);
      foreach (addrs[i])
        send(rebase(addrs[i], 0), 0);
      wait_idle("special nodes, hits");
      test_end("dequant_specials", $sformatf("%0d origin and exponent cases on every axis, %0d nodes, miss then hit", cases.size(), nodes));

      // origins a few steps from -q * 2^(exp - 127), so that the sum cancels to a
      // few bits and normalization shifts far
      test_begin();
      addrs.delete();
      for (int i = 0; i < 48; i++) begin
        addr = node_addr(new_tag(), urange(0, 63));
        mem_override[node_line(addr)] = cancelling_node();
        addrs.push_back(addr);
      end
      foreach (addrs[i])
        send(addrs[i], 0);
      wait_idle("cancelling nodes");
      test_end("dequant_cancellation", "48 nodes whose origins nearly cancel the scaled planes");

      // random nodes and blocks: raw bits and node-shaped lines
      test_begin();
      addrs.delete();
      for (int i = 0; i < 160; i++) begin
        addr = node_addr(new_tag(), urange(0, 63));
        if (chance(40))
          mem_override[node_line(addr)] = rand512();
        addrs.push_back(addr);
      end
      foreach (addrs[i])
        send(addrs[i], 0);
      for (int i = 0; i < 60; i++) begin
        addr = block_addr(new_tag(), urange(0, 31) * 2);
        send(addr, 1);
        // one node on a line of the same block
        if (i % 4 == 0)
          send({addr[39:7], 1'(urange(0, 1)), 6'(rand32())}, 0);
      end
      wait_idle("random nodes and blocks");
      check_counters("dequant");
      test_end("dequant_random", "160 random nodes, 60 random blocks with every count value, shared lines");

      $display("dequantizer results seen: %0d normal, %0d subnormal, %0d +0, %0d -0, %0d largest finite, %0d infinite, %0d NaN",
               seen_normal, seen_subnormal, seen_pos_zero, seen_neg_zero, seen_max_finite, seen_inf, seen_nan);
      if (seen_subnormal == 0 || seen_neg_zero == 0 || seen_pos_zero == 0 || seen_nan == 0 || seen_inf == 0 || seen_max_finite == 0)
        fail("a special dequantizer result was never produced");

      // poisoned node and block lines
      test_begin();
      addrs.delete();
      for (int i = 0; i < 4; i++) begin
        addr = node_addr(new_tag(), urange(0, 63));
        mem_bad[node_line(addr)] = 1;
        send(addr, 0);
        addrs.push_back(addr);
      end
      for (int i = 0; i < 4; i++) begin
        addr = block_addr(new_tag(), urange(0, 31) * 2);
        mem_bad[block_even(addr) | 34'(i % 2)] = 1;
        send(addr, 1);
        addrs.push_back(addr);
      end
      wait_idle("poisoned lines, misses");
      cycles(FILL_MARGIN + 4);
      foreach (addrs[i])
        send(rebase(addrs[i], i >= 4), i >= 4);
      wait_idle("poisoned lines, hits");
      check_counters("poison");
      test_end("poison", "4 nodes and 4 blocks with an error response, err on every beat, miss and hit");
    endtask

    static task automatic test_csr();
      logic [31:0] value;
      logic [39:0] hot;
      logic [39:0] addr;
      int reads_before;
      int flushes_before;
      int ray;
      logic [39:0] addrs [$];
      logic [7:0] unmapped [6];

      // ID and CONFIG
      test_begin();
      csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      csr_expect(8'h03, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
      csr_write_reg(REG_ID, 32'h0123_4567);
      csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, "CONFIG reset value");
      send(node_addr(new_tag(), 5), 0);
      wait_idle("read with the reset CONFIG");
      config_write(32'hFFFF_FFFF);
      csr_expect(REG_CONFIG, 32'hFF, 32'hFFFF_FFFF, "CONFIG after writing all ones");
      send(node_addr(new_tag(), 6), 0);
      wait_idle("read with CONFIG 0xFF");
      cfg_alt = cfg_now;
      cfg_alt_on = 1;
      cfg_now = 7'h35;
      csr_write_reg(8'h06, 32'hFFFF_FF35);
      cfg_alt_on = 0;
      csr_expect(8'h05, 32'h35, 32'hFFFF_FFFF, "CONFIG written and read with address bits 1:0 set");
      for (int i = 0; i < 6; i++) begin
        send(node_addr(new_tag(), 7 + i), 0);
        wait_idle("read with CONFIG 0x35");
      end
      config_write(32'h0000_012A);
      csr_expect(REG_CONFIG, 32'h2A, 32'hFFFF_FFFF, "CONFIG upper bits read 0");
      send(node_addr(new_tag(), 9), 0);
      wait_idle("read with CONFIG 0x2A");
      test_end("csr_id_config", "ID, CONFIG reset value, writes, reserved bits, axi_arcache and axi_arprot follow");

      // unmapped addresses and read-only registers
      test_begin();
      unmapped = '{8'h28, 8'h2C, 8'h40, 8'h80, 8'hC4, 8'hFC};
      foreach (unmapped[i]) begin
        csr_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped address");
        csr_write_reg(unmapped[i], 32'hFFFF_FFFF);
        csr_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped address after a write");
      end
      csr_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, "CONTROL reads 0");
      csr_write_reg(REG_REQUESTS, 32'hFFFF_0000);
      csr_write_reg(REG_READS, 32'hFFFF_0000);
      csr_write_reg(REG_STATUS, 32'hFFFF_FFFF);
      csr_expect(REG_CONFIG, 32'h2A, 32'hFFFF_FFFF, "CONFIG after unmapped writes");
      csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after unmapped writes");
      check_counters("after unmapped writes");
      test_end("csr_unmapped", "six unmapped addresses read 0 and ignore writes, counters ignore writes");

      // CONTROL writes without bit 0, then coherence and invalidation when idle
      test_begin();
      hot = node_addr(new_tag(), 33);
      send(hot, 0);
      wait_idle("hot line");
      cycles(FILL_MARGIN + 4);
      reads_before = cnt_reads;
      csr_write_reg(REG_CONTROL, 32'd0);
      csr_write_reg(REG_CONTROL, 32'hFFFF_FFFE);
      mem_version++;
      send(rebase(hot, 0), 0);
      wait_idle("hit after CONTROL writes without INVALIDATE");
      if (cnt_reads != reads_before)
        fail("a CONTROL write without bit 0 made the line miss");
      invalidate_idle();
      csr_expect(REG_STATUS, 32'd0, STATUS_FIELDS, "STATUS after the invalidation");
      send(rebase(hot, 0), 0);
      wait_idle("request after the invalidation");
      if (cnt_reads != reads_before + 1)
        fail("the line did not miss after the invalidation");
      check_counters("invalidation");
      test_end("csr_invalidate_idle", "CONTROL writes without INVALIDATE keep the line, memory changed, INVALIDATE makes it miss with new data");

      // R8: invalidation during a random miss workload
      test_begin();
      build_pool(24, 1, 6, 10, 5);
      l1_lat_min = 4;
      l1_lat_max = 40;
      l1_order = ORDER_RANDOM;
      l1_arready_pct = 80;
      l1_drop_pct = 1;
      sched_valid_pct = 90;
      random_traffic(300, 40, 0, 0);
      // hold the answers so the flush waits for them while requests keep coming
      l1_hold = 1;
      flushes_before = flushes;
      send(node_addr(new_tag(), 50), 0);
      send(block_addr(new_tag(), 52), 1);
      for (int i = 0; i < 4; i++)
        random_request(40);
      invalidate_begin();
      csr_write_reg(REG_CONTROL, 32'd1);
      inval_state = 2;
      csr_read(REG_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("STATUS %h during a pending invalidation, INVALIDATE_BUSY clear", value));
      csr_write_reg(REG_CONTROL, 32'd1);
      cycles(30);
      if (sched_ready !== 1'b0)
        fail("sched_ready high while an invalidation waits for held reads");
      mem_version++;
      l1_hold = 0;
      random_traffic(300, 40, 0, 0);
      wait_idle("traffic after the invalidation");
      if (flushes - flushes_before != 1)
        fail($sformatf("%0d flushes seen, expected 1", flushes - flushes_before));
      check_counters("invalidation under traffic");
      test_end("r8_invalidate_under_traffic", "INVALIDATE with reads held and requests waiting, second write while pending, flush after drain, new data after");

      // invalidation with hits in every stage of the pipeline
      test_begin();
      addrs.delete();
      for (int i = 0; i < 12; i++)
        addrs.push_back(node_addr(new_tag(), 2 * i + 1));
      for (int i = 0; i < 4; i++)
        addrs.push_back(block_addr(new_tag(), 2 * i + 40));
      foreach (addrs[i])
        send(addrs[i], i >= 12);
      wait_idle("lines for the hit stream");
      cycles(FILL_MARGIN + 4);
      flushes_before = flushes;
      reads_before = cnt_reads;
      sched_valid_pct = 100;
      for (int i = 0; i < 300; i++) begin
        ray = urange(0, addrs.size() - 1);
        send(rebase(addrs[ray], ray >= 12), ray >= 12);
      end
      cycles(urange(40, 60));
      invalidate_begin();
      csr_write_reg(REG_CONTROL, 32'd1);
      inval_state = 2;
      for (int i = 0; i < 100; i++) begin
        ray = urange(0, addrs.size() - 1);
        send(rebase(addrs[ray], ray >= 12), ray >= 12);
      end
      wait_idle("hit stream across the invalidation");
      foreach (addrs[i])
        send(rebase(addrs[i], i >= 12), i >= 12);
      wait_idle("every line after the invalidation");
      if (flushes - flushes_before != 1)
        fail($sformatf("%0d flushes seen, expected 1", flushes - flushes_before));
      if (cnt_reads - reads_before != 20)
        fail($sformatf("%0d reads after the invalidation of 20 lines in use, expected 20", cnt_reads - reads_before));
      check_counters("invalidation of a hit stream");
      test_end("csr_invalidate_hit_stream", "INVALIDATE while hits stream with sched_valid held, lines read again after it");

      // four-phase timing under traffic
      test_begin();
      background_csr = 1;
      fork
        csr_background();
      join_none
      random_traffic(400, 40, 0, 0);
      wait_idle("traffic with register reads");
      background_csr = 0;
      while (csr_owner)
        @(posedge clk);
      check_counters("register reads under traffic");
      test_end("csr_under_traffic", "counter, STATUS, ID and CONFIG reads during traffic, within the counts around each access");
    endtask

    // Drop rst_n a fraction of the period after an edge, with the handshakes
    // in `expect_high` high just before, and hold it for six edges
    static task automatic core_reset_at(input real phase, input logic [4:0] expect_high, input string what);
      logic [4:0] at_fall;
      int judged;
      int checks;

      @(posedge clk);
      #(phase * period_ns);
      at_fall = {sched_ready, axi_arvalid, axi_rready, box_valid, tri_valid};
      if ((at_fall & expect_high) !== expect_high)
        fail($sformatf("%s: sched_ready %b axi_arvalid %b axi_rready %b box_valid %b tri_valid %b before rst_n fell, the case missed its state",
                       what, at_fall[4], at_fall[3], at_fall[2], at_fall[1], at_fall[0]));
      judged = core_edges_judged;
      checks = core_fall_checks;
      rst_n = 1'b0;
      repeat (6) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      if (core_fall_checks != checks + 1 || core_edges_judged < judged + 6)
        fail($sformatf("%s: the reset checks judged %0d falls and %0d edges, expected 1 and 6",
                       what, core_fall_checks - checks, core_edges_judged - judged));
    endtask

    // Offer a request in the first cycle in which sched_ready is high after
    // the core reset, and return the edge after rst_n rose at which it rose
    static task automatic offer_at_first_ready(input string what, output int edges);
      int ray;
      longint first_ready;

      sched_hold = 1;
      send_ray(node_addr(new_tag(), urange(0, 63)), 0, ray);
      edges = 0;
      do begin
        @(posedge clk);
        #(period_ns / 8.0);
        edges++;
      end while (sched_ready !== 1'b1 && edges <= READY_LIMIT && !finished);
      first_ready = now;
      sched_hold = 0;
      wait_until_accepted(what);
      if (edges > READY_LIMIT)
        fail($sformatf("%s: sched_ready still low %0d edges after rst_n rose", what, READY_LIMIT));
      else if (flight[ray].accept_time != first_ready + 1)
        fail($sformatf("%s: request offered in the first cycle of sched_ready accepted at cycle %0d, expected %0d",
                       what, flight[ray].accept_time, first_ready + 1));
      wait_idle(what);
    endtask

    // R12: rst_n falls between two edges while each core handshake is high
    static task automatic r12_core_reset_cases();
      real phases [4];
      logic [39:0] kept;
      int waited;
      int edges;
      int edges_max;
      int settled;
      string what;

      phases = '{0.1, 0.3, 0.6, 0.9};
      l1_defaults();
      sched_defaults();

      // AR waiting for axi_arready
      test_begin();
      edges_max = 0;
      foreach (phases[p]) begin
        what = $sformatf("r12_reset_during_ar, phase %.2f", phases[p]);
        l1_ar_stall = 1;
        send(node_addr(new_tag(), 8 + p), 0);
        wait_until_accepted(what);
        waited = 0;
        while (axi_arvalid !== 1'b1 && waited <= READY_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        cycles(3);
        core_reset_at(phases[p], 5'b01100, what);
        l1_ar_stall = 0;
        offer_at_first_ready(what, edges);
        edges_max = (edges > edges_max) ? edges : edges_max;
      end
      test_end("r12_reset_during_ar", $sformatf("AR held by axi_arready low, rst_n falls 0.1 to 0.9 of a period after an edge, handshakes low 50 ps after and at each edge to the release, request offered in the first cycle of sched_ready, which rose by edge %0d after the release",
                                                edges_max));

      // node response streaming
      test_begin();
      edges_max = 0;
      foreach (phases[p]) begin
        what = $sformatf("r12_reset_during_box, phase %.2f", phases[p]);
        kept = node_addr(new_tag(), 12 + p);
        send(kept, 0);
        wait_idle(what);
        for (int i = 0; i < 12; i++)
          send(rebase(kept, 0), 0);
        settled = answered + 2;
        waited = 0;
        while (answered < settled && waited <= READY_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        core_reset_at(phases[p], 5'b00110, what);
        offer_at_first_ready(what, edges);
        edges_max = (edges > edges_max) ? edges : edges_max;
      end
      test_end("r12_reset_during_box", $sformatf("node hits streaming on the box port when rst_n falls at 4 phases, request offered in the first cycle of sched_ready, which rose by edge %0d after the release",
                                                 edges_max));

      // triangle response streaming
      test_begin();
      edges_max = 0;
      foreach (phases[p]) begin
        what = $sformatf("r12_reset_during_tri, phase %.2f", phases[p]);
        kept = block_addr(new_tag(), 16 + 2 * p);
        send(kept, 1);
        wait_idle(what);
        for (int i = 0; i < 12; i++)
          send(rebase(kept, 1), 1);
        settled = answered + 2;
        waited = 0;
        while (answered < settled && waited <= READY_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        core_reset_at(phases[p], 5'b00101, what);
        offer_at_first_ready(what, edges);
        edges_max = (edges > edges_max) ? edges : edges_max;
      end
      test_end("r12_reset_during_tri", $sformatf("block hits streaming on the triangle port when rst_n falls at 4 phases, request offered in the first cycle of sched_ready, which rose by edge %0d after the release",
                                                 edges_max));

      // idle, with sched_ready and axi_rready high
      test_begin();
      edges_max = 0;
      foreach (phases[p]) begin
        what = $sformatf("r12_reset_sched_ready, phase %.2f", phases[p]);
        cycles(4);
        core_reset_at(phases[p], 5'b10100, what);
        offer_at_first_ready(what, edges);
        edges_max = (edges > edges_max) ? edges : edges_max;
      end
      test_end("r12_reset_sched_ready", $sformatf("idle with sched_ready and axi_rready high when rst_n falls at 4 phases, request offered in the first cycle of sched_ready, which rose by edge %0d after the release",
                                                  edges_max));
    endtask

    // R12 on the register port: csr_rst_n falls while csr_ack is high
    static task automatic r12_register_reset_case();
      real phases [4];
      logic [31:0] value;
      logic at_fall;
      int judged;
      int checks;

      phases = '{0.1, 0.3, 0.6, 0.9};
      test_begin();
      foreach (phases[p]) begin
        fork
          csr_read(REG_STATUS, value);
          begin
            @(posedge csr_ack);
            @(posedge csr_clk);
            #(phases[p] * CSR_PERIOD_NS);
            at_fall = csr_ack;
            judged = csr_edges_judged;
            checks = csr_fall_checks;
            csr_rst_n = 1'b0;
            cfg_alt = cfg_now;
            cfg_alt_on = 1;
            cfg_now = CONFIG_RESET;
          end
        join
        if (at_fall !== 1'b1)
          fail($sformatf("r12_csr_reset_during_ack, phase %.2f: csr_ack %b before csr_rst_n fell, the case missed its state", phases[p], at_fall));
        if (!csr_abandoned)
          fail($sformatf("r12_csr_reset_during_ack, phase %.2f: STATUS read cut by the register reset was not abandoned", phases[p]));

        // queue a read in reset, so that csr_req rises in the first cycle after it
        csr_owner = 1;
        csr_cmd_write = 0;
        csr_cmd_addr = REG_CONFIG;
        csr_cmd_wdata = 32'd0;
        csr_cmd_done = 0;
        csr_cmd_valid = 1;
        repeat (5) @(posedge csr_clk);
        #1.0;
        csr_rst_n = 1'b1;
        while (!csr_cmd_done && !finished)
          @(posedge csr_clk);
        csr_cmd_valid = 0;
        csr_owner = 0;
        if (csr_abandoned || csr_result !== 32'(CONFIG_RESET))
          fail($sformatf("r12_csr_reset_during_ack, phase %.2f: first access after the register reset reads CONFIG %h, expected %h",
                         phases[p], csr_result, CONFIG_RESET));
        cfg_alt_on = 0;
        if (csr_fall_checks != checks + 1 || csr_edges_judged < judged + 7)
          fail($sformatf("r12_csr_reset_during_ack, phase %.2f: the reset checks judged %0d falls and %0d edges, expected 1 and 7",
                         phases[p], csr_fall_checks - checks, csr_edges_judged - judged));
      end
      check_counters("r12_csr_reset_during_ack");
      test_end("r12_csr_reset_during_ack", "STATUS read with csr_ack high when csr_rst_n falls 0.1 to 0.9 of a csr_clk period after an edge, csr_ack low 50 ps after and at each edge to the release, CONFIG read in the first cycle after");
    endtask

    // Pulse rst_n low for SHORT_PULSE of a period, `phase` of a period after
    // an edge, with the handshakes in `expect_high` high just before
    static task automatic short_core_pulse(input real phase, input logic [4:0] expect_high, input string what);
      logic [4:0] at_fall;
      int checks;

      #(phase * period_ns);
      at_fall = {sched_ready, axi_arvalid, axi_rready, box_valid, tri_valid};
      if ((at_fall & expect_high) !== expect_high)
        fail($sformatf("%s: sched_ready %b axi_arvalid %b axi_rready %b box_valid %b tri_valid %b before rst_n fell, the case missed its state",
                       what, at_fall[4], at_fall[3], at_fall[2], at_fall[1], at_fall[0]));
      checks = core_fall_checks;
      rst_n = 1'b0;
      #(SHORT_PULSE * period_ns);
      rst_n = 1'b1;
      if (core_fall_checks != checks + 1)
        fail($sformatf("%s: the reset checks judged %0d falls, expected 1", what, core_fall_checks - checks));
    endtask

    // Check the block as after a full core reset: nothing in flight, the
    // counters cleared and STATUS idle, then a new miss answered
    static task automatic after_short_core_pulse(input string what);
      int edges;

      sched_hold = 1;
      cycles(2 * READY_LIMIT);
      if (inflight_count != 0 || outstanding != 0)
        fail($sformatf("%s: %0d requests in flight and %0d reads outstanding in the bench after the pulse",
                       what, inflight_count, outstanding));
      check_counters({what, ", before a new request"});
      offer_at_first_ready(what, edges);
      send(node_addr(new_tag(), urange(0, 63)), 0);
      wait_idle(what);
      check_counters({what, ", after new requests"});
    endtask

    // R24: rst_n low for less than a period between two edges, which must
    // reset the core as fully as a long reset
    static task automatic r24_short_reset_pulse();
      real late_phases [3];
      real phases [3];
      logic [39:0] kept;
      int waited;
      int settled;
      string what;

      late_phases = '{0.52, 0.58, 0.63};
      phases = '{0.05, 0.3, 0.6};
      l1_defaults();
      sched_defaults();
      test_begin();

      // AR waiting, with axi_arready raised at the edge that the pulse precedes
      foreach (late_phases[p]) begin
        what = $sformatf("r24_short_reset_pulse, AR, phase %.2f", late_phases[p]);
        $display("%s", what);
        l1_ar_stall = 1;
        send(node_addr(new_tag(), 24 + p), 0);
        wait_until_accepted(what);
        waited = 0;
        while (axi_arvalid !== 1'b1 && waited <= READY_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        cycles(3);
        @(posedge clk);
        l1_ar_stall = 0;
        short_core_pulse(late_phases[p], 5'b01100, what);
        if (axi_arready !== 1'b1)
          fail($sformatf("%s: axi_arready %b at the end of the pulse, the case missed its state", what, axi_arready));
        after_short_core_pulse(what);
      end

      // scheduler requests taken at every edge
      foreach (phases[p]) begin
        what = $sformatf("r24_short_reset_pulse, scheduler, phase %.2f", phases[p]);
        $display("%s", what);
        kept = node_addr(new_tag(), 28 + p);
        send(kept, 0);
        wait_idle(what);
        for (int i = 0; i < 24; i++)
          send(rebase(kept, 0), 0);
        settled = cnt_requests + 4;
        waited = 0;
        while (cnt_requests < settled && waited <= READY_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        @(posedge clk);
        short_core_pulse(phases[p], 5'b10000, what);
        after_short_core_pulse(what);
      end

      // node and block hits streaming
      for (int tri_port = 0; tri_port < 2; tri_port++)
        foreach (phases[p]) begin
          what = $sformatf("r24_short_reset_pulse, %0s port, phase %.2f", tri_port ? "triangle" : "box", phases[p]);
          $display("%s", what);
          kept = tri_port ? block_addr(new_tag(), 32 + 2 * p) : node_addr(new_tag(), 40 + p);
          send(kept, tri_port);
          wait_idle(what);
          for (int i = 0; i < 12; i++)
            send(rebase(kept, tri_port), tri_port);
          settled = answered + 2;
          waited = 0;
          while (answered < settled && waited <= READY_LIMIT) begin
            @(posedge clk);
            waited++;
          end
          @(posedge clk);
          short_core_pulse(phases[p], tri_port ? 5'b00101 : 5'b00110, what);
          after_short_core_pulse(what);
        end
      test_end("r24_short_reset_pulse", "rst_n low for 0.35 of a period between two edges, with an AR taken at the next edge, with requests taken at each edge and with box and triangle beats streaming, at 3 phases each; nothing in flight answered, counters zero, STATUS idle, then a request in the first cycle of sched_ready and a miss answered");
    endtask

    // R24 on the register port: csr_rst_n low for less than a csr_clk period
    // while a READS read waits for or holds csr_ack
    static task automatic r24_short_register_pulse();
      real phases [3];
      logic [31:0] value;
      logic at_fall;
      int checks;
      string what;

      phases = '{0.05, 0.3, 0.6};
      test_begin();
      config_write(32'h3E);
      foreach (phases[p])
        for (int point = 0; point < 3; point++) begin
          what = $sformatf("r24_short_register_pulse, phase %.2f, %s", phases[p],
                           point == 2 ? "csr_ack high" : $sformatf("%0d csr_clk cycles after csr_req", point));
          $display("%s", what);
          fork
            csr_read(REG_READS, value);
            begin
              @(posedge csr_clk);
              while (csr_state != 1)
                @(posedge csr_clk);
              if (point == 2)
                @(posedge csr_ack);
              else
                repeat (point) @(posedge csr_clk);
              @(posedge csr_clk);
              #(phases[p] * CSR_PERIOD_NS);
              at_fall = csr_ack;
              checks = csr_fall_checks;
              csr_rst_n = 1'b0;
              cfg_alt = cfg_now;
              cfg_alt_on = 1;
              cfg_now = CONFIG_RESET;
              #(SHORT_PULSE * CSR_PERIOD_NS);
              csr_rst_n = 1'b1;
            end
          join
          if (at_fall !== (point == 2))
            fail($sformatf("%s: csr_ack %b before csr_rst_n fell, the case missed its state", what, at_fall));
          if (csr_fall_checks != checks + 1)
            fail($sformatf("%s: the reset checks judged %0d falls, expected 1", what, csr_fall_checks - checks));
          if (!csr_abandoned)
            fail($sformatf("%s: READS read cut by the register reset pulse completed with %h", what, value));
          csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, {what, ": CONFIG after the pulse"});
          csr_expect(REG_READS, cnt_reads, 32'hFFFF_FFFF, {what, ": READS after the pulse"});
          cfg_alt_on = 0;
          send(node_addr(new_tag(), 44 + point), 0);
          wait_idle(what);
          config_write(32'h3E);
        end
      check_counters("r24_short_register_pulse");
      test_end("r24_short_register_pulse", "csr_rst_n low for 0.35 of a csr_clk period between two edges, 0 and 1 cycles after csr_req and with csr_ack high, at 3 phases; access abandoned, csr_ack low until the next access, CONFIG back to 0x02, READS kept, a read with the reset CONFIG");
    endtask

    static task automatic test_reset();
      logic [31:0] value;
      logic [39:0] kept;
      logic [39:0] first;
      logic [39:0] hot;
      int unsigned reads_before;
      int ray;
      int waited;
      int unsigned counted;
      int stale;
      int zeroed;
      int late;
      real fall_ns;
      real gap_ns;
      real stale_ns;

      // Power-up with the core released first: reads carry CONFIG's reset value
      test_begin();
      for (int i = 0; i < 6; i++)
        send(node_addr(new_tag(), 2 * i + 1), 0);
      send(block_addr(new_tag(), 20), 1);
      wait_idle("misses with the register domain still in reset");
      if (cnt_reads != 8)
        fail($sformatf("%0d reads for 8 lines with the register domain in reset", cnt_reads));
      @(posedge csr_clk);
      #1.0;
      csr_rst_n = 1'b1;
      csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, "CONFIG after the register reset ends");
      check_counters("after the register reset ends");
      test_end("power_up_core_first", "core released while the register domain stays in reset, 8 reads with ARCACHE 2 and ARPROT 0");

      // Both resets at once return the core's copy of CONFIG to its reset value
      // The CONFIG write is the last access before the resets, so that only
      // the overlap of the resets can bring the copy back to 0x02.
      test_begin();
      hot = node_addr(new_tag(), 58);
      serial_config(1, 7'h5B);
      warm(hot, 0);
      serial_probe("SERIAL_MISS set before both resets", hot, 3, 1);

      // assert both resets for 6 csr_clk cycles
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      @(posedge csr_clk);
      #1.0;
      csr_rst_n = 1'b0;
      cfg_now = CONFIG_RESET;
      cfg_alt_on = 0;
      repeat (6) @(posedge csr_clk);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;

      // send misses and a hit with the register domain still in reset
      warm(hot, 0);
      reads_before = cnt_reads;
      l1_hold = 1;
      for (int i = 0; i < 3; i++)
        send(node_addr(new_tag(), 40 + 2 * i), 0);
      send(block_addr(new_tag(), 48), 1);
      send_ray(rebase(hot, 0), 0, ray);
      waited = 0;
      while (!finished && waited <= 200 && (sched_active || sched_queue.size() > 0)) begin
        @(posedge clk);
        waited++;
      end
      if (waited > 200)
        fail($sformatf("both resets over for the core only: %0d requests behind held misses not accepted after 200 cycles",
                       sched_queue.size() + int'(sched_active)));
      else begin
        wait_answered("hit behind held misses after both resets", ray);
        if (latency_of[ray] != HIT_LATENCY)
          fail($sformatf("hit behind held misses after both resets: latency %0d, expected %0d", latency_of[ray], HIT_LATENCY));
      end
      l1_hold = 0;
      wait_idle("misses after both resets");
      if (cnt_reads - reads_before != 5)
        fail($sformatf("%0d reads for three nodes and a block after both resets, expected 5", cnt_reads - reads_before));

      // release the register domain, then check the reload and a new write
      @(posedge csr_clk);
      #1.0;
      csr_rst_n = 1'b1;
      csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, "CONFIG after both resets");
      send(node_addr(new_tag(), 50), 0);
      wait_idle("miss after the reload");
      serial_probe("no hold after the reload", hot, 52, 0);
      serial_config(1, 7'h5B);
      serial_probe("SERIAL_MISS written after both resets", hot, 54, 1);
      config_write(32'(CONFIG_RESET));
      check_counters("after both resets");
      test_end("both_resets_core_first", "CONFIG 0xDB holding, both resets for 6 csr_clk cycles, core released first: 5 reads with ARCACHE 2 and ARPROT 0 and a hit under them at latency 8, CONFIG 0x02 and no hold after the reload, 0xDB holds again once written");

      r12_core_reset_cases();
      r12_register_reset_case();
      r24_short_reset_pulse();
      r24_short_register_pulse();

      // R7: core reset alone, in the middle of traffic
      test_begin();
      config_write(32'h5B);
      build_pool(20, 1, 6, 8, 5);
      kept = pool_node[0];
      send(kept, 0);
      wait_idle("line cached before the reset");
      l1_lat_min = 10;
      l1_lat_max = 60;
      l1_order = ORDER_RANDOM;
      sched_valid_pct = 90;
      random_traffic(200, 40, 0, 0);
      l1_hold = 1;
      send(node_addr(new_tag(), 20), 0);
      send(block_addr(new_tag(), 22), 1);
      random_traffic(10, 40, 0, 0);
      wait_outstanding("reads held before the core reset", 2);
      if (outstanding == 0 || inflight_count == 0)
        fail($sformatf("reset test started with %0d reads outstanding and %0d requests in flight", outstanding, inflight_count));
      test_end("r7_traffic_before_core_reset", $sformatf("%0d requests in flight, %0d reads outstanding", inflight_count, outstanding));

      test_begin();
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      l1_hold = 0;
      repeat (CORE_RESET_SEEN) @(posedge csr_clk);
      csr_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS while the core is in reset");
      csr_expect(REG_REQUESTS, 32'd0, 32'hFFFF_FFFF, "REQUESTS while the core is in reset");
      cfg_now = 7'h6C;
      csr_write_reg(REG_CONFIG, 32'h6C);
      csr_expect(REG_CONFIG, 32'h6C, 32'hFFFF_FFFF, "CONFIG written while the core is in reset");
      csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while the core is in reset");
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      first = rebase(kept, 0);
      send_ray(first, 0, ray);
      waited = 0;
      while (waited <= READY_LIMIT && (sched_active || sched_queue.size() > 0)) begin
        @(posedge clk);
        waited++;
      end
      if (waited > READY_LIMIT)
        fail($sformatf("request presented after the core reset not accepted within %0d cycles", READY_LIMIT));
      wait_idle("request after the core reset");
      send(node_addr(new_tag(), 40), 0);
      wait_idle("second request after the core reset");
      if (cnt_requests != 2 || cnt_reads != 2)
        fail($sformatf("after the core reset: %0d requests and %0d reads counted by the bench, expected 2 and 2", cnt_requests, cnt_reads));
      check_counters("after the core reset");
      csr_expect(REG_CONFIG, 32'h6C, 32'hFFFF_FFFF, "CONFIG after the core reset");
      test_end("r7_core_reset", $sformatf("outputs low in reset, requests dropped, request in the first cycle accepted after %0d cycles, cached line missed, CONFIG written in reset", waited));

      // core reset while a register access that needs the core is running
      test_begin();
      fork
        begin
          csr_read(REG_STATUS, value);
        end
        begin
          repeat (2) @(posedge csr_clk);
          @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b0;
        end
      join
      repeat (CORE_RESET_SEEN) @(posedge csr_clk);
      csr_expect(REG_HITS, 32'd0, 32'hFFFF_FFFF, "HITS while the core is in reset");
      core_reset_pulse(0);
      send(node_addr(new_tag(), 41), 0);
      wait_idle("request after the second core reset");
      check_counters("after the second core reset");
      test_end("core_reset_during_access", "a STATUS read running at the reset completes, HITS reads 0 in reset");

      // register reset alone, in the middle of traffic
      test_begin();
      config_write(32'h4D);
      l1_lat_min = 4;
      l1_lat_max = 30;
      random_traffic(150, 40, 0, 0);
      fork
        begin
          csr_read(REG_READS, value);
        end
        begin
          @(posedge csr_clk);
          while (csr_state != 1)
            @(posedge csr_clk);
          @(posedge csr_clk);
          #1.0;
          csr_rst_n = 1'b0;
          cfg_alt = cfg_now;
          cfg_alt_on = 1;
          cfg_now = CONFIG_RESET;
        end
      join
      if (!csr_abandoned)
        fail("register access in progress was not abandoned by the register reset");
      fork
        random_traffic(100, 40, 0, 0);
        begin
          // queue the access in reset, so that csr_req rises in the first cycle after it
          csr_owner = 1;
          csr_cmd_write = 0;
          csr_cmd_addr = REG_CONFIG;
          csr_cmd_wdata = 32'd0;
          csr_cmd_done = 0;
          csr_cmd_valid = 1;
          repeat (6) @(posedge csr_clk);
          #1.0;
          csr_rst_n = 1'b1;
          while (!csr_cmd_done && !finished)
            @(posedge csr_clk);
          csr_cmd_valid = 0;
          csr_owner = 0;
          if (csr_abandoned || csr_result !== 32'(CONFIG_RESET))
            fail($sformatf("first access after the register reset: CONFIG reads %h, expected %h", csr_result, CONFIG_RESET));
          // the core holds the reset value before the first access is served
          cfg_alt_on = 0;
        end
      join
      random_traffic(100, 40, 0, 0);
      for (int i = 0; i < 3; i++)
        send(node_addr(new_tag(), 43 + i), 0);
      wait_idle("traffic across the register reset");
      check_counters("after the register reset");
      test_end("register_reset", "csr_ack low in reset, access abandoned, CONFIG back to 0x02 in the core, core traffic and counters kept");

      // register reset at each point of a running access that needs the core
      test_begin();
      config_write(32'h3E);
      for (int delay = 0; delay < 10; delay++) begin
        fork
          csr_read(REG_READS, value);
          begin
            @(posedge csr_clk);
            while (csr_state == 0)
              @(posedge csr_clk);
            repeat (delay) @(posedge csr_clk);
            #1.0;
            csr_rst_n = 1'b0;
            cfg_alt = cfg_now;
            cfg_alt_on = 1;
            cfg_now = CONFIG_RESET;
          end
        join
        repeat (5) @(posedge csr_clk);
        #1.0;
        csr_rst_n = 1'b1;
        csr_expect(REG_READS, cnt_reads, 32'hFFFF_FFFF, "READS after a register reset during an access");
        cfg_alt_on = 0;
        csr_expect(REG_REQUESTS, cnt_requests, 32'hFFFF_FFFF, "REQUESTS after a register reset during an access");
        csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, "CONFIG after a register reset during an access");
        send(node_addr(new_tag(), 50 + delay), 0);
        wait_idle("read after a register reset during an access");
        config_write(32'h3E);
      end
      check_counters("after register resets during accesses");
      test_end("register_reset_during_access", "register reset 0 to 9 csr_clk cycles into a READS read, then READS, REQUESTS, CONFIG and a read with the reset CONFIG");

      // core reset ends while register reads of REQUESTS start 1 to 8 csr_clk cycles later
      test_begin();
      for (int delay = 1; delay <= 8; delay++) begin
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        repeat (CORE_RESET_SEEN) @(posedge csr_clk);
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        send(node_addr(new_tag(), delay), 0);
        repeat (delay) @(posedge csr_clk);
        csr_read(REG_REQUESTS, value);
        if (value < snap_lo_requests || value > snap_hi_requests)
          fail($sformatf("REQUESTS read %0d, %0d csr_clk cycles after a core reset, outside %0d to %0d",
                         value, delay, snap_lo_requests, snap_hi_requests));
        wait_idle("request after the core reset");
        check_counters("after a short core reset");
      end
      test_end("core_reset_then_read", "REQUESTS read 1 to 8 csr_clk cycles after a core reset ends, with a request in its first cycle");

      // core reset at every point of a REQUESTS read, 0.15 ns apart, from
      // varied phases of the two clocks
      test_begin();
      stale = 0;
      zeroed = 0;
      late = 0;
      stale_ns = 0.0;
      for (int step = 0; step < 180; step++) begin
        send(node_addr(new_tag(), step % 64), 0);
        wait_idle("request before the core reset");
        cycles(urange(0, 4));
        counted = cnt_requests;
        fork
          csr_read(REG_REQUESTS, value);
          begin
            @(posedge csr_req);
            #(0.15 * step);
            rst_n = 1'b0;
            fall_ns = $realtime;
          end
        join
        gap_ns = csr_ack_rise_ns - fall_ns;
        if (gap_ns <= 0.0) begin
          late++;
          if (value !== counted)
            fail($sformatf("REQUESTS read %0d, %0d requests accepted, with a core reset after csr_ack rose", value, counted));
        end else if (value === 32'd0) begin
          zeroed++;
        end else if (value !== counted) begin
          fail($sformatf("REQUESTS read %0d with a core reset %.2f ns before csr_ack, expected 0 or %0d", value, gap_ns, counted));
        end else begin
          stale++;
          if (gap_ns > stale_ns)
            stale_ns = gap_ns;
          if (gap_ns >= CORE_RESET_WINDOW_NS)
            fail($sformatf("REQUESTS read %0d with a core reset %.2f ns before csr_ack rose, expected 0", value, gap_ns));
        end
        repeat (5) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
      wait_idle("core reset sweep");
      check_counters("after the core reset sweep");
      test_end("core_reset_during_read", $sformatf("core reset 0 to 27 ns into a REQUESTS read: %0d zero, %0d old value (reset at most %.2f ns before csr_ack), %0d after csr_ack",
                                                   zeroed, stale, stale_ns, late));

      register_reset_during_crossing();
      register_reset_reload();
    endtask

    // Register reset alone while an INVALIDATE write crosses to a core that
    // cannot drain, followed at once by a CONFIG write and reads. The cut
    // write is abandoned, and the specification leaves open whether it takes
    // effect, so both are taken unless csr_ack rose for it.
    static task automatic register_reset_during_crossing();
      logic [31:0] value;
      logic [6:0] config_new;
      real phases [3];
      real req_ns;
      real fall_ns;
      bit ok;
      bit taken;
      int completed;
      int acked;
      int pending;
      int dropped;
      int flushes_before;
      int unsigned reads_before;

      test_begin();
      l1_defaults();
      completed = 0;
      acked = 0;
      pending = 0;
      dropped = 0;
      phases = '{0.3, 1.7, 3.1};
      for (int offset = 0; offset <= 12; offset++)
        foreach (phases[p]) begin
          config_new = {3'(offset % 7 + 1), 4'(15 - offset - p)};

          // hold a read in every entry
          l1_hold = 1;
          for (int i = 0; i < 16; i++)
            send(node_addr(new_tag(), (4 * i + offset + p) % 64), 0);
          wait_until_accepted("misses before the INVALIDATE");
          wait_outstanding("misses before the INVALIDATE", 16);
          cycles(20);

          // INVALIDATE cut by a register reset of five csr_clk cycles
          invalidate_begin();
          flushes_before = flushes;
          fork
            csr_access(1, REG_CONTROL, 32'd1, value, ok);
            begin
              @(posedge csr_req);
              req_ns = $realtime;
              #(offset * CSR_PERIOD_NS + phases[p]);
              csr_rst_n = 1'b0;
              fall_ns = $realtime;
              cfg_alt = cfg_now;
              cfg_alt_on = 1;
              cfg_now = CONFIG_RESET;
              while (csr_owner)
                @(posedge csr_clk);

              // queue the CONFIG write in reset, so that csr_req rises in the first cycle after it
              csr_owner = 1;
              csr_cmd_write = 1;
              csr_cmd_addr = REG_CONFIG;
              csr_cmd_wdata = 32'hFFFF_FF00 | 32'(config_new);
              csr_cmd_done = 0;
              csr_cmd_valid = 1;
              cfg_alt = CONFIG_RESET;
              cfg_now = config_new;
              @(posedge csr_clk);
              while ($realtime < fall_ns + 4.5 * CSR_PERIOD_NS)
                @(posedge csr_clk);
              #1.0;
              taken = csr_ack_rise_ns > req_ns;
              csr_rst_n = 1'b1;
              while (!csr_cmd_done && !finished)
                @(posedge csr_clk);
              csr_cmd_valid = 0;
              csr_owner = 0;
              if (csr_abandoned)
                fail($sformatf("offset %0d.%0d: CONFIG write after the register reset was abandoned", offset, p));
              cfg_alt_on = 0;
            end
          join
          completed += int'(ok);
          acked += int'(taken);
          if (ok && !taken)
            fail($sformatf("offset %0d.%0d: INVALIDATE write completed with no csr_ack seen", offset, p));

          // reads right after the write, with the L1 still holding
          csr_expect(REG_CONFIG, 32'(config_new), 32'hFFFF_FFFF, $sformatf("offset %0d.%0d: CONFIG after the register reset", offset, p));
          csr_expect(REG_REQUESTS, cnt_requests, 32'hFFFF_FFFF, $sformatf("offset %0d.%0d: REQUESTS after the register reset", offset, p));
          csr_read(REG_STATUS, value);
          if (value[22:16] !== 7'(inflight_count) || value[12:8] !== 5'd16 || (taken && value[0] !== 1'b1))
            fail($sformatf("offset %0d.%0d: STATUS %h after the register reset, expected %0d park words, 16 entries%s",
                           offset, p, value, inflight_count, taken ? " and INVALIDATE_BUSY" : ""));
          if (!taken) begin
            pending += int'(value[0] === 1'b1);
            dropped += int'(value[0] === 1'b0);
          end

          // repeat the INVALIDATE, which adds nothing to one that is pending, then release the L1
          csr_write_reg(REG_CONTROL, 32'd1);
          csr_expect(REG_STATUS, 32'd1, 32'd1, $sformatf("offset %0d.%0d: INVALIDATE_BUSY after the INVALIDATE is repeated", offset, p));
          inval_state = 2;
          l1_hold = 0;
          wait_idle($sformatf("offset %0d.%0d: release after the register reset", offset, p));
          for (int i = 0; i < FLUSH_LIMIT && inval_state != 0; i++)
            @(posedge clk);
          if (inval_state != 0 || flushes - flushes_before != 1)
            fail($sformatf("offset %0d.%0d: %0d flushes after the INVALIDATE, expected 1", offset, p, flushes - flushes_before));

          // a miss after the write carries the new ARCACHE and ARPROT
          reads_before = cnt_reads;
          send(node_addr(new_tag(), offset), 0);
          wait_idle($sformatf("offset %0d.%0d: miss after the CONFIG write", offset, p));
          if (cnt_reads != reads_before + 1)
            fail($sformatf("offset %0d.%0d: %0d reads for one miss after the CONFIG write", offset, p, cnt_reads - reads_before));
          check_counters($sformatf("offset %0d.%0d: after the register reset", offset, p));
        end
      test_end("csr_reset_during_crossing", $sformatf("register reset 0 to 12 csr_clk cycles after csr_req of an INVALIDATE, at 3 phases: %0d acknowledged (%0d of them completed), %0d cut and pending, %0d cut and dropped, CONFIG written in the first cycle after",
                                                      acked, completed, pending, dropped));
    endtask

    // Keep node requests offered while a register reset case runs: hits on
    // warm lines, and once misses are on, every other one or every one a miss
    // on a new line
    static task automatic reload_feed();
      int ray;
      bit fresh;
      int turn;
      turn = 0;
      while (reload_feeding && !finished) begin
        if (sched_queue.size() < 3) begin
          fresh = reload_misses && (reload_all_misses || turn % 2 == 0);
          if (fresh)
            send_ray(node_addr(new_tag(), urange(0, 55)), 0, ray);
          else
            send_ray(rebase(reload_hot[urange(0, 3)], 0), 0, ray);
          reload_rays.push_back(ray);
          reload_fresh[ray] = fresh;
          turn++;
        end
        @(posedge clk);
      end
    endtask

    // One register reset of five csr_clk cycles under a request stream with
    // CONFIG at `value`, ending `offset` ns after a csr_clk edge with a local
    // access waiting. With `held` a miss holds sched_ready under SERIAL_MISS.
    static task automatic reload_trial(input logic [7:0] value, input bit held, input bit write, input logic [7:0] addr,
                                       input logic [31:0] expected, input real offset, inout int judged, inout int early,
                                       inout int stale, inout string first_stale, inout int gaps, inout int wrong_gaps,
                                       inout string first_gap, inout real phase_low, inout real phase_high);
      string what;
      int ray;
      int previous;
      int gap;
      int early_reads;
      real cycle_ns;
      real ack_ns;
      real after;
      real phase;
      longint rise_ps;
      logic [33:0] line;

      what = $sformatf("CONFIG %h%s, %s of %h, csr_rst_n up %.1f ns after a csr_clk edge", value, held ? " with a miss held" : "",
                       write ? "write" : "read", addr, offset);
      cycle_ns = real'(period_ps) / 1000.0;

      // set CONFIG and the L1, then start the stream
      // With SERIAL_MISS clear, misses stream from the start and the L1
      // answers them within 8 cycles, so their fills are over before csr_ack
      // rises.
      // With it set, the stream is hits behind an optional held miss, since
      // every miss would hold sched_ready until the drain.
      config_write(32'(value));
      l1_lat_min = value[SERIAL_MISS_BIT] ? 300 : 4;
      l1_lat_max = value[SERIAL_MISS_BIT] ? 320 : 8;
      ar_config_of.delete();
      reload_rays.delete();
      reload_fresh.delete();
      reload_misses = !value[SERIAL_MISS_BIT];
      reload_all_misses = 0;
      if (held) begin
        send_ray(node_addr(new_tag(), urange(0, 55)), 0, ray);
        reload_rays.push_back(ray);
        reload_fresh[ray] = 1;
        wait_outstanding(what, 1);
      end
      reload_feeding = 1;
      fork
        reload_feed();
      join_none
      cycles(urange(10, 20));

      // hold csr_rst_n low, with the access queued so that csr_req rises in the first cycle after
      @(posedge csr_clk);
      #1.0;
      csr_rst_n = 1'b0;
      cfg_alt = cfg_now;
      cfg_alt_on = 1;
      cfg_now = CONFIG_RESET;
      csr_owner = 1;
      csr_cmd_write = write;
      csr_cmd_addr = addr;
      csr_cmd_wdata = 32'hFFFF_FFFF;
      csr_cmd_done = 0;
      csr_cmd_valid = 1;
      repeat (5) @(posedge csr_clk);
      #(offset);
      csr_rst_n = 1'b1;

      // Let misses in from the release on. The L1 keeps them for 300 cycles,
      // so no fill takes a lookup slot while the spacing is judged.
      reload_misses = 1;
      if (!value[SERIAL_MISS_BIT]) begin
        reload_all_misses = 1;
        l1_lat_min = 300;
        l1_lat_max = 320;
      end
      rise_ps = longint'($realtime * 1000.0);
      phase = real'((rise_ps - longint'(period_ps - high_ps)) % longint'(period_ps)) / real'(period_ps);
      phase_low = (phase < phase_low) ? phase : phase_low;
      phase_high = (phase > phase_high) ? phase : phase_high;
      while (!csr_cmd_done && !finished)
        @(posedge csr_clk);
      csr_cmd_valid = 0;
      csr_owner = 0;
      ack_ns = csr_ack_rise_ns;
      if (csr_abandoned)
        fail($sformatf("%s: access abandoned", what));
      else if (!write && csr_result !== expected)
        fail($sformatf("%s: reads %h, expected %h", what, csr_result, expected));

      // keep offering requests for a while, then drain
      cycles(40);
      reload_feeding = 0;
      wait_idle(what);
      cfg_alt_on = 0;

      // check the reads of requests accepted after csr_ack rose, and the spacing under SERIAL_MISS
      early_reads = 0;
      foreach (reload_rays[i]) begin
        ray = reload_rays[i];
        after = (flight[ray].accept_ns - ack_ns) / cycle_ns;
        line = flight[ray].line0;
        if (after > 0.0 && reload_fresh[ray]) begin
          judged++;
          early_reads += int'(after < RELOAD_EARLY);
          if (!ar_config_of.exists(line))
            serial_note(stale, first_stale, $sformatf("%s: no read of line %h for ray %0d, accepted %.1f cycles after csr_ack rose",
                                                      what, line, ray, after));
          else if (ar_config_of[line] !== CONFIG_RESET[6:0])
            serial_note(stale, first_stale, $sformatf("%s: ray %0d accepted %.1f cycles after csr_ack rose, its read has arprot %h arcache %h, expected 0 and 2",
                                                      what, ray, after, ar_config_of[line][6:4], ar_config_of[line][3:0]));
        end
        if (value[SERIAL_MISS_BIT] && i > 0 && after > 0.0 && after < RELOAD_WINDOW) begin
          previous = reload_rays[i - 1];
          gap = int'(flight[ray].accept_time - flight[previous].accept_time);
          gaps++;
          if (gap != NODE_SLOTS)
            serial_note(wrong_gaps, first_gap, $sformatf("%s: ray %0d accepted %.1f cycles after csr_ack rose and %0d after ray %0d, expected %0d",
                                                         what, ray, after, gap, previous, NODE_SLOTS));
        end
      end
      early += int'(early_reads > 0);
    endtask

    // Register reset alone under miss traffic, with a local access waiting at
    // its end: every request accepted after csr_ack follows CONFIG's reset value
    static task automatic register_reset_reload();
      logic [7:0] addrs [6];
      bit writes [6];
      logic [31:0] values [6];
      real offsets [7];
      int trial;
      int judged;
      int early;
      int stale;
      int gaps;
      int wrong_gaps;
      int trials;
      string first_stale;
      string first_gap;
      string summary;
      real phase_low;
      real phase_high;

      addrs = '{REG_ID, REG_CONFIG, REG_CONTROL, 8'h40, REG_STATUS, 8'h40};
      writes = '{0, 0, 0, 0, 1, 1};
      values = '{ID_VALUE, 32'(CONFIG_RESET), 32'd0, 32'd0, 32'd0, 32'd0};
      offsets = '{0.3, 0.8, 1.4, 1.9, 2.5, 3.1, 3.6};
      l1_defaults();
      sched_defaults();
      for (int i = 0; i < 4; i++) begin
        reload_hot[i] = node_addr(new_tag(), 60 + i);
        send(reload_hot[i], 0);
      end
      wait_idle("lines for the register reset stream");
      cycles(FILL_MARGIN + 4);

      // CONFIG 0x36, then 0xB6 with SERIAL_MISS set
      trial = 0;
      for (int kind = 0; kind < 2; kind++) begin
        test_begin();
        judged = 0;
        early = 0;
        stale = 0;
        gaps = 0;
        wrong_gaps = 0;
        trials = 0;
        phase_low = 1.0;
        phase_high = 0.0;
        for (int round = 0; round < 2; round++)
          for (int held = 0; held <= kind; held++)
            foreach (addrs[a]) begin
              reload_trial(kind ? 8'hB6 : 8'h36, held, writes[a], addrs[a], values[a], offsets[trial % 7], judged, early,
                           stale, first_stale, gaps, wrong_gaps, first_gap, phase_low, phase_high);
              trial++;
              trials++;
            end
        summary = "";
        serial_tally(summary, "reads of requests accepted after csr_ack with the old ARCACHE and ARPROT", stale, judged, first_stale);
        serial_tally(summary, "gaps after csr_ack not as with SERIAL_MISS clear", wrong_gaps, gaps, first_gap);
        if (summary != "")
          fail({"register reset under misses: ", summary});
        if (early < trials)
          fail($sformatf("register reset under misses: a miss accepted within %.0f cycles after csr_ack in only %0d of %0d trials, expected in every trial",
                         RELOAD_EARLY, early, trials));
        l1_defaults();
        check_counters("register resets under misses");
        if (kind == 0)
          test_end("register_reset_reload_config", $sformatf("CONFIG 0x36, misses streaming, register reset of 5 csr_clk cycles ended with a local access waiting (reads of ID, CONFIG, CONTROL and 0x40, writes of STATUS and 0x40), csr_rst_n rising 0.3 to 3.6 ns after a csr_clk edge and at clk phases %.2f to %.2f, %0d trials: %0d reads of requests accepted after csr_ack, all with ARCACHE 2 and ARPROT 0, a miss within %.0f cycles of csr_ack in %0d trials",
                                                             phase_low, phase_high, trials, judged, RELOAD_EARLY, early));
        else
          test_end("register_reset_reload_serial", $sformatf("CONFIG 0xB6 with hits streaming or a miss held, misses from the release on, the same resets and accesses at clk phases %.2f to %.2f, %0d trials: %0d gaps within %.0f cycles after csr_ack, each %0d as with SERIAL_MISS clear, %0d reads of requests accepted after csr_ack, all with ARCACHE 2 and ARPROT 0",
                                                             phase_low, phase_high, trials, gaps, RELOAD_WINDOW, NODE_SLOTS, judged));
      end
    endtask

    // Move the tree of every pairing away from a line that was used
    static function automatic plru_view_t plru_touch(plru_view_t view, int line);
      for (int h = 0; h < 3; h++)
        for (int k = 0; k < 4; k++)
          if (view.resident[h][k] == line) begin
            view.root[h] = !k[1];
            view.side[h][k / 2] = !k[0];
          end
      return view;
    endfunction

    // Follow one use and whether it missed, and drop the pairings that it contradicts
    static function automatic plru_view_t plru_use(plru_view_t view, int line, bit missed);
      bit present;
      int slot;

      for (int h = 0; h < 3; h++) begin
        if (!view.alive[h])
          continue;
        present = 0;
        for (int k = 0; k < 4; k++)
          if (view.resident[h][k] == line)
            present = 1;
        if (present == missed) begin
          view.alive[h] = 0;
        end else if (missed) begin
          slot = 2 * int'(view.root[h]) + int'(view.side[h][view.root[h]]);
          view.resident[h][slot] = line;
        end
      end
      return plru_touch(view, line);
    endfunction

    // Lines of one pairing in order of eviction: the pair that the root names first
    static function automatic void plru_order(plru_view_t view, int h, output int order [4]);
      int pair;
      for (int n = 0; n < 2; n++) begin
        pair = n == 0 ? int'(view.root[h]) : int'(!view.root[h]);
        order[2 * n] = view.resident[h][2 * pair + int'(view.side[h][pair])];
        order[2 * n + 1] = view.resident[h][2 * pair + int'(!view.side[h][pair])];
      end
    endfunction

    // One when every live pairing gives the same tree, more otherwise
    static function automatic int plru_pairings(plru_view_t view);
      int count;
      int first;
      int order [4];
      int kept_order [4];
      count = 0;
      first = -1;
      for (int h = 0; h < 3; h++)
        if (view.alive[h]) begin
          plru_order(view, h, order);
          if (first < 0) begin
            first = h;
            kept_order = order;
            count = 1;
          end else if (order != kept_order) begin
            count++;
          end
        end
      return count;
    endfunction

    // Use one line of a set and follow the use in the set's tree
    static task automatic plru_step(input int set, input int line, input logic [39:0] addr, output bit missed);
      fill_log.delete();
      send(addr, 0);
      wait_idle("one use of a set");
      missed = 0;
      foreach (fill_log[i])
        if (fill_log[i] == node_line(addr))
          missed = 1;
      plru_view[set] = plru_use(plru_view[set], line, missed);
    endtask

    // Six lines in every set, four filled into the empty set one at a time
    // and then used at random, one use per set at a time. Each set is checked
    // against the three ways of pairing its first four lines.
    static task automatic plru_all_sets(input int steps, output int explained);
      bit broken [64];
      int pick [64];
      bit missed;

      invalidate_idle();
      for (int set = 0; set < 64; set++) begin
        for (int i = 0; i < 6; i++)
          plru_pool[set][i] = node_addr(new_tag(), set);
        // pairings {01,23}, {02,13}, {03,12}
        plru_view[set].resident = '{'{0, 1, 2, 3}, '{0, 2, 1, 3}, '{0, 3, 1, 2}};
        plru_view[set].alive = '{1, 1, 1};
        plru_view[set].root = '{0, 0, 0};
        plru_view[set].side = '{'{0, 0}, '{0, 0}, '{0, 0}};
        broken[set] = 0;
      end

      // fill four lines of every set, one line of each set at a time
      for (int i = 0; i < 4; i++) begin
        for (int set = 0; set < 64; set++)
          send(plru_pool[set][i], 0);
        wait_idle("filling every set");
        for (int set = 0; set < 64; set++)
          plru_view[set] = plru_touch(plru_view[set], i);
      end
      cycles(FILL_MARGIN + 4);

      for (int step = 0; step < steps; step++) begin
        fill_log.delete();
        for (int set = 0; set < 64; set++) begin
          pick[set] = urange(0, 5);
          send(rebase(plru_pool[set][pick[set]], 0), 0);
        end
        wait_idle("one use in every set");
        for (int set = 0; set < 64; set++) begin
          if (broken[set])
            continue;
          missed = 0;
          foreach (fill_log[i])
            if (fill_log[i] == node_line(plru_pool[set][pick[set]]))
              missed = 1;
          plru_view[set] = plru_use(plru_view[set], pick[set], missed);
          if (!plru_view[set].alive[0] && !plru_view[set].alive[1] && !plru_view[set].alive[2]) begin
            fail($sformatf("set %0d: use %0d of line %0d %s, which no tree pseudo-LRU pairing of the set explains",
                           set, step, pick[set], missed ? "missed" : "hit"));
            broken[set] = 1;
          end
        end
      end

      explained = 0;
      for (int set = 0; set < 64; set++)
        explained += int'(!broken[set]);
    endtask

    // Replacement and contention within a set
    static task automatic test_cache();
      logic [39:0] lines [$];
      logic [39:0] addr;
      logic [27:0] tag;
      int first;
      int second;
      int set;
      int reads_before;
      int kept;
      int other;
      int ray;
      int pairing;
      int hit;
      int member;
      int lost;
      int saved_order;
      int saved_lat_min;
      int saved_lat_max;
      bit missed;
      logic [39:0] others [$];
      string release_name [2];

      // The two most recently used lines of a full set survive the next fill,
      // because the victim is the pseudo-LRU way.
      test_begin();
      kept = 0;
      for (int round = 0; round < 16; round++) begin
        lines.delete();
        set = (7 * round + 5) % 64;
        invalidate_idle();
        for (int i = 0; i < 5; i++)
          lines.push_back(node_addr(new_tag(), set));
        for (int i = 0; i < 4; i++) begin
          send(lines[i], 0);
          wait_idle("filling the set");
        end
        cycles(FILL_MARGIN + 4);
        first = urange(0, 3);
        second = (first + urange(1, 3)) % 4;
        send(rebase(lines[first], 0), 0);
        wait_idle("first use");
        send(rebase(lines[second], 0), 0);
        wait_idle("second use");
        send(lines[4], 0);
        wait_idle("fifth line");
        cycles(FILL_MARGIN + 4);
        reads_before = cnt_reads;
        send(rebase(lines[second], 0), 0);
        wait_idle("second use again");
        send(rebase(lines[first], 0), 0);
        wait_idle("first use again");
        if (cnt_reads != reads_before)
          fail($sformatf("set %0d: a fifth line evicted one of the two lines used last (lines %0d and %0d)", set, first, second));
        else
          kept++;
      end
      check_counters("replacement");
      test_end("plru_recent_kept", $sformatf("%0d of 16 full sets kept their two most recently used lines after a fifth fill", kept));

      // The same for every ordered pair of used lines, with the fifth line's R
      // beat taken 1 to 4 cycles after the first or the second use is
      // accepted, so that the use and the fill meet in the pipeline.
      test_begin();
      kept = 0;
      for (int round = 0; round < 96; round++) begin
        lines.delete();
        set = (11 * round + 3) % 64;
        invalidate_idle();
        for (int i = 0; i < 5; i++)
          lines.push_back(node_addr(new_tag(), set));
        for (int i = 0; i < 4; i++) begin
          send(lines[i], 0);
          wait_idle("filling the set");
        end
        cycles(FILL_MARGIN + 4);
        first = (round / 4) % 4;
        second = (first + 1 + (round / 16) % 3) % 4;
        release_delay = round % 4;
        if (round < 48) begin
          send(rebase(lines[first], 0), 0);
          wait_idle("first use");
          l1_hold = 1;
          send(lines[4], 0);
          wait_outstanding("fifth line", 1);
          cycles(4);
          send_ray(rebase(lines[second], 0), 0, release_ray);
        end else begin
          l1_hold = 1;
          send(lines[4], 0);
          wait_outstanding("fifth line", 1);
          cycles(4);
          send(rebase(lines[first], 0), 0);
          send_ray(rebase(lines[second], 0), 0, release_ray);
        end
        wait_idle("uses with the fill");
        release_ray = -1;
        cycles(FILL_MARGIN + 4);
        reads_before = cnt_reads;
        send(rebase(lines[second], 0), 0);
        wait_idle("second use again");
        send(rebase(lines[first], 0), 0);
        wait_idle("first use again");
        if (cnt_reads != reads_before)
          fail($sformatf("set %0d: a fifth line, filled %0d cycles after line %0d was used, evicted line %0d or %0d",
                         set, round % 4 + 1, second, first, second));
        else
          kept++;
      end
      check_counters("replacement with the fill in the pipeline");
      test_end("plru_recent_kept_timed", $sformatf("%0d of 96 full sets kept their two most recently used lines, fill 1 to 4 cycles after a use", kept));

      // Two fifth lines filled back to back, in one set or in two. A fill is a
      // use too, so the second fill keeps the first one and the use before it.
      test_begin();
      kept = 0;
      for (int round = 0; round < 32; round++) begin
        lines.delete();
        others.delete();
        set = (5 * round + 2) % 64;
        other = (round % 2 == 1) ? set : (set + 1 + round % 7) % 64;
        invalidate_idle();
        for (int i = 0; i < 5; i++) begin
          lines.push_back(node_addr(new_tag(), set));
          others.push_back(node_addr(new_tag(), other));
        end
        for (int i = 0; i < 4; i++) begin
          send(lines[i], 0);
          wait_idle("filling the set");
          if (other != set) begin
            send(others[i], 0);
            wait_idle("filling the other set");
          end
        end
        cycles(FILL_MARGIN + 4);
        first = (round / 2) % 4;
        second = (first + 1 + (round / 8) % 3) % 4;
        send(rebase(lines[first], 0), 0);
        wait_idle("first use");
        send(rebase(lines[second], 0), 0);
        wait_idle("second use");
        if (other != set) begin
          send(rebase(others[first], 0), 0);
          wait_idle("first use in the other set");
          send(rebase(others[second], 0), 0);
          wait_idle("second use in the other set");
        end
        fill_log.delete();
        l1_hold = 1;
        l1_lat_min = 0;
        l1_lat_max = 0;
        l1_order = (round % 4 < 2) ? ORDER_ASCENDING : ORDER_DESCENDING;
        send(lines[4], 0);
        send(others[4], 0);
        wait_outstanding("two fifth lines", 2);
        cycles(4);
        l1_hold = 0;
        wait_idle("two fills back to back");
        cycles(FILL_MARGIN + 4);
        reads_before = cnt_reads;
        if (other != set) begin
          send(rebase(lines[second], 0), 0);
          wait_idle("check");
          send(rebase(lines[first], 0), 0);
          wait_idle("check");
          send(rebase(others[second], 0), 0);
          wait_idle("check");
          send(rebase(others[first], 0), 0);
          wait_idle("check");
        end else begin
          send(rebase(lines[second], 0), 0);
          wait_idle("check");
          send(fill_log[0] == node_line(lines[4]) ? rebase(lines[4], 0) : rebase(others[4], 0), 0);
          wait_idle("check");
        end
        if (cnt_reads != reads_before)
          fail($sformatf("round %0d: back-to-back fills into sets %0d and %0d evicted a line used just before", round, set, other));
        else
          kept++;
      end
      check_counters("back-to-back fills");
      test_end("plru_fill_after_fill", $sformatf("%0d of 32 rounds kept the recent lines when two fills came back to back", kept));

      // Tree pseudo-LRU replacement in every set
      test_begin();
      plru_all_sets(200, kept);
      check_counters("tree pseudo-LRU");
      test_end("plru_tree", $sformatf("%0d of 64 sets replaced as a tree pseudo-LRU under 200 random uses of six lines, every set at once", kept));

      // A block hit meets the victim choice of a fill in the set of its even
      // line, and a second fill of that set follows before the first fill's
      // waiter replays. Both updates of the meeting count, so the second fill
      // takes the hit line's partner and keeps the first victim's partner.
      // Which lines share a pair is not seen at the ports, so each set is
      // first narrowed to one pairing by random uses, and its tree predicts
      // the lines kept.
      test_begin();
      kept = 0;
      saved_order = l1_order;
      saved_lat_min = l1_lat_min;
      saved_lat_max = l1_lat_max;
      l1_order = ORDER_FIFO;
      l1_lat_min = 0;
      l1_lat_max = 0;
      for (int round = 0; round < 32; round++) begin
        set = 2 * round;

        // narrow the set to one tree
        for (int step = 0; step < 200 && plru_pairings(plru_view[set]) > 1; step++) begin
          hit = urange(0, 5);
          plru_step(set, hit, rebase(plru_pool[set][hit], 0), missed);
        end
        pairing = -1;
        for (int h = 2; h >= 0; h--)
          if (plru_view[set].alive[h])
            pairing = h;
        if (plru_pairings(plru_view[set]) != 1) begin
          fail($sformatf("set %0d: the live pairings give different trees after the random uses (%0d), expected one tree",
                         set, plru_pairings(plru_view[set])));
        end else begin
          // bring in the odd line of the hit line's block, then use the hit line last
          hit = plru_view[set].resident[pairing][urange(0, 3)];
          addr = plru_pool[set][hit];
          send({addr[39:7], 1'b1, 6'(rand32())}, 0);
          wait_idle("odd line of the block");
          plru_step(set, hit, rebase(addr, 0), missed);
          if (missed)
            fail($sformatf("set %0d: line %0d missed, but the tree of the set holds it", set, hit));

          // two new lines of the set, held in the L1
          lines.delete();
          for (int n = 0; n < 2; n++)
            lines.push_back(node_addr(new_tag(), set));
          fill_log.delete();
          l1_hold = 1;
          send(lines[0], 0);
          send(lines[1], 0);
          wait_outstanding("two new lines", 2);
          cycles(4);

          // block hit, with the first beat on the edge that accepts it
          release_delay = -1;
          send_ray(rebase(addr, 1), 1, release_ray);
          wait_idle("block hit with two fills");
          release_ray = -1;
          cycles(FILL_MARGIN + 4);

          // follow the block hit and the fills in the order of their beats
          plru_view[set] = plru_use(plru_view[set], hit, 0);
          foreach (fill_log[i])
            for (int n = 0; n < 2; n++)
              if (fill_log[i] == node_line(lines[n]))
                plru_view[set] = plru_use(plru_view[set], 6 + n, 1);

          // every line that the tree keeps must hit
          lost = -1;
          for (int k = 0; k < 4; k++) begin
            member = plru_view[set].resident[pairing][k];
            plru_step(set, member, rebase(member < 6 ? plru_pool[set][member] : lines[member - 6], 0), missed);
            if (missed && lost < 0)
              lost = member;
          end
          if (lost >= 0)
            fail($sformatf("set %0d: a fill right behind one that met a block hit on line %0d evicted line %0d, which the tree keeps",
                           set, hit, lost));
          else
            kept++;
        end
      end
      l1_order = saved_order;
      l1_lat_min = saved_lat_min;
      l1_lat_max = saved_lat_max;
      check_counters("block hit meeting two fills");
      test_end("plru_block_meets_two_fills", $sformatf("%0d of 32 even sets (R beat on the edge that accepts a block hit, a second fill right behind) kept the lines that the tree keeps", kept));

      // A hit and a fill of one set that meet in the pipeline are both uses,
      // so the next fill keeps the hit line and the filled line. The hit line
      // is the most recent one before the fill, so the pseudo-LRU state
      // points at the filled way until the fill or its waiter marks it.
      test_begin();
      kept = 0;
      for (int round = 0; round < 256; round++) begin
        set = round % 64;
        release_delay = round / 64;
        lines.delete();
        for (int i = 0; i < 3; i++)
          lines.push_back(node_addr(new_tag(), set));
        send(lines[0], 0);
        wait_idle("hit line");
        l1_hold = 1;
        send(lines[1], 0);
        wait_outstanding("filled line", 1);
        cycles(4);
        send_ray(rebase(lines[0], 0), 0, release_ray);
        wait_idle("hit with the fill");
        release_ray = -1;
        send(lines[2], 0);
        wait_idle("next fill");
        reads_before = cnt_reads;
        send(rebase(lines[1], 0), 0);
        wait_idle("filled line again");
        send(rebase(lines[0], 0), 0);
        wait_idle("hit line again");
        if (cnt_reads != reads_before)
          fail($sformatf("set %0d: the fill after a hit and a fill that met, R beat %0d cycles after the hit, evicted one of them",
                         set, release_delay + 1));
        else
          kept++;
      end
      check_counters("hit meeting a fill");
      test_end("plru_hit_meets_fill", $sformatf("%0d of 256 rounds (every set, R beat 1 to 4 cycles after a hit) kept the hit line and the filled line at the next fill", kept));

      // The same with a block hit. Its even and odd lines take two slots in a
      // row, so a fill can take its victim at the edge at which either line's
      // hit is decided. In an odd set the filled line is the odd line of a
      // cold block whose even line is held, so no waiter replays it and only
      // the fill itself marks it as recent before the next fill.
      test_begin();
      kept = 0;
      for (int round = 0; round < 128; round++) begin
        set = round % 64;
        release_delay = round / 64 - 1;
        lines.delete();
        lines.push_back(block_addr(new_tag(), set));
        if (set % 2 == 1)
          lines.push_back(block_addr(new_tag(), set));
        else
          lines.push_back(node_addr(new_tag(), set));
        lines.push_back(node_addr(new_tag(), set));
        send(lines[0], 1);
        wait_idle("hit block");
        ar_log.delete();
        l1_hold = 1;
        if (set % 2 == 1) begin
          hold_line = block_even(lines[1]);
          hold_one = 1;
          hold_one_kept = 1;
          send(lines[1], 1);
          wait_outstanding("cold block", 2);
        end else begin
          send(lines[1], 0);
          wait_outstanding("filled line", 1);
        end
        cycles(4);
        send_ray(rebase(lines[0], 1), 1, release_ray);
        wait_answered("block hit with the fill", release_ray);
        release_ray = -1;
        cycles(8);
        send_ray(lines[2], 0, ray);
        wait_answered("next fill", ray);
        hold_one_kept = 0;
        hold_one = 0;
        wait_idle("filled line's block");
        send(rebase(lines[1], set % 2 == 1), set % 2 == 1);
        wait_idle("filled line again");
        send(rebase(lines[0], 1), 1);
        wait_idle("block again");
        if (ar_log.size() != 2 + (set % 2))
          fail($sformatf("set %0d: the fill after a block hit and a fill that met, R beat %0d cycles after the hit, evicted one of them (%0d reads, expected %0d)",
                         set, release_delay + 1, ar_log.size(), 2 + (set % 2)));
        else
          kept++;
      end
      check_counters("block hit meeting a fill");
      test_end("plru_block_meets_fill", $sformatf("%0d of 128 rounds (every set, R beat 0 or 1 cycle after a block hit) kept the block and the filled line at the next fill, in odd sets a line with no waiter", kept));

      // Many waiters on few lines of two sets, released back to back
      release_name = '{"in random order", "newest first"};
      for (int round = 0; round < 4; round++) begin
        test_begin();
        lines.delete();
        set = 16 * round + 8;
        for (int i = 0; i < 3; i++) begin
          tag = new_tag();
          lines.push_back(block_addr(tag, set));
          lines.push_back(node_addr(tag, set + 1));
          lines.push_back(node_addr(new_tag(), set));
        end
        l1_hold = 1;
        l1_lat_min = 0;
        l1_lat_max = 2;
        l1_order = (round % 2 == 0) ? ORDER_RANDOM : ORDER_LIFO;
        for (int i = 0; i < 70; i++) begin
          first = urange(0, lines.size() - 1);
          send(rebase(lines[first], first % 3 == 0), first % 3 == 0);
        end
        cycles(300);
        check_quiet_status("contention, L1 holding");
        l1_hold = 0;
        for (int i = 0; i < 40; i++) begin
          first = urange(0, lines.size() - 1);
          send(rebase(lines[first], first % 3 == 0), first % 3 == 0);
        end
        wait_idle("contention");
        check_counters("contention");
        test_end("set_contention", $sformatf("110 requests on 3 blocks and 6 nodes of sets %0d and %0d, park full, released %s",
                                             set, set + 1, release_name[round % 2]));
      end
    endtask

    // Reads of one line since the AR log was last cleared
    static function automatic int reads_of(logic [33:0] line);
      int count;
      count = 0;
      foreach (ar_log[i])
        if (ar_log[i] == line)
          count++;
      return count;
    endfunction

    // Directed cases from the counterexample table of the miss, fill and replay protocol
    static task automatic protocol_counterexamples();
      logic [39:0] addr;
      logic [39:0] block;
      logic [39:0] odd;
      logic [39:0] lines [$];
      logic [31:0] value;
      logic [3:0] id;
      int reads_before;
      int drops_before;
      int flushes_before;
      int accepted;
      int ray;
      int first;
      int set;
      int waited;
      int gap;
      int drops_expected;
      string order_name [2];
      string early_name [3];

      order_name = '{"even line first", "odd line first"};
      early_name = '{"a beat with the ARID in the first cycle of its AR",
                     "a beat with the ARID in the cycle before axi_arready",
                     "a beat for each of the 16 IDs while one AR waits and a second read is queued behind it"};

      // unknown IDs, first in the run so that only one ID has been issued
      test_begin();
      drops_before = cnt_drops;
      l1_lat_min = 0;
      l1_lat_max = 0;
      addr = node_addr(new_tag(), 3);
      fill_log.delete();
      fill_id_log.delete();
      send_ray(addr, 0, ray);
      while (fill_log.size() == 0 && !finished)
        @(posedge clk);
      id = fill_id_log[0];
      inject_ids.push_back(id);
      wait_answered("line with a second beat", ray);
      inject_ids.push_back(id + 4'd9);
      wait_idle("unknown IDs");
      cycles(4);
      if (cnt_drops - drops_before != 2)
        fail($sformatf("%0d beats dropped, expected 2", cnt_drops - drops_before));
      send(rebase(addr, 0), 0);
      wait_idle("line after the unknown IDs");
      check_counters("unknown IDs");
      test_end("cx_unknown_ids", $sformatf("second beat for ID %0d one cycle after its line returned, beat for ID %0d never issued, both dropped and counted",
                                            id, id + 4'd9));

      // beat before the AR handshake
      for (int round = 0; round < 3; round++) begin
        test_begin();
        ar_log.delete();
        drops_before = cnt_drops;
        l1_lat_min = 1;
        l1_lat_max = 3;
        l1_ar_stall = 1;
        lines.delete();
        lines.push_back(node_addr(new_tag(), 5 + 2 * round));
        if (round == 2)
          lines.push_back(node_addr(new_tag(), 6 + 2 * round));
        if (round == 0)
          beat_on_ar = 1;
        foreach (lines[i])
          send(lines[i], 0);
        wait_until_accepted("misses with axi_arready low");

        // wait for the AR to be offered
        waited = 0;
        while (!ar_waiting && !finished && waited <= READY_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        if (waited > READY_LIMIT)
          fail("no AR offered for a miss");
        cycles(10);
        if (round == 0 && (beat_on_ar || cnt_drops - drops_before != 1))
          fail($sformatf("bench sent %0d beats in the first cycle of the AR, expected 1", cnt_drops - drops_before));

        // Let axi_arready rise in the cycle after the beat, so that the beat is the last thing before the handshake.
        if (round == 1) begin
          inject_ids.push_back(ar_prev_id);
          waited = 0;
          while (cnt_drops == drops_before && !finished && waited <= READY_LIMIT) begin
            @(posedge clk);
            waited++;
          end
          if (waited > READY_LIMIT)
            fail($sformatf("early beat not taken with axi_rready %b", axi_rready));
          l1_ar_stall = 0;
          @(posedge clk);
          if (ar_log.size() != 1)
            fail($sformatf("%0d ARs handshaken in the cycle after the early beat, expected 1", ar_log.size()));
        end

        if (round == 2) begin
          for (int i = 0; i < 16; i++)
            inject_ids.push_back(4'(i));
          waited = 0;
          while (inject_ids.size() > 0 && !finished) begin
            @(posedge clk);
            waited++;
            if (waited > READY_LIMIT) begin
              fail($sformatf("%0d of 16 beats not taken with axi_rready %b", inject_ids.size(), axi_rready));
              inject_ids.delete();
            end
          end
          cycles(2);
        end
        if (ar_log.size() != 0 && round != 1)
          fail($sformatf("%0d ARs handshaken while axi_arready was held low", ar_log.size()));

        l1_ar_stall = 0;
        wait_idle("beat before the AR handshake");
        drops_expected = (round == 2) ? 16 : 1;
        if (cnt_drops - drops_before != drops_expected)
          fail($sformatf("%0d beats dropped by the bench, expected %0d", cnt_drops - drops_before, drops_expected));
        if (ar_log.size() != lines.size())
          fail($sformatf("%0d reads for %0d lines", ar_log.size(), lines.size()));
        check_counters("beat before the AR handshake");
        test_end("cx_beat_before_handshake", $sformatf("%s, dropped and counted, each miss answered once from its own beat", early_name[round]));
      end
      l1_defaults();

      // fill with a full set pinned
      for (int round = 0; round < 2; round++) begin
        test_begin();
        lines.delete();
        ar_log.delete();
        set = 33 + 2 * round;
        l1_hold = 1;
        l1_lat_min = 0;
        l1_lat_max = 0;
        l1_order = ORDER_FIFO;
        // Six requests on each line keep every filled way pinned while the
        // next fills arrive.
        for (int i = 0; i < 5 - round; i++) begin
          lines.push_back(node_addr(new_tag(), set));
          for (int k = 0; k < 6; k++)
            send(rebase(lines[i], 0), 0);
        end
        // the block's odd line is in the set and its even line in the set below
        if (round == 1) begin
          block = block_addr(new_tag(), set - 1);
          for (int k = 0; k < 6; k++)
            send(rebase(block, 1), 1);
        end
        wait_until_accepted("misses to one set");
        wait_outstanding("misses to one set", 5 + round);
        cycles(10);
        rready_low_max = 0;
        l1_hold = 0;
        wait_idle("fills of a pinned set");
        if (ar_log.size() != 5 + round)
          fail($sformatf("%0d reads for %0d lines", ar_log.size(), 5 + round));
        if (rready_low_max > RREADY_LOW_LIMIT)
          fail($sformatf("axi_rready low for %0d cycles in a row", rready_low_max));
        check_counters("full set pinned");
        if (round == 0)
          test_end("cx_fill_full_set_pinned", $sformatf("five node misses to one set, six requests each, returned back to back, axi_rready low for at most %0d cycles", rready_low_max));
        else
          test_end("cx_fill_full_set_pinned", $sformatf("four node misses and a cold block's odd line in one set, six requests each, returned back to back, axi_rready low for at most %0d cycles",
                                                        rready_low_max));
      end

      // one line, two requests
      // Warm the even line of one block first, so that only its odd line misses.
      test_begin();
      l1_lat_min = 2;
      l1_lat_max = 6;
      block = block_addr(new_tag(), 40);
      send({block_even(block), 6'd0}, 0);
      wait_idle("even line of a block");
      cycles(FILL_MARGIN + 4);
      ar_log.delete();

      // block with a cold odd line, then a node on that line
      for (int round = 0; round < 2; round++) begin
        if (round == 1)
          block = block_addr(new_tag(), 42);
        odd = {block[39:7], 1'b1, 6'(rand32())};
        send_ray(block, 1, first);
        send_ray(odd, 0, ray);
        wait_idle("block then a node on its odd line");
        gap = int'(flight[ray].accept_time - flight[first].accept_time);
        if (gap != BLOCK_SLOTS)
          fail($sformatf("node on the odd line accepted %0d cycles after the block, expected %0d", gap, BLOCK_SLOTS));
      end

      // two nodes on a cold line
      addr = node_addr(new_tag(), 44);
      send_ray(addr, 0, first);
      send_ray(rebase(addr, 0), 0, ray);
      wait_idle("two nodes on one line");
      gap = int'(flight[ray].accept_time - flight[first].accept_time);
      if (gap != NODE_SLOTS)
        fail($sformatf("second node on a cold line accepted %0d cycles after the first, expected %0d", gap, NODE_SLOTS));

      // node on a cold odd line, then its block
      block = block_addr(new_tag(), 46);
      odd = {block[39:7], 1'b1, 6'(rand32())};
      send(odd, 0);
      send(block, 1);
      wait_idle("node then the block of its line");

      if (ar_log.size() != 6)
        fail($sformatf("%0d reads for 6 lines", ar_log.size()));
      foreach (ar_log[i])
        if (reads_of(ar_log[i]) != 1)
          fail($sformatf("line %h read %0d times", ar_log[i], reads_of(ar_log[i])));
      check_counters("one line, two requests");
      test_end("cx_one_line_two_requests", $sformatf("block then a node on its odd line %0d cycles later (even line warm, then cold), two nodes on a cold line %0d cycles apart, a node then the block of its line, one read each",
                                                     BLOCK_SLOTS, NODE_SLOTS));

      // cold triangle, with its odd line already outstanding for a node
      for (int round = 0; round < 2; round++) begin
        test_begin();
        ar_log.delete();
        block = block_addr(new_tag(), 46 + 2 * round);
        odd = {block[39:7], 1'b1, 6'(rand32())};
        l1_hold = 1;
        l1_order = (round == 1) ? ORDER_DESCENDING : ORDER_ASCENDING;
        send(odd, 0);
        wait_outstanding("odd line for a node", 1);
        send(block, 1);
        wait_until_accepted("cold triangle");
        wait_outstanding("cold triangle", 2);
        cycles(10);
        l1_hold = 0;
        wait_idle("cold triangle");
        if (ar_log.size() != 2)
          fail($sformatf("%0d reads for a block and a node on its odd line", ar_log.size()));
        check_counters("cold triangle");
        test_end("cx_cold_triangle_odd_outstanding", $sformatf("block behind a node on its odd line, %s", order_name[round]));
      end

      // park at its limit
      test_begin();
      lines.delete();
      l1_hold = 1;
      l1_order = ORDER_RANDOM;
      for (int i = 0; i < 21; i++)
        lines.push_back(node_addr(new_tag(), (3 * i + 1) % 64));
      accepted = cnt_requests;
      for (int i = 0; i < 63; i++)
        send(rebase(lines[i % 21], 0), 0);
      wait_until_accepted("63 parked requests");
      cycles(40);
      if (inflight_count != 63 || sched_ready !== 1'b1)
        fail($sformatf("%0d requests in flight and sched_ready %b with 63 parked", inflight_count, sched_ready));
      accepted = cnt_requests;
      for (int i = 0; i < 8; i++)
        if (i % 2 == 0)
          send(block_addr(new_tag(), 2 * i), 1);
        else
          send(node_addr(new_tag(), 2 * i + 17), 0);
      cycles(200);
      if (cnt_requests - accepted != 1 || sched_ready !== 1'b0)
        fail($sformatf("%0d of 8 misses offered back to back taken with 63 words parked, sched_ready %b, expected 1 and 0",
                       cnt_requests - accepted, sched_ready));
      l1_hold = 0;
      wait_idle("park at its limit");
      check_counters("park at its limit");
      test_end("cx_park_at_limit", "63 parked on 21 lines, then 8 misses back to back (blocks and nodes): one taken, the rest held off until words free");

      // waiting list sharing a line
      for (int round = 0; round < 2; round++) begin
        test_begin();
        ar_log.delete();
        l1_hold = 1;
        l1_order = ORDER_RANDOM;
        for (int i = 0; i < 16; i++)
          send(node_addr(new_tag(), (4 * i + 2 + round) % 64), 0);
        wait_until_accepted("sixteen misses");
        wait_outstanding("sixteen misses", 16);
        block = block_addr(new_tag(), 58);
        odd = {block[39:7], 1'b1, 6'(rand32())};
        if (round == 0) begin
          send(odd, 0);
          send(block, 1);
        end else begin
          send(block, 1);
          send(odd, 0);
        end
        wait_until_accepted("misses on the waiting list");
        cycles(30);
        if (outstanding != 16)
          fail($sformatf("%0d reads outstanding with the waiting list in use, expected 16", outstanding));
        l1_hold = 0;
        wait_idle("waiting list sharing a line");
        if (reads_of(node_line(odd)) != 1 || reads_of(block_even(block)) != 1 || ar_log.size() != 18)
          fail($sformatf("%0d reads of the shared odd line, %0d of the even line, %0d in all, expected 1, 1 and 18",
                         reads_of(node_line(odd)), reads_of(block_even(block)), ar_log.size()));
        check_counters("waiting list sharing a line");
        test_end("cx_waiting_list_shared_line", $sformatf("16 entries busy, %s on the waiting list, one read of each line",
                 round == 0 ? "a node and then a block on its odd line" : "a block and then a node on its odd line"));
      end

      // invalidation with a read outstanding
      test_begin();
      addr = node_addr(new_tag(), 27);
      hold_line = node_line(addr);
      hold_one = 1;
      send_ray(addr, 0, ray);
      wait_outstanding("read held for the invalidation", 1);
      cycles(6);
      mem_version++;
      flushes_before = flushes;
      invalidate_begin();
      csr_write_reg(REG_CONTROL, 32'd1);
      inval_state = 2;
      csr_read(REG_STATUS, value);
      if (value[0] !== 1'b1 || sched_ready !== 1'b0)
        fail($sformatf("invalidation waiting for a held read: STATUS %h, sched_ready %b", value, sched_ready));
      hold_one = 0;
      wait_answered("request on the held read", ray);
      waited = 0;
      while (flushes == flushes_before && !finished && waited <= READY_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (waited > READY_LIMIT)
        fail("sched_ready still low after the held read's waiter left");
      csr_expect(REG_STATUS, 32'd0, STATUS_FIELDS, "STATUS after the invalidation");
      reads_before = cnt_reads;
      send(rebase(addr, 0), 0);
      wait_idle("request after the invalidation");
      if (cnt_reads != reads_before + 1)
        fail("the line was not read again after the invalidation");
      check_counters("invalidation with a read outstanding");
      test_end("cx_invalidate_read_outstanding", $sformatf("line changed in the L1 while its read was held, INVALIDATE, beat, acknowledge %0d cycles after the waiter left, line read again",
               waited));

      // core reset with a read outstanding
      test_begin();
      addr = node_addr(new_tag(), 29);
      hold_line = node_line(addr);
      hold_one = 1;
      send(addr, 0);
      wait_outstanding("read held for the core reset", 1);
      cycles(6);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      repeat (5) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      hold_one = 0;
      ar_log.delete();
      addr = node_addr(new_tag(), 30);
      send_ray(addr, 0, ray);
      wait_idle("request after the core reset");
      if (ar_log.size() != 1 || ar_log[0] != node_line(addr))
        fail($sformatf("%0d reads after the core reset, expected 1 of the new line", ar_log.size()));
      check_counters("core reset with a read outstanding");
      test_end("cx_core_reset_read_outstanding", "read held, core reset with the L1 cleared, request for another line in the first cycle after it");
    endtask

    // Cases where requests, fills and entries meet, from the rules of the
    // miss, fill and replay protocol
    static task automatic test_protocol();
      logic [39:0] addr;
      logic [39:0] block;
      logic [39:0] bad;
      logic [39:0] others [$];
      logic [27:0] tag;
      int reads_before;
      int ray;
      int set;
      string odd_case [2];
      logic [33:0] line;
      bit reached [9];
      int offset;

      odd_case = '{"block parked on its even line, odd line poisoned and held, err on both beats",
                   "block parked on its even line, odd line poisoned and evicted meanwhile, read again, err on both beats"};

      protocol_counterexamples();
      l1_defaults();

      // requests for one cold line in back-to-back slots take one read
      for (int round = 0; round < 4; round++) begin
        test_begin();
        reads_before = cnt_reads;
        tag = new_tag();
        set = 2 * round + 20;
        l1_lat_min = round;
        l1_lat_max = round;
        addr = node_addr(tag, set);
        block = block_addr(tag, set);
        send(addr, 0);
        send(rebase(addr, 0), 0);
        send(block, 1);
        send({block[39:7], 1'b1, 6'(rand32())}, 0);
        send(rebase(block, 1), 1);
        send(rebase(addr, 0), 0);
        wait_idle("back-to-back requests for one line");
        if (cnt_reads - reads_before != 2)
          fail($sformatf("%0d reads for two lines asked for in back-to-back slots", cnt_reads - reads_before));
        test_end("protocol_same_line_back_to_back", $sformatf("two nodes, a block, a node on its odd line, the block and a node again in back-to-back slots, L1 latency %0d", round));
      end

      // a cold block that waits for an entry, with a node on its odd line
      test_begin();
      reads_before = cnt_reads;
      l1_lat_min = 2;
      l1_lat_max = 10;
      l1_order = ORDER_RANDOM;
      l1_hold = 1;
      for (int i = 0; i < 16; i++)
        send(node_addr(new_tag(), 2 * i + 1), 0);
      block = block_addr(new_tag(), 40);
      send(block, 1);
      send({block[39:7], 1'b1, 6'(rand32())}, 0);
      send(rebase(block, 1), 1);
      wait_until_accepted("block behind sixteen misses");
      wait_outstanding("block behind sixteen misses", 16);
      check_quiet_status("block waiting for an entry");
      l1_hold = 0;
      wait_idle("block waiting for an entry");
      if (cnt_reads - reads_before != 18)
        fail($sformatf("%0d reads for 18 lines", cnt_reads - reads_before));
      check_counters("block waiting for an entry");
      test_end("protocol_block_waiting_for_entry", "cold block and a node on its odd line behind 16 busy entries, each answered once");

      // the odd line of a parked block is poisoned, or poisoned and evicted meanwhile
      for (int round = 0; round < 2; round++) begin
        test_begin();
        tag = new_tag();
        set = 50 + 2 * round;
        block = block_addr(tag, set);
        bad = {block[39:7], 1'b1, 6'(rand32())};
        mem_bad[node_line(bad)] = 1;
        send(bad, 0);
        wait_idle("poisoned odd line");
        cycles(FILL_MARGIN + 4);
        hold_line = block_even(block);
        hold_one = 1;
        send_ray(block, 1, ray);
        cycles(30);
        if (round == 1) begin
          others.delete();
          for (int i = 0; i < 5; i++) begin
            others.push_back(node_addr(new_tag(), set + 1));
            send_ray(others[i], 0, ray);
            wait_answered("evicting the odd line", ray);
            cycles(8);
          end
        end
        reads_before = cnt_reads;
        hold_one = 0;
        wait_idle("parked block");
        // the even line's read is already out, so only the odd line is read again
        if (round == 1 && cnt_reads - reads_before != 1)
          fail($sformatf("%0d reads to finish a block whose poisoned odd line was evicted, expected 1", cnt_reads - reads_before));
        mem_bad.delete(node_line(bad));
        test_end("protocol_poisoned_odd_line", odd_case[round]);
      end

      // a poisoned line that is evicted is read again on its next miss
      test_begin();
      bad = node_addr(new_tag(), 61);
      mem_bad[node_line(bad)] = 1;
      for (int round = 0; round < 3; round++) begin
        reads_before = cnt_reads;
        send(rebase(bad, 0), 0);
        wait_idle("poisoned line");
        if (cnt_reads - reads_before != 1)
          fail($sformatf("round %0d: %0d reads of an evicted poisoned line, expected 1", round, cnt_reads - reads_before));
        if (round == 1)
          mem_bad.delete(node_line(bad));
        for (int i = 0; i < 4; i++) begin
          send(node_addr(new_tag(), 61), 0);
          wait_idle("evicting the poisoned line");
        end
      end
      check_counters("poison refetch");
      test_end("protocol_poison_refetch", "poisoned line evicted and read again twice, err until a good fill");

      // request in the merge window: a request for a line whose read has a
      // parked waiter, accepted from four cycles before to four after the R beat
      for (int offset = -4; offset <= 4; offset++)
        reached[offset + 4] = 0;
      l1_lat_min = 0;
      l1_lat_max = 0;
      for (int variant = 0; variant < 9; variant++) begin
        test_begin();
        reads_before = cnt_reads;
        addr = node_addr(new_tag(), 12 + variant);
        line = node_line(addr);
        hold_line = line;
        hold_one = 1;
        send(addr, 0);
        wait_outstanding("line held", 1);
        cycles(6);
        fill_log.delete();
        if (variant < 5) begin
          release_delay = 3 - variant;
          send_ray(rebase(addr, 0), 0, release_ray);
        end else begin
          hold_one = 0;
          while (fill_log.size() == 0)
            @(posedge clk);
          cycles(variant - 5);
          send_ray(rebase(addr, 0), 0, ray);
        end
        if (variant < 5)
          ray = release_ray;
        wait_idle("request meeting its fill");
        release_ray = -1;
        offset = int'(flight[ray].accept_time - fill_time[line]);
        if (offset >= -4 && offset <= 4)
          reached[offset + 4] = 1;
        if (cnt_reads - reads_before != 1)
          fail($sformatf("request %0d cycles from the R beat: %0d reads of one line, expected 1", offset, cnt_reads - reads_before));
        if (offset < 0)
          test_end("cx_request_in_merge_window", $sformatf("request accepted %0d cycles before the R beat of its line", -offset));
        else if (offset == 0)
          test_end("cx_request_in_merge_window", "request accepted at the edge that takes the R beat of its line");
        else
          test_end("cx_request_in_merge_window", $sformatf("request accepted %0d cycles after the R beat of its line", offset));
      end
      // Two cycles after the beat cannot occur: the fill became ready while
      // sched_ready was high, so sched_ready is low for that cycle.
      for (int offset = -3; offset <= 3; offset++)
        if (!reached[offset + 4] && offset != 2)
          fail($sformatf("no request was accepted %0d cycles from the R beat of its line", offset));
      check_counters("protocol");
    endtask

    // Design review cases
    static task automatic test_review();
      logic [39:0] lines [$];
      logic [39:0] addr;
      logic [27:0] tag;
      int set;
      int accepted;
      int rays [$];
      int ray;
      int parked;
      int reads_before;
      string order_name [2];
      string line_name [2];

      order_name = '{"oldest first", "newest first"};
      line_name = '{"even", "odd"};

      // R1: more than four misses to one set, answered back to back
      for (int round = 0; round < 2; round++) begin
        test_begin();
        lines.delete();
        set = 3 + 20 * round;
        for (int i = 0; i < 6 + round * 2; i++)
          lines.push_back(node_addr(new_tag(), set));
        l1_hold = 1;
        l1_lat_min = 0;
        l1_lat_max = 0;
        l1_order = (round == 1) ? ORDER_LIFO : ORDER_FIFO;
        foreach (lines[i]) begin
          send(lines[i], 0);
          send(rebase(lines[i], 0), 0);
        end
        wait_until_accepted("R1 misses");
        wait_outstanding("R1 misses", lines.size());
        cycles(10);
        l1_hold = 0;
        wait_idle("R1 set conflict");
        check_counters("R1");
        test_end("r1_set_conflict", $sformatf("%0d misses to set %0d (4 KB apart), two rays each, answered back to back %s",
                                              lines.size(), set, order_name[round]));
      end

      // R1 with blocks and nodes in one pair of sets
      test_begin();
      lines.delete();
      for (int i = 0; i < 5; i++) begin
        tag = new_tag();
        send(block_addr(tag, 44), 1);
        send(node_addr(tag, 45), 0);
        send(node_addr(new_tag(), 44), 0);
      end
      l1_hold = 1;
      l1_order = ORDER_RANDOM;
      wait_until_accepted("R1 blocks");
      cycles(30);
      l1_hold = 0;
      wait_idle("R1 blocks");
      check_counters("R1 blocks");
      test_end("r1_set_conflict_blocks", "5 blocks and 10 nodes on sets 44 and 45, answered back to back");

      // R2: a cold block with both lines missing, fills in both orders
      for (int round = 0; round < 2; round++) begin
        test_begin();
        fill_log.delete();
        reads_before = cnt_reads;
        addr = block_addr(new_tag(), 10 + 2 * round);
        l1_hold = 1;
        l1_order = (round == 1) ? ORDER_DESCENDING : ORDER_ASCENDING;
        send(addr, 1);
        send(rebase(addr, 1), 1);
        send({addr[39:7], 1'b1, 6'(rand32())}, 0);
        wait_until_accepted("R2 block");
        wait_outstanding("R2 block", 2);
        cycles(10);
        l1_hold = 0;
        wait_idle("R2 block");
        if (cnt_reads - reads_before != 2 || fill_log.size() != 2)
          fail($sformatf("R2: %0d reads and %0d fills for a block of two lines", cnt_reads - reads_before, fill_log.size()));
        else if ((fill_log[0] > fill_log[1]) != (round == 1))
          fail("R2: the fills did not come in the order the test asked for");
        check_counters("R2");
        test_end("r2_block_both_missing", $sformatf("two rays on a cold block and a node on its odd line, %s line filled first",
                                                    line_name[round]));
      end

      // R3: more than 16 missing lines with the L1 stalled
      test_begin();
      lines.delete();
      reads_before = cnt_reads;
      l1_hold = 1;
      l1_order = ORDER_RANDOM;
      l1_lat_min = 0;
      l1_lat_max = 8;
      for (int i = 0; i < 20; i++) begin
        if (i % 4 == 3)
          addr = block_addr(new_tag(), 2 * i);
        else
          addr = node_addr(new_tag(), 2 * i + 1);
        lines.push_back(addr);
        send(addr, i % 4 == 3);
      end
      send(rebase(lines[0], 0), 0);
      send(rebase(lines[19], 0), 0);
      wait_until_accepted("R3 misses");
      wait_outstanding("R3 misses", 16);
      cycles(30);
      if (outstanding != 16)
        fail($sformatf("R3: %0d reads outstanding, expected 16", outstanding));
      check_status("R3: STATUS with 16 entries busy", 16, 22);
      l1_hold = 0;
      wait_idle("R3 release");
      if (cnt_reads - reads_before != 25)
        fail($sformatf("R3: %0d reads for 25 distinct lines", cnt_reads - reads_before));
      check_counters("R3");
      test_end("r3_waiting_for_entries", "25 missing lines (20 requests, 5 blocks) with the L1 stalled, then released");
      head_keeps_freed_entry();

      // R4: park filled to 64 with nodes and blocks
      test_begin();
      lines.delete();
      for (int i = 0; i < 24; i++) begin
        if (i % 3 == 0)
          lines.push_back(block_addr(new_tag(), (2 * i) % 64));
        else
          lines.push_back(node_addr(new_tag(), (2 * i + 1) % 64));
      end
      l1_hold = 1;
      accepted = cnt_requests;
      for (int i = 0; i < 70; i++)
        send(rebase(lines[i % lines.size()], (i % lines.size()) % 3 == 0), (i % lines.size()) % 3 == 0);
      cycles(400);
      accepted = cnt_requests - accepted;
      if (accepted != 64 || inflight_count != 64)
        fail($sformatf("R4: %0d requests accepted and %0d in flight with the park full, expected 64", accepted, inflight_count));
      parked = accepted;
      if (sched_ready !== 1'b0)
        fail("R4: sched_ready high with the park full");
      check_status("R4: STATUS with the park full", 16, 64);
      accepted = cnt_requests;
      cycles(100);
      if (cnt_requests != accepted || sched_queue.size() + int'(sched_active) != 6)
        fail("R4: a request was taken while the park was full");

      // keep the park full while the fills run
      l1_lat_min = 0;
      l1_lat_max = 6;
      l1_order = ORDER_RANDOM;
      for (int i = 0; i < 24; i++)
        lines.push_back((i % 3 == 0) ? block_addr(new_tag(), (2 * i + 16) % 64) : node_addr(new_tag(), (2 * i + 17) % 64));
      for (int i = 0; i < 150; i++) begin
        ray = urange(0, lines.size() - 1);
        send(rebase(lines[ray], ray % 3 == 0), ray % 3 == 0);
      end
      l1_hold = 0;
      for (int i = 0; i < 6; i++) begin
        cycles(40);
        l1_hold = 1;
        check_quiet_status("R4 refill, L1 holding");
        l1_hold = 0;
      end
      wait_idle("R4 release");
      check_counters("R4");
      test_end("r4_park_full", $sformatf("%0d requests parked on 24 lines (one in three a block), six more held off by sched_ready, 150 more while the fills run",
                                         parked));

      for (int round = 0; round < 2; round++)
        block_set_pair(round == 1);
      foreach (STREAM_DELAYS[i])
        block_against_node_stream(STREAM_DELAYS[i]);
      held_line_across_waiting_list();
      held_line_full_set();
      fill_during_turn_replay();
      for (int round = 0; round < 2; round++)
        held_line_poisoned(round == 1);
      turn_during_replay_cases();
      for (int round = 0; round < 2; round++)
        turn_wait_full_park(round == 1);
    endtask

    // Every ray of the list answered, within limit cycles
    static task automatic wait_rays(input int rays [$], input int limit, output int waited, output int left);
      waited = 0;
      left = rays.size();
      while (!finished && left > 0 && waited < limit) begin
        @(posedge clk);
        waited++;
        left = 0;
        foreach (rays[i])
          left += int'(ray_reserved[rays[i]]);
      end
    endtask

    // Drop whatever is stuck, so that the next case starts from an empty block
    static task automatic recover_by_core_reset();
      l1_hold = 0;
      core_reset_pulse(8);
      cycles(READY_LIMIT);
    endtask

    // R3 with new misses arriving: eight cold blocks take every entry, the odd
    // line of each with an empty list, and misses wait for an entry. Each round
    // offers HEAD_STREAM new misses and returns one odd line, whose entry is
    // freed at its fill while the new misses are decided. The entry belongs to
    // the head of the waiting list, so the one read that follows must be that
    // of the head's line, and the lines are read in the order they joined.
    static task automatic head_keeps_freed_entry();
      logic [39:0] blocks [$];
      logic [39:0] addr;
      logic [33:0] waiting [$];
      logic [33:0] single [$];
      int reads_before;
      int seen;

      test_begin();
      l1_defaults();
      ar_log.delete();
      reads_before = cnt_reads;

      // fill every entry with the two lines of eight cold blocks
      l1_hold = 1;
      for (int i = 0; i < 8; i++) begin
        blocks.push_back(block_addr(new_tag(), 2 * i + 16));
        send(blocks[i], 1);
      end
      wait_until_accepted("R3 head: blocks");
      wait_outstanding("R3 head: blocks", 16);

      // queue four misses on the waiting list
      for (int i = 0; i < 4; i++) begin
        addr = node_addr(new_tag(), 2 * i + 1);
        waiting.push_back(node_line(addr));
        send(addr, 0);
      end
      wait_until_accepted("R3 head: waiting misses");
      cycles(30);
      if (ar_log.size() != 16)
        fail($sformatf("R3 head: %0d reads with four misses waiting, expected 16", ar_log.size()));

      // free one entry per round while new misses are offered
      for (int round = 0; round < HEAD_ROUNDS; round++) begin
        seen = ar_log.size();
        for (int i = 0; i < HEAD_STREAM; i++) begin
          addr = node_addr(new_tag(), (2 * (HEAD_STREAM * round + i) + 9) % 64);
          waiting.push_back(node_line(addr));
          send(addr, 0);
        end
        cycles(4);
        single.delete();
        single.push_back(block_even(blocks[round]) | 34'd1);
        release_lines(single, "R3 head: odd line");
        wait_until_accepted("R3 head: new misses");
        cycles(40);
        if (ar_log.size() != seen + 1)
          fail($sformatf("R3 head, round %0d: %0d reads after the entry of line %h was freed, expected 1",
                         round, ar_log.size() - seen, single[0]));
        else if (ar_log[seen] != waiting[round])
          fail($sformatf("R3 head, round %0d: the entry freed by line %h went to line %h, the head of the waiting list is %h",
                         round, single[0], ar_log[seen], waiting[round]));
      end

      // release the rest
      l1_hold = 0;
      wait_idle("R3 head release");
      if (cnt_reads - reads_before != 16 + waiting.size())
        fail($sformatf("R3 head: %0d reads for %0d distinct lines", cnt_reads - reads_before, 16 + waiting.size()));
      check_counters("R3 head");
      test_end("r3_head_keeps_freed_entry", $sformatf("16 entries busy, 4 misses waiting, %0d rounds that each free one entry while %0d new misses arrive, the head read each time",
                                                      HEAD_ROUNDS, HEAD_STREAM));
    endtask

    // R11 on one pair of sets: 48 cold blocks 4 KB apart wait for entries
    // behind 16 held node misses, and the L1 then answers with a fixed latency.
    static task automatic block_set_pair(input bit random_order);
      int rays [$];
      int ray;
      int set;
      int waited;
      int left;
      int blocks_left;
      int bound;
      int unsigned reads_before;
      int unsigned reads_late;
      int flushes_before;

      test_begin();
      l1_defaults();
      l1_lat_min = SET_PAIR_LATENCY;
      l1_lat_max = SET_PAIR_LATENCY;
      l1_order = random_order ? ORDER_RANDOM : ORDER_FIFO;
      l1_hold = 1;
      set = random_order ? 52 : 40;

      // fill every entry with a node miss outside the pair
      for (int i = 0; i < 16; i++) begin
        send_ray(node_addr(new_tag(), 2 * i + 1), 0, ray);
        rays.push_back(ray);
      end
      wait_until_accepted("R13 node misses");
      wait_outstanding("R13 node misses", 16);

      // 48 blocks whose even lines share one set and odd lines the next
      for (int i = 0; i < 48; i++) begin
        send_ray(block_addr(new_tag(), set), 1, ray);
        rays.push_back(ray);
      end
      wait_until_accepted("R13 blocks");
      cycles(40);
      if (outstanding != 16 || inflight_count != 64)
        fail($sformatf("R13: %0d reads outstanding and %0d requests in flight before the release, expected 16 and 64", outstanding, inflight_count));
      check_status("R13: STATUS before the release", 16, 64);

      // the response limit, counted from the release
      bound = response_limit();
      flushes_before = flushes;
      reads_before = cnt_reads;
      l1_hold = 0;
      if (random_order) begin
        // invalidate while the blocks still wait
        cycles(100);
        invalidate_begin();
        csr_write_reg(REG_CONTROL, 32'd1);
        inval_state = 2;
      end
      wait_rays(rays, bound, waited, left);
      blocks_left = 0;
      foreach (rays[i])
        if (i >= 16)
          blocks_left += int'(ray_reserved[rays[i]]);
      $display("  R13 %s: %0d of 48 blocks and %0d of 16 nodes answered %0d cycles after the release, %0d reads",
               random_order ? "random order" : "in order", 48 - blocks_left, 16 - (left - blocks_left), waited, cnt_reads - reads_before);

      if (left > 0) begin
        reads_late = cnt_reads;
        cycles(1000);
        reads_late = cnt_reads - reads_late;
        fail($sformatf("R13: %0d of 64 requests (%0d blocks) not answered within %0d cycles of the release, %0d reads since it, %0d in the last 1000 cycles",
                       left, blocks_left, bound, cnt_reads - reads_before, reads_late));
        if (inval_state != 0)
          fail("R13: the invalidation did not complete");
        recover_by_core_reset();
      end else begin
        wait_idle("R13 release");
        if (random_order) begin
          for (int i = 0; i < FLUSH_LIMIT && inval_state != 0; i++)
            @(posedge clk);
          if (flushes - flushes_before != 1)
            fail($sformatf("R13: %0d flushes after an INVALIDATE, expected 1", flushes - flushes_before));
        end else begin
          invalidate_idle();
        end
        check_counters("R13");
      end
      test_end("r13_triangle_set_pair", $sformatf("16 node misses held, 48 blocks on sets %0d and %0d, L1 latency %0d %s, answered within %0d cycles",
                                                  set, set + 1, SET_PAIR_LATENCY,
                                                  random_order ? "in random order, INVALIDATE 100 cycles after the release" : "in order, INVALIDATE after",
                                                  bound));
    endtask

    // Four node requests to each of four new lines of one set
    static task automatic node_stream(input int set);
      logic [39:0] lines [4];
      foreach (lines[i])
        lines[i] = node_addr(new_tag(), set);
      for (int k = 0; k < 4; k++)
        foreach (lines[i])
          send(rebase(lines[i], 0), 0);
    endtask

    // R11: block T waits for one line while node streams keep evicting the other
    static task automatic block_against_node_stream(input int delay);
      logic [39:0] block;
      logic [33:0] even;
      logic [33:0] odd;
      logic [33:0] target;
      int t_ray;
      int set;
      int seen;
      int rounds;
      int waited;
      bit found;

      test_begin();
      l1_defaults();
      l1_lat_min = STREAM_LATENCY;
      l1_lat_max = STREAM_LATENCY;
      l1_order = ORDER_FIFO;
      set = (20 + delay) % 64;
      block = block_addr(new_tag(), set);
      even = block_even(block);
      odd = even | 34'd1;

      // T hits its even line and waits for its odd line, and a stream
      // evicts the even line before the odd line returns
      send({even, 6'(rand32())}, 0);
      wait_idle("R11 even line");
      cycles(FILL_MARGIN + 4);
      node_stream(set);
      send_ray(block, 1, t_ray);
      seen = ar_log.size();

      // At each read of a line of T, send a stream to that line's set a few cycles later
      rounds = 0;
      found = 1;
      while (!finished && found && ray_reserved[t_ray] && rounds < STREAM_ROUNDS) begin
        found = 0;
        waited = 0;
        while (!finished && !found && ray_reserved[t_ray] && waited < 400) begin
          @(posedge clk);
          waited++;
          for (; seen < ar_log.size(); seen++)
            if (ar_log[seen] == even || ar_log[seen] == odd) begin
              found = 1;
              target = ar_log[seen];
            end
        end
        if (found) begin
          rounds++;
          $display("  R11 round %0d: read of the %s line of T @%0d", rounds, target[0] ? "odd" : "even", now);
          cycles(delay);
          node_stream(int'(target[5:0]));
        end
      end

      if (ray_reserved[t_ray])
        fail($sformatf("R11: block T not answered after %0d rounds of node streams", rounds));
      else if (rounds > STREAM_ROUND_LIMIT)
        fail($sformatf("R11: block T answered after %0d rounds, expected at most %0d", rounds, STREAM_ROUND_LIMIT));
      wait_answered("R11 block T after the streams stop", t_ray, 4000);
      wait_idle("R11 streams");
      check_counters("R11");
      test_end("r11_triangle_against_node_stream", $sformatf("block on sets %0d and %0d, L1 in order at latency %0d, %0d rounds of 16 nodes on four new lines, %0d cycles after each read of T",
                                                             set, set + 1, STREAM_LATENCY, rounds, delay));
    endtask

    // ---------------------------------------------------------------------------
    // Held line

    // Index of the first AR of a line in the AR log, or -1
    static function automatic int first_read(logic [33:0] line);
      foreach (ar_log[i])
        if (ar_log[i] == line)
          return i;
      return -1;
    endfunction

    // Let the held L1 answer exactly one read, in the order that l1_order gives
    static task automatic release_one_read(input string what);
      int fills;
      int waited;
      fills = fill_log.size();
      waited = 0;
      l1_hold = 0;
      while (!finished && fill_log.size() == fills && waited <= 200) begin
        @(posedge clk);
        waited++;
      end
      l1_hold = 1;
      if (fill_log.size() == fills)
        fail($sformatf("%s: the L1 was let answer one read, but no beat was taken in 200 cycles", what));
    endtask

    // Let the held L1 answer the reads of the given lines only, back to back
    // The other reads are kept by moving their due time out, and are due at
    // once afterwards.
    static task automatic release_lines(input logic [33:0] lines [$], input string what);
      int fills;
      int taken;
      int waited;
      int order;
      bit listed;

      fills = fill_log.size();
      order = l1_order;
      l1_order = ORDER_LIFO;
      taken = 0;
      waited = 0;
      while (!finished && taken < lines.size() && waited <= 400) begin
        for (int i = 0; i < 16; i++) begin
          listed = 0;
          foreach (lines[k])
            listed |= (reads[i].line == lines[k]);
          if (reads[i].busy && !listed)
            reads[i].due = L1_DUE_NEVER;
        end
        l1_hold = 0;
        @(posedge clk);
        waited++;
        taken = 0;
        for (int f = fills; f < fill_log.size(); f++)
          foreach (lines[k])
            taken += int'(fill_log[f] == lines[k]);
      end
      l1_hold = 1;
      l1_order = order;
      for (int i = 0; i < 16; i++)
        if (reads[i].busy && reads[i].due == L1_DUE_NEVER)
          reads[i].due = now;
      if (taken < lines.size())
        fail($sformatf("%s: %0d of %0d chosen reads answered in 400 cycles", what, taken, lines.size()));
    endtask

    // Wait for the answer of one ray and count, on the output ports, its beats
    // and those with err set, until extra cycles after the answer.
    static task automatic watch_answer(input string what, input int ray, input int limit, input int extra,
                                       output int beats, output int err_beats);
      int waited;
      int after;
      beats = 0;
      err_beats = 0;
      waited = 0;
      after = 0;
      while (!finished && after < extra && waited <= limit) begin
        @(negedge clk);
        if (tri_valid === 1'b1 && tri_ray_id === 12'(ray)) begin
          beats++;
          err_beats += int'(tri_err === 1'b1);
        end
        if (box_valid === 1'b1 && box_ray_id === 12'(ray)) begin
          beats++;
          err_beats += int'(box_err === 1'b1);
        end
        if (ray_reserved[ray] && beats == 0)
          waited++;
        else
          after++;
      end
      if (waited > limit)
        fail($sformatf("%s: ray %0d not answered after %0d cycles", what, ray, limit));
    endtask

    // Wait for a list of rays, and drop what is stuck
    static task automatic wait_rays_or_reset(input string what, input int rays [$], input int limit, output bit stuck);
      int waited;
      int left;
      wait_rays(rays, limit, waited, left);
      stuck = (left > 0);
      if (stuck) begin
        fail($sformatf("%s: %0d of %0d requests not answered within %0d cycles, axi_rready %b", what, left, rays.size(), limit, axi_rready));
        report_stuck();
        recover_by_core_reset();
      end
    endtask

    // The longest sequence of a block at the turn: a replay as the head of the
    // waiting list that misses both lines and allocates X, one that finds X and
    // joins the waiting list for Y, one as the head that allocates Y while X's
    // set fills with new lines, and one that finds both. The turn, the held way
    // and the count of replays are not seen at the ports, so the case checks
    // the reads that each step issues and that X is read once.
    static task automatic held_line_across_waiting_list();
      logic [39:0] block;
      logic [39:0] first_node;
      logic [39:0] second_node;
      logic [33:0] even;
      logic [33:0] odd;
      logic [33:0] set_lines_new [$];
      logic [33:0] single [$];
      int set_rays [$];
      int t_ray;
      int ray;
      int beats;
      int err_beats;
      int waited;
      int left;
      int set;

      test_begin();
      l1_defaults();
      l1_lat_min = 4;
      l1_lat_max = 4;
      ar_log.delete();
      set = 56;
      block = block_addr(new_tag(), set);
      even = block_even(block);
      odd = even | 34'd1;
      first_node = node_addr(new_tag(), 4);
      second_node = node_addr(new_tag(), 6);

      // fill every entry with a node miss outside the block's sets
      l1_hold = 1;
      for (int i = 0; i < 16; i++)
        send(node_addr(new_tag(), 2 * i + 1), 0);
      wait_until_accepted("R17 node misses");
      wait_outstanding("R17 node misses", 16);

      // N1 and then the cold block T join the waiting list
      send(first_node, 0);
      send_ray(block, 1, t_ray);
      wait_until_accepted("R17 waiting list");
      cycles(100);
      if (ar_log.size() != 16)
        fail($sformatf("R17: %0d reads with N1 and T on the waiting list, expected 16", ar_log.size()));

      // free two entries: N1 takes the first and T, now the head, allocates X
      release_one_read("R17 entry for N1");
      cycles(40);
      release_one_read("R17 entry for T");
      cycles(40);
      if (reads_of(node_line(first_node)) != 1 || reads_of(even) != 1 || reads_of(odd) != 0)
        fail($sformatf("R17: after two entries freed, %0d reads of N1, %0d of X and %0d of Y, expected 1, 1 and 0",
                       reads_of(node_line(first_node)), reads_of(even), reads_of(odd)));
      else if (first_read(node_line(first_node)) > first_read(even))
        fail("R17: X was read before N1, which joined the waiting list first");

      // N2 joins the waiting list while X is outstanding
      send(second_node, 0);
      wait_until_accepted("R17 N2");
      cycles(30);
      if (reads_of(node_line(second_node)) != 0)
        fail("R17: N2 was read with every entry busy");

      // return X: T finds it and joins the waiting list behind N2 for Y, and
      // the entry of X, freed at T's grant, goes to N2
      single.push_back(even);
      release_lines(single, "R17 return of X");
      cycles(60);
      if (reads_of(node_line(second_node)) != 1 || reads_of(odd) != 0)
        fail($sformatf("R17: after X returned, %0d reads of N2 and %0d of Y, expected 1 and 0",
                       reads_of(node_line(second_node)), reads_of(odd)));
      if (!ray_reserved[t_ray])
        fail("R17: T answered before Y was read");

      // seven new lines of X's set wait behind T
      for (int i = 0; i < 7; i++) begin
        set_lines_new.push_back(node_line(node_addr(new_tag(), set)));
        for (int k = 0; k < 2; k++) begin
          send_ray({set_lines_new[i], 6'(rand32())}, 0, ray);
          set_rays.push_back(ray);
        end
      end
      wait_until_accepted("R17 lines of X's set");
      cycles(30);

      // free one entry: T, the head again, allocates Y
      release_one_read("R17 entry for Y");
      cycles(40);
      if (reads_of(odd) != 1)
        fail($sformatf("R17: %0d reads of Y after T became the head with a free entry, expected 1", reads_of(odd)));
      foreach (set_lines_new[i])
        if (reads_of(set_lines_new[i]) != 0)
          fail("R17: a line of X's set was read before Y, though it joined the waiting list after T");

      // keep Y and free the other entries one at a time, so that the seven
      // lines are read and filled into X's set while T waits for Y
      hold_line = odd;
      hold_one = 1;
      l1_order = ORDER_LIFO;
      waited = 0;
      left = set_rays.size();
      while (!finished && left > 0 && waited < 40) begin
        release_one_read("R17 entries for X's set");
        cycles(30);
        waited++;
        left = 0;
        foreach (set_rays[i])
          left += int'(ray_reserved[set_rays[i]]);
      end
      if (left > 0)
        fail($sformatf("R17: %0d of %0d requests to X's set not answered after %0d entries were freed", left, set_rays.size(), waited));
      if (!ray_reserved[t_ray])
        fail("R17: T answered before Y returned");
      $display("  R17: seven lines of set %0d filled with X held out of the victims and Y outstanding, %0d entries freed one at a time",
               set, waited);

      // return Y and everything else
      hold_one = 0;
      l1_hold = 0;
      watch_answer("R17 block T", t_ray, 2000, 40, beats, err_beats);
      if (beats != 2 || err_beats != 0)
        fail($sformatf("R17: T answered with %0d beats, %0d of them with err, expected 2 and 0", beats, err_beats));
      wait_idle("R17 release");
      if (reads_of(even) != 1 || reads_of(odd) != 1)
        fail($sformatf("R17: X read %0d times and Y %0d times, expected once each", reads_of(even), reads_of(odd)));
      check_counters("R17");
      test_end("r17_held_line_across_waiting_list", $sformatf("16 entries busy, N1 and block T on sets %0d and %0d waiting, T allocates X as the head, N2 waits, X returns, seven lines of X's set filled before Y, X and Y read once",
                                                              set, set + 1));
    endtask

    // Wait for the turn at a full park: 64 cold blocks whose even lines share
    // one set and odd lines the next are parked while the L1 holds its
    // answers, so the block that the turn reaches last waits behind 63. The
    // replays are not visible at the ports, so the reads of the block's lines
    // stand for its rounds.
    static task automatic turn_wait_full_park(input bit random_order);
      int rays [$];
      int ray;
      int set;
      int waited;
      int left;
      int bound;
      int worst_ray;
      int worst_served;
      longint worst_cycles;
      int served;
      int worst_reads;
      int last_ray;
      int unsigned reads_before;
      string order;

      test_begin();
      l1_defaults();
      l1_lat_min = SET_PAIR_LATENCY;
      l1_lat_max = SET_PAIR_LATENCY;
      l1_order = random_order ? ORDER_RANDOM : ORDER_FIFO;
      set = random_order ? 46 : 44;
      if (random_order)
        order = "in random order";
      else
        order = "in order";
      l1_hold = 1;
      for (int i = 0; i < PARK_WORDS; i++) begin
        send_ray(block_addr(new_tag(), set), 1, ray);
        rays.push_back(ray);
      end
      last_ray = ray;
      wait_until_accepted("turn wait blocks");
      cycles(40);
      if (outstanding != 16 || inflight_count != PARK_WORDS)
        fail($sformatf("turn wait: %0d reads outstanding and %0d requests in flight before the release, expected 16 and %0d",
                       outstanding, inflight_count, PARK_WORDS));
      check_status("turn wait: STATUS before the release", 16, PARK_WORDS);

      // release and wait for every block
      bound = response_limit();
      reads_before = cnt_reads;
      l1_hold = 0;
      wait_rays(rays, bound, waited, left);
      if (left > 0) begin
        fail($sformatf("turn wait: %0d of %0d blocks not answered within %0d cycles of the release", left, PARK_WORDS, bound));
        recover_by_core_reset();
      end else begin
        wait_idle("turn wait release");
        check_counters("turn wait");
      end

      // longest wait, from acceptance and in cycles of L1 service
      worst_ray = rays[0];
      worst_served = -1;
      worst_cycles = 0;
      foreach (rays[i])
        if (!ray_reserved[rays[i]]) begin
          served = int'(answer_served[rays[i]] - served_at_accept[rays[i]]);
          if (served > worst_served) begin
            worst_served = served;
            worst_ray = rays[i];
          end
          if (answer_time[rays[i]] - flight[rays[i]].accept_time > worst_cycles)
            worst_cycles = answer_time[rays[i]] - flight[rays[i]].accept_time;
        end
      worst_reads = reads_of(flight[worst_ray].line0) + reads_of(flight[worst_ray].line1);
      $display("turn_wait: worst %0d cycles of L1 service over %0d requests (%0d cycles from acceptance, L1 held %0d of them), %0d reads of that block's lines, limit %0d, L1 %s",
               worst_served, PARK_WORDS - left, worst_cycles, worst_cycles - worst_served, worst_reads, bound, order);
      $display("  turn wait: last block accepted answered after %0d cycles of L1 service, %0d reads of its lines, %0d reads in all",
               int'(answer_served[last_ray] - served_at_accept[last_ray]),
               reads_of(flight[last_ray].line0) + reads_of(flight[last_ray].line1), cnt_reads - reads_before);
      if (worst_served > bound)
        fail($sformatf("turn wait: block waited %0d cycles of L1 service, over the limit of %0d", worst_served, bound));
      test_end("turn_wait_full_park", $sformatf("%0d cold blocks on sets %0d and %0d parked with the L1 holding, L1 latency %0d %s, worst wait %0d cycles of L1 service within %0d",
                                                PARK_WORDS, set, set + 1, SET_PAIR_LATENCY, order, worst_served, bound));
    endtask

    // Where the turn reaches block W's word, in edges after the grant of W's even line
    static function automatic string arrival_name(int arrival);
      case (arrival)
        -1: return "before edge 0 of the even line";
        0: return "at edge 0 of the even line";
        1: return "at edge 0 of the odd line";
        2: return "at edge 2 of the even line";
        3: return "at edge 2 of the odd line";
        default: return "after the replay";
      endcase
    endfunction

    // R16: the turn reaches block W at a chosen edge of the replay in which W
    // finds its even line and misses its odd line. Block P holds the turn and
    // TURN_GAP - 1 parked nodes lie between the two words, so the turn reaches
    // W TURN_GAP cycles after the word of P is freed, three edges after the
    // grant of P. A fill with nothing else in flight reaches the replay of its
    // only waiter in a fixed time, so the turn reaches W `arrival` edges after
    // the grant of W when the even line of W returns 3 + TURN_GAP - arrival
    // cycles after that of P. The grants are not visible at the ports, so the
    // time from the fill of P to its answer, equal in every run, stands as the
    // sign that the path was free.
    //
    // Seven new lines of the even set of W then fill one at a time, before
    // the odd line of W returns. Each fill and the hit of its waiter touch
    // only the victim, so the tree pseudo-LRU takes every unpinned way within
    // four fills once the three other ways are valid. The even line of W is
    // therefore read again unless that replay held it, which it does only if
    // the turn reached W before the grant.
    static task automatic turn_during_replay(input int arrival, input int set, output bit placed, output int gap,
                                             output int p_latency, output int even_reads);
      logic [27:0] tag_p;
      logic [39:0] block_p;
      logic [39:0] block_w;
      logic [39:0] node_z;
      logic [33:0] p_even;
      logic [33:0] w_even;
      logic [33:0] w_odd;
      logic [33:0] z_line;
      int ray_p;
      int ray_w;
      int ray;
      int rays [$];
      int distance;
      int answered_before;
      string what;

      what = $sformatf("r16_turn_during_replay, turn %s", arrival_name(arrival));
      tag_p = new_tag();
      block_p = block_addr(tag_p, set);
      block_w = block_addr(new_tag(), set + 2);
      node_z = node_addr(new_tag(), set + 4);
      p_even = block_even(block_p);
      w_even = block_even(block_w);
      w_odd = w_even | 34'd1;
      z_line = node_line(node_z);
      answered_before = answered;

      // fetch P's odd line, so that P waits on its even line alone
      send_ray(node_addr(tag_p, set + 1), 0, ray);
      rays.push_back(ray);
      wait_idle(what);

      // park P and let the turn come to rest on it, then the nodes and W
      held_lines[p_even] = 1;
      held_lines[w_even] = 1;
      held_lines[w_odd] = 1;
      held_lines[z_line] = 1;
      send_ray(block_p, 1, ray_p);
      rays.push_back(ray_p);
      wait_until_accepted(what);
      cycles(2 * PARK_WORDS);
      for (int i = 0; i < TURN_GAP - 1; i++) begin
        send_ray(rebase(node_z, 0), 0, ray);
        rays.push_back(ray);
      end
      send_ray(block_w, 1, ray_w);
      rays.push_back(ray_w);
      wait_until_accepted(what);
      cycles(40);
      if (outstanding != 4 || inflight_count != TURN_GAP + 1)
        fail($sformatf("%s: %0d reads outstanding and %0d requests in flight, expected 4 and %0d",
                       what, outstanding, inflight_count, TURN_GAP + 1));

      // return P's even line, and W's even line a set number of cycles later
      distance = 3 + TURN_GAP - arrival;
      @(posedge clk);
      held_lines.delete(p_even);
      repeat (distance) @(posedge clk);
      held_lines.delete(w_even);
      cycles(40);
      gap = -1;
      if (fill_time.exists(p_even) && fill_time.exists(w_even))
        gap = int'(fill_time[w_even] - fill_time[p_even]);
      placed = (gap == distance);
      if (!placed)
        fail($sformatf("%s: the even line of W returned %0d cycles after that of P, expected %0d", what, gap, distance));
      p_latency = -1;
      if (ray_reserved[ray_p])
        fail($sformatf("%s: P not answered 40 cycles after the even line of W returned", what));
      else
        p_latency = int'(answer_time[ray_p] - fill_time[p_even]);

      // fill seven new lines of the even set of W, one after another
      for (int i = 0; i < PRESSURE_LINES; i++) begin
        send_ray(node_addr(new_tag(), set + 2), 0, ray);
        rays.push_back(ray);
        wait_answered(what, ray);
      end

      // return W's odd line, then the nodes' line
      held_lines.delete(w_odd);
      wait_answered(what, ray_w);
      held_lines.delete(z_line);
      wait_idle(what);
      even_reads = reads_of(w_even);
      if (answered - answered_before != rays.size())
        fail($sformatf("%s: %0d answers, %0d requests", what, answered - answered_before, rays.size()));
      if (even_reads != (arrival < 0 ? 1 : 2))
        fail($sformatf("%s: %0d reads of the even line of W, expected %0d", what, even_reads, arrival < 0 ? 1 : 2));
    endtask

    static task automatic turn_during_replay_cases();
      int arrivals [6];
      bit placed;
      int gap;
      int latency;
      int reference;
      int even_reads;
      int reached;

      test_begin();
      l1_defaults();
      l1_order = ORDER_RANDOM;
      l1_lat_min = 4;
      l1_lat_max = 4;
      sched_defaults();
      arrivals = '{-1, 0, 1, 2, 3, 4};
      reached = 0;
      reference = -1;
      foreach (arrivals[i]) begin
        turn_during_replay(arrivals[i], 8 * i, placed, gap, latency, even_reads);
        if (reference < 0)
          reference = latency;
        if (latency != reference) begin
          fail($sformatf("r16_turn_during_replay, turn %s: P answered %0d cycles after its fill, %0d in the first run, so the grant of W is not known",
                         arrival_name(arrivals[i]), latency, reference));
          placed = 0;
        end
        reached += int'(placed);
        $display("  R16 turn %s: even line of W back %0d cycles after that of P, P answered %0d cycles after its fill, reads of the even line of W: %0d",
                 arrival_name(arrivals[i]), gap, latency, even_reads);
      end
      $display("  R16: %0d of %0d turn arrivals reached", reached, $size(arrivals));
      if (reached != $size(arrivals))
        fail($sformatf("r16_turn_during_replay: %0d of %0d turn arrivals reached", reached, $size(arrivals)));
      check_counters("R16");
      test_end("r16_turn_during_replay", $sformatf("turn reaches block W before, at each edge of and after the replay that finds its even line, %0d of %0d arrivals, even line held only when the turn came first",
                                                   reached, $size(arrivals)));
    endtask

    // T holds X and waits on the outstanding read of Y with every entry busy,
    // and six lines of X's set, six requests each, return back to back. The
    // held way and the pins of filled entries can pin all four ways, so the
    // fill buffer may fill and axi_rready drop until replays release a pin.
    static task automatic held_line_full_set();
      logic [39:0] block;
      logic [39:0] spare;
      logic [33:0] even;
      logic [33:0] odd;
      logic [33:0] set_lines_new [$];
      logic [33:0] single [$];
      int set_rays [$];
      int t_ray;
      int ray;
      int beats;
      int err_beats;
      int set;
      bit stuck;

      test_begin();
      l1_defaults();
      ar_log.delete();
      set = 58;
      block = block_addr(new_tag(), set);
      even = block_even(block);
      odd = even | 34'd1;

      // T reads both lines, then six lines of X's set and eight others take the rest of the entries
      l1_hold = 1;
      send_ray(block, 1, t_ray);
      wait_until_accepted("full set: block T");
      wait_outstanding("full set: block T", 2);
      for (int i = 0; i < 6; i++) begin
        set_lines_new.push_back(node_line(node_addr(new_tag(), set)));
        for (int k = 0; k < 6; k++) begin
          send_ray({set_lines_new[i], 6'(rand32())}, 0, ray);
          set_rays.push_back(ray);
        end
      end
      for (int i = 0; i < 8; i++)
        send(node_addr(new_tag(), 2 * i + 33), 0);
      wait_until_accepted("full set: misses");
      wait_outstanding("full set: misses", 16);

      // one more miss waits for an entry
      spare = node_addr(new_tag(), 8);
      send(spare, 0);
      wait_until_accepted("full set: spare miss");
      cycles(100);

      // return X: T finds it and merges into Y, and its grant frees the entry of X for the spare miss
      single.push_back(even);
      release_lines(single, "full set: return of X");
      for (int i = 0; i < 200 && reads_of(node_line(spare)) == 0; i++)
        @(posedge clk);
      if (reads_of(node_line(spare)) != 1)
        fail("full set: the entry of X was not freed after X returned");
      cycles(20);

      // six lines of X's set back to back
      rready_low_max = 0;
      release_lines(set_lines_new, "full set: six fills");
      wait_rays_or_reset("full set", set_rays, 4000, stuck);
      if (stuck)
        return;
      if (!ray_reserved[t_ray])
        fail("full set: T answered before Y returned");
      if (rready_low_max > RREADY_LOW_LIMIT)
        fail($sformatf("full set: axi_rready low for %0d cycles in a row", rready_low_max));
      $display("  full set: six lines of set %0d returned back to back with X held, axi_rready low for at most %0d cycles",
               set, rready_low_max);

      // return Y and everything else
      l1_hold = 0;
      watch_answer("full set: block T", t_ray, 2000, 40, beats, err_beats);
      if (beats != 2 || err_beats != 0)
        fail($sformatf("full set: T answered with %0d beats, %0d of them with err, expected 2 and 0", beats, err_beats));
      wait_idle("full set release");
      if (reads_of(even) != 1 || reads_of(odd) != 1)
        fail($sformatf("full set: X read %0d times and Y %0d times, expected once each", reads_of(even), reads_of(odd)));
      if (rready_low_max > RREADY_LOW_LIMIT)
        fail($sformatf("full set: axi_rready low for %0d cycles in a row", rready_low_max));
      check_counters("full set");
      test_end("held_line_full_set", $sformatf("block T on sets %0d and %0d holds X and waits on Y, 16 entries busy, six lines of X's set with six requests each returned back to back, axi_rready low for at most %0d cycles",
                                               set, set + 1, rready_low_max));
    endtask

    // R15: block W at the turn finds X and misses Y while the three other ways
    // of X's set are pinned by filled lines with waiters, and the fill of a
    // fifth line Z of that set waits for a way. X has entry 0, so the park
    // reads W ahead of those waiters, and the grant of W unpins the way of X
    // inside the window in which fills to W's sets are held off. A fill let in
    // there takes that way before the hold is registered, and X is read again.
    static task automatic fill_during_turn_replay();
      logic [39:0] block;
      logic [33:0] even;
      logic [33:0] odd;
      logic [33:0] late;
      logic [33:0] pinned [$];
      logic [33:0] single [$];
      int rays [$];
      int w_ray;
      int ray;
      int beats;
      int err_beats;
      int set;
      bit stuck;

      test_begin();
      l1_defaults();
      ar_log.delete();
      set = 48;
      block = block_addr(new_tag(), set);
      even = block_even(block);
      odd = even | 34'd1;

      // give W entries 0 and 1, then three lines of X's set and Z the next
      l1_hold = 1;
      send_ray(block, 1, w_ray);
      wait_until_accepted("R15 block W");
      wait_outstanding("R15 block W", 2);
      for (int i = 0; i < 3; i++) begin
        pinned.push_back(node_line(node_addr(new_tag(), set)));
        for (int k = 0; k < PIN_WAITERS; k++) begin
          send_ray({pinned[i], 6'(rand32())}, 0, ray);
          rays.push_back(ray);
        end
      end
      late = node_line(node_addr(new_tag(), set));
      send_ray({late, 6'(rand32())}, 0, ray);
      rays.push_back(ray);
      wait_until_accepted("R15 lines of X's set");
      wait_outstanding("R15 lines of X's set", 6);
      cycles(2 * PARK_WORDS);
      for (int i = 0; i < 16; i++)
        if (reads[i].busy && (reads[i].line == even) != (i == 0))
          fail($sformatf("R15: line %h has ID %0d, and X must have ID 0", reads[i].line, i));

      // fill the three lines, then X and Z back to back into an empty fill buffer
      release_lines(pinned, "R15 three lines of X's set");
      cycles(8);
      single.push_back(even);
      release_lines(single, "R15 return of X");
      single[0] = late;
      release_lines(single, "R15 return of Z");
      wait_rays_or_reset("R15", rays, 2000, stuck);
      if (stuck)
        return;
      if (!ray_reserved[w_ray])
        fail("R15: W answered before Y returned");

      // return Y
      l1_hold = 0;
      watch_answer("R15 block W", w_ray, 2000, 40, beats, err_beats);
      if (beats != 2 || err_beats != 0)
        fail($sformatf("R15: W answered with %0d beats, %0d of them with err, expected 2 and 0", beats, err_beats));
      wait_idle("R15 release");
      if (reads_of(even) != 1 || reads_of(odd) != 1)
        fail($sformatf("R15: X read %0d times and Y %0d times, expected once each", reads_of(even), reads_of(odd)));
      check_counters("R15");
      test_end("r15_fill_during_turn_replay", $sformatf("block W on sets %0d and %0d finds X and misses Y at the turn, three ways of X's set pinned, Z of that set waiting to fill, X and Y read once",
                                                        set, set + 1));
    endtask

    // T holds X while a line of the block is poisoned: Y answers with an
    // error, or X did before T found it. Then the poisoned line is asked for
    // again until it is evicted or invalidated.
    static task automatic held_line_poisoned(input bit x_poisoned);
      logic [39:0] block;
      logic [33:0] even;
      logic [33:0] odd;
      logic [33:0] bad;
      logic [33:0] set_lines_new [$];
      logic [33:0] single [$];
      int set_rays [$];
      int t_ray;
      int ray;
      int beats;
      int err_beats;
      int set;
      bit stuck;

      test_begin();
      l1_defaults();
      ar_log.delete();
      set = x_poisoned ? 62 : 60;
      block = block_addr(new_tag(), set);
      even = block_even(block);
      odd = even | 34'd1;
      bad = x_poisoned ? even : odd;
      mem_bad[bad] = 1;

      // T reads both lines and waits for the turn
      l1_hold = 1;
      send_ray(block, 1, t_ray);
      wait_until_accepted("poisoned: block T");
      wait_outstanding("poisoned: block T", 2);
      cycles(100);

      // return X: T finds it and merges into Y
      single.push_back(even);
      release_lines(single, "poisoned: return of X");
      cycles(40);
      if (!ray_reserved[t_ray])
        fail("poisoned: T answered before Y returned");

      // fill X's set with seven new lines while T waits
      for (int i = 0; i < 7; i++) begin
        set_lines_new.push_back(node_line(node_addr(new_tag(), set)));
        send_ray({set_lines_new[i], 6'(rand32())}, 0, ray);
        set_rays.push_back(ray);
      end
      wait_until_accepted("poisoned: lines of X's set");
      wait_outstanding("poisoned: lines of X's set", 8);
      release_lines(set_lines_new, "poisoned: seven fills");
      wait_rays_or_reset("poisoned", set_rays, 2000, stuck);
      if (stuck) begin
        mem_bad.delete(bad);
        return;
      end

      // return Y
      l1_hold = 0;
      watch_answer("poisoned: block T", t_ray, 2000, 40, beats, err_beats);
      if (beats != 2 || err_beats != 2)
        fail($sformatf("poisoned: T answered with %0d beats, %0d of them with err, expected 2 and 2", beats, err_beats));
      wait_idle("poisoned: block T");
      if (reads_of(even) != 1 || reads_of(odd) != 1)
        fail($sformatf("poisoned: X read %0d times and Y %0d times, expected once each", reads_of(even), reads_of(odd)));
      cycles(FILL_MARGIN + 4);

      // later requests for the poisoned line, as a node and as the block
      send_ray({bad, 6'(rand32())}, 0, ray);
      watch_answer("poisoned: node on the poisoned line", ray, 2000, 4, beats, err_beats);
      if (beats != NODE_BEATS || err_beats != NODE_BEATS)
        fail($sformatf("poisoned: node on the poisoned line answered with %0d beats, %0d with err, expected %0d and %0d",
                       beats, err_beats, NODE_BEATS, NODE_BEATS));
      send_ray(rebase(block, 1), 1, ray);
      watch_answer("poisoned: block again", ray, 2000, 4, beats, err_beats);
      if (beats != 2 || err_beats != 2)
        fail($sformatf("poisoned: block asked again answered with %0d beats, %0d with err, expected 2 and 2", beats, err_beats));
      wait_idle("poisoned: later requests");
      if (reads_of(bad) != 1)
        fail($sformatf("poisoned: the poisoned line read %0d times before it was evicted or invalidated, expected once", reads_of(bad)));

      // evict Y with seven new lines of its set, or invalidate
      // Up to three ways of the set may be invalid, and four fills in a row
      // then pass every way of the tree pseudo-LRU, so seven fills evict Y.
      mem_bad.delete(bad);
      if (x_poisoned) begin
        invalidate_idle();
      end else begin
        for (int i = 0; i < 7; i++) begin
          send_ray(node_addr(new_tag(), set + 1), 0, ray);
          wait_answered("poisoned: evicting Y", ray);
          cycles(8);
        end
      end

      // the line is read again, and answered without err
      send_ray({bad, 6'(rand32())}, 0, ray);
      watch_answer("poisoned: node after the poisoned line left", ray, 2000, 4, beats, err_beats);
      if (beats != NODE_BEATS || err_beats != 0)
        fail($sformatf("poisoned: node on the line after it left answered with %0d beats, %0d with err, expected %0d and 0",
                       beats, err_beats, NODE_BEATS));
      wait_idle("poisoned: line read again");
      if (reads_of(bad) != 2)
        fail($sformatf("poisoned: the line read %0d times after it left, expected twice", reads_of(bad)));
      check_counters("poisoned");
      test_end("held_line_poisoned", x_poisoned ?
               $sformatf("block T on sets %0d and %0d, X filled with an error response before T found it, seven lines of X's set filled, err on both beats, err until INVALIDATE", set, set + 1) :
               $sformatf("block T on sets %0d and %0d holds X, Y answered with an error response after seven lines of X's set filled, err on both beats, err until Y evicted", set, set + 1));
    endtask

    // ---------------------------------------------------------------------------
    // Serial misses

    static task automatic serial_config(input bit on, input logic [6:0] fields);
      config_write({24'd0, on, fields});
    endtask

    static task automatic warm(input logic [39:0] addr, input bit is_tri);
      send(addr, is_tri);
      wait_idle("warm line");
      cycles(FILL_MARGIN + 4);
    endtask

    // Check that no request is accepted for `count` cycles while one waits
    static task automatic expect_waiting(input string what, input int count);
      int unsigned accepted;
      accepted = total_requests;
      cycles(count);
      if (total_requests != accepted)
        fail($sformatf("%s: %0d requests accepted during a hold", what, total_requests - accepted));
      else if (!sched_active && sched_queue.size() == 0)
        fail($sformatf("%s: no request waiting", what));
    endtask

    static task automatic expect_accepted(input string what, input int limit);
      int waited;
      waited = 0;
      while (!finished && waited <= limit && (sched_active || sched_queue.size() > 0)) begin
        @(posedge clk);
        waited++;
      end
      if (waited > limit)
        fail($sformatf("%s: request not accepted within %0d cycles", what, limit));
    endtask

    // Send a miss that the L1 holds and a hit behind it, which waits only under SERIAL_MISS
    static task automatic serial_probe(input string what, input logic [39:0] hot, input int set, input bit held);
      int ray;
      l1_hold = 1;
      send(node_addr(new_tag(), set), 0);
      wait_outstanding(what, outstanding + 1);
      cycles(10);
      send_ray(rebase(hot, 0), 0, ray);
      if (held) begin
        expect_waiting(what, 40);
      end else begin
        wait_answered(what, ray);
        if (latency_of[ray] != HIT_LATENCY)
          fail($sformatf("%s: hit under a held miss, latency %0d, expected %0d", what, latency_of[ray], HIT_LATENCY));
      end
      l1_hold = 0;
      wait_idle(what);
    endtask

    // Wait for the next drain and return the cycles to the first sched_ready after it
    static task automatic time_drain(input string what, output int rise);
      longint start;
      int waited;
      start = now;
      waited = 0;
      while (!finished && waited <= 4000 && (drain_time <= start || drain_rise_open)) begin
        @(posedge clk);
        waited++;
      end
      if (waited > 4000)
        fail($sformatf("%s: no drain and rise within 4000 cycles", what));
      rise = int'(drain_rise_time - drain_time);
    endtask

    static function automatic longint last_answer(int rays [$]);
      longint latest;
      latest = 0;
      foreach (rays[i])
        if (answer_time[rays[i]] > latest)
          latest = answer_time[rays[i]];
      return latest;
    endfunction

    static task automatic serial_register_reset_end(input string what);
      cfg_alt = cfg_now;
      cfg_alt_on = 1;
      cfg_now = CONFIG_RESET;
      @(posedge csr_clk);
      #1.0;
      csr_rst_n = 1'b1;
      csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, what);
      cfg_alt_on = 0;
    endtask

    static task automatic serial_read_back();
      logic [31:0] values [8];

      test_begin();
      csr_expect(REG_CONFIG, 32'(CONFIG_RESET), 32'hFFFF_FFFF, "CONFIG reset value");
      values = '{32'h0000_0080, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_01C5,
                 32'h0000_007F, 32'hFFFF_FF80, 32'h0000_0102, 32'h0000_00A6};
      foreach (values[i]) begin
        config_write(values[i]);
        csr_expect(REG_CONFIG, values[i] & CONFIG_FIELDS, 32'hFFFF_FFFF, $sformatf("CONFIG after writing %h", values[i]));
        csr_expect(8'h07, values[i] & CONFIG_FIELDS, 32'hFFFF_FFFF, $sformatf("CONFIG at 0x07 after writing %h", values[i]));
        send(node_addr(new_tag(), i), 0);
        wait_idle($sformatf("miss with CONFIG %h", values[i] & CONFIG_FIELDS));
      end
      test_end("serial_config_read_back", "CONFIG reads 0x02 from reset, SERIAL_MISS read back alone, with the other fields and with bits 31:8 written, a miss after each write");
    endtask

    static task automatic serial_hits();
      logic [39:0] hot [$];
      logic [39:0] blocks [$];
      logic [27:0] tag;
      int set;
      int ray;
      int miss_ray;
      int rays [$];
      int answered_rays [$];
      bit second [$];
      int allowed;
      int seconds;
      int count;
      int node_latency;
      int block_latency;
      longint accepted_at;
      longint span;
      real node_cycles;
      real tri_per_cycle;

      // queue requests behind a miss of each kind
      test_begin();
      serial_config(1, 7'h25);
      tag = new_tag();
      for (int s = 0; s < 16; s++)
        hot.push_back(node_addr(tag, 32 + s));
      for (int s = 0; s < 8; s++) begin
        blocks.push_back(block_addr(tag, 48 + 2 * s));
        make_full_block(blocks[s]);
      end
      foreach (hot[i])
        send(hot[i], 0);
      foreach (blocks[i])
        send(blocks[i], 1);
      wait_idle("lines for hits under SERIAL_MISS");
      cycles(FILL_MARGIN + 4);

      // time an isolated hit of each kind
      send_ray(rebase(hot[0], 0), 0, ray);
      wait_idle("isolated node hit under SERIAL_MISS");
      node_latency = latency_of[ray];
      send_ray(rebase(blocks[0], 1), 1, ray);
      wait_idle("isolated block hit under SERIAL_MISS");
      block_latency = latency_of[ray];
      if (node_latency != HIT_LATENCY)
        fail($sformatf("isolated node hit under SERIAL_MISS: latency %0d, expected %0d", node_latency, HIT_LATENCY));

      seconds = 0;
      for (int r = 0; r < 24; r++) begin
        set = (2 * r) % 32;
        tag = new_tag();
        case (r % 4)
          0: send_ray(node_addr(tag, set), 0, miss_ray);
          1: send_ray(block_addr(tag, set), 1, miss_ray);
          2: begin
            warm(node_addr(tag, set), 0);
            send_ray(block_addr(tag, set), 1, miss_ray);
          end
          default: begin
            warm(node_addr(tag, set + 1), 0);
            send_ray(block_addr(tag, set), 1, miss_ray);
          end
        endcase
        rays.delete();
        second.delete();
        for (int i = 0; i < 6; i++) begin
          if (i == 1 && r % 3 == 0) begin
            send_ray(node_addr(new_tag(), set + 1), 0, ray);
            seconds++;
          end else if (chance(50)) begin
            send_ray(rebase(hot[urange(0, hot.size() - 1)], 0), 0, ray);
          end else begin
            send_ray(rebase(blocks[urange(0, blocks.size() - 1)], 1), 1, ray);
          end
          rays.push_back(ray);
          second.push_back(i == 1 && r % 3 == 0);
        end
        wait_idle("requests behind a miss under SERIAL_MISS");

        // check that every request queued behind the miss comes after the drain
        allowed = 0;
        accepted_at = flight[miss_ray].accept_time;
        answered_rays.delete();
        answered_rays.push_back(miss_ray);
        for (int i = 0; i < allowed; i++) begin
          ray = rays[i];
          answered_rays.push_back(ray);
          if (flight[ray].accept_time != accepted_at + 2 * (i + 1))
            fail($sformatf("miss %0d: follower ray %0d accepted t+%0d, expected t+%0d", r, ray,
                           flight[ray].accept_time - accepted_at, 2 * (i + 1)));
          else if (!second[i] && latency_of[ray] != (flight[ray].is_tri ? block_latency : node_latency))
            fail($sformatf("miss %0d: hit ray %0d accepted t+%0d, latency %0d, expected %0d", r, ray, 2 * (i + 1),
                           latency_of[ray], flight[ray].is_tri ? block_latency : node_latency));
        end
        ray = rays[allowed];
        if (flight[ray].accept_time <= last_answer(answered_rays))
          fail($sformatf("miss %0d: ray %0d accepted t+%0d, before the drain @%0d", r, ray,
                         flight[ray].accept_time - accepted_at, last_answer(answered_rays)));

        // time an isolated hit after the drain
        send_ray(rebase(hot[r % hot.size()], 0), 0, ray);
        wait_idle("isolated hit under SERIAL_MISS");
        if (latency_of[ray] != HIT_LATENCY)
          fail($sformatf("isolated hit under SERIAL_MISS, ray %0d: latency %0d, expected %0d", ray, latency_of[ray], HIT_LATENCY));
      end
      check_counters("misses under SERIAL_MISS");
      test_end("serial_hit_under_miss", $sformatf("24 misses (node, block, block missing only its second line, block missing only its first), %0d with a second miss behind, six requests queued behind each: none accepted before the drain, isolated hit latency %0d (node) and %0d (block), an isolated hit after each",
                                                  seconds, node_latency, block_latency));

      // measure hit streams between misses
      test_begin();
      count = 240;
      node_cycles = 0.0;
      tri_per_cycle = 0.0;
      for (int r = 0; r < 2; r++) begin
        send(node_addr(new_tag(), 2 * r + 1), 0);
        wait_idle("miss before the node hits");
        nodes_done = 0;
        measure = 1;
        rays.delete();
        for (int i = 0; i < count; i++) begin
          send_ray(rebase(hot[urange(0, hot.size() - 1)], 0), 0, ray);
          rays.push_back(ray);
        end
        wait_idle("node hits between misses");
        measure = 0;
        span = box_last_time - box_first_time + 1;
        node_cycles = real'(span) / real'(nodes_done);
        if (nodes_done != count || span != longint'(SERIAL_NODE_EDGES * (count - 1) + NODE_BEATS))
          fail($sformatf("node hits under SERIAL_MISS: %0d nodes in %0d cycles, expected %0d in %0d", nodes_done, span, count, SERIAL_NODE_EDGES * (count - 1) + NODE_BEATS));
        foreach (rays[i])
          if (latency_of[rays[i]] != node_latency) begin
            fail($sformatf("node hit %0d of %0d under SERIAL_MISS: latency %0d, expected %0d", i, count, latency_of[rays[i]], node_latency));
            break;
          end

        send(block_addr(new_tag(), 4 * r + 8), 1);
        wait_idle("miss before the block hits");
        blocks_done = 0;
        triangles_done = 0;
        measure = 1;
        rays.delete();
        for (int i = 0; i < count; i++) begin
          send_ray(rebase(blocks[urange(0, blocks.size() - 1)], 1), 1, ray);
          rays.push_back(ray);
        end
        wait_idle("block hits between misses");
        measure = 0;
        span = tri_last_time - tri_first_time + 1;
        tri_per_cycle = real'(triangles_done) / real'(span);
        if (blocks_done != count || span != longint'(SERIAL_BLOCK_EDGES * (count - 1) + 2) || triangles_done != 8 * count)
          fail($sformatf("block hits under SERIAL_MISS: %0d blocks, %0d triangles in %0d cycles, expected %0d, %0d in %0d",
                         blocks_done, triangles_done, span, count, 8 * count, SERIAL_BLOCK_EDGES * (count - 1) + 2));
        foreach (rays[i])
          if (latency_of[rays[i]] != block_latency) begin
            fail($sformatf("block hit %0d of %0d under SERIAL_MISS: latency %0d, expected %0d", i, count, latency_of[rays[i]], block_latency));
            break;
          end
      end
      serial_node_cycles = node_cycles;
      serial_tri_rate = tri_per_cycle;
      check_counters("hit streams under SERIAL_MISS");
      test_end("serial_hit_rate", $sformatf("hit streams of %0d requests between misses: %.2f cycles per node, %.2f triangles a cycle, every hit at the isolated latency",
                                            count, node_cycles, tri_per_cycle));
    endtask

    static task automatic serial_backlog();
      logic [39:0] hot;
      logic [39:0] lines [$];
      int rays [$];
      int ray;
      int late_ray;
      int unsigned reads_before;
      int unsigned accepted_before;
      int waited;
      longint answered_at;

      // set SERIAL_MISS with every miss entry busy
      test_begin();
      serial_config(0, 7'h4A);
      hot = node_addr(new_tag(), 63);
      warm(hot, 0);
      reads_before = cnt_reads;
      l1_hold = 1;
      for (int s = 0; s < 16; s++) begin
        send_ray(node_addr(new_tag(), s), 0, ray);
        rays.push_back(ray);
      end
      wait_until_accepted("sixteen misses");
      wait_outstanding("sixteen misses", 16);
      cycles(20);
      check_status("STATUS with sixteen misses, SERIAL_MISS clear", 16, 16);
      serial_config(1, 7'h4A);
      check_status("STATUS with sixteen misses, SERIAL_MISS set", 16, 16);
      send_ray(rebase(hot, 0), 0, ray);
      expect_waiting("hit with SERIAL_MISS set and sixteen reads outstanding", 40);
      l1_hold = 0;
      wait_idle("sixteen misses released");
      answered_at = last_answer(rays);
      if (flight[ray].accept_time <= answered_at)
        fail($sformatf("hit accepted @%0d, before the last of the sixteen misses was answered @%0d", flight[ray].accept_time, answered_at));
      if (latency_of[ray] != HIT_LATENCY)
        fail($sformatf("hit after the sixteen misses: latency %0d, expected %0d", latency_of[ray], HIT_LATENCY));
      if (cnt_reads - reads_before != 16)
        fail($sformatf("%0d reads for sixteen misses", cnt_reads - reads_before));
      check_counters("sixteen misses under SERIAL_MISS");
      test_end("serial_16_outstanding", $sformatf("SERIAL_MISS set with 16 reads held: all 16 answered, a hit waiting behind them accepted %0d cycles after the last answer, latency %0d",
                                                  flight[ray].accept_time - answered_at, latency_of[ray]));

      // set SERIAL_MISS with the park full
      test_begin();
      serial_config(0, 7'h4A);
      reads_before = cnt_reads;
      accepted_before = cnt_requests;
      rays.delete();
      for (int j = 0; j < 32; j++)
        lines.push_back(node_addr(new_tag(), j));
      l1_hold = 1;
      for (int i = 0; i < 64; i++) begin
        send_ray(rebase(lines[i % 32], 0), 0, ray);
        rays.push_back(ray);
      end
      send_ray(rebase(hot, 0), 0, late_ray);
      waited = 0;
      while (!finished && waited <= 2000 && cnt_requests - accepted_before < 64) begin
        @(posedge clk);
        waited++;
      end
      if (waited > 2000)
        fail($sformatf("%0d of 64 requests accepted with the L1 holding", cnt_requests - accepted_before));
      wait_outstanding("64 parked requests", 16);
      cycles(40);
      check_status("STATUS with 64 requests parked, SERIAL_MISS clear", 16, 64);
      serial_config(1, 7'h4A);
      check_status("STATUS with 64 requests parked, SERIAL_MISS set", 16, 64);
      l1_hold = 0;
      wait_idle("64 parked requests released");
      answered_at = last_answer(rays);
      if (flight[late_ray].accept_time <= answered_at)
        fail($sformatf("hit accepted @%0d, before the last of 64 parked requests was answered @%0d", flight[late_ray].accept_time, answered_at));
      if (cnt_reads - reads_before != 32)
        fail($sformatf("%0d reads for 64 requests on 32 lines", cnt_reads - reads_before));
      check_counters("64 parked requests under SERIAL_MISS");
      test_end("serial_64_parked", $sformatf("SERIAL_MISS set with 64 requests on 32 lines parked and 16 reads held: all answered with 32 reads, a hit waiting behind them accepted %0d cycles after the last answer",
                                             flight[late_ray].accept_time - answered_at));
    endtask

    static task automatic serial_set_and_clear();
      logic [39:0] hot;
      logic [39:0] first;
      int ray;
      int unsigned reads_before;
      int holds_before;
      int holds;
      int under;

      // set and clear SERIAL_MISS with four reads held
      test_begin();
      serial_config(0, 7'h5C);
      hot = node_addr(new_tag(), 62);
      warm(hot, 0);
      reads_before = cnt_reads;
      l1_hold = 1;
      first = node_addr(new_tag(), 1);
      send(first, 0);
      for (int s = 1; s < 4; s++)
        send(node_addr(new_tag(), 2 * s + 1), 0);
      wait_until_accepted("four misses");
      wait_outstanding("four misses", 4);
      send_ray(rebase(hot, 0), 0, ray);
      wait_answered("hit under four misses, SERIAL_MISS clear", ray);
      if (latency_of[ray] != HIT_LATENCY)
        fail($sformatf("hit under four misses, SERIAL_MISS clear: latency %0d, expected %0d", latency_of[ray], HIT_LATENCY));
      serial_config(1, 7'h5C);
      send_ray(rebase(hot, 0), 0, ray);
      expect_waiting("hit after SERIAL_MISS was set with four reads held", 40);
      serial_config(0, 7'h5C);
      expect_accepted("hit after SERIAL_MISS was cleared with four reads held", SERIAL_CLEAR_ACCEPT);
      wait_answered("hit after SERIAL_MISS was cleared", ray);
      under = latency_of[ray];
      if (under != HIT_LATENCY)
        fail($sformatf("hit after SERIAL_MISS was cleared with four reads held: latency %0d, expected %0d", under, HIT_LATENCY));
      send(rebase(first, 0), 0);
      expect_accepted("miss on a held line after SERIAL_MISS was cleared", 4);
      l1_hold = 0;
      wait_idle("four misses released");
      if (cnt_reads - reads_before != 4)
        fail($sformatf("%0d reads for four lines and a merged miss", cnt_reads - reads_before));
      check_counters("SERIAL_MISS set and cleared with reads held");

      // write SERIAL_MISS during random traffic
      holds_before = serial_starts[SERIAL_FIRST_LINE] + serial_starts[SERIAL_SECOND_LINE] + serial_starts[SERIAL_WRITE];
      build_pool(20, 1, 6, 8, 5);
      l1_lat_min = 4;
      l1_lat_max = 30;
      l1_order = ORDER_RANDOM;
      l1_arready_pct = 80;
      sched_valid_pct = 90;
      fork
        random_traffic(900, 40, 0, 0);
        begin
          for (int i = 0; i < 12; i++) begin
            cycles(urange(40, 200));
            serial_config(i % 2 == 0, 7'(rand32()));
          end
        end
      join
      wait_idle("traffic with SERIAL_MISS written");
      check_counters("SERIAL_MISS written during traffic");
      holds = serial_starts[SERIAL_FIRST_LINE] + serial_starts[SERIAL_SECOND_LINE] + serial_starts[SERIAL_WRITE] - holds_before;
      if (holds == 0)
        fail("no hold seen while SERIAL_MISS was set during random traffic");
      l1_defaults();
      sched_defaults();
      test_end("serial_set_and_clear", $sformatf("set with 4 reads held: hit waits; cleared: hit accepted, latency %0d, miss merged into a held read; 12 writes during random traffic, %0d misses seen under the bit",
                                                 under, holds));
    endtask

    static task automatic serial_invalidate();
      logic [39:0] hot;
      logic [31:0] value;
      int flushes_before;
      int alone;
      int both;
      int waited;

      test_begin();
      flushes_before = flushes;

      // invalidate with a held miss and SERIAL_MISS clear
      serial_config(0, 7'h02);
      hot = node_addr(new_tag(), 61);
      warm(hot, 0);
      l1_hold = 1;
      send(node_addr(new_tag(), 5), 0);
      send(rebase(hot, 0), 0);
      send(rebase(hot, 0), 0);
      wait_until_accepted("requests before the invalidation");
      wait_outstanding("miss before the invalidation", 1);
      invalidate_begin();
      csr_write_reg(REG_CONTROL, 32'd1);
      inval_state = 2;
      cycles(30);
      if (sched_ready !== 1'b0)
        fail("sched_ready high while an invalidation waits for a held read");
      l1_hold = 0;
      time_drain("invalidation, SERIAL_MISS clear", alone);
      waited = 0;
      while (!finished && waited < FLUSH_LIMIT && inval_state != 0) begin
        @(posedge clk);
        waited++;
      end
      wait_idle("invalidation, SERIAL_MISS clear");

      // invalidate during a hold
      serial_config(1, 7'h02);
      warm(hot, 0);
      l1_hold = 1;
      send(node_addr(new_tag(), 7), 0);
      send(rebase(hot, 0), 0);
      wait_outstanding("held miss under SERIAL_MISS", 1);
      cycles(20);
      invalidate_begin();
      csr_write_reg(REG_CONTROL, 32'd1);
      inval_state = 2;
      csr_read(REG_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("STATUS %h with an invalidation pending under SERIAL_MISS, INVALIDATE_BUSY clear", value));
      send(rebase(hot, 0), 0);
      expect_waiting("request during a hold and a pending invalidation", 30);
      l1_hold = 0;
      time_drain("invalidation, SERIAL_MISS set", both);
      waited = 0;
      while (!finished && waited < FLUSH_LIMIT && inval_state != 0) begin
        @(posedge clk);
        waited++;
      end
      if (inval_state != 0)
        fail("invalidation under SERIAL_MISS not done after the drain");
      if (both > alone && both > SERIAL_RISE_LIMIT)
        fail($sformatf("sched_ready rose %0d cycles after the drain with a hold and an invalidation, %0d with the invalidation alone", both, alone));
      wait_idle("request after the invalidation, SERIAL_MISS set");
      if (flushes - flushes_before != 2)
        fail($sformatf("%0d flushes for two invalidations", flushes - flushes_before));

      // invalidate an idle block
      invalidate_idle();
      check_counters("invalidation under SERIAL_MISS");
      test_end("serial_invalidate", $sformatf("INVALIDATE with a held miss: sched_ready %0d cycles after the drain with SERIAL_MISS clear, %0d with it set, the next request misses and holds; idle invalidation",
                                              alone, both));
    endtask

    static task automatic serial_core_reset();
      logic [39:0] hot;
      int ray;
      int waited;

      test_begin();
      serial_config(1, 7'h25);
      hot = node_addr(new_tag(), 60);
      warm(hot, 0);
      l1_hold = 1;
      send(node_addr(new_tag(), 9), 0);
      wait_outstanding("held miss before the core reset", 1);
      cycles(10);
      send(rebase(hot, 0), 0);
      expect_waiting("hit behind a held miss before the core reset", 40);
      core_reset_pulse(6);
      l1_hold = 0;

      // check that the reset ends the hold
      send_ray(rebase(hot, 0), 0, ray);
      waited = 0;
      while (waited <= READY_LIMIT && (sched_active || sched_queue.size() > 0)) begin
        @(posedge clk);
        waited++;
      end
      if (waited > READY_LIMIT)
        fail($sformatf("request after a core reset that ended a hold not accepted within %0d cycles", READY_LIMIT));
      wait_idle("request after the core reset");
      csr_expect(REG_CONFIG, 32'h0000_00A5, 32'hFFFF_FFFF, "CONFIG after a core reset");
      warm(hot, 0);
      serial_probe("SERIAL_MISS kept through a core reset", hot, 11, 1);

      // write SERIAL_MISS in a core reset
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      repeat (CORE_RESET_SEEN) @(posedge csr_clk);
      serial_config(0, 7'h25);
      csr_expect(REG_CONFIG, 32'h0000_0025, 32'hFFFF_FFFF, "CONFIG written in a core reset");
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      warm(hot, 0);
      serial_probe("SERIAL_MISS cleared in a core reset", hot, 13, 0);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      repeat (CORE_RESET_SEEN) @(posedge csr_clk);
      serial_config(1, 7'h25);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      warm(hot, 0);
      serial_probe("SERIAL_MISS set in a core reset", hot, 15, 1);
      check_counters("core resets under SERIAL_MISS");
      test_end("serial_core_reset", $sformatf("core reset during a hold: request after it accepted in %0d cycles, bit kept and still holding; bit cleared and set in a core reset take effect",
                                              waited));
    endtask

    static task automatic serial_register_reset();
      logic [39:0] hot;
      int ray;

      // keep a hold through a register reset
      test_begin();
      serial_config(1, 7'h33);
      hot = node_addr(new_tag(), 59);
      warm(hot, 0);
      l1_hold = 1;
      send(node_addr(new_tag(), 17), 0);
      wait_outstanding("held miss before the register reset", 1);
      cycles(10);
      send_ray(rebase(hot, 0), 0, ray);
      @(posedge csr_clk);
      #1.0;
      csr_rst_n = 1'b0;
      expect_waiting("hit behind a held miss in a register reset", 60);
      serial_register_reset_end("CONFIG after a register reset during a hold");
      expect_accepted("hit once the register reset ended the hold", SERIAL_CLEAR_ACCEPT);
      wait_answered("hit after the register reset", ray);
      if (latency_of[ray] != HIT_LATENCY)
        fail($sformatf("hit under a held miss after the register reset: latency %0d, expected %0d", latency_of[ray], HIT_LATENCY));
      l1_hold = 0;
      wait_idle("held miss after the register reset");

      // miss in a register reset
      serial_config(1, 7'h33);
      @(posedge csr_clk);
      #1.0;
      csr_rst_n = 1'b0;
      l1_hold = 1;
      send(node_addr(new_tag(), 19), 0);
      wait_outstanding("miss in a register reset", 1);
      cycles(10);
      send_ray(rebase(hot, 0), 0, ray);
      expect_waiting("hit behind a miss made in a register reset", 40);
      serial_register_reset_end("CONFIG after a register reset with a miss in it");
      expect_accepted("hit once the register reset ended", SERIAL_CLEAR_ACCEPT);
      l1_hold = 0;
      wait_idle("miss made in a register reset");
      check_counters("register resets under SERIAL_MISS");
      test_end("serial_register_reset", "hold kept while csr_rst_n is low, CONFIG reads 0x02 after it, the hit accepted once the first access is done; a miss in the reset holds too");
    endtask

    static task automatic serial_random();
      int holds_before;

      test_begin();
      serial_config(1, 7'h47);
      build_pool(24, 1, 6, 10, 5);
      l1_lat_min = 2;
      l1_lat_max = 40;
      l1_order = ORDER_RANDOM;
      l1_arready_pct = 70;
      l1_gap_pct = 10;
      l1_drop_pct = 2;
      sched_valid_pct = 75;
      sched_change_pct = 5;
      max_outstanding = 0;
      holds_before = serial_starts[SERIAL_FIRST_LINE] + serial_starts[SERIAL_SECOND_LINE];
      random_traffic(1000, 40, 300, 100);
      wait_idle("random traffic under SERIAL_MISS");
      check_counters("random traffic under SERIAL_MISS");
      l1_defaults();
      sched_defaults();
      test_end("serial_random_traffic", $sformatf("%0d requests under SERIAL_MISS with merges, error responses, unknown IDs and L1 stalls: %0d misses began a hold, up to %0d reads outstanding",
                                                  cnt_requests, serial_starts[SERIAL_FIRST_LINE] + serial_starts[SERIAL_SECOND_LINE] - holds_before, max_outstanding));
    endtask

    // Note the first fault of a kind in a case, and count them all
    static function automatic void serial_note(inout int count, inout string first, input string text);
      if (count == 0)
        first = text;
      count++;
    endfunction

    // Add a count of faults to the case's single report
    static function automatic void serial_tally(inout string summary, input string what, input int count, input int total,
                                                input string first);
      if (count > 0)
        summary = {summary, summary == "" ? "" : "; ", $sformatf("%0d of %0d %s (first: %s)", count, total, what, first)};
    endfunction

    // Check that a request offered behind a miss is not accepted while the L1 holds the read
    static task automatic serial_still_waiting(input string what, inout int count, inout string first);
      int unsigned accepted;
      accepted = total_requests;
      cycles(40);
      if (total_requests != accepted || !(sched_active || sched_queue.size() > 0))
        serial_note(count, first, $sformatf("%s: follower accepted while the read was held", what));
    endtask

    static task automatic serial_node_follower();
      logic [39:0] hot;
      logic [39:0] hot_block;
      logic [39:0] missing;
      int miss_ray;
      int ray;
      int kind;
      int block_latency;
      int expected;
      int unsigned reads_before;
      longint nearest;
      string what;
      int early;
      int waited;
      int slow;
      int wrong_reads;
      string first_early;
      string first_waited;
      string first_slow;
      string first_reads;
      string summary;

      // warm a node and a block, and time an isolated block hit
      test_begin();
      serial_config(1, 7'h25);
      hot = node_addr(new_tag(), 40);
      hot_block = block_addr(new_tag(), 42);
      warm(hot, 0);
      warm(hot_block, 1);
      send_ray(rebase(hot_block, 1), 1, ray);
      wait_idle("isolated block hit before the node followers");
      block_latency = latency_of[ray];

      // offer a follower from t+1 on behind a node miss: a node hit, a block hit, the missing line, another miss
      early = 0;
      waited = 0;
      slow = 0;
      wrong_reads = 0;
      nearest = 1000000;
      for (int r = 0; r < 16; r++) begin
        kind = r % 4;
        what = $sformatf("node miss %0d, follower kind %0d%s", r, kind, r < 8 ? ", read held" : "");
        missing = node_addr(new_tag(), r);
        reads_before = cnt_reads;
        l1_hold = (r < 8);
        send_ray(missing, 0, miss_ray);
        case (kind)
          0: send_ray(rebase(hot, 0), 0, ray);
          1: send_ray(rebase(hot_block, 1), 1, ray);
          2: send_ray(rebase(missing, 0), 0, ray);
          default: send_ray(node_addr(new_tag(), r + 16), 0, ray);
        endcase
        if (r < 8) begin
          wait_outstanding(what, 1);
          serial_still_waiting(what, waited, first_waited);
          l1_hold = 0;
        end
        wait_idle(what);

        // check that the follower came after the drain and was served on its own
        if (flight[ray].accept_time - answer_time[miss_ray] < nearest)
          nearest = flight[ray].accept_time - answer_time[miss_ray];
        if (flight[ray].accept_time <= answer_time[miss_ray])
          serial_note(early, first_early, $sformatf("%s: ray %0d accepted t+%0d, the miss answered @%0d", what, ray,
                                                    flight[ray].accept_time - flight[miss_ray].accept_time, answer_time[miss_ray]));
        expected = (kind == 3) ? 2 : 1;
        if (cnt_reads - reads_before != expected)
          serial_note(wrong_reads, first_reads, $sformatf("%s: %0d reads, expected %0d", what, cnt_reads - reads_before, expected));
        expected = (kind == 1) ? block_latency : HIT_LATENCY;
        if (kind != 3 && latency_of[ray] != expected)
          serial_note(slow, first_slow, $sformatf("%s: latency %0d, expected %0d for a hit after the drain", what, latency_of[ray], expected));
      end
      summary = "";
      serial_tally(summary, "accepted while the read was held", waited, 8, first_waited);
      serial_tally(summary, "accepted before the miss was answered", early, 16, first_early);
      serial_tally(summary, "not served as hits after the drain", slow, 12, first_slow);
      serial_tally(summary, "with the wrong number of reads", wrong_reads, 16, first_reads);
      if (summary != "")
        fail({"node followers: ", summary});
      check_counters("node misses with a follower under SERIAL_MISS");
      test_end("serial_node_follower", $sformatf("16 node misses, 8 with the read held, each with a follower offered from t+1 (node hit, block hit, the missing line, another miss): none accepted before the miss was answered (nearest %0d cycles after), hits and the missing line at hit latency after it, one read per missing line",
                                                 nearest));
    endtask

    static task automatic serial_block_followers();
      logic [39:0] hot;
      logic [39:0] hot_block;
      logic [39:0] block;
      logic [27:0] tag;
      int set;
      int miss_ray;
      int rays [2];
      int kind;
      int block_latency;
      int expected;
      int unsigned reads_before;
      longint nearest;
      string what;
      int early;
      int waited;
      int slow;
      int wrong_reads;
      string first_early;
      string first_waited;
      string first_slow;
      string first_reads;
      string summary;

      test_begin();
      serial_config(1, 7'h25);
      hot = node_addr(new_tag(), 41);
      hot_block = block_addr(new_tag(), 44);
      warm(hot, 0);
      warm(hot_block, 1);
      send_ray(rebase(hot_block, 1), 1, miss_ray);
      wait_idle("isolated block hit before the block followers");
      block_latency = latency_of[miss_ray];

      // a block that finds its first line and misses its second, with two followers offered from t+1 on
      early = 0;
      waited = 0;
      slow = 0;
      wrong_reads = 0;
      nearest = 1000000;
      for (int r = 0; r < 16; r++) begin
        kind = r % 4;
        what = $sformatf("second-line miss %0d, followers kind %0d%s", r, kind, r < 8 ? ", read held" : "");
        tag = new_tag();
        set = 16 + 2 * (r % 8);
        warm(node_addr(tag, set), 0);
        block = block_addr(tag, set);
        reads_before = cnt_reads;
        l1_hold = (r < 8);
        send_ray(block, 1, miss_ray);
        case (kind)
          0: begin
            send_ray(rebase(hot, 0), 0, rays[0]);
            send_ray(rebase(hot_block, 1), 1, rays[1]);
          end
          1: begin
            send_ray(rebase(hot_block, 1), 1, rays[0]);
            send_ray(node_addr(tag, set + 1), 0, rays[1]);
          end
          2: begin
            send_ray(node_addr(tag, set), 0, rays[0]);
            send_ray(node_addr(new_tag(), set + 1), 0, rays[1]);
          end
          default: begin
            send_ray(rebase(block, 1), 1, rays[0]);
            send_ray(rebase(hot, 0), 0, rays[1]);
          end
        endcase
        if (r < 8) begin
          wait_outstanding(what, 1);
          serial_still_waiting(what, waited, first_waited);
          l1_hold = 0;
        end
        wait_idle(what);

        // check that both followers came after the drain and were served on their own
        for (int i = 0; i < 2; i++) begin
          if (flight[rays[i]].accept_time - answer_time[miss_ray] < nearest)
            nearest = flight[rays[i]].accept_time - answer_time[miss_ray];
          if (flight[rays[i]].accept_time <= answer_time[miss_ray])
            serial_note(early, first_early, $sformatf("%s: follower %0d, ray %0d, accepted t+%0d, the block answered @%0d", what, i,
                                                      rays[i], flight[rays[i]].accept_time - flight[miss_ray].accept_time,
                                                      answer_time[miss_ray]));
          expected = flight[rays[i]].is_tri ? block_latency : HIT_LATENCY;
          if (!(kind == 2 && i == 1) && latency_of[rays[i]] != expected)
            serial_note(slow, first_slow, $sformatf("%s: follower %0d, ray %0d, latency %0d, expected %0d for a hit after the drain",
                                                    what, i, rays[i], latency_of[rays[i]], expected));
        end
        expected = (kind == 2) ? 2 : 1;
        if (cnt_reads - reads_before != expected)
          serial_note(wrong_reads, first_reads, $sformatf("%s: %0d reads, expected %0d", what, cnt_reads - reads_before, expected));
      end
      summary = "";
      serial_tally(summary, "accepted while the read was held", waited, 8, first_waited);
      serial_tally(summary, "accepted before the block was answered", early, 32, first_early);
      serial_tally(summary, "not served as hits after the drain", slow, 28, first_slow);
      serial_tally(summary, "with the wrong number of reads", wrong_reads, 16, first_reads);
      if (summary != "")
        fail({"block followers: ", summary});
      check_counters("second-line misses with followers under SERIAL_MISS");
      test_end("serial_block_followers", $sformatf("16 blocks missing only their second line, 8 with the read held, each with followers offered from t+1 (there at t+2 and t+4: hits, the missing line, the block itself, another miss): none accepted before the block was answered (nearest %0d cycles after), hits at hit latency after it, one read per missing line",
                                                   nearest));
    endtask

    // Count the reads in flight under hit and miss traffic, with the bit clear first to show that the traffic can exceed the limit
    static task automatic serial_read_count();
      int tri_pct [4];
      int limit [4];
      int seen [4];
      int checked [4];
      int faults_before;
      int most;
      int pairs_before;
      string summary;

      test_begin();
      tri_pct = '{40, 0, 100, 40};
      limit = '{16, 1, 2, 2};
      faults_before = serial_faults[SERIAL_CHECK_READS];
      most = serial_reads_max;
      pairs_before = serial_read_pairs;
      summary = "";
      l1_lat_min = 4;
      l1_lat_max = 30;
      l1_order = ORDER_RANDOM;
      l1_arready_pct = 80;
      for (int p = 0; p < 4; p++) begin
        serial_config(p != 0, 7'h25);
        build_pool(16, 2, 8, 48, 0);
        max_outstanding = 0;
        serial_reads_max = 0;
        random_traffic(300, tri_pct[p], 0, 0);
        wait_idle($sformatf("traffic %0d for the read count", p));
        seen[p] = max_outstanding;
        checked[p] = serial_reads_max;
        if (serial_reads_max > most)
          most = serial_reads_max;
        if (max_outstanding > limit[p] || serial_reads_max > limit[p])
          summary = {summary, $sformatf("%s%0d%% blocks, SERIAL_MISS %0d: %0d reads outstanding, %0d in flight at the ports, limit %0d",
                                        summary == "" ? "" : "; ", tri_pct[p], p != 0, max_outstanding, serial_reads_max, limit[p])};
      end
      if (summary != "")
        fail({"reads in flight: ", summary});
      if (seen[0] <= 2)
        fail($sformatf("traffic with SERIAL_MISS clear had at most %0d reads outstanding, too few to test the limit", seen[0]));
      if (checked[1] == 0 || checked[2] == 0)
        fail("no read in flight seen by the checker with SERIAL_MISS set");
      serial_reads_max = most;
      l1_defaults();
      sched_defaults();
      check_counters("read count under SERIAL_MISS");
      test_end("serial_read_count", $sformatf("300 requests each: SERIAL_MISS clear %0d reads outstanding; set, nodes alone %0d (limit 1), blocks alone %0d, mixed %0d (limit 2), %0d cycles with both lines of a block in flight, %0d faults of the port check",
                                              seen[0], checked[1], checked[2], checked[3], serial_read_pairs - pairs_before,
                                              serial_faults[SERIAL_CHECK_READS] - faults_before));
    endtask

    // Check the gap from each acceptance to the next in a stream with the bit at `on`
    static task automatic serial_gaps(input int rays [$], input bit on, inout int judged, inout int wrong, inout string first);
      int expected;
      int gap;
      for (int i = 1; i < rays.size(); i++) begin
        gap = int'(flight[rays[i]].accept_time - flight[rays[i - 1]].accept_time);
        expected = !on ? NODE_CYCLES : flight[rays[i - 1]].is_tri ? SERIAL_BLOCK_EDGES : SERIAL_NODE_EDGES;
        judged++;
        if (gap != expected)
          serial_note(wrong, first, $sformatf("SERIAL_MISS %0d: ray %0d accepted %0d cycles after %s ray %0d @%0d, expected %0d",
                                              on, rays[i], gap, flight[rays[i - 1]].is_tri ? "block" : "node", rays[i - 1],
                                              flight[rays[i - 1]].accept_time, expected));
      end
    endtask

    static task automatic serial_hit_spacing();
      logic [39:0] nodes [$];
      logic [39:0] blocks [$];
      int rays [$];
      int stream [$];
      int ray;
      int pick;
      int judged;
      int wrong;
      int slow;
      int block_latency;
      string first;
      string first_slow;
      longint starts [$];
      longint dones [$];
      bit values [$];
      bit stop;
      int window;
      int pairs [2];
      bit on;
      string summary;

      // warm four nodes and four blocks
      test_begin();
      serial_config(1, 7'h25);
      for (int i = 0; i < 4; i++) begin
        nodes.push_back(node_addr(new_tag(), 36 + i));
        blocks.push_back(block_addr(new_tag(), 52 + 2 * i));
        send(nodes[i], 0);
        send(blocks[i], 1);
      end
      wait_idle("lines for the hit spacing");
      cycles(FILL_MARGIN + 4);
      send_ray(rebase(blocks[0], 1), 1, ray);
      wait_idle("isolated block hit before the hit spacing");
      block_latency = latency_of[ray];

      // back-to-back hits: nodes, blocks and both mixed with the bit set, then mixed with it clear
      judged = 0;
      wrong = 0;
      slow = 0;
      for (int s = 0; s < 4; s++) begin
        if (s == 3)
          serial_config(0, 7'h25);
        rays.delete();
        for (int i = 0; i < 40; i++) begin
          pick = (s == 0) ? 0 : (s == 1) ? 1 : urange(0, 1);
          if (pick == 0)
            send_ray(rebase(nodes[urange(0, 3)], 0), 0, ray);
          else
            send_ray(rebase(blocks[urange(0, 3)], 1), 1, ray);
          rays.push_back(ray);
        end
        wait_idle($sformatf("hit stream %0d", s));
        serial_gaps(rays, s != 3, judged, wrong, first);
        foreach (rays[i])
          if (latency_of[rays[i]] != (flight[rays[i]].is_tri ? block_latency : HIT_LATENCY))
            serial_note(slow, first_slow, $sformatf("stream %0d: ray %0d latency %0d", s, rays[i], latency_of[rays[i]]));
      end
      summary = "";
      serial_tally(summary, "gaps not as expected", wrong, judged, first);
      serial_tally(summary, "hits not at the isolated latency", slow, 160, first_slow);
      if (summary != "")
        fail({"hit spacing: ", summary});
      check_counters("hit spacing");
      test_end("serial_hit_spacing", $sformatf("back-to-back hits, 40 nodes, 40 blocks and 40 mixed with SERIAL_MISS set, 40 mixed with it clear: %0d gaps, each %0d cycles after a node and %0d after a block with the bit set, %0d with it clear, every hit at its isolated latency",
                                               judged, SERIAL_NODE_EDGES, SERIAL_BLOCK_EDGES, NODE_CYCLES));

      // write the bit under a stream of hits, and judge the gaps between writes
      test_begin();
      judged = 0;
      wrong = 0;
      pairs = '{0, 0};
      stop = 0;
      fork
        begin
          while (!stop && !finished) begin
            if (sched_queue.size() < 3) begin
              pick = urange(0, 7);
              if (pick < 4)
                send_ray(rebase(nodes[pick], 0), 0, ray);
              else
                send_ray(rebase(blocks[pick - 4], 1), 1, ray);
              stream.push_back(ray);
            end
            @(posedge clk);
          end
        end
        begin
          for (int i = 0; i < 10; i++) begin
            cycles(urange(60, 160));
            starts.push_back(now);
            serial_config(i % 2 == 0, 7'h25);
            dones.push_back(now);
            values.push_back(i % 2 == 0);
          end
          cycles(100);
          stop = 1;
        end
      join
      wait_idle("hits while SERIAL_MISS was written");
      for (int i = 1; i < stream.size(); i++) begin
        window = -1;
        foreach (dones[k])
          if (dones[k] < flight[stream[i - 1]].accept_time)
            window = k;
        if (window + 1 < starts.size() && flight[stream[i]].accept_time >= starts[window + 1])
          continue;
        on = (window >= 0) && values[window];
        rays.delete();
        rays.push_back(stream[i - 1]);
        rays.push_back(stream[i]);
        serial_gaps(rays, on, judged, wrong, first);
        pairs[on]++;
      end
      summary = "";
      serial_tally(summary, "gaps not as expected", wrong, judged, first);
      if (summary != "")
        fail({"hits while SERIAL_MISS was written: ", summary});
      if (pairs[0] == 0 || pairs[1] == 0)
        fail("no gap judged with SERIAL_MISS set or with it clear");
      check_counters("hits while SERIAL_MISS was written");
      test_end("serial_bit_under_hits", $sformatf("10 writes of SERIAL_MISS under a stream of %0d node and block hits: %0d gaps between writes judged, %0d with the bit set (4 after a node, 5 after a block) and %0d with it clear (2)",
                                                  stream.size(), judged, pairs[1], pairs[0]));
    endtask

    static task automatic test_serial();
      serial_read_back();
      serial_node_follower();
      serial_block_followers();
      serial_read_count();
      serial_hit_spacing();
      serial_hits();
      serial_backlog();
      serial_set_and_clear();
      serial_invalidate();
      serial_core_reset();
      serial_register_reset();
      serial_random();

      $display("serial: %0d first-line misses, %0d second-line misses and %0d writes of 1 while a miss was served began or extended a hold",
               serial_starts[SERIAL_FIRST_LINE], serial_starts[SERIAL_SECOND_LINE], serial_starts[SERIAL_WRITE]);
      $display("serial: requests accepted before the drain of a miss, latest after a first-line miss %s, after a second-line miss %s (none allowed)",
               serial_accept_max[SERIAL_FIRST_LINE] < 0 ? "none" : $sformatf("t+%0d", serial_accept_max[SERIAL_FIRST_LINE]),
               serial_accept_max[SERIAL_SECOND_LINE] < 0 ? "none" : $sformatf("t+%0d", serial_accept_max[SERIAL_SECOND_LINE]));
      $display("serial: longest drain to sched_ready %0d cycles over %0d timed holds (bound %0d)",
               serial_rise_max, serial_rises, SERIAL_RISE_LIMIT);
      $display("serial: hits between misses at %.2f cycles per node and %.2f triangles a cycle",
               serial_node_cycles, serial_tri_rate);
      $display("serial: %0d lookup cycles checked, %0d requests on a line that may have been present, %0d of those lines seen to miss by their read",
               serial_lookups, serial_unsure, serial_found);
      $display("serial: %0d cycles with a request known to be parked and no read offered or outstanding", serial_park_only);
      $display("serial: faults: %0d lookup cycles high, %0d cycles high while a miss was served, %0d holds high before the drain, %0d followers out of place, %0d late rises",
               serial_faults[SERIAL_CHECK_LOOKUP], serial_faults[SERIAL_CHECK_READ], serial_faults[SERIAL_CHECK_HELD],
               serial_faults[SERIAL_CHECK_FOLLOW], serial_faults[SERIAL_CHECK_RISE]);
      $display("serial: %0d undecided lookup cycles checked, most reads in flight %0d, two lines of one block %0d times; faults: %0d undecided cycles high, %0d cycles with reads of more than one request",
               serial_undecided, serial_reads_max, serial_read_pairs, serial_faults[SERIAL_CHECK_UNDECIDED], serial_faults[SERIAL_CHECK_READS]);
      if (serial_starts[SERIAL_FIRST_LINE] == 0 || serial_starts[SERIAL_SECOND_LINE] == 0 || serial_starts[SERIAL_WRITE] == 0
          || serial_rises == 0 || serial_lookups == 0)
        fail("serial: a kind of hold, the lookup cycle or the drain timing was never seen");
      if (serial_undecided == 0 || serial_read_pairs == 0)
        fail("serial: no undecided lookup cycle or no read of both lines of a block was seen");
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    // every bench variable is set here, so gate-level runs from random starts repeat
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sched_valid = 1'b0;
    sched_ray_id = '0;
    sched_addr = '0;
    sched_is_tri = 1'b0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    errors = 0;
    finished = 0;
    test_errors_at_start = 0;
    now = 0;
    csr_now = 0;
    for (int r = 0; r < 4096; r++) begin
      in_flight[r] = 0;
      ray_reserved[r] = 0;
      latency_of[r] = -1;
      answer_time[r] = 0;
      answer_served[r] = 0;
    end
    next_ray = 0;
    inflight_count = 0;
    answered = 0;
    for (int s = 0; s < 64; s++)
      set_lines[s] = 0;
    for (int i = 0; i < 64; i++) begin
      hist_requests[i] = 0;
      hist_reads[i] = 0;
      hist_drops[i] = 0;
    end
    cnt_requests = 0;
    cnt_reads = 0;
    cnt_errors = 0;
    cnt_drops = 0;
    cnt_must_hit = 0;
    cnt_must_miss = 0;
    cnt_either = 0;
    total_requests = 0;
    total_reads = 0;
    total_error_beats = 0;
    total_drops = 0;
    measure = 0;
    box_first_time = 0;
    box_last_time = 0;
    nodes_done = 0;
    tri_first_time = 0;
    tri_last_time = 0;
    blocks_done = 0;
    triangles_done = 0;
    stream_max_latency = 0;
    seen_subnormal = 0;
    seen_neg_zero = 0;
    seen_pos_zero = 0;
    seen_nan = 0;
    seen_inf = 0;
    seen_max_finite = 0;
    seen_normal = 0;
    sched_active = 0;
    last_accept_time = 0;
    for (int i = 0; i < 16; i++) begin
      reads[i].busy = 0;
      reads[i].line = '0;
      reads[i].due = 0;
    end
    outstanding = 0;
    max_outstanding = 0;
    release_ray = -1;
    release_delay = 0;
    release_armed = 0;
    hold_one = 0;
    hold_one_kept = 0;
    hold_line = '0;
    held_lines.delete();
    rready_low = 0;
    rready_low_max = 0;
    r_active = 0;
    r_drop = 0;
    drop_now = 0;
    drop_id = '0;
    r_id = '0;
    r_data = '0;
    r_resp = '0;
    ar_waiting = 0;
    beat_on_ar = 0;
    cfg_now = CONFIG_RESET;
    cfg_alt = CONFIG_RESET;
    cfg_alt_on = 0;
    inval_state = 0;
    flushes = 0;
    idle_pulses = 0;
    idle_low = 0;
    idle_low_open = 0;
    ready_before = 1'b0;
    inval_start_time = 0;
    flush_time = 0;
    served_cycles = 0;
    response_max = 0;
    late_count = 0;
    late_reported = 0;
    for (int r = 0; r < 4096; r++) begin
      served_at_accept[r] = 0;
      response_limit_of[r] = 0;
      late_flag[r] = 0;
    end
    core_reset_age = -1;
    core_judged = 0;
    core_fell = 0;
    core_cleared = 0;
    box_open = 0;
    box_open_ray = 0;
    tri_open = 0;
    tri_open_ray = 0;
    serial_on = 0;
    serial_held = 0;
    serial_flagged = 0;
    serial_low_from = 0;
    serial_cause = 0;
    serial_kind = SERIAL_FIRST_LINE;
    serial_cause_ray = -1;
    for (int k = 0; k < 3; k++)
      serial_starts[k] = 0;
    serial_accept_max[SERIAL_FIRST_LINE] = -1;
    serial_accept_max[SERIAL_SECOND_LINE] = -1;
    serial_rise_open = 0;
    serial_rise_max = -1;
    serial_rises = 0;
    for (int k = 0; k < SERIAL_CHECKS; k++) begin
      serial_faults[k] = 0;
      serial_reported[k] = 0;
    end
    serial_recent.delete();
    serial_parked.delete();
    serial_park_only = 0;
    serial_ar_waiting = 0;
    serial_lookups = 0;
    serial_unsure = 0;
    serial_found = 0;
    serial_node_cycles = 0.0;
    serial_tri_rate = 0.0;
    serial_undecided = 0;
    serial_reads_alone = 0;
    serial_reads_max = 0;
    serial_read_pairs = 0;
    block_busy = 0;
    drain_time = 0;
    drain_rise_time = 0;
    drain_rise_open = 0;
    csr_cmd_valid = 0;
    csr_cmd_done = 0;
    csr_cmd_write = 0;
    csr_cmd_addr = '0;
    csr_cmd_wdata = '0;
    csr_result = '0;
    csr_abandoned = 0;
    csr_owner = 0;
    csr_state = 0;
    csr_wait = 0;
    csr_hold = 0;
    csr_limit = CSR_CORE_LIMIT;
    csr_req_driven = 0;
    csr_ack_prev = 1'b0;
    csr_req_rise_ns = 0.0;
    csr_deadline_ns = 0.0;
    csr_first_open = 0;
    csr_first_access = 0;
    csr_rst_rise_ns = 0.0;
    csr_local_worst = 0.0;
    csr_core_worst = 0.0;
    csr_first_worst = 0.0;
    csr_first_req_worst = 0.0;
    csr_local_count = 0;
    csr_core_count = 0;
    csr_first_count = 0;
    csr_reset_age = -1;
    csr_judged = 0;
    csr_fell = 0;
    snap_lo_requests = 0;
    snap_lo_reads = 0;
    snap_lo_drops = 0;
    snap_hi_requests = 0;
    snap_hi_reads = 0;
    snap_hi_drops = 0;
    snap_hi_errors = 0;
    mem_version = 0;
    background_csr = 0;
    reload_feeding = 0;
    reload_misses = 0;
    reload_all_misses = 0;
    core_edges = 0;
    core_release = 0;
    core_fault_seen = 0;
    core_edges_judged = 0;
    core_fall_checks = 0;
    rst_n_changed_ns = -1.0;
    core_fell_edge = 0;
    csr_edges = 0;
    csr_release = 0;
    csr_fault_seen = 0;
    csr_edges_judged = 0;
    csr_fall_checks = 0;
    csr_rst_n_changed_ns = -1.0;
    csr_fell_edge = 0;
    test_program::l1_defaults();
    test_program::sched_defaults();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = mix64(64'(seed) ^ 64'h0123_4567_89AB_CDEF);
    fresh_tag = 28'h010_0000 + 28'(seed << 12);
    $display("nfu_tb: test=%s seed=%0d clk period %.3f ns, csr_clk period %.1f ns, %0d children per beat",
             test_name, seed, period_ns, CSR_PERIOD_NS, CPC);

    // reset both domains, four cycles of each clock and more
    // The reset run releases the core first and keeps the register domain in
    // reset, so that the core starts with the copy of CONFIG that both resets set.
    repeat (10) @(posedge csr_clk);
    if (test_name != "reset") begin
      #1.0;
      csr_rst_n = 1'b1;
    end
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    test_program::cycles(READY_LIMIT);
    if (sched_ready !== 1'b1 || axi_rready !== 1'b1)
      fail($sformatf("after reset: sched_ready %b axi_rready %b", sched_ready, axi_rready));

    case (test_name)
      "workload": test_program::test_workload();
      "latency": test_program::test_latency();
      "hit_under_miss": test_program::test_hit_under_miss();
      "random": test_program::test_random();
      "dequant": test_program::test_dequant();
      "csr": test_program::test_csr();
      "reset": test_program::test_reset();
      "review": test_program::test_review();
      "cache": test_program::test_cache();
      "protocol": test_program::test_protocol();
      "serial": test_program::test_serial();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    test_program::cycles(10);
    finish_run();
  end

  // Watchdog
  initial begin
    #400us;
    fail("watchdog: run longer than 400 us");
    finish_run();
  end

endmodule
