// Parked requests and replay issue

module nfu_park (
  input  logic        clk,
  input  logic        rst,

  // Free words
  output logic [5:0]  spare_word,
  output logic [6:0]  free_words,
  output logic [5:0]  turn_word,

  // Park a request at its decision
  input  logic        park,
  input  logic        park_new,
  input  logic        park_wait,
  input  logic [3:0]  park_entry,
  input  logic [5:0]  park_word,
  input  logic [11:0] park_ray,
  input  logic [33:0] park_line,
  input  logic        park_tri,

  // Release the word of a replay that left
  input  logic        word_release,
  input  logic [5:0]  word_release_index,

  // Lists of the miss entries
  input  logic [15:0] filled,
  output logic [15:0] waiters,
  output logic        entry_release,
  output logic [3:0]  entry_release_index,

  // Waiting list
  input  logic        entry_free_found,
  output logic        wait_empty,
  input  logic        wait_pop,

  // Replay at the input register
  output logic        replay_valid,
  output logic        replay_next,
  output logic [11:0] replay_ray,
  output logic [33:0] replay_line,
  output logic        replay_tri,
  output logic [5:0]  replay_word,
  output logic        replay_wait,
  input  logic        replay_take
);

  // Word fields
  localparam int RAY_LSB = 0;
  localparam int LINE_LSB = 12;
  localparam int TRI_BIT = 46;
  localparam int LINK_LSB = 47;
  localparam int NEXT_BIT = 53;

  // Free words, lowest first
  logic [63:0] free_map;

  always_comb begin
    spare_word = 6'd0;
    for (int word = 63; word >= 0; word--) begin
      if (free_map[word]) begin
        spare_word = 6'(word);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      free_words <= 7'd64;
    end else begin
      if (park && park_new) begin
        free_map[park_word] <= 1'b0;
      end
      if (word_release) begin
        free_map[word_release_index] <= 1'b1;
      end
      free_words <= free_words - 7'(park && park_new) + 7'(word_release);
    end
  end

  // Step the turn over the parked triangle requests
  // The turn rests on a word while it holds a parked triangle request, so
  // that every such request in turn gets the line hold of the cache control.
  logic [63:0] tri_map;

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_map <= '0;
      turn_word <= 6'd0;
    end else begin
      if (park && park_new && park_tri) begin
        tri_map[park_word] <= 1'b1;
      end
      if (word_release) begin
        tri_map[word_release_index] <= 1'b0;
      end
      if (!tri_map[turn_word]) begin
        turn_word <= turn_word + 6'd1;
      end
    end
  end

  // Heads of the entry lists, each a stack linked through its words
  logic [5:0] head [16];

  // Waiting list of word indices, in order of arrival
  logic [5:0] wait_slot [64];
  logic [5:0] wait_read;
  logic [5:0] wait_write;
  logic [6:0] wait_count;

  always_comb begin
    wait_empty = wait_count == 7'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_read <= 6'd0;
      wait_write <= 6'd0;
      wait_count <= 7'd0;
    end else begin
      if (park && park_wait) begin
        wait_write <= wait_write + 6'd1;
      end
      if (wait_pop) begin
        wait_read <= wait_read + 6'd1;
      end
      wait_count <= wait_count + 7'(park && park_wait) - 7'(wait_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (park && park_wait) begin
      wait_slot[wait_write] <= park_word;
    end
  end

  // Park macro
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic [63:0] write_data;

  always_comb begin
    write_data = 64'b0;
    write_data[RAY_LSB +: 12] = park_ray;
    write_data[LINE_LSB +: 34] = park_line;
    write_data[TRI_BIT] = park_tri;
    write_data[LINK_LSB +: 6] = head[park_entry];
    write_data[NEXT_BIT] = ~park_wait & waiters[park_entry];
  end

  nfu_ram_park u_ram (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data),
    .wen   (park),
    .waddr (park_word),
    .wdata (write_data),
    .wmask ('1)
  );

  // Choose the next word to replay, from a filled entry's list before the waiting list's head
  logic       entry_found;
  logic [3:0] entry_pick;
  logic       wait_ready;
  logic       wait_busy;
  logic [3:0] replay_entry;

  always_comb begin
    entry_found = 1'b0;
    entry_pick = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (filled[entry] && waiters[entry]) begin
        entry_found = 1'b1;
        entry_pick = 4'(entry);
      end
    end
    wait_ready = ~wait_empty & entry_free_found & ~wait_busy;
    read_enable = ~replay_valid & (entry_found | wait_ready);
    read_address = entry_found ? head[entry_pick] : wait_slot[wait_read];
    replay_next = read_enable | (replay_valid & ~replay_take);
  end

  // Read one word ahead; the macro output holds it until the slot is given
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      wait_busy <= 1'b0;
    end else begin
      if (read_enable) begin
        replay_valid <= 1'b1;
      end else if (replay_take) begin
        replay_valid <= 1'b0;
      end
      if (read_enable && !entry_found) begin
        wait_busy <= 1'b1;
      end else if (wait_pop) begin
        wait_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      replay_wait <= ~entry_found;
      replay_entry <= entry_pick;
      replay_word <= read_address;
    end
  end

  always_comb begin
    replay_ray = read_data[RAY_LSB +: 12];
    replay_line = read_data[LINE_LSB +: 34];
    replay_tri = read_data[TRI_BIT];
    entry_release = replay_take & ~replay_wait & ~read_data[NEXT_BIT];
    entry_release_index = replay_entry;
  end

  // Push parked words and pop replayed ones
  always_ff @(posedge clk) begin
    if (rst) begin
      waiters <= 16'b0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (park && !park_wait && park_entry == 4'(entry)) begin
          waiters[entry] <= 1'b1;
        end else if (replay_take && !replay_wait && replay_entry == 4'(entry)) begin
          waiters[entry] <= read_data[NEXT_BIT];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (park && !park_wait && park_entry == 4'(entry)) begin
        head[entry] <= park_word;
      end else if (replay_take && !replay_wait && replay_entry == 4'(entry)) begin
        head[entry] <= read_data[LINK_LSB +: 6];
      end
    end
  end

  // A filled entry takes no new waiter, so its list is never pushed and popped at once
  always_ff @(posedge clk) begin
    if (!rst && park && !park_wait) begin
      assert (!filled[park_entry]);
    end
  end

endmodule
