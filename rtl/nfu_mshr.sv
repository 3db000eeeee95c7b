// Miss entries, read issue and fill buffer

module nfu_mshr (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   cfg_arcache,
  input  logic [2:0]   cfg_arprot,

  // Lookup, compared at the input register and decided one stage later
  input  logic [33:0]  compare_line,
  input  logic [33:0]  lookup_line,
  output logic [15:0]  cam_hit,
  output logic         free_found,
  output logic [3:0]   free_entry,
  input  logic         allocate,

  // Entry release
  input  logic         release_fill,
  input  logic [3:0]   release_fill_entry,
  input  logic         release_replay,
  input  logic [3:0]   release_replay_entry,

  // Fill at the head of the fill buffer
  output logic         fill_ready,
  output logic [3:0]   fill_entry,
  output logic [33:0]  fill_line,
  output logic         fill_poison,
  output logic [3:0]   fill_pins,
  input  logic         fill_start,
  input  logic [1:0]   fill_way,
  input  logic         fill_retire,
  output logic [511:0] fill_data,

  // Entry state for replays and status
  output logic [15:0]  filled,
  output logic [4:0]   used,
  output logic         idle,
  output logic         read_issued,
  output logic         error_beat,
  output logic         dropped_beat,

  // AXI4 read channels
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] OUTSTANDING = 3'd1;
  localparam logic [2:0] RETURNED = 3'd2;
  localparam logic [2:0] FILLING = 3'd3;
  localparam logic [2:0] FILLED = 3'd4;

  logic [2:0]  state [16];
  logic [33:0] line [16];
  logic [1:0]  way [16];
  logic [15:0] read_wanted;
  logic [15:0] read_sent;

  // Compare the line in the input register with every entry
  // The entry that the decision stage allocates at the same edge is added
  // through its own compare, so the result stands as if it were made one
  // cycle later against the entries after that edge.
  logic [15:0] compare_hit;
  logic        follows_allocation;

  always_comb begin
    follows_allocation = allocate & (compare_line == lookup_line);
    for (int entry = 0; entry < 16; entry++) begin
      compare_hit[entry] = ((state[entry] != FREE) & (line[entry] == compare_line)) | (follows_allocation & (free_entry == 4'(entry)));
      filled[entry] = state[entry] == FILLED;
    end
  end

  always_ff @(posedge clk) begin
    cam_hit <= compare_hit;
  end

  // Pick the lowest free entry
  always_comb begin
    free_found = 1'b0;
    free_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (state[entry] == FREE) begin
        free_found = 1'b1;
        free_entry = 4'(entry);
      end
    end
  end

  // Accept R beats and check their ID
  logic        beat_accept;
  logic        beat_keep;
  logic [15:0] expecting;
  logic [15:0] beat_entry;
  logic [15:0] keep_entry;

  always_comb begin
    beat_accept = axi_rvalid & axi_rready;
    for (int entry = 0; entry < 16; entry++) begin
      expecting[entry] = (state[entry] == OUTSTANDING) & read_sent[entry];
      beat_entry[entry] = axi_rid == 4'(entry);
      keep_entry[entry] = beat_accept & beat_entry[entry] & expecting[entry];
    end
    beat_keep = |keep_entry;
  end

  // Register the events for the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      error_beat <= 1'b0;
      dropped_beat <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      error_beat <= beat_keep & axi_rresp[1];
      dropped_beat <= beat_accept & ~beat_keep;
      read_issued <= axi_arvalid & axi_arready;
    end
  end

  // Fill buffer pointers
  logic [1:0] occupied;
  logic [1:0] started;
  logic       write_slot;
  logic       issue_slot;
  logic       retire_slot;
  logic [3:0] slot_entry [2];
  logic [33:0] slot_line [2];
  logic [1:0] slot_poison;
  logic [511:0] slot_data [2];
  logic [1:0] occupied_next;

  always_comb begin
    fill_ready = occupied[issue_slot] & ~started[issue_slot];
    fill_entry = slot_entry[issue_slot];
    fill_line = slot_line[issue_slot];
    fill_poison = slot_poison[issue_slot];
    fill_data = slot_data[retire_slot];
    occupied_next = occupied;
    if (fill_retire) begin
      occupied_next[retire_slot] = 1'b0;
    end
    if (beat_keep) begin
      occupied_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= 2'b0;
      started <= 2'b0;
      write_slot <= 1'b0;
      issue_slot <= 1'b0;
      retire_slot <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      axi_rready <= ~&occupied_next;
      if (beat_keep) begin
        write_slot <= ~write_slot;
      end
      if (fill_start) begin
        started[issue_slot] <= 1'b1;
        issue_slot <= ~issue_slot;
      end
      if (fill_retire) begin
        started[retire_slot] <= 1'b0;
        retire_slot <= ~retire_slot;
      end
    end
  end

  // Capture the beat into the free slot
  // The line address and poison travel with the beat, to keep the entry lookup off the victim path
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [511:0] data_q;
    logic [3:0]   entry_q;
    logic [33:0]  line_q;
    logic         poison_q;

    nfu_icg u_slot_gate (
      .clk     (clk),
      .en      (beat_accept & (write_slot == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= axi_rdata;
      entry_q <= axi_rid;
      line_q <= line[axi_rid];
      poison_q <= axi_rresp[1];
    end

    assign slot_data[slot] = data_q;
    assign slot_entry[slot] = entry_q;
    assign slot_line[slot] = line_q;
    assign slot_poison[slot] = poison_q;
  end

  // Victim pins in the set of the head fill
  always_comb begin
    fill_pins = 4'b0;
    for (int entry = 0; entry < 16; entry++) begin
      if ((state[entry] == FILLING || state[entry] == FILLED) && line[entry][5:0] == fill_line[5:0]) begin
        fill_pins[way[entry]] = 1'b1;
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < 16; entry++) begin
        state[entry] <= FREE;
      end
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (keep_entry[entry]) begin
          state[entry] <= RETURNED;
        end else if (allocate && free_entry == 4'(entry)) begin
          state[entry] <= OUTSTANDING;
        end else if (fill_start && fill_entry == 4'(entry)) begin
          state[entry] <= FILLING;
        end else if (state[entry] == FILLING) begin
          state[entry] <= FILLED;
        end else if (release_fill && release_fill_entry == 4'(entry)) begin
          state[entry] <= FREE;
        end else if (release_replay && release_replay_entry == 4'(entry)) begin
          state[entry] <= FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      way[fill_entry] <= fill_way;
    end
  end

  // Line address of each entry
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [33:0] line_q;

    nfu_icg u_entry_gate (
      .clk     (clk),
      .en      (allocate & (free_entry == 4'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= lookup_line;
    end

    assign line[entry] = line_q;
  end

  // Count the entries in use
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= 5'd0;
    end else begin
      used <= used + 5'(allocate) - 5'(release_fill) - 5'(release_replay);
    end
  end

  always_comb begin
    idle = (used == 5'd0) & ~|occupied;
  end

  // Read address channel
  logic       read_found;
  logic [3:0] read_entry;
  logic       read_load;

  always_comb begin
    read_found = 1'b0;
    read_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (read_wanted[entry]) begin
        read_found = 1'b1;
        read_entry = 4'(entry);
      end
    end
    read_load = read_found & (~axi_arvalid | axi_arready);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      read_wanted <= 16'b0;
      read_sent <= 16'b0;
    end else begin
      if (read_load) begin
        axi_arvalid <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (allocate && free_entry == 4'(entry)) begin
          read_wanted[entry] <= 1'b1;
          read_sent[entry] <= 1'b0;
        end else if (read_load && read_entry == 4'(entry)) begin
          read_wanted[entry] <= 1'b0;
        end else if (axi_arvalid && axi_arready && axi_arid == 4'(entry)) begin
          read_sent[entry] <= 1'b1;
        end
      end
    end
  end

  logic read_clk;

  nfu_icg u_read_gate (
    .clk     (clk),
    .en      (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_arid <= read_entry;
    axi_araddr <= {line[read_entry], 6'b0};
    axi_arcache <= cfg_arcache;
    axi_arprot <= cfg_arprot;
  end

endmodule
