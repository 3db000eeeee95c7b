// Reset synchronizer

module nfu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;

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

endmodule
