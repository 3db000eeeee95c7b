// Clock gate wrapper

module nfu_icg (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  // Gate with the kit's latch-based cell
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
