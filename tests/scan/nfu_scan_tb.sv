// Scan shift testbench

`timescale 1ns/1ps

module nfu_scan_tb;
  import nfu_scan_chains::*;

  localparam int CPC = CHILDREN_PER_CYCLE;
  localparam real PERIOD_NS = 10.0;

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

  nfu dut (.*);

  // Both clocks at 10 ns, in phase
  initial begin
    clk = 1'b0;
    csr_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
      csr_clk = ~csr_clk;
    end
  end

  // Pattern bit of a chain at a cycle
  // Each chain gets its own xorshift sequence, so that a short between two chains shows.
  function automatic bit pattern(int chain, int cycle, int seed);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h85EB_CA6B) ^ (cycle * 32'hC2B2_AE35);
    for (int round = 0; round < 3; round++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[16];
  endfunction

  int seed;
  int cycles;
  int pulse_start;
  int pulse_end;
  int handshakes_high;
  int bits_out [CHAINS];
  int wrong [CHAINS];
  int longest;
  logic expected;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      bits_out[chain] = 0;
      wrong[chain] = 0;
    end

    // Shift the longest chain full and then out again
    cycles = 2 * longest + 16;
    $display("scan shift: %0d cycles at %0.1f ns, scan_en 1, %0d chains, seed %0d", cycles, PERIOD_NS, CHAINS, seed);

    // Pulse both resets in the middle of the shift
    // The reset synchronizers' stages are the only flops off the chains. A pulse clears them, and the
    // chains must shift on unchanged, with every handshake output held low while the resets are low.
    pulse_start = longest;
    pulse_end = longest + 4;
    handshakes_high = 0;
    $display("scan shift: rst_n and csr_rst_n low from cycle %0d to %0d", pulse_start, pulse_end);

    // Hold the functional inputs still and the resets inactive
    scan_en = 1'b1;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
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

    // Drive a bit at each falling edge and compare the bit out after each rising edge
    // After rising edge k the chain's last stage holds the bit driven before edge k - LENGTH + 1.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0, seed);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      rst_n = !(edge_count >= pulse_start && edge_count < pulse_end);
      csr_rst_n = rst_n;
      #1;
      if (!rst_n && (sched_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || box_valid !== 1'b0 ||
                     tri_valid !== 1'b0 || csr_ack !== 1'b0)) begin
        handshakes_high++;
        $display("cycle %0d: a handshake output is not 0 with the resets low", edge_count);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          expected = pattern(chain, edge_count - LENGTH[chain], seed) ^ INVERT[chain];
          bits_out[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("chain %0d: bit %0d out is %b, expected %b", chain, edge_count - LENGTH[chain],
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, edge_count, seed);
      end
    end

    // Report each chain and the result
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits out, %0d wrong, %0d flops, %s", chain, bits_out[chain], wrong[chain],
               LENGTH[chain], INVERT[chain] ? "inverting" : "non-inverting");
    end
    $display("scan shift: %0d cycles with a handshake output not 0 during the reset pulse", handshakes_high);
    if (wrong.sum() == 0 && handshakes_high == 0) begin
      $display("scan shift: PASS");
    end else begin
      $error("scan shift: FAIL, %0d bits wrong, %0d cycles with a handshake output high in reset", wrong.sum(),
             handshakes_high);
    end
    $finish;
  end

endmodule
