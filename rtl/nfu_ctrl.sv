// Lookup pipeline and slot arbitration

module nfu_ctrl #(
  parameter int CHILDREN_PER_CYCLE = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Scheduler requests
  input  logic         sched_valid,
  output logic         sched_ready,
  input  logic [11:0]  sched_ray_id,
  input  logic [39:0]  sched_addr,
  input  logic         sched_is_tri,

  // Tag array
  output logic         tag_access,
  output logic [5:0]   tag_set,
  output logic         tag_fill,
  output logic [1:0]   tag_fill_way,
  output logic [27:0]  tag_fill_tag,
  output logic         tag_fill_poison,
  output logic         tag_lookup,
  output logic [27:0]  tag_lookup_tag,
  input  logic         tag_hit,
  input  logic [1:0]   tag_hit_way,
  input  logic         tag_hit_poison,
  output logic         tag_touch,
  output logic [5:0]   tag_touch_set,
  output logic [1:0]   tag_touch_way,
  input  logic         victim_found,
  input  logic [1:0]   victim_way,
  output logic         victim_take,
  output logic [3:0]   hold_pins,
  output logic         tag_clear,

  // Data array
  output logic         data_access,
  output logic         data_write,
  output logic [7:0]   data_address,
  output logic         line_load,

  // Datapath units
  output logic         node_load,
  output logic [11:0]  node_ray_id,
  output logic         node_err,
  output logic         tri_line0_valid,
  output logic         tri_line1_valid,
  output logic [11:0]  tri_ray_id,
  output logic         tri_err,

  // Miss entries
  output logic [33:0]  cam_compare_line,
  output logic [33:0]  cam_line,
  input  logic [15:0]  cam_hit,
  input  logic         entry_free_found,
  input  logic [3:0]   entry_free,
  output logic         entry_allocate,
  output logic         entry_release,
  output logic [3:0]   entry_release_index,
  input  logic         fill_ready,
  input  logic [3:0]   fill_entry,
  input  logic [33:0]  fill_line,
  input  logic         fill_poison,
  output logic         fill_start,
  output logic         fill_retire,
  input  logic         mshr_idle,

  // Park
  input  logic [5:0]   spare_word,
  input  logic [6:0]   free_words,
  input  logic [5:0]   turn_word,
  output logic         park,
  output logic         park_new,
  output logic         park_wait,
  output logic [3:0]   park_entry,
  output logic [5:0]   park_word,
  output logic [11:0]  park_ray,
  output logic [33:0]  park_line,
  output logic         park_tri,
  output logic         word_release,
  output logic [5:0]   word_release_index,
  input  logic [15:0]  waiters,
  input  logic         wait_empty,
  output logic         wait_pop,
  input  logic         replay_valid,
  input  logic         replay_next,
  input  logic [11:0]  replay_ray,
  input  logic [33:0]  replay_line,
  input  logic         replay_tri,
  input  logic [5:0]   replay_word,
  input  logic         replay_wait,
  output logic         replay_take,

  // Register port
  input  logic         invalidate,
  output logic         invalidate_busy,
  input  logic         serial_miss,
  output logic         request_accepted,
  output logic         request_hit,
  output logic         request_miss
);

  // A node holds the line register for one beat per CPC children, and every request for two slots
  localparam int NODE_BEATS = (6 + CHILDREN_PER_CYCLE - 1) / CHILDREN_PER_CYCLE;
  localparam int NODE_SLOTS = NODE_BEATS > 2 ? NODE_BEATS : 2;

  // Input register
  logic        s0_valid;
  logic        s0_fill;
  logic        s0_replay;
  logic        s0_wait;
  logic        s0_tri;
  logic        s0_half;
  logic        s0_turn;
  logic [11:0] s0_ray;
  logic [33:0] s0_line;
  logic [5:0]  s0_word;
  logic [3:0]  s0_entry;
  logic [1:0]  s0_way;
  logic        s0_poison;
  logic [33:0] s0_lookup_line;

  // Decision stage
  logic        s1_valid;
  logic        s1_fill;
  logic        s1_replay;
  logic        s1_wait;
  logic        s1_tri;
  logic        s1_half;
  logic        s1_turn;
  logic [11:0] s1_ray;
  logic [33:0] s1_line;
  logic [5:0]  s1_word;
  logic [3:0]  s1_entry;
  logic [1:0]  s1_way;

  // Data stage
  logic        s2_read;
  logic        s2_write;
  logic        s2_node;
  logic        s2_even;
  logic        s2_odd;
  logic        s2_even_hit;
  logic        s2_even_parked;
  logic [1:0]  s2_even_way;
  logic [7:0]  s2_address;
  logic [11:0] s2_ray;
  logic        s2_err;

  // Line register stage
  logic        s3_node;
  logic        s3_even;
  logic        s3_odd;
  logic [11:0] s3_ray;
  logic        s3_err;

  // Slot arbitration
  logic       odd_next;
  logic       accept;
  logic       fill_wanted;
  logic       fill_held_off;
  logic       fill_go;
  logic       replay_go;
  logic [1:0] frame_wait;
  logic [1:0] frame_wait_next;
  logic       frame_start;
  logic       frame_tri;
  logic       s0_load;

  always_comb begin
    odd_next = s0_valid & ~s0_fill & s0_tri & ~s0_half;
    accept = sched_valid & sched_ready;
    fill_held_off = (s0_valid & s0_turn & (fill_line[5:1] == s0_line[5:1]))
                  | (s1_valid & s1_turn & (fill_line[5:1] == s1_line[5:1]));
    fill_wanted = fill_ready & victim_found & ~fill_held_off;
    fill_go = fill_wanted & ~odd_next & ~sched_ready;
    replay_go = replay_valid & ~odd_next & ~sched_ready & ~fill_go & (frame_wait == 2'd0);
    frame_start = accept | replay_go;
    frame_tri = accept ? sched_is_tri : replay_tri;
    if (frame_start) begin
      frame_wait_next = frame_tri ? 2'd1 : 2'(NODE_SLOTS - 1);
    end else if (frame_wait != 2'd0) begin
      frame_wait_next = frame_wait - 2'd1;
    end else begin
      frame_wait_next = 2'd0;
    end
    s0_load = accept | fill_go | replay_go;
    victim_take = fill_go;
    fill_start = fill_go;
    replay_take = replay_go;
  end

  // Scheduler handshake and the requests accepted without a park word
  logic [1:0] in_flight;
  logic       new_settled;
  logic       inval_pending;
  logic       idle;
  logic       serial_busy;
  logic       serial_taken;
  logic       serial_block;
  logic       serial_hold;
  logic       ready_next;

  // Hold requests for SERIAL_MISS
  // A miss is served while an entry or a returned line's slot is in use or a
  // request is parked, and an accepted request may still find one until it
  // settles, at its first miss or once its last line has been looked up.
  always_comb begin
    serial_busy = ~mshr_idle | (free_words != 7'd64);
    serial_taken = in_flight != 2'd0;
    serial_block = serial_miss & (serial_busy | serial_taken);
  end

  // Offer the next slot only when no fill or replay wants it and a park word is sure
  always_comb begin
    ready_next = (frame_wait_next == 2'd0)
               & ~(fill_wanted & ~fill_go)
               & ~replay_next
               & ~inval_pending
               & ~invalidate
               & ~serial_block
               & ~serial_hold
               & (free_words > 7'(in_flight));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_ready <= 1'b0;
      frame_wait <= 2'd0;
      in_flight <= 2'd0;
      request_accepted <= 1'b0;
    end else begin
      sched_ready <= ready_next;
      request_accepted <= accept;
      frame_wait <= frame_wait_next;
      in_flight <= in_flight + 2'(accept) - 2'(new_settled);
    end
  end

  // Load the input register
  logic s0_clk;

  nfu_icg u_s0_gate (
    .clk     (clk),
    .en      (s0_load),
    .scan_en (scan_en),
    .gclk    (s0_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_fill <= 1'b0;
      s0_replay <= 1'b0;
      s0_wait <= 1'b0;
      s0_tri <= 1'b0;
      s0_half <= 1'b0;
      s0_turn <= 1'b0;
    end else if (odd_next) begin
      s0_half <= 1'b1;
    end else if (accept) begin
      s0_valid <= 1'b1;
      s0_fill <= 1'b0;
      s0_replay <= 1'b0;
      s0_wait <= 1'b0;
      s0_tri <= sched_is_tri;
      s0_half <= 1'b0;
      s0_turn <= 1'b0;
    end else if (fill_go) begin
      s0_valid <= 1'b1;
      s0_fill <= 1'b1;
      s0_replay <= 1'b0;
      s0_wait <= 1'b0;
      s0_tri <= 1'b0;
      s0_half <= 1'b0;
      s0_turn <= 1'b0;
    end else if (replay_go) begin
      s0_valid <= 1'b1;
      s0_fill <= 1'b0;
      s0_replay <= 1'b1;
      s0_wait <= replay_wait;
      s0_tri <= replay_tri;
      s0_half <= 1'b0;
      s0_turn <= replay_tri & (replay_word == turn_word);
    end else begin
      s0_valid <= 1'b0;
    end
  end

  always_ff @(posedge s0_clk) begin
    if (accept) begin
      s0_ray <= sched_ray_id;
      s0_line <= {sched_addr[39:7], sched_addr[6] & ~sched_is_tri};
    end else if (fill_go) begin
      s0_line <= fill_line;
      s0_entry <= fill_entry;
      s0_way <= victim_way;
      s0_poison <= fill_poison;
    end else begin
      s0_ray <= replay_ray;
      s0_line <= replay_line;
      s0_word <= replay_word;
    end
  end

  // Read the tags, or write the fill's tag
  always_comb begin
    s0_lookup_line = {s0_line[33:1], s0_line[0] | s0_half};
    tag_access = s0_valid;
    tag_set = s0_lookup_line[5:0];
    tag_fill = s0_valid & s0_fill;
    tag_fill_way = s0_way;
    tag_fill_tag = s0_line[33:6];
    tag_fill_poison = s0_poison;
    cam_compare_line = s0_lookup_line;
  end

  // Advance to the decision stage
  logic s1_clk;

  nfu_icg u_s1_gate (
    .clk     (clk),
    .en      (s0_valid),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_fill <= s0_fill;
    s1_replay <= s0_replay;
    s1_wait <= s0_wait;
    s1_tri <= s0_tri;
    s1_half <= s0_half;
    s1_turn <= s0_turn;
    s1_ray <= s0_ray;
    s1_line <= s0_lookup_line;
    s1_word <= s0_word;
    s1_entry <= s0_entry;
    s1_way <= s0_way;
  end

  // Decide hit, merge, allocate or wait
  logic       lookup;
  logic       first_line;
  logic       first_miss;
  logic       second_miss;
  logic       leaves;
  logic       cam_any;
  logic [3:0] cam_entry;
  logic       may_allocate;
  logic       read_line;

  always_comb begin
    lookup = s1_valid & ~s1_fill;
    first_line = ~s1_tri | ~s1_half | s2_even_hit;
    first_miss = lookup & ~tag_hit & first_line;
    second_miss = lookup & ~tag_hit & ~first_line;
    leaves = lookup & tag_hit & (~s1_tri | (s1_half & s2_even_hit));
    read_line = lookup & tag_hit & first_line;
    cam_any = |cam_hit;
    cam_entry = 4'd0;
    for (int entry = 0; entry < 16; entry++) begin
      if (cam_hit[entry]) begin
        cam_entry = cam_entry | 4'(entry);
      end
    end
    may_allocate = entry_free_found & (wait_empty | (s1_wait & first_miss));
    cam_line = s1_line;
    entry_allocate = (first_miss | second_miss) & ~cam_any & may_allocate;
    park = first_miss;
    park_new = ~s1_replay;
    park_wait = ~cam_any & ~may_allocate;
    park_entry = cam_any ? cam_entry : entry_free;
    park_word = s1_replay ? s1_word : spare_word;
    park_ray = s1_ray;
    park_line = {s1_line[33:1], s1_line[0] & ~s1_tri};
    park_tri = s1_tri;
    word_release = s1_replay & leaves;
    word_release_index = s1_word;
    wait_pop = s1_wait & (first_miss | leaves);
    new_settled = lookup & ~s1_replay & (first_miss | ~s1_tri | (s1_half & s2_even_hit));
    request_hit = lookup & ~s1_replay & leaves;
    request_miss = lookup & ~s1_replay & first_miss;
    tag_lookup = lookup;
    tag_lookup_tag = s1_line[33:6];
    tag_touch = lookup & tag_hit;
    tag_touch_set = s1_line[5:0];
    tag_touch_way = tag_hit_way;
    entry_release = s1_valid & s1_fill & ~waiters[s1_entry];
    entry_release_index = s1_entry;
  end

  // Register the decision and address the data macros
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_read <= 1'b0;
      s2_write <= 1'b0;
      s2_node <= 1'b0;
      s2_even <= 1'b0;
      s2_odd <= 1'b0;
      s2_even_hit <= 1'b0;
      s2_even_parked <= 1'b0;
    end else begin
      s2_read <= read_line;
      s2_write <= s1_valid & s1_fill;
      s2_node <= read_line & ~s1_tri;
      s2_even <= read_line & s1_tri & ~s1_half;
      s2_odd <= read_line & s1_tri & s1_half;
      s2_even_hit <= lookup & s1_tri & ~s1_half & tag_hit;
      s2_even_parked <= lookup & s1_tri & ~s1_half & ~tag_hit;
    end
  end

  always_ff @(posedge clk) begin
    s2_address <= {s1_fill ? s1_way : tag_hit_way, s1_line[5:0]};
    s2_even_way <= tag_hit_way;
    s2_ray <= s1_ray;
    s2_err <= tag_hit_poison;
  end

  always_comb begin
    data_access = s2_read | s2_write;
    data_write = s2_write;
    data_address = s2_address;
    fill_retire = s2_write;
  end

  // Hand the line to the dequantizer or the triangle gather
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_node <= 1'b0;
      s3_even <= 1'b0;
      s3_odd <= 1'b0;
      tri_line0_valid <= 1'b0;
      tri_line1_valid <= 1'b0;
    end else begin
      s3_node <= s2_node;
      s3_even <= s2_even;
      s3_odd <= s2_odd;
      tri_line0_valid <= s3_even;
      tri_line1_valid <= s3_odd;
    end
  end

  always_ff @(posedge clk) begin
    s3_ray <= s2_ray;
    s3_err <= s2_err;
    tri_ray_id <= s3_ray;
    tri_err <= s3_err;
  end

  always_comb begin
    node_load = s3_node;
    node_ray_id = s3_ray;
    node_err = s3_err;
    line_load = s3_node | s3_even | s3_odd;
  end

  // Hold the line that the triangle at the turn found
  // A triangle replay that finds one line and misses the other keeps the way
  // of the line it found pinned until it leaves, so that line cannot be
  // evicted while the other is fetched. Fills to the block's two sets are held
  // off while the replay is decided, since their victim is chosen before the
  // hold is registered.
  logic       hold_valid;
  logic [5:0] hold_set;
  logic [1:0] hold_way;
  logic       hold_even;
  logic       hold_odd;

  always_comb begin
    hold_even = lookup & s1_tri & s1_half & s1_turn & s2_even_hit & ~tag_hit;
    hold_odd = lookup & s1_tri & s1_half & s1_turn & ~s2_even_hit & tag_hit;
    hold_pins = 4'b0;
    if (hold_valid && hold_set == fill_line[5:0]) begin
      hold_pins[hold_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (word_release && word_release_index == turn_word) begin
      hold_valid <= 1'b0;
    end else if (hold_even || hold_odd) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_even || hold_odd) begin
      hold_set <= {s1_line[5:1], hold_odd};
      hold_way <= hold_odd ? tag_hit_way : s2_even_way;
    end
  end

  // Count down until the last line read has left the output registers
  localparam int DRAIN_CYCLES = NODE_BEATS + 6;

  logic [3:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 4'd0;
    end else if (s2_read) begin
      drain <= 4'(DRAIN_CYCLES);
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  // Invalidate once the pipeline, the outputs, the entries and the park are empty
  always_comb begin
    idle = ~s0_valid
         & ~s1_valid
         & ~s2_read
         & ~s2_write
         & ~sched_ready
         & ~replay_valid
         & mshr_idle
         & (free_words == 7'd64)
         & (in_flight == 2'd0)
         & (drain == 4'd0);
    tag_clear = inval_pending & idle;
    invalidate_busy = inval_pending;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inval_pending <= 1'b0;
    end else if (invalidate) begin
      inval_pending <= 1'b1;
    end else if (tag_clear) begin
      inval_pending <= 1'b0;
    end
  end

  // Serve one miss at a time with SERIAL_MISS
  // The hold is set while a miss is served and cleared once the entries, the
  // pipeline, the park and the outputs are empty. It and the block above are
  // built from registers alone, so that the lookup's tag compare does not
  // reach the ready flop.
  logic drained;

  always_comb begin
    drained = mshr_idle
            & ~s0_valid
            & ~s1_valid
            & ~s2_read
            & ~s2_write
            & (free_words == 7'd64)
            & (in_flight == 2'd0)
            & (drain == 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      serial_hold <= 1'b0;
    end else begin
      serial_hold <= serial_miss & (serial_busy | (serial_hold & ~drained));
    end
  end

  // The odd line of a triangle follows its even line, and the head of the waiting list always finds an entry
  always_ff @(posedge clk) begin
    if (!rst && lookup && s1_tri && s1_half) begin
      assert (s2_even_hit | s2_even_parked);
    end
    if (!rst && first_miss && s1_wait) begin
      assert (cam_any | entry_free_found);
    end
  end

  // The held line is still in its way when the triangle at the turn looks it up
  always_ff @(posedge clk) begin
    if (!rst && lookup && s1_turn && hold_valid && s1_line[5:0] == hold_set) begin
      assert (tag_hit && tag_hit_way == hold_way);
    end
    if (!rst && tag_clear) begin
      assert (!hold_valid);
    end
  end

endmodule
