// Child box dequantizer

module nfu_dequant #(
  parameter int CHILDREN_PER_CYCLE = 3
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              node_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]                      line_raw,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0]                      line_q,
  input  logic [11:0]                       node_ray_id,
  input  logic                              node_err,
  output logic                              box_valid,
  output logic [11:0]                       box_ray_id,
  output logic                              box_last,
  output logic                              box_err,
  output logic [CHILDREN_PER_CYCLE*32-1:0]  box_lo_x,
  output logic [CHILDREN_PER_CYCLE*32-1:0]  box_lo_y,
  output logic [CHILDREN_PER_CYCLE*32-1:0]  box_lo_z,
  output logic [CHILDREN_PER_CYCLE*32-1:0]  box_hi_x,
  output logic [CHILDREN_PER_CYCLE*32-1:0]  box_hi_y,
  output logic [CHILDREN_PER_CYCLE*32-1:0]  box_hi_z,
  output logic [CHILDREN_PER_CYCLE*8-1:0]   box_meta,
  output logic [31:0]                       box_child_base
);

  localparam int SLOTS = CHILDREN_PER_CYCLE;
  localparam int BEATS = (6 + SLOTS - 1) / SLOTS;

  // Beat sequence of the align stage
  logic       align_valid;
  logic [2:0] align_beat;
  logic       align_first;
  logic       align_last;

  always_comb begin
    align_first = align_beat == 3'd0;
    align_last = align_beat == 3'(BEATS - 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
      align_beat <= 3'd0;
    end else if (node_load) begin
      align_valid <= 1'b1;
      align_beat <= 3'd0;
    end else if (align_valid) begin
      align_valid <= ~align_last;
      align_beat <= align_last ? 3'd0 : align_beat + 3'd1;
    end
  end

  // Valid, first and last beat down the lane stages
  logic add_valid;
  logic add_first;
  logic add_last;
  logic round_valid;
  logic round_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      add_valid <= align_valid;
      round_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_first <= align_first;
    add_last <= align_last;
    round_last <= add_last;
  end

  // Clock gates
  logic node_clk;
  logic align_clk;
  logic align_node_clk;
  logic add_clk;
  logic add_node_clk;
  logic out_clk;

  nfu_icg u_node_gate (
    .clk     (clk),
    .en      (node_load),
    .scan_en (scan_en),
    .gclk    (node_clk)
  );

  nfu_icg u_align_gate (
    .clk     (clk),
    .en      (align_valid),
    .scan_en (scan_en),
    .gclk    (align_clk)
  );

  nfu_icg u_align_node_gate (
    .clk     (clk),
    .en      (align_valid & align_first),
    .scan_en (scan_en),
    .gclk    (align_node_clk)
  );

  nfu_icg u_add_gate (
    .clk     (clk),
    .en      (add_valid),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  nfu_icg u_add_node_gate (
    .clk     (clk),
    .en      (add_valid & add_first),
    .scan_en (scan_en),
    .gclk    (add_node_clk)
  );

  nfu_icg u_out_gate (
    .clk     (clk),
    .en      (round_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // Node fields, loaded on the first beat in each stage. They hold for every beat of the node,
  // because the next node reaches the same stage no sooner than BEATS cycles later.
  logic [11:0] node_ray;
  logic        node_poisoned;
  logic [11:0] add_ray;
  logic        add_poisoned;
  logic [31:0] add_child_base;
  logic [11:0] round_ray;
  logic        round_poisoned;
  logic [31:0] round_child_base;

  always_ff @(posedge node_clk) begin
    node_ray <= node_ray_id;
    node_poisoned <= node_err;
  end

  always_ff @(posedge align_node_clk) begin
    add_ray <= node_ray;
    add_poisoned <= node_poisoned;
    add_child_base <= line_q[159:128];
  end

  always_ff @(posedge add_node_clk) begin
    round_ray <= add_ray;
    round_poisoned <= add_poisoned;
    round_child_base <= add_child_base;
  end

  // Output control
  always_ff @(posedge clk) begin
    if (rst) begin
      box_valid <= 1'b0;
      box_last <= 1'b0;
      box_err <= 1'b0;
    end else begin
      box_valid <= round_valid;
      box_last <= round_valid & round_last;
      box_err <= round_valid & round_poisoned;
    end
  end

  always_ff @(posedge out_clk) begin
    box_ray_id <= round_ray;
    box_child_base <= round_child_base;
  end

  // Broadcast origin and scale per axis
  logic [7:0]  origin_head [3];
  logic        addend_dominant [3];
  logic        origin_dominant [3];
  logic [32:0] origin_window [3];
  logic [4:0]  addend_shift [3];
  logic        addend_sticky [3];
  logic        subtract [3];
  logic [8:0]  exponent_limit [3];
  logic [31:0] pass_value [3];
  logic        pass_negative_zero [3];
  logic        special [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    nfu_dequant_axis u_axis (
      .node_clk           (node_clk),
      .align_node_clk     (align_node_clk),
      .add_node_clk       (add_node_clk),
      .origin_raw         (line_raw[32*axis +: 32]),
      .scale_raw          (line_raw[96 + 8*axis +: 8]),
      .origin_head        (origin_head[axis]),
      .addend_dominant    (addend_dominant[axis]),
      .origin_dominant    (origin_dominant[axis]),
      .origin_window      (origin_window[axis]),
      .addend_shift       (addend_shift[axis]),
      .addend_sticky      (addend_sticky[axis]),
      .subtract           (subtract[axis]),
      .exponent_limit     (exponent_limit[axis]),
      .pass_value         (pass_value[axis]),
      .pass_negative_zero (pass_negative_zero[axis]),
      .special            (special[axis])
    );
  end

  // Lanes, with child b * SLOTS + s in slot s of beat b
  logic [31:0] bound [SLOTS][6];
  logic [7:0]  meta_out [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    // Select the meta byte of this beat's child
    logic [7:0] meta_next;
    logic [7:0] meta_align;
    logic [7:0] meta_add;

    always_comb begin
      meta_next = 8'd0;
      for (int beat = 0; beat < BEATS; beat++) begin
        if (align_beat == 3'(beat) && beat * SLOTS + slot < 6) begin
          meta_next = line_q[8 * (20 + beat * SLOTS + slot) +: 8];
        end
      end
    end

    always_ff @(posedge align_clk) begin
      meta_align <= meta_next;
    end

    always_ff @(posedge add_clk) begin
      meta_add <= meta_align;
    end

    always_ff @(posedge out_clk) begin
      meta_out[slot] <= meta_add;
    end

    assign box_meta[8*slot +: 8] = meta_out[slot];

    for (genvar plane = 0; plane < 6; plane++) begin : g_plane

      // Select the plane byte of this beat's child
      logic [7:0] plane_next;

      always_comb begin
        plane_next = 8'd0;
        for (int beat = 0; beat < BEATS; beat++) begin
          if (align_beat == 3'(beat) && beat * SLOTS + slot < 6) begin
            plane_next = line_q[8 * (26 + 6 * (beat * SLOTS + slot) + plane) +: 8];
          end
        end
      end

      nfu_dequant_lane #(
        .UPPER (plane >= 3)
      ) u_lane (
        .align_clk          (align_clk),
        .add_clk            (add_clk),
        .out_clk            (out_clk),
        .plane              (plane_next),
        .origin_head        (origin_head[plane % 3]),
        .addend_dominant    (addend_dominant[plane % 3]),
        .origin_dominant    (origin_dominant[plane % 3]),
        .origin_window      (origin_window[plane % 3]),
        .addend_shift       (addend_shift[plane % 3]),
        .addend_sticky      (addend_sticky[plane % 3]),
        .subtract           (subtract[plane % 3]),
        .exponent_limit     (exponent_limit[plane % 3]),
        .pass_value         (pass_value[plane % 3]),
        .pass_negative_zero (pass_negative_zero[plane % 3]),
        .special            (special[plane % 3]),
        .bound              (bound[slot][plane])
      );
    end

    assign box_lo_x[32*slot +: 32] = bound[slot][0];
    assign box_lo_y[32*slot +: 32] = bound[slot][1];
    assign box_lo_z[32*slot +: 32] = bound[slot][2];
    assign box_hi_x[32*slot +: 32] = bound[slot][3];
    assign box_hi_y[32*slot +: 32] = bound[slot][4];
    assign box_hi_z[32*slot +: 32] = bound[slot][5];
  end

  // Node loads come at most once per node time
  always @(posedge clk) begin
    if (!rst && node_load) begin
      assert (!align_valid || align_last);
    end
  end

endmodule
