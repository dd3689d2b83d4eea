// Decimal converter lane

module fse_converter
  import fse_parse_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          advance,

  input  logic          in_valid,
  input  logic          in_decimal,
  input  logic [255:0]  in_data,
  input  logic [4:0]    in_start,
  input  logic [5:0]    in_count,
  input  logic          in_continues,
  input  logic          in_final,

  input  lane_partial_t carry_in,
  input  logic [26:0]   carry_fraction,
  output lane_partial_t partial,

  output logic          out_valid,
  output logic          out_error,
  output logic [63:0]   out_number,
  output convert_piece_t out_piece
);

  localparam logic [7:0] CHAR_POINT = 8'h2E;
  localparam logic [7:0] CHAR_MINUS = 8'h2D;

  // Classify the bytes of the fragment in place
  logic [5:0]  window_end;
  logic [31:0] in_window;
  logic [31:0] is_digit;
  logic [31:0] is_point;
  logic        minus_first;
  logic [31:0] in_body;
  logic [31:0] body_point;
  logic [31:0] bad_byte;

  assign window_end = 6'(in_start) + in_count;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      in_window[k] = (6'(k) >= 6'(in_start)) && (6'(k) < window_end);
      is_digit[k] = (in_data[8*k +: 8] >= 8'h30) && (in_data[8*k +: 8] <= 8'h39);
      is_point[k] = in_data[8*k +: 8] == CHAR_POINT;
    end
  end

  // Accept a minus sign only as the first byte of a decimal value
  assign minus_first = in_decimal && !in_continues && (in_count != 6'd0)
                     && (in_data[8*in_start +: 8] == CHAR_MINUS);

  always_comb begin
    in_body = in_window;
    in_body[in_start] = in_window[in_start] && !minus_first;
    body_point = in_body & is_point;
    bad_byte = in_body & ~is_digit & ~is_point;
  end

  // Find the first decimal point
  logic [31:0] point_before;
  logic [31:0] first_point;
  logic        second_point;
  logic        has_point;
  logic [5:0]  point_position;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 32; k++) begin
      point_before[k] = seen;
      seen = seen | body_point[k];
    end
    first_point = body_point & ~point_before;
    second_point = |(body_point & point_before);
    has_point = |body_point;
    point_position = window_end;
    for (int k = 0; k < 32; k++) begin
      if (first_point[k]) begin
        point_position = 6'(k);
      end
    end
  end

  // Count integer and fraction digits of the fragment
  logic [5:0]  integer_first;
  logic [5:0]  integer_count;
  logic [5:0]  fraction_count;

  assign integer_first = 6'(in_start) + 6'(minus_first);
  assign integer_count = point_position - integer_first;
  assign fraction_count = has_point ? window_end - point_position - 6'd1 : 6'd0;

  // Align digits around the point by one rotation
  logic [3:0]  nibble [32];
  logic [3:0]  rotated [32];
  logic [39:0] integer_digits;
  logic [31:0] fraction_digits;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      nibble[k] = in_data[8*k +: 4];
    end
    for (int k = 0; k < 32; k++) begin
      rotated[k] = nibble[(k + 32'(point_position[4:0])) % 32];
    end
    for (int i = 0; i < 10; i++) begin
      integer_digits[4*i +: 4] = (6'(i) < integer_count) ? rotated[31-i] : 4'd0;
    end
    for (int f = 0; f < 8; f++) begin
      fraction_digits[28-4*f +: 4] = (6'(f) < fraction_count) ? rotated[1+f] : 4'd0;
    end
  end

  // Read a continuation after the point as fraction digits only
  logic [31:0] tail_digits;
  logic        tail_error;

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      tail_digits[28-4*f +: 4] = (6'(f) < in_count) ? nibble[(f + 32'(in_start)) % 32] : 4'd0;
    end
  end

  assign tail_error = |(in_window & ~is_digit);

  // Collect fragment errors
  logic fragment_error;

  assign fragment_error = (|bad_byte) || second_point
                        || (has_point && !in_decimal)
                        || (integer_count > 6'd10);

  // Register the fragment
  logic          s8_valid;
  logic          s8_decimal;
  logic          s8_continues;
  logic          s8_final;
  lane_partial_t s8_fragment;
  logic [31:0]   s8_tail_digits;
  logic [3:0]    s8_tail_count;
  logic          s8_tail_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else if (advance) begin
      s8_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s8_decimal <= in_decimal;
      s8_continues <= in_continues;
      s8_final <= in_final;
      s8_fragment.int_digits <= integer_digits;
      s8_fragment.int_count <= (integer_count > 6'd10) ? 4'd11 : integer_count[3:0];
      s8_fragment.fraction_digits <= fraction_digits;
      s8_fragment.fraction_count <= (fraction_count > 6'd8) ? 4'd8 : fraction_count[3:0];
      s8_fragment.negative <= minus_first;
      s8_fragment.point <= has_point;
      s8_fragment.error <= fragment_error;
      s8_tail_digits <= tail_digits;
      s8_tail_count <= (in_count > 6'd8) ? 4'd8 : in_count[3:0];
      s8_tail_error <= tail_error;
    end
  end

  // Merge with the carried partial value
  logic [4:0]    merged_int_count;
  logic [4:0]    merged_fraction_count;
  lane_partial_t merged;

  assign merged_int_count = 5'(carry_in.int_count) + 5'(s8_fragment.int_count);
  assign merged_fraction_count = 5'(carry_in.fraction_count) + 5'(s8_tail_count);

  always_comb begin
    merged = s8_fragment;
    if (s8_continues) begin
      merged.negative = carry_in.negative;
      merged.point = carry_in.point | s8_fragment.point;
      if (carry_in.point) begin
        merged.error = carry_in.error | s8_tail_error;
        merged.int_digits = carry_in.int_digits;
        merged.int_count = carry_in.int_count;
        merged.fraction_digits = carry_in.fraction_digits
                               | (s8_tail_digits >> (4 * carry_in.fraction_count));
        merged.fraction_count = (merged_fraction_count > 5'd8) ? 4'd8 : merged_fraction_count[3:0];
      end else begin
        merged.error = carry_in.error | s8_fragment.error | (merged_int_count > 5'd10);
        merged.int_digits = (carry_in.int_digits << (4 * s8_fragment.int_count))
                          | s8_fragment.int_digits;
        merged.int_count = (merged_int_count > 5'd10) ? 4'd11 : merged_int_count[3:0];
      end
    end
    if (s8_final && (merged.int_count == 4'd0)) begin
      merged.error = 1'b1;
    end
  end

  assign partial = merged;

  // Register the merged value
  logic          s9_valid;
  logic          s9_decimal;
  lane_partial_t s9_merged;
  logic [26:0]   s9_carry_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else if (advance) begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s9_decimal <= s8_decimal;
      s9_merged <= merged;
      s9_carry_fraction <= s8_continues ? carry_fraction : 27'd0;
    end
  end

  // Convert to binary
  logic [33:0] integer_value;
  logic [26:0] fraction_value;
  logic [63:0] magnitude;
  logic        too_large;

  assign integer_value = digits_to_binary(s9_merged.int_digits);
  assign fraction_value = 27'(digits_to_binary({8'd0, s9_merged.fraction_digits})) + s9_carry_fraction;
  assign magnitude = 64'(integer_value) * 64'd100000000 + 64'(fraction_value);
  assign too_large = !s9_decimal && (integer_value[33:32] != 2'd0);

  assign out_valid = s9_valid;
  assign out_error = s9_merged.error | too_large;

  always_comb begin
    out_piece.int_digits = s9_merged.int_digits;
    out_piece.int_count = s9_merged.int_count;
    out_piece.fraction = fraction_value;
    out_piece.fraction_count = s9_merged.fraction_count;
    out_piece.negative = s9_merged.negative;
    out_piece.point = s9_merged.point;
  end

  always_comb begin
    if (!s9_decimal) begin
      out_number = {32'd0, integer_value[31:0]};
    end else if (s9_merged.negative) begin
      out_number = -magnitude;
    end else begin
      out_number = magnitude;
    end
  end

endmodule
