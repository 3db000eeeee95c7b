// Dequantizer axis broadcast

module nfu_dequant_axis (
  input  logic        node_clk,
  input  logic        align_node_clk,
  input  logic        add_node_clk,
  input  logic [31:0] origin_raw,
  input  logic [7:0]  scale_raw,
  output logic [7:0]  origin_head,
  output logic        addend_dominant,
  output logic        origin_dominant,
  output logic [32:0] origin_window,
  output logic [4:0]  addend_shift,
  output logic        addend_sticky,
  output logic        subtract,
  output logic [8:0]  exponent_limit,
  output logic [31:0] pass_value,
  output logic        pass_negative_zero,
  output logic        special
);

  // Node stage. Decode only shallow fields here, because the data macro outputs arrive late in the
  // cycle. The exponent difference is taken in the align stage.
  logic        origin_sign;
  logic [23:0] origin_significand;
  logic [7:0]  origin_exponent;
  logic [7:0]  scale;
  logic        origin_nan;
  logic        origin_inf;

  // Unpack origin and scale
  logic raw_exponent_zero;
  logic raw_exponent_ones;
  logic raw_fraction_zero;

  always_comb begin
    raw_exponent_zero = origin_raw[30:23] == 8'd0;
    raw_exponent_ones = origin_raw[30:23] == 8'hFF;
    raw_fraction_zero = origin_raw[22:0] == 23'd0;
  end

  always_ff @(posedge node_clk) begin
    origin_sign <= origin_raw[31];
    origin_significand <= {~raw_exponent_zero, origin_raw[22:0]};
    origin_exponent <= raw_exponent_zero ? 8'd1 : origin_raw[30:23];
    scale <= scale_raw;
    origin_nan <= raw_exponent_ones & ~raw_fraction_zero;
    origin_inf <= raw_exponent_ones & raw_fraction_zero;
  end

  // Distance from the origin LSB up to the addend LSB
  logic [9:0]        distance;
  logic signed [9:0] distance_signed;
  logic              window_on_origin;

  always_comb begin
    distance = {2'b00, scale} + 10'd23 - {2'b00, origin_exponent};
    distance_signed = distance;
    window_on_origin = distance_signed <= 10'sd16;
    addend_dominant = distance_signed > 10'sd25;
    origin_dominant = distance_signed < 10'sd16;
  end

  // Origin bits above the addend LSB, compared in the middle range
  logic [3:0] head_shift;

  always_comb begin
    head_shift = 4'(distance - 10'd16);
    origin_head = origin_significand[23:16] >> head_shift;
  end

  // Align the origin in the sum window, jamming lost bits into bit 0. The window LSB lies 9 bits below
  // the origin LSB up to distance 16 and 25 bits below the addend LSB above it. Bits are lost only when
  // the addend dominates, and then the result LSB is at least two window units, so the jammed bit acts
  // as a sticky bit and still lets a borrow through.
  logic [5:0]  origin_shift;
  logic [65:0] origin_spread;
  logic [32:0] window_next;

  always_comb begin
    origin_shift = 6'd0;
    if (!window_on_origin) begin
      origin_shift = (distance_signed > 10'sd50) ? 6'd34 : 6'(distance - 10'd16);
    end
    origin_spread = {origin_significand, 9'd0, 33'd0} >> origin_shift;
    window_next = {origin_spread[65:34], origin_spread[33] | (|origin_spread[32:0])};
  end

  // Place the addend. Below distance -9 it is under a quarter of the origin LSB and only sets the sticky bit.
  logic [4:0] shift_next;
  logic       sticky_next;

  always_comb begin
    shift_next = window_on_origin ? 5'(distance + 10'd9) : 5'd25;
    sticky_next = distance_signed < -10'sd9;
  end

  // Biased exponent of the window top less one, which is the largest normalizing shift
  logic [8:0] limit_next;

  always_comb begin
    limit_next = window_on_origin ? {1'b0, origin_exponent} : {1'b0, scale} + 9'd7;
  end

  // Value for NaN and infinite origins and for q = 0
  logic [31:0] pass_next;
  logic        negative_zero_next;

  always_comb begin
    pass_next = {origin_sign, origin_significand[23] ? origin_exponent : 8'd0, origin_significand[22:0]};
    if (origin_nan) begin
      pass_next = 32'h7FC0_0000;
    end
    negative_zero_next = origin_sign & (origin_significand == 24'd0);
  end

  // Broadcast to the add stage
  logic [8:0]  limit_align;
  logic [31:0] pass_align;
  logic        negative_zero_align;
  logic        special_align;

  always_ff @(posedge align_node_clk) begin
    origin_window <= window_next;
    addend_shift <= shift_next;
    addend_sticky <= sticky_next;
    subtract <= origin_sign;
    limit_align <= limit_next;
    pass_align <= pass_next;
    negative_zero_align <= negative_zero_next;
    special_align <= origin_nan | origin_inf;
  end

  // Broadcast to the round stage
  always_ff @(posedge add_node_clk) begin
    exponent_limit <= limit_align;
    pass_value <= pass_align;
    pass_negative_zero <= negative_zero_align;
    special <= special_align;
  end

endmodule
