// Four-state reset testbench

`timescale 1ns/1ps

module nfu_xprop_tb;
  import nfu_xprop_setup::*;

  localparam int CPC = CHILDREN_PER_CYCLE;
  localparam int NODE_BEATS = (6 + CPC - 1) / CPC;
  localparam real CORE_PERIOD_NS = 0.889;
  localparam real CSR_PERIOD_NS = 4.0;

  // Outputs are owed three edges after a reset is asserted, once it has passed the synchronizer
  localparam int RESET_EDGES = 3;
  localparam int CSR_RESET_CYCLES = 6;
  localparam int CORE_RELEASE_DELAY = 2;
  localparam int IDLE_CYCLES = 300;
  localparam int READ_LATENCY = 12;
  localparam int ANSWER_LIMIT = 2000;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam real RUN_LIMIT_NS = 20000.0;
  localparam int MAX_REPORTS = 20;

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

  // The netlist has no parameter left
  if (NETLIST) begin : g_netlist
    nfu dut (.*);
  end else begin : g_rtl
    nfu #(.CHILDREN_PER_CYCLE(CPC)) dut (.*);
  end

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    csr_clk = 1'b0;
    #(CSR_PERIOD_NS / 4);
    forever #(CSR_PERIOD_NS / 2) csr_clk = ~csr_clk;
  end

  // Checks of unknown outputs
  int core_edges;
  int csr_edges;
  int checks;
  int unknowns;
  int checked [string];
  bit csr_reading;

  function automatic void expect_known(string name, logic [1151:0] value, int width);
    logic [1151:0] mask;
    mask = (width >= 1152) ? '1 : ((1152'd1 << width) - 1);
    checks++;
    if (!checked.exists(name)) checked[name] = 0;
    checked[name]++;
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) $display("%0t: %s is unknown: %0h", $realtime, name, value & mask);
    end
  endfunction

  always @(posedge clk) core_edges++;
  always @(posedge csr_clk) csr_edges++;

  // Core port outputs, between the edges
  int box_beat;

  always @(negedge clk) begin
    if (core_edges >= RESET_EDGES) begin
      expect_known("sched_ready", sched_ready, 1);
      expect_known("box_valid", box_valid, 1);
      expect_known("tri_valid", tri_valid, 1);
      expect_known("axi_arvalid", axi_arvalid, 1);
      expect_known("axi_rready", axi_rready, 1);
      if (box_valid === 1'b1) begin
        expect_known("box_ray_id", box_ray_id, 12);
        expect_known("box_last", box_last, 1);
        expect_known("box_err", box_err, 1);
        expect_known("box_child_base", box_child_base, 32);

        // Bounds and meta of every lane that carries a child
        // Lanes past child 5, and every lane of a poisoned node, are undefined.
        if (box_err === 1'b0) begin
          for (int lane = 0; lane < CPC; lane++) begin
            if (box_beat * CPC + lane <= 5) begin
              expect_known("box_lo_x", box_lo_x[32*lane +: 32], 32);
              expect_known("box_lo_y", box_lo_y[32*lane +: 32], 32);
              expect_known("box_lo_z", box_lo_z[32*lane +: 32], 32);
              expect_known("box_hi_x", box_hi_x[32*lane +: 32], 32);
              expect_known("box_hi_y", box_hi_y[32*lane +: 32], 32);
              expect_known("box_hi_z", box_hi_z[32*lane +: 32], 32);
              expect_known("box_meta", box_meta[8*lane +: 8], 8);
            end
          end
        end
        box_beat = (box_last === 1'b1) ? 0 : box_beat + 1;
      end
      if (tri_valid === 1'b1) begin
        expect_known("tri_ray_id", tri_ray_id, 12);
        expect_known("tri_last", tri_last, 1);
        expect_known("tri_err", tri_err, 1);
        expect_known("tri_mask", tri_mask, 4);
        expect_known("tri_index", tri_index, 12);

        // Vertices of the slots that hold a triangle
        if (tri_err === 1'b0) begin
          for (int slot = 0; slot < 4; slot++) begin
            if (tri_mask[slot] === 1'b1) expect_known("tri_vertex", tri_vertex[288*slot +: 288], 288);
          end
        end
      end
      if (axi_arvalid === 1'b1) begin
        expect_known("axi_arid", axi_arid, 4);
        expect_known("axi_araddr", axi_araddr, 40);
        expect_known("axi_arlen", axi_arlen, 8);
        expect_known("axi_arsize", axi_arsize, 3);
        expect_known("axi_arburst", axi_arburst, 2);
        expect_known("axi_arcache", axi_arcache, 4);
        expect_known("axi_arprot", axi_arprot, 3);
      end
    end
  end

  // Register port outputs
  always @(negedge csr_clk) begin
    if (csr_edges >= RESET_EDGES) begin
      expect_known("csr_ack", csr_ack, 1);
      if (csr_ack === 1'b1 && csr_reading) expect_known("csr_rdata", csr_rdata, 32);
    end
  end

  // L1 model
  // Reads are answered in order, READ_LATENCY cycles after the address, with data made from the address.
  typedef struct {
    logic [3:0] id;
    logic [39:0] addr;
    int due;
  } read_t;

  read_t reads [$];
  int reads_issued;
  int beats_returned;
  int now;

  function automatic logic [511:0] line_data(logic [39:0] addr);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = 32'h3F80_0000 ^ {addr[21:6], 16'h0} ^ (word * 32'h0101_0F01);
    end

    // Keep a node's exponents and a block's triangle count (byte 105, in its second line) in range
    data[8*12 +: 24] = 24'h7F_7E_80;
    data[8*41 +: 8] = 8'h08;
    return data;
  endfunction

  // A beat is taken at the rising edge after it is driven if axi_rready, a flop output, was 1 before that edge.
  bit beat_taken;

  always @(negedge clk) begin
    now++;
    if (axi_rvalid && beat_taken) begin
      axi_rvalid = 1'b0;
      beats_returned++;
    end
    if (axi_arvalid === 1'b1 && axi_arready) begin
      reads.push_back('{id: axi_arid, addr: axi_araddr, due: now + READ_LATENCY});
      reads_issued++;
    end
    if (!axi_rvalid && reads.size() && reads[0].due <= now) begin
      axi_rvalid = 1'b1;
      axi_rid = reads[0].id;
      axi_rdata = line_data(reads[0].addr);
      axi_rresp = 2'b00;
      axi_rlast = 1'b1;
      void'(reads.pop_front());
    end
    beat_taken = axi_rvalid && axi_rready === 1'b1;
  end

  // Responses
  int nodes_answered;
  int blocks_answered;

  always @(negedge clk) begin
    if (box_valid === 1'b1 && box_last === 1'b1) nodes_answered++;
    if (tri_valid === 1'b1 && tri_last === 1'b1) blocks_answered++;
  end

  // Scheduler requests
  task automatic send(logic [39:0] addr, bit is_tri, logic [11:0] ray);
    @(negedge clk);
    sched_valid = 1'b1;
    sched_addr = addr;
    sched_is_tri = is_tri;
    sched_ray_id = ray;
    for (int waited = 0; sched_ready !== 1'b1; waited++) begin
      if (waited == HANDSHAKE_LIMIT) begin
        $error("xprop: request %0d not accepted after %0d cycles", ray, waited);
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    sched_valid = 1'b0;
    $display("%0t: request %0d accepted, %s at %h", $realtime, ray, is_tri ? "triangle block" : "node", addr);
  endtask

  // Register accesses
  task automatic csr_access(bit write, logic [7:0] addr, logic [31:0] wdata);
    @(negedge csr_clk);
    csr_reading = !write;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    for (int waited = 0; csr_ack !== 1'b1 && waited < HANDSHAKE_LIMIT; waited++) @(negedge csr_clk);
    if (csr_ack !== 1'b1) $error("xprop: no acknowledge of register %h", addr);
    if (!write) $display("%0t: register %h reads %h", $realtime, addr, csr_rdata);
    csr_req = 1'b0;
    for (int waited = 0; csr_ack !== 1'b0 && waited < HANDSHAKE_LIMIT; waited++) @(negedge csr_clk);
    csr_reading = 1'b0;
  endtask

  task automatic wait_answers(int nodes, int blocks);
    int waited;
    waited = 0;
    while ((nodes_answered < nodes || blocks_answered < blocks) && waited < ANSWER_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= ANSWER_LIMIT) $error("xprop: %0d of %0d nodes and %0d of %0d blocks answered", nodes_answered,
                                       nodes, blocks_answered, blocks);
  endtask

  // Stop a run that hangs
  initial begin
    #(RUN_LIMIT_NS);
    $fatal(1, "xprop: FAIL, the run passed %0.0f ns", RUN_LIMIT_NS);
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xprop: %s, CPC %0d, unknown (X or Z) outputs are errors from edge %0d of each clock on",
             NETLIST ? "netlist" : "RTL", CPC, RESET_EDGES);
    $display("xprop: always sched_ready box_valid tri_valid axi_arvalid axi_rready csr_ack");
    $display("xprop: with box_valid box_ray_id box_last box_err box_child_base, and bounds and meta of each child lane unless box_err");
    $display("xprop: with tri_valid tri_ray_id tri_last tri_err tri_mask tri_index, and the vertices of each masked slot unless tri_err");
    $display("xprop: with axi_arvalid the AR payload, and with csr_ack after a read csr_rdata");

    // Assert both resets at power-up, with every input known
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sched_valid = 1'b0;
    sched_ray_id = '0;
    sched_addr = '0;
    sched_is_tri = 1'b0;
    axi_arready = 1'b1;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;

    // Release the register reset first, and the core reset after four csr_clk cycles of it
    repeat (CSR_RESET_CYCLES) @(posedge csr_clk);
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
    $display("%0t: csr_rst_n released after %0d csr_clk cycles", $realtime, CSR_RESET_CYCLES);
    repeat (CORE_RELEASE_DELAY) @(posedge csr_clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("%0t: rst_n released after %0d clk cycles", $realtime, core_edges);

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("%0t: %0d idle cycles done", $realtime, IDLE_CYCLES);

    // Register accesses, local and through the core
    csr_access(1'b0, 8'h00, '0);
    csr_access(1'b1, 8'h04, 32'h0000_0053);
    csr_access(1'b0, 8'h04, '0);
    csr_access(1'b0, 8'h0C, '0);

    // Misses on a node and a triangle block, then hits on both
    send(40'h00_0001_2340, 1'b0, 12'd1);
    send(40'h00_0004_5680, 1'b1, 12'd2);
    wait_answers(1, 1);
    send(40'h00_0001_2340, 1'b0, 12'd3);
    send(40'h00_0004_5680, 1'b1, 12'd4);
    send(40'h00_0007_89C0, 1'b0, 12'd5);
    wait_answers(3, 2);
    csr_access(1'b0, 8'h10, '0);
    csr_access(1'b0, 8'h14, '0);
    repeat (20) @(negedge clk);

    // Report
    foreach (checked[name]) $display("xprop: %s checked %0d times", name, checked[name]);
    $display("xprop: %0d reads, %0d R beats, %0d nodes and %0d triangle blocks answered", reads_issued,
             beats_returned, nodes_answered, blocks_answered);
    if (unknowns == 0 && nodes_answered == 3 && blocks_answered == 2) begin
      $display("xprop: PASS, %0d checks, no unknown output", checks);
    end else begin
      $error("xprop: FAIL, %0d unknown of %0d checks", unknowns, checks);
    end
    $finish;
  end

endmodule
