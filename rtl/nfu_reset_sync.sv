// Reset synchronizer

module nfu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic port_hold
);

  logic rst_n_sync;
  logic hold_stage1;
  logic hold_stage2;

  // Synchronize both edges of the reset
  // The scan flops have no asynchronous reset, so assertion also waits for
  // the clock and reaches the domain two to three cycles after the input.
  nfu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // Hold the ports from the fall of the input
  // Only these two flops clear asynchronously, and they feed nothing but the
  // AND gates of the handshake outputs, so no register samples the
  // asynchronous edge. The kit has no scan flop with an asynchronous clear,
  // so they stay off the scan chains and hold 1 while the input is high.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      hold_stage1 <= 1'b0;
      hold_stage2 <= 1'b0;
    end else begin
      hold_stage1 <= 1'b1;
      hold_stage2 <= hold_stage1;
    end
  end

  assign port_hold = ~hold_stage2;

endmodule
