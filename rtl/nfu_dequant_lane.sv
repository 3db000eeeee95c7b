// Dequantizer lane

module nfu_dequant_lane #(
  parameter bit UPPER = 1'b0
) (
  input  logic        align_clk,
  input  logic        add_clk,
  input  logic        out_clk,
  input  logic [7:0]  plane,
  input  logic [7:0]  origin_head,
  input  logic        addend_dominant,
  input  logic        origin_dominant,
  input  logic [32:0] origin_window,
  input  logic [4:0]  addend_shift,
  input  logic        addend_sticky,
  input  logic        subtract,
  input  logic [8:0]  exponent_limit,
  input  logic [31:0] pass_value,
  input  logic        pass_negative_zero,
  input  logic        special,
  output logic [31:0] bound
);

  // Align stage
  logic [7:0] plane_align;
  logic       addend_larger;

  always_ff @(posedge align_clk) begin
    plane_align <= plane;
    addend_larger <= addend_dominant | (~origin_dominant & (plane > origin_head));
  end

  // Place the addend in the sum window
  logic        plane_zero;
  logic [32:0] addend;

  always_comb begin
    plane_zero = plane_align == 8'd0;
    addend = {25'd0, plane_align} << addend_shift;
    if (addend_sticky) begin
      addend = {32'd0, ~plane_zero};
    end
  end

  // Add or subtract magnitudes, larger first
  logic [32:0] larger;
  logic [32:0] smaller;
  logic [33:0] sum;
  logic        result_negative;

  always_comb begin
    larger = addend_larger ? addend : origin_window;
    smaller = addend_larger ? origin_window : addend;
    if (subtract) begin
      sum = {1'b0, larger} - {1'b0, smaller};
    end else begin
      sum = {1'b0, larger} + {1'b0, smaller};
    end
    result_negative = subtract & ~addend_larger;
  end

  // Count leading zeros of the sum
  logic [5:0] lead;

  always_comb begin
    lead = 6'd34;
    for (int i = 0; i < 34; i++) begin
      if (sum[i]) begin
        lead = 6'(33 - i);
      end
    end
  end

  // Add stage
  logic [33:0] magnitude;
  logic [5:0]  magnitude_lead;
  logic        negative;
  logic        pass_through;

  always_ff @(posedge add_clk) begin
    magnitude <= sum;
    magnitude_lead <= lead;
    negative <= result_negative;
    pass_through <= plane_zero;
  end

  // Normalize, stopping at the subnormal exponent
  logic [5:0]  shift;
  logic [33:0] normalized;
  logic [8:0]  exponent_base;

  always_comb begin
    shift = magnitude_lead;
    if ({3'd0, magnitude_lead} > exponent_limit) begin
      shift = exponent_limit[5:0];
    end
    normalized = magnitude << shift;
    exponent_base = exponent_limit - {3'd0, shift};
  end

  // Round toward minus infinity on lower bounds, plus infinity on upper
  logic        inexact;
  logic        round_up;
  logic [31:0] packed_sum;
  logic        overflow;

  always_comb begin
    inexact = |normalized[9:0];
    round_up = inexact & (UPPER ? ~negative : negative);
    packed_sum = {exponent_base, 23'd0} + {8'd0, normalized[33:10]} + {31'd0, round_up};
    overflow = packed_sum[31:23] >= 9'd255;
  end

  // Select special results. A plane of 0 passes the origin through, because the window holds a
  // jammed origin when the exponent difference is large.
  logic [31:0] bound_next;

  always_comb begin
    bound_next = {negative, packed_sum[30:0]};
    if (overflow) begin
      bound_next = UPPER ? 32'h7F80_0000 : 32'h7F7F_FFFF;
    end
    if (magnitude_lead == 6'd34) begin
      bound_next = UPPER ? 32'h0000_0000 : 32'h8000_0000;
    end
    if (special | pass_through) begin
      bound_next = pass_value;
      bound_next[31] = pass_value[31] & ~(UPPER & pass_negative_zero);
    end
  end

  // Box output register
  always_ff @(posedge out_clk) begin
    bound <= bound_next;
  end

endmodule
