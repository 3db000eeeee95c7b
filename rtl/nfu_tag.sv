// Tag array and replacement state

module nfu_tag (
  input  logic        clk,
  input  logic        rst,

  // Access from the input register
  input  logic        access_valid,
  input  logic [5:0]  access_set,
  input  logic        fill_write,
  input  logic [1:0]  fill_way,
  input  logic [27:0] fill_tag,
  input  logic        fill_poison,

  // Compare for the decision stage
  input  logic        lookup_valid,
  input  logic [27:0] lookup_tag,
  output logic        lookup_hit,
  output logic [1:0]  lookup_way,
  output logic        lookup_poison,

  // Recency update on a hit
  input  logic        touch_valid,
  input  logic [5:0]  touch_set,
  input  logic [1:0]  touch_way,

  // Victim choice for the fill at the head of the fill buffer
  input  logic [5:0]  victim_set,
  input  logic [3:0]  victim_pins,
  output logic        victim_found,
  output logic [1:0]  victim_way,
  input  logic        victim_take,

  // Invalidation
  input  logic        clear_all
);

  // Point the tree pseudo-LRU away from a way (bit 0 picks the pair, bits 1 and 2 the way in it)
  function automatic logic [2:0] plru_touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] result;
    result = state;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  logic [3:0] valid [64];
  logic [3:0] poison [64];
  logic [2:0] plru [64];

  // Tag macros, one per way
  logic [27:0] stored_tag [4];

  for (genvar way = 0; way < 4; way++) begin : g_way
    nfu_ram_tag u_ram (
      .clk   (clk),
      .ce    (access_valid),
      .we    (fill_write & (fill_way == 2'(way))),
      .addr  (access_set),
      .wdata (fill_tag),
      .rdata (stored_tag[way])
    );
  end

  // Sample valid and poison with the tag read
  logic [3:0] set_valid;
  logic [3:0] set_poison;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 4'b0;
      set_poison <= 4'b0;
    end else if (access_valid) begin
      set_valid <= valid[access_set];
      set_poison <= poison[access_set];
    end
  end

  // Compare the four ways
  logic [3:0] way_match;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_match[way] = set_valid[way] & (stored_tag[way] == lookup_tag);
    end
    lookup_hit = |way_match;
    lookup_way[1] = way_match[2] | way_match[3];
    lookup_way[0] = way_match[1] | way_match[3];
    lookup_poison = |(way_match & set_poison);
  end

  // A line is never held in two ways
  always_ff @(posedge clk) begin
    if (!rst && lookup_valid) begin
      assert ($onehot0(way_match));
    end
  end

  // Choose an invalid way first, else the pseudo-LRU way among the unpinned ones
  logic [3:0] free_ways;
  logic [3:0] invalid_ways;
  logic [2:0] victim_plru;
  logic       left_open;
  logic       right_open;
  logic       go_right;
  logic       left_way;
  logic       right_way;

  always_comb begin
    free_ways = ~victim_pins;
    invalid_ways = ~valid[victim_set] & free_ways;
    victim_plru = plru[victim_set];
    left_open = free_ways[0] | free_ways[1];
    right_open = free_ways[2] | free_ways[3];
    go_right = victim_plru[0] ? right_open : ~left_open;
    left_way = victim_plru[1] ? free_ways[1] : ~free_ways[0];
    right_way = victim_plru[2] ? free_ways[3] : ~free_ways[2];
    victim_found = left_open | right_open;
    if (invalid_ways[0]) begin
      victim_way = 2'd0;
    end else if (invalid_ways[1]) begin
      victim_way = 2'd1;
    end else if (invalid_ways[2]) begin
      victim_way = 2'd2;
    end else if (invalid_ways[3]) begin
      victim_way = 2'd3;
    end else if (go_right) begin
      victim_way = {1'b1, right_way};
    end else begin
      victim_way = {1'b0, left_way};
    end
  end

  // Update valid and poison at the fill's tag write
  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      for (int set = 0; set < 64; set++) begin
        valid[set] <= 4'b0;
        poison[set] <= 4'b0;
      end
    end else if (fill_write) begin
      valid[access_set][fill_way] <= 1'b1;
      poison[access_set][fill_way] <= fill_poison;
    end
  end

  // Update recency on hits and on the victim choice
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < 64; set++) begin
        plru[set] <= 3'b0;
      end
    end else begin
      for (int set = 0; set < 64; set++) begin
        if (touch_valid && touch_set == 6'(set) && victim_take && victim_set == 6'(set)) begin
          plru[set] <= plru_touch(plru_touch(plru[set], touch_way), victim_way);
        end else if (touch_valid && touch_set == 6'(set)) begin
          plru[set] <= plru_touch(plru[set], touch_way);
        end else if (victim_take && victim_set == 6'(set)) begin
          plru[set] <= plru_touch(plru[set], victim_way);
        end
      end
    end
  end

endmodule
