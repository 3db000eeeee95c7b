// Line data array and line register

module nfu_data (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access_valid,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [511:0] write_line,
  input  logic         line_load,
  output logic [511:0] line_raw,
  output logic [511:0] line_q
);

  // Data macros, sixteen bytes of every line each
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    nfu_ram_data u_ram (
      .clk   (clk),
      .ce    (access_valid),
      .we    (write),
      .addr  (address),
      .wdata (write_line[128*quarter +: 128]),
      .rdata (line_raw[128*quarter +: 128])
    );
  end

  // Line register
  logic line_clk;

  nfu_icg u_line_gate (
    .clk     (clk),
    .en      (line_load),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= line_raw;
  end

endmodule
