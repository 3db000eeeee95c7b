// Gated event counter

module nfu_csr_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step,
  output logic [31:0] count
);

  logic counter_clk;

  // Clock the counter only when it moves or clears
  nfu_icg u_gate (
    .clk     (clk),
    .en      (rst | step),
    .scan_en (scan_en),
    .gclk    (counter_clk)
  );

  // Count and wrap
  always_ff @(posedge counter_clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
