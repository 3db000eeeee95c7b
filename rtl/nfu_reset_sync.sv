// Reset synchronizer

module nfu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic port_hold
);

  logic hold_stage1;
  logic hold_stage2;
  logic rst_n_sync;

  // Hold the ports from the fall of the input
  // Only these two flops clear asynchronously. The kit has no scan flop with
  // an asynchronous clear, so they stay off the scan chains and hold 1 while
  // the input is high.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      hold_stage1 <= 1'b0;
      hold_stage2 <= 1'b0;
    end else begin
      hold_stage1 <= 1'b1;
      hold_stage2 <= hold_stage1;
    end
  end

  // Synchronize the hold into the reset of the logic
  // The synchronizer samples the hold rather than the input, so a pulse too
  // short to meet a clock edge still resets the domain once it has held the
  // ports. The scan flops have no asynchronous reset, so the reset reaches
  // the logic two to three cycles after the input falls.
  nfu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (hold_stage2),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // Keep the ports held until the logic has left reset
  assign port_hold = ~hold_stage2 | rst;

endmodule
