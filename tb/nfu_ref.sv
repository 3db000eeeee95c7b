// Arnica-NFU reference model

`timescale 1ns/1ps

package nfu_ref;

  typedef logic [511:0] line_t;
  typedef logic [1023:0] block_t;

  // Magnitudes are held in units of 2^-149, the smallest subnormal step, so
  // both operands and their sum are exact integers. The largest addend is
  // 255 * 2^128, which needs 286 bits.
  typedef logic [319:0] wide_t;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POSITIVE_INF = 32'h7F80_0000;
  localparam logic [31:0] LARGEST_FINITE = 32'h7F7F_FFFF;

  typedef struct packed {
    logic [2:0][31:0] lo;
    logic [2:0][31:0] hi;
    logic [7:0] meta;
  } child_t;

  // round an exact sign and magnitude once to binary32
  function automatic logic [31:0] round_single(bit sign, wide_t magnitude, bit toward_plus);
    int msb;
    int shift;
    int biased;
    wide_t mantissa;
    bit inexact;
    bit away;

    msb = -1;
    for (int word = 9; word >= 0 && msb < 0; word--) begin
      if (magnitude[32*word +: 32] != 0) begin
        for (int b = 31; b >= 0 && msb < 0; b--)
          if (magnitude[32*word + b]) msb = 32*word + b;
      end
    end

    // subnormal range is exact in these units
    if (msb < 23)
      return {sign, 8'd0, magnitude[22:0]};

    shift = msb - 23;
    mantissa = magnitude >> shift;
    inexact = (shift > 0) && ((magnitude & ((wide_t'(1) << shift) - 1)) != 0);
    biased = msb - 22;

    // directed rounding moves the magnitude up for RU of a positive sum or RD of a negative one
    away = sign ? !toward_plus : toward_plus;
    if (inexact && away) begin
      mantissa = mantissa + 1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        biased = biased + 1;
      end
    end

    if (biased >= 255)
      return away ? {sign, POSITIVE_INF[30:0]} : {sign, LARGEST_FINITE[30:0]};
    return {sign, biased[7:0], mantissa[22:0]};
  endfunction

  // origin + q * 2^(exponent - 127), rounded down or up
  function automatic logic [31:0] dequant(logic [31:0] origin, logic [7:0] exponent, logic [7:0] q, bit toward_plus);
    wide_t origin_mag;
    wide_t addend_mag;
    wide_t sum_mag;
    bit sum_sign;

    if (origin[30:23] == 8'hFF)
      return (origin[22:0] != 0) ? CANONICAL_NAN : origin;

    if (origin[30:23] == 0)
      origin_mag = wide_t'(origin[22:0]);
    else
      origin_mag = wide_t'({1'b1, origin[22:0]}) << (origin[30:23] - 1);
    addend_mag = wide_t'(q) << (int'(exponent) + 22);

    if (!origin[31]) begin
      sum_mag = origin_mag + addend_mag;
      sum_sign = 1'b0;
    end else if (addend_mag >= origin_mag) begin
      sum_mag = addend_mag - origin_mag;
      sum_sign = 1'b0;
    end else begin
      sum_mag = origin_mag - addend_mag;
      sum_sign = 1'b1;
    end

    // an exact zero from operands of opposite sign takes the rounding sign
    if (sum_mag == 0)
      return (origin[31] && !toward_plus) ? 32'h8000_0000 : 32'h0000_0000;

    return round_single(sum_sign, sum_mag, toward_plus);
  endfunction

  // expected bounds and meta of child c of a node line
  function automatic child_t node_child(line_t line, int c);
    child_t result;
    logic [31:0] origin;
    logic [7:0] exponent;
    logic [7:0] q_lo;
    logic [7:0] q_hi;

    for (int a = 0; a < 3; a++) begin
      origin = line[32*a +: 32];
      exponent = line[8*(12 + a) +: 8];
      q_lo = line[8*(26 + 6*c + a) +: 8];
      q_hi = line[8*(26 + 6*c + 3 + a) +: 8];
      result.lo[a] = dequant(origin, exponent, q_lo, 1'b0);
      result.hi[a] = dequant(origin, exponent, q_hi, 1'b1);
    end
    result.meta = line[8*(20 + c) +: 8];
    return result;
  endfunction

  function automatic logic [31:0] node_child_base(line_t line);
    return line[16*8 +: 32];
  endfunction

  // count field with 9 to 15 clamped to 8
  function automatic int block_count(block_t block);
    int count;
    count = int'(block[105*8 +: 4]);
    return (count > 8) ? 8 : count;
  endfunction

  // expected payload of beat 0 or 1 of a triangle block
  function automatic void tri_beat(input block_t block, input int beat,
                                   output logic [1151:0] vertex, output logic [11:0] index,
                                   output logic [3:0] mask);
    logic [71:0] index_field;
    int count;
    int t;
    int v;

    index_field = block[96*8 +: 72];
    count = block_count(block);
    vertex = '0;
    for (int s = 0; s < 4; s++) begin
      t = 4*beat + s;
      index[3*s +: 3] = t[2:0];
      mask[s] = (t < count);
      for (int j = 0; j < 3; j++) begin
        v = int'(index_field[9*t + 3*j +: 3]);
        for (int a = 0; a < 3; a++)
          vertex[288*s + 96*j + 32*a +: 32] = block[8*(12*v + 4*a) +: 32];
      end
    end
  endfunction

endpackage
