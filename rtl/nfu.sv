// Arnica-NFU node fetch unit

module nfu #(
  parameter int CHILDREN_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // Scheduler, west edge
  input  logic         sched_valid,
  output logic         sched_ready,
  input  logic [11:0]  sched_ray_id,
  input  logic [39:0]  sched_addr,
  input  logic         sched_is_tri,

  // Box tester, east edge
  output logic         box_valid,
  output logic [11:0]  box_ray_id,
  output logic         box_last,
  output logic         box_err,
  output logic [CHILDREN_PER_CYCLE*32-1:0] box_lo_x,
  output logic [CHILDREN_PER_CYCLE*32-1:0] box_lo_y,
  output logic [CHILDREN_PER_CYCLE*32-1:0] box_lo_z,
  output logic [CHILDREN_PER_CYCLE*32-1:0] box_hi_x,
  output logic [CHILDREN_PER_CYCLE*32-1:0] box_hi_y,
  output logic [CHILDREN_PER_CYCLE*32-1:0] box_hi_z,
  output logic [CHILDREN_PER_CYCLE*8-1:0]  box_meta,
  output logic [31:0]  box_child_base,

  // Triangle tester, east edge
  output logic         tri_valid,
  output logic [11:0]  tri_ray_id,
  output logic         tri_last,
  output logic         tri_err,
  output logic [3:0]   tri_mask,
  output logic [11:0]  tri_index,
  output logic [1151:0] tri_vertex,

  // AXI4 read master, north edge
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Register port, south edge
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  // The layout flow stitches the chains
  assign scan_out = 17'b0;

  // One 64-byte beat per read
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'd1;

  // Core reset
  logic rst;
  logic port_hold;

  nfu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst       (rst),
    .port_hold (port_hold)
  );

  // Hold the handshakes low in reset
  // The hold rises as soon as rst_n falls, before the synchronous reset
  // reaches the registers behind the handshakes.
  logic sched_ready_q;
  logic axi_arvalid_q;
  logic axi_rready_q;
  logic box_valid_q;
  logic tri_valid_q;

  assign sched_ready = sched_ready_q & ~port_hold;
  assign axi_arvalid = axi_arvalid_q & ~port_hold;
  assign axi_rready = axi_rready_q & ~port_hold;
  assign box_valid = box_valid_q & ~port_hold;
  assign tri_valid = tri_valid_q & ~port_hold;

  // Control and status
  logic       invalidate;
  logic       invalidate_busy;
  logic [3:0] cfg_arcache;
  logic [2:0] cfg_arprot;
  logic       cfg_serial_miss;
  logic       request_accepted;
  logic       request_hit;
  logic       request_miss;
  logic       read_issued;
  logic       error_beat;
  logic       dropped_beat;
  logic [4:0] mshr_used;
  logic [6:0] free_words;
  logic [6:0] park_used;

  assign park_used = 7'd64 - free_words;

  nfu_csr u_csr (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .csr_clk         (csr_clk),
    .csr_rst_n       (csr_rst_n),
    .csr_req         (csr_req),
    .csr_ack         (csr_ack),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata),
    .req_accepted    (request_accepted),
    .req_hit         (request_hit),
    .req_miss        (request_miss),
    .read_issued     (read_issued),
    .error_beat      (error_beat),
    .dropped_beat    (dropped_beat),
    .mshr_used       (mshr_used),
    .park_used       (park_used),
    .invalidate_busy (invalidate_busy),
    .invalidate      (invalidate),
    .cfg_arcache     (cfg_arcache),
    .cfg_arprot      (cfg_arprot),
    .cfg_serial_miss (cfg_serial_miss)
  );

  // Tag array
  logic        tag_access;
  logic [5:0]  tag_set;
  logic        tag_fill;
  logic [1:0]  tag_fill_way;
  logic [27:0] tag_fill_tag;
  logic        tag_fill_poison;
  logic        tag_lookup;
  logic [27:0] tag_lookup_tag;
  logic        tag_hit;
  logic [1:0]  tag_hit_way;
  logic        tag_hit_poison;
  logic        tag_touch;
  logic [5:0]  tag_touch_set;
  logic [1:0]  tag_touch_way;
  logic        victim_found;
  logic [1:0]  victim_way;
  logic        victim_take;
  logic        tag_clear;
  logic [33:0] fill_line;
  logic [3:0]  fill_pins;
  logic [3:0]  hold_pins;
  logic [3:0]  victim_pins;

  // Pin the ways of filling and filled entries and the held way
  assign victim_pins = fill_pins | hold_pins;

  nfu_tag u_tag (
    .clk           (clk),
    .rst           (rst),
    .access_valid  (tag_access),
    .access_set    (tag_set),
    .fill_write    (tag_fill),
    .fill_way      (tag_fill_way),
    .fill_tag      (tag_fill_tag),
    .fill_poison   (tag_fill_poison),
    .lookup_valid  (tag_lookup),
    .lookup_tag    (tag_lookup_tag),
    .lookup_hit    (tag_hit),
    .lookup_way    (tag_hit_way),
    .lookup_poison (tag_hit_poison),
    .touch_valid   (tag_touch),
    .touch_set     (tag_touch_set),
    .touch_way     (tag_touch_way),
    .victim_set    (fill_line[5:0]),
    .victim_pins   (victim_pins),
    .victim_found  (victim_found),
    .victim_way    (victim_way),
    .victim_take   (victim_take),
    .clear_all     (tag_clear)
  );

  // Data array and line register
  logic         data_access;
  logic         data_write;
  logic [7:0]   data_address;
  logic [511:0] fill_data;
  logic         line_load;
  logic [511:0] line_raw;
  logic [511:0] line_q;

  nfu_data u_data (
    .clk          (clk),
    .scan_en      (scan_en),
    .access_valid (data_access),
    .write        (data_write),
    .address      (data_address),
    .write_line   (fill_data),
    .line_load    (line_load),
    .line_raw     (line_raw),
    .line_q       (line_q)
  );

  // Miss entries
  logic [33:0] cam_compare_line;
  logic [33:0] cam_line;
  logic [15:0] cam_hit;
  logic        entry_free_found;
  logic [3:0]  entry_free;
  logic        entry_allocate;
  logic        fill_release;
  logic [3:0]  fill_release_index;
  logic        replay_release;
  logic [3:0]  replay_release_index;
  logic        fill_ready;
  logic [3:0]  fill_entry;
  logic        fill_poison;
  logic        fill_start;
  logic        fill_retire;
  logic [15:0] filled;
  logic        mshr_idle;

  nfu_mshr u_mshr (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .cfg_arcache          (cfg_arcache),
    .cfg_arprot           (cfg_arprot),
    .compare_line         (cam_compare_line),
    .lookup_line          (cam_line),
    .cam_hit              (cam_hit),
    .free_found           (entry_free_found),
    .free_entry           (entry_free),
    .allocate             (entry_allocate),
    .release_fill         (fill_release),
    .release_fill_entry   (fill_release_index),
    .release_replay       (replay_release),
    .release_replay_entry (replay_release_index),
    .fill_ready           (fill_ready),
    .fill_entry           (fill_entry),
    .fill_line            (fill_line),
    .fill_poison          (fill_poison),
    .fill_pins            (fill_pins),
    .fill_start           (fill_start),
    .fill_way             (victim_way),
    .fill_retire          (fill_retire),
    .fill_data            (fill_data),
    .filled               (filled),
    .used                 (mshr_used),
    .idle                 (mshr_idle),
    .read_issued          (read_issued),
    .error_beat           (error_beat),
    .dropped_beat         (dropped_beat),
    .axi_arvalid          (axi_arvalid_q),
    .axi_arready          (axi_arready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arcache          (axi_arcache),
    .axi_arprot           (axi_arprot),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready_q),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp)
  );

  // Park
  logic [5:0]  spare_word;
  logic [5:0]  turn_word;
  logic        park;
  logic        park_new;
  logic        park_wait;
  logic [3:0]  park_entry;
  logic [5:0]  park_word;
  logic [11:0] park_ray;
  logic [33:0] park_line;
  logic        park_tri;
  logic        word_release;
  logic [5:0]  word_release_index;
  logic [15:0] waiters;
  logic        wait_empty;
  logic        wait_pop;
  logic        replay_valid;
  logic        replay_next;
  logic [11:0] replay_ray;
  logic [33:0] replay_line;
  logic        replay_tri;
  logic [5:0]  replay_word;
  logic        replay_wait;
  logic        replay_take;

  nfu_park u_park (
    .clk                 (clk),
    .rst                 (rst),
    .spare_word          (spare_word),
    .free_words          (free_words),
    .turn_word           (turn_word),
    .park                (park),
    .park_new            (park_new),
    .park_wait           (park_wait),
    .park_entry          (park_entry),
    .park_word           (park_word),
    .park_ray            (park_ray),
    .park_line           (park_line),
    .park_tri            (park_tri),
    .word_release        (word_release),
    .word_release_index  (word_release_index),
    .filled              (filled),
    .waiters             (waiters),
    .entry_release       (replay_release),
    .entry_release_index (replay_release_index),
    .entry_free_found    (entry_free_found),
    .wait_empty          (wait_empty),
    .wait_pop            (wait_pop),
    .replay_valid        (replay_valid),
    .replay_next         (replay_next),
    .replay_ray          (replay_ray),
    .replay_line         (replay_line),
    .replay_tri          (replay_tri),
    .replay_word         (replay_word),
    .replay_wait         (replay_wait),
    .replay_take         (replay_take)
  );

  // Lookup pipeline
  logic        node_load;
  logic [11:0] node_ray_id;
  logic        node_err;
  logic        tri_line0_valid;
  logic        tri_line1_valid;
  logic [11:0] tri_line_ray_id;
  logic        tri_line_err;

  nfu_ctrl #(
    .CHILDREN_PER_CYCLE (CHILDREN_PER_CYCLE)
  ) u_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sched_valid         (sched_valid),
    .sched_ready         (sched_ready_q),
    .sched_ray_id        (sched_ray_id),
    .sched_addr          (sched_addr),
    .sched_is_tri        (sched_is_tri),
    .tag_access          (tag_access),
    .tag_set             (tag_set),
    .tag_fill            (tag_fill),
    .tag_fill_way        (tag_fill_way),
    .tag_fill_tag        (tag_fill_tag),
    .tag_fill_poison     (tag_fill_poison),
    .tag_lookup          (tag_lookup),
    .tag_lookup_tag      (tag_lookup_tag),
    .tag_hit             (tag_hit),
    .tag_hit_way         (tag_hit_way),
    .tag_hit_poison      (tag_hit_poison),
    .tag_touch           (tag_touch),
    .tag_touch_set       (tag_touch_set),
    .tag_touch_way       (tag_touch_way),
    .victim_found        (victim_found),
    .victim_way          (victim_way),
    .victim_take         (victim_take),
    .hold_pins           (hold_pins),
    .tag_clear           (tag_clear),
    .data_access         (data_access),
    .data_write          (data_write),
    .data_address        (data_address),
    .line_load           (line_load),
    .node_load           (node_load),
    .node_ray_id         (node_ray_id),
    .node_err            (node_err),
    .tri_line0_valid     (tri_line0_valid),
    .tri_line1_valid     (tri_line1_valid),
    .tri_ray_id          (tri_line_ray_id),
    .tri_err             (tri_line_err),
    .cam_compare_line    (cam_compare_line),
    .cam_line            (cam_line),
    .cam_hit             (cam_hit),
    .entry_free_found    (entry_free_found),
    .entry_free          (entry_free),
    .entry_allocate      (entry_allocate),
    .entry_release       (fill_release),
    .entry_release_index (fill_release_index),
    .fill_ready          (fill_ready),
    .fill_entry          (fill_entry),
    .fill_line           (fill_line),
    .fill_poison         (fill_poison),
    .fill_start          (fill_start),
    .fill_retire         (fill_retire),
    .mshr_idle           (mshr_idle),
    .spare_word          (spare_word),
    .free_words          (free_words),
    .turn_word           (turn_word),
    .park                (park),
    .park_new            (park_new),
    .park_wait           (park_wait),
    .park_entry          (park_entry),
    .park_word           (park_word),
    .park_ray            (park_ray),
    .park_line           (park_line),
    .park_tri            (park_tri),
    .word_release        (word_release),
    .word_release_index  (word_release_index),
    .waiters             (waiters),
    .wait_empty          (wait_empty),
    .wait_pop            (wait_pop),
    .replay_valid        (replay_valid),
    .replay_next         (replay_next),
    .replay_ray          (replay_ray),
    .replay_line         (replay_line),
    .replay_tri          (replay_tri),
    .replay_word         (replay_word),
    .replay_wait         (replay_wait),
    .replay_take         (replay_take),
    .invalidate          (invalidate),
    .invalidate_busy     (invalidate_busy),
    .serial_miss         (cfg_serial_miss),
    .request_accepted    (request_accepted),
    .request_hit         (request_hit),
    .request_miss        (request_miss)
  );

  // Box output
  nfu_dequant #(
    .CHILDREN_PER_CYCLE (CHILDREN_PER_CYCLE)
  ) u_dequant (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .node_load      (node_load),
    .line_raw       (line_raw),
    .line_q         (line_q),
    .node_ray_id    (node_ray_id),
    .node_err       (node_err),
    .box_valid      (box_valid_q),
    .box_ray_id     (box_ray_id),
    .box_last       (box_last),
    .box_err        (box_err),
    .box_lo_x       (box_lo_x),
    .box_lo_y       (box_lo_y),
    .box_lo_z       (box_lo_z),
    .box_hi_x       (box_hi_x),
    .box_hi_y       (box_hi_y),
    .box_hi_z       (box_hi_z),
    .box_meta       (box_meta),
    .box_child_base (box_child_base)
  );

  // Triangle output
  nfu_tri_gather u_tri_gather (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .line_q      (line_q),
    .line0_valid (tri_line0_valid),
    .line1_valid (tri_line1_valid),
    .ray_id      (tri_line_ray_id),
    .err         (tri_line_err),
    .tri_valid   (tri_valid_q),
    .tri_ray_id  (tri_ray_id),
    .tri_last    (tri_last),
    .tri_err     (tri_err),
    .tri_mask    (tri_mask),
    .tri_index   (tri_index),
    .tri_vertex  (tri_vertex)
  );

endmodule
