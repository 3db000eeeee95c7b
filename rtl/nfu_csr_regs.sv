// Register port, register side

module nfu_csr_regs (
  input  logic        csr_clk,
  input  logic        csr_rst,

  // register port
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  // address bits 1:0 and write data above CONFIG's fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] csr_rdata,

  // crossing to the core domain
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [3:0]  xfer_word,
  output logic [7:0]  xfer_data,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic [1:0]  reset_count
);

  localparam logic [5:0]  WORD_ID      = 6'd0;
  localparam logic [5:0]  WORD_CONFIG  = 6'd1;
  localparam logic [5:0]  WORD_CONTROL = 6'd2;
  localparam logic [5:0]  WORD_STATUS  = 6'd3;
  localparam logic [5:0]  WORD_DROPS   = 6'd9;

  localparam logic [31:0] ID_VALUE     = 32'h4E46_5531;
  localparam logic [7:0]  CONFIG_RESET = 8'h02;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_QUEUE,
    PORT_WAIT,
    PORT_SETTLE,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;

  logic [5:0]  word;
  logic        is_core_read;
  logic        is_control_write;
  logic        is_config_write;
  logic        needs_core;
  logic [31:0] local_value;
  logic [7:0]  config_value;
  logic        ack_synced;
  logic [1:0]  count_synced;
  logic [1:0]  count_at_start;
  logic        core_reset_seen;
  logic        reload_pending;
  logic        crossing_idle;
  logic        issue_port;
  logic        issue_reload;
  logic        local_ready;

  // Synchronize the acknowledge and the core reset count
  // The count is Gray coded, so one reset moves one bit.
  nfu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (csr_clk),
    .d   (xfer_ack),
    .q   (ack_synced)
  );

  nfu_sync #(
    .WIDTH (2)
  ) u_reset_count_sync (
    .clk (csr_clk),
    .d   (reset_count),
    .q   (count_synced)
  );

  // Decode the access
  assign word             = csr_addr[7:2];
  assign is_core_read     = !csr_write && (word >= WORD_STATUS) && (word <= WORD_DROPS);
  assign is_control_write = csr_write && (word == WORD_CONTROL);
  assign is_config_write  = csr_write && (word == WORD_CONFIG);
  assign needs_core       = is_core_read | is_control_write | is_config_write;

  always_comb begin
    local_value = '0;
    if (!csr_write) begin
      case (word)
        WORD_ID:     local_value = ID_VALUE;
        WORD_CONFIG: local_value = {24'd0, config_value};
        default:     local_value = '0;
      endcase
    end
  end

  // Hold CONFIG
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      config_value <= CONFIG_RESET;
    end else if (port_state == PORT_IDLE && csr_req && is_config_write) begin
      config_value <= csr_wdata[7:0];
    end
  end

  // Choose the next transfer
  // CONFIG is sent once after a register reset, ahead of any port access.
  assign crossing_idle = !xfer_req && !ack_synced;
  assign issue_reload  = crossing_idle && reload_pending;
  assign issue_port    = crossing_idle && port_state == PORT_QUEUE && !reload_pending;

  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      reload_pending <= 1'b1;
    end else if (issue_reload) begin
      reload_pending <= 1'b0;
    end
  end

  // Drive the request
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      xfer_req <= 1'b0;
    end else if (issue_port || issue_reload) begin
      xfer_req <= 1'b1;
    end else if (ack_synced) begin
      xfer_req <= 1'b0;
    end
  end

  // Hold the command while the request is up
  always_ff @(posedge csr_clk) begin
    if (issue_port) begin
      xfer_write <= csr_write;
      xfer_word  <= csr_addr[5:2];
      xfer_data  <= is_config_write ? config_value : csr_wdata[7:0];
    end else if (issue_reload) begin
      xfer_write <= 1'b1;
      xfer_word  <= WORD_CONFIG[3:0];
      xfer_data  <= config_value;
    end
  end

  // Watch for a core reset during the access
  // A reset that reaches the core after it has answered shows only as a new
  // reset count, so the answer is replaced by zero when the count has moved
  // between the decode and the acknowledge. The flag keeps a move that four
  // quick resets would otherwise undo.
  always_ff @(posedge csr_clk) begin
    if (port_state == PORT_IDLE) begin
      count_at_start <= count_synced;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (port_state == PORT_IDLE) begin
      core_reset_seen <= 1'b0;
    end else if (count_synced != count_at_start) begin
      core_reset_seen <= 1'b1;
    end
  end

  // Hold a local answer until the reload has crossed
  // Requests accepted after csr_ack must see the core's copy of CONFIG, and
  // after a register reset the core loads it only when the reload arrives.
  assign local_ready = crossing_idle && !reload_pending;

  // Step the port
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      port_state <= PORT_IDLE;
      csr_ack    <= 1'b0;
      csr_rdata  <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (csr_req && needs_core) begin
            port_state <= PORT_QUEUE;
          end else if (csr_req && local_ready) begin
            port_state <= PORT_ACK;
            csr_ack    <= 1'b1;
            csr_rdata  <= local_value;
          end
        end
        PORT_QUEUE: begin
          if (issue_port) begin
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_synced) begin
            port_state <= PORT_SETTLE;
            csr_rdata  <= xfer_rdata;
          end
        end
        PORT_SETTLE: begin
          port_state <= PORT_ACK;
          csr_ack    <= 1'b1;
          if (core_reset_seen || count_synced != count_at_start) begin
            csr_rdata <= '0;
          end
        end
        PORT_ACK: begin
          if (!csr_req) begin
            port_state <= PORT_IDLE;
            csr_ack    <= 1'b0;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
          csr_ack    <= 1'b0;
        end
      endcase
    end
  end

endmodule
