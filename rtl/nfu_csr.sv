// Register port and crossing

module nfu_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // register port
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // events and status from the cache control
  input  logic        req_accepted,
  input  logic        req_hit,
  input  logic        req_miss,
  input  logic        read_issued,
  input  logic        error_beat,
  input  logic        dropped_beat,
  input  logic [4:0]  mshr_used,
  input  logic [6:0]  park_used,
  input  logic        invalidate_busy,

  // commands and configuration to the cache control
  output logic        invalidate,
  output logic [3:0]  cfg_arcache,
  output logic [2:0]  cfg_arprot,
  output logic        cfg_serial_miss
);

  logic        csr_rst;
  logic        xfer_req;
  logic        xfer_write;
  logic [3:0]  xfer_word;
  logic [7:0]  xfer_data;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic [1:0]  reset_count;

  // Synchronize the register reset
  logic csr_port_hold;

  nfu_reset_sync u_csr_reset_sync (
    .clk       (csr_clk),
    .rst_n_in  (csr_rst_n),
    .rst       (csr_rst),
    .port_hold (csr_port_hold)
  );

  // Register domain
  logic csr_ack_q;

  assign csr_ack = csr_ack_q & ~csr_port_hold;

  nfu_csr_regs u_regs (
    .csr_clk      (csr_clk),
    .csr_rst      (csr_rst),
    .csr_req      (csr_req),
    .csr_ack      (csr_ack_q),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .xfer_req     (xfer_req),
    .xfer_write   (xfer_write),
    .xfer_word    (xfer_word),
    .xfer_data    (xfer_data),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata),
    .reset_count  (reset_count)
  );

  // Core domain
  nfu_csr_core u_core (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .csr_rst         (csr_rst),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_word       (xfer_word),
    .xfer_data       (xfer_data),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .reset_count     (reset_count),
    .req_accepted    (req_accepted),
    .req_hit         (req_hit),
    .req_miss        (req_miss),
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

endmodule
