// Register port, core side

module nfu_csr_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // crossing from the register domain
  input  logic        csr_rst,
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [3:0]  xfer_word,
  input  logic [7:0]  xfer_data,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic [1:0]  reset_count,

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

  localparam logic [3:0] WORD_CONFIG   = 4'd1;
  localparam logic [3:0] WORD_CONTROL  = 4'd2;
  localparam logic [3:0] WORD_STATUS   = 4'd3;
  localparam logic [3:0] WORD_REQUESTS = 4'd4;
  localparam logic [3:0] WORD_HITS     = 4'd5;
  localparam logic [3:0] WORD_MISSES   = 4'd6;
  localparam logic [3:0] WORD_READS    = 4'd7;
  localparam logic [3:0] WORD_ERRORS   = 4'd8;
  localparam logic [3:0] WORD_DROPS    = 4'd9;

  localparam logic [3:0] ARCACHE_RESET = 4'h2;
  localparam logic [2:0] ARPROT_RESET  = 3'h0;
  localparam logic       SERIAL_RESET  = 1'b0;

  logic        req_synced;
  logic        req_seen;
  logic        start;
  logic        execute;
  logic        command_write;
  logic [3:0]  command_word;
  logic [7:0]  command_data;
  logic        is_config;
  logic        is_control;
  logic        csr_rst_synced;
  logic        rst_last;
  logic [31:0] requests;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] reads;
  logic [31:0] errors;
  logic [31:0] drops;
  logic [31:0] status;
  logic [31:0] read_value;

  // Synchronize the request
  nfu_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_synced)
  );

  // Synchronize the register-domain reset
  nfu_sync #(
    .WIDTH (1)
  ) u_csr_rst_sync (
    .clk (clk),
    .d   (csr_rst),
    .q   (csr_rst_synced)
  );

  // Find the rising request
  always_ff @(posedge clk) begin
    req_seen <= req_synced;
    execute  <= start;
  end

  assign start = req_synced & ~req_seen;

  // Capture the held command
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= xfer_write;
      command_word  <= xfer_word;
      command_data  <= xfer_data;
    end
  end

  assign is_config  = command_write & (command_word == WORD_CONFIG);
  assign is_control = command_write & (command_word == WORD_CONTROL);

  // Acknowledge every request, also in reset
  // The acknowledge ignores the core reset on purpose. A request that meets
  // the reset is answered with zero data and no effect, so none is left over
  // for the core to execute after its reset.
  always_ff @(posedge clk) begin
    if (execute) begin
      xfer_ack <= 1'b1;
    end else if (!req_synced) begin
      xfer_ack <= 1'b0;
    end
  end

  // Answer with the register or with zero in reset
  always_ff @(posedge clk) begin
    if (execute) begin
      xfer_rdata <= rst ? '0 : read_value;
    end
  end

  // Pulse invalidate
  always_ff @(posedge clk) begin
    invalidate <= execute & ~rst & is_control & command_data[0];
  end

  // Load the configuration copy
  // The core reset leaves the copy alone, and loads are taken in reset too,
  // so the copy is never stale after a core reset. While both domains are in
  // reset the copy takes the reset value, which keeps it known from power-up.
  always_ff @(posedge clk) begin
    if (execute && is_config) begin
      cfg_arcache     <= command_data[3:0];
      cfg_arprot      <= command_data[6:4];
      cfg_serial_miss <= command_data[7];
    end else if (rst && csr_rst_synced) begin
      cfg_arcache     <= ARCACHE_RESET;
      cfg_arprot      <= ARPROT_RESET;
      cfg_serial_miss <= SERIAL_RESET;
    end
  end

  // Count core resets in Gray code
  // The register domain compares this count across an access to see a core
  // reset that arrives after the core has answered. A reset of four core
  // cycles is shorter than one csr_clk period, so a level could pass the
  // synchronizer unseen, and a one-bit toggle could flip back within one
  // csr_clk cycle. The count is cleared while both domains are in reset.
  always_ff @(posedge clk) begin
    rst_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst && csr_rst_synced) begin
      reset_count <= 2'b00;
    end else if (rst && !rst_last) begin
      reset_count <= {reset_count[0], ~reset_count[1]};
    end
  end

  // Count events
  nfu_csr_counter u_requests (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .step    (req_accepted),
    .count   (requests)
  );

  nfu_csr_counter u_hits (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .step    (req_hit),
    .count   (hits)
  );

  nfu_csr_counter u_misses (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .step    (req_miss),
    .count   (misses)
  );

  nfu_csr_counter u_reads (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .step    (read_issued),
    .count   (reads)
  );

  nfu_csr_counter u_errors (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .step    (error_beat),
    .count   (errors)
  );

  nfu_csr_counter u_drops (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .step    (dropped_beat),
    .count   (drops)
  );

  // Select the register to read
  assign status = {9'd0, park_used, 3'd0, mshr_used, 7'd0, invalidate_busy};

  always_comb begin
    read_value = '0;
    if (!command_write) begin
      case (command_word)
        WORD_STATUS:   read_value = status;
        WORD_REQUESTS: read_value = requests;
        WORD_HITS:     read_value = hits;
        WORD_MISSES:   read_value = misses;
        WORD_READS:    read_value = reads;
        WORD_ERRORS:   read_value = errors;
        WORD_DROPS:    read_value = drops;
        default:       read_value = '0;
      endcase
    end
  end

endmodule
