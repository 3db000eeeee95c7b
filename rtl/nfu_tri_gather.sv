// Triangle block gather

module nfu_tri_gather (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [511:0]  line_q,
  input  logic          line0_valid,
  input  logic          line1_valid,
  input  logic [11:0]   ray_id,
  input  logic          err,
  output logic          tri_valid,
  output logic [11:0]   tri_ray_id,
  output logic          tri_last,
  output logic          tri_err,
  output logic [3:0]    tri_mask,
  output logic [11:0]   tri_index,
  output logic [1151:0] tri_vertex
);

  // Sequence the beats. Beat 0 takes line 1 straight from the line register, beat 1 the staging.
  logic first_staged;
  logic first_beat;
  logic second_beat;

  always_comb begin
    first_beat = first_staged & line1_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_staged <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      first_staged <= line0_valid;
      second_beat <= first_beat;
    end
  end

  // Clock gates
  logic first_clk;
  logic second_clk;
  logic out_clk;

  nfu_icg u_first_gate (
    .clk     (clk),
    .en      (line0_valid),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  nfu_icg u_second_gate (
    .clk     (clk),
    .en      (first_beat),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  nfu_icg u_out_gate (
    .clk     (clk),
    .en      (first_beat | second_beat),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // Stage the block. Of the second line only vertices 5 to 7, the indices of triangles 4 to 7 and the
  // count are kept.
  logic [511:0] first_line;
  logic [11:0]  first_ray;
  logic         first_poisoned;
  logic [255:0] second_vertices;
  logic [35:0]  second_indices;
  logic [3:0]   second_count;
  logic         block_poisoned;

  always_ff @(posedge first_clk) begin
    first_line <= line_q;
    first_ray <= ray_id;
    first_poisoned <= err;
  end

  always_ff @(posedge second_clk) begin
    second_vertices <= line_q[255:0];
    second_indices <= line_q[327:292];
    second_count <= line_q[331:328];
    block_poisoned <= first_poisoned | err;
  end

  // Select the block half for this beat
  logic [767:0] vertices;
  logic [35:0]  indices;
  logic [3:0]   count;
  logic         poisoned;

  always_comb begin
    if (second_beat) begin
      vertices = {second_vertices, first_line};
      indices = second_indices;
      count = second_count;
      poisoned = block_poisoned;
    end else begin
      vertices = {line_q[255:0], first_line};
      indices = line_q[291:256];
      count = line_q[331:328];
      poisoned = first_poisoned | err;
    end
  end

  // Vertex selects, one per triangle corner
  logic [1151:0] gathered;
  logic [3:0]    mask_next;
  logic [11:0]   index_next;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int corner = 0; corner < 3; corner++) begin
        gathered[288*slot + 96*corner +: 96] = vertices[96 * indices[9*slot + 3*corner +: 3] +: 96];
      end
      index_next[3*slot +: 3] = {second_beat, 2'(slot)};
      // Counts of 9 to 15 act as 8 with no clamp, because the triangle number is at most 7
      mask_next[slot] = ~poisoned & ({1'b0, second_beat, 2'(slot)} < count);
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tri_valid <= 1'b0;
      tri_last <= 1'b0;
      tri_err <= 1'b0;
    end else begin
      tri_valid <= first_beat | second_beat;
      tri_last <= second_beat;
      tri_err <= (first_beat | second_beat) & poisoned;
    end
  end

  always_ff @(posedge out_clk) begin
    tri_vertex <= gathered;
    tri_index <= index_next;
    tri_mask <= mask_next;
    tri_ray_id <= first_ray;
  end

  // Both lines of a block belong to one request, and only one line is valid a cycle
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(line0_valid && line1_valid));
      if (first_beat) begin
        assert (ray_id == first_ray);
      end
    end
  end

endmodule
