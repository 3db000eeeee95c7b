// Two-flop synchronizer

module nfu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // Sample the foreign signal twice
  // The stages have no reset, because the receiver ignores its synchronizers
  // while in reset and the chain flushes within the minimum reset length.
  // Use WIDTH above 1 only for bits that are independent of each other.
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
