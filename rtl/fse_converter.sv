// Decimal converter lane

module fse_converter
  import fse_parse_pkg::*;
#(
  parameter bit CONTINUES = 1'b0
)
(
  input  logic          clk,
  input  logic          rst,
  input  logic          advance,

  input  logic          in_valid,
  input  logic          in_decimal,
  input  logic [255:0]  in_data,
  input  logic [31:0]   in_digit,
  input  logic [31:0]   in_point,
  input  logic [31:0]   in_minus,
  input  logic [4:0]    in_start,
  input  logic [5:0]    in_end,
  input  logic          in_continues,
  input  logic          in_final,

  // Only the first lane reads the carried value
  // The partial value comes with the fragment and is registered here, the fraction a stage later.
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_partial_t carry_next,
  input  logic [26:0]   carry_fraction,
  /* verilator lint_on UNUSEDSIGNAL */
  output lane_partial_t partial,

  output logic          out_valid,
  output logic          out_error,
  output logic [63:0]   out_number
);

  // Correction that turns the sum of inverted pairs into the negative value
  localparam logic [63:0] NEGATE = 64'hEE327A792E322436;

  // Mark every byte that has a set bit below it
  function automatic logic [31:0] prefix_or(input logic [31:0] bits);
    logic [31:0] level;
    level = bits << 1;
    for (int l = 0; l < 5; l++) begin
      level = level | (level << (1 << l));
    end
    return level;
  endfunction

  // Stage S7

  // Classify the bytes of the fragment in place
  logic [31:0] at_or_after_start;
  logic [31:0] in_window;
  logic [31:0] is_digit;
  logic [31:0] is_point;
  logic        minus_first;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      at_or_after_start[k] = 5'(k) >= in_start;
      in_window[k] = at_or_after_start[k] && (6'(k) < in_end);
    end
  end

  assign is_digit = in_digit;
  assign is_point = in_point;

  // Accept a minus sign only as the first byte of a decimal value
  assign minus_first = in_decimal && !in_continues && in_window[in_start] && in_minus[in_start];

  // Find the first decimal point, or the end when there is none
  logic [31:0] point_seen;
  logic [31:0] point_before;
  logic [31:0] stop;
  logic [31:0] stop_before;
  logic [31:0] first_stop;
  logic        second_point;
  logic        has_point;
  logic [5:0]  point_position;

  always_comb begin
    point_seen = is_point & at_or_after_start;
    for (int k = 0; k < 32; k++) begin
      stop[k] = point_seen[k] || (6'(k) == in_end);
    end
  end

  assign point_before = prefix_or(point_seen);
  assign stop_before = prefix_or(stop);

  always_comb begin
    first_stop = stop & ~stop_before;
    second_point = |(point_seen & in_window & point_before);
    has_point = |(point_seen & in_window);
    point_position[5] = !(|stop);
    for (int b = 0; b < 5; b++) begin
      logic hit;
      hit = 1'b0;
      for (int k = 0; k < 32; k++) begin
        if (k[b]) begin
          hit = hit | first_stop[k];
        end
      end
      point_position[b] = hit;
    end
  end

  // Count integer and fraction digits of the fragment
  logic [5:0] integer_first;
  logic [5:0] integer_count;
  logic [5:0] fraction_count;

  assign integer_first = 6'(in_start) + 6'(minus_first);
  assign integer_count = point_position - integer_first;
  assign fraction_count = has_point ? in_end - point_position - 6'd1 : 6'd0;

  // Rotate digits and their part flags around the point
  logic [5:0]  marked [32];
  logic [5:0]  rotated [32];
  logic [39:0] integer_digits;
  logic [31:0] fraction_digits;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      marked[k] = {in_window[k] && is_digit[k] && point_before[k],
                   in_window[k] && is_digit[k] && !point_before[k],
                   in_data[8*k +: 4]};
    end
    for (int k = 0; k < 32; k++) begin
      rotated[k] = marked[(k + 32'(point_position[4:0])) % 32];
    end
    for (int i = 0; i < 10; i++) begin
      integer_digits[4*i +: 4] = rotated[31-i][4] ? rotated[31-i][3:0] : 4'd0;
    end
    for (int f = 0; f < 8; f++) begin
      fraction_digits[28-4*f +: 4] = rotated[1+f][5] ? rotated[1+f][3:0] : 4'd0;
    end
  end

  // Collect fragment errors
  logic [31:0] bad_byte;
  logic        fragment_error;

  always_comb begin
    bad_byte = in_window & ~is_digit & ~is_point;
    bad_byte[in_start] = bad_byte[in_start] && !minus_first;
  end

  assign fragment_error = (|bad_byte) || second_point
                        || (has_point && !in_decimal)
                        || (integer_count > 6'd10);

  // Register the fragment
  // The sign of a decimal is settled here, from the carried value for a continued one, so that the pairs can be
  // inverted as soon as they are formed.
  logic          s8_valid;
  logic          s8_decimal;
  logic          s8_negate;
  logic          s8_final;
  lane_partial_t s8_fragment;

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
      s8_negate <= in_decimal && ((CONTINUES && in_continues) ? carry_next.negative : minus_first);
      s8_final <= in_final;
      s8_fragment.int_digits <= integer_digits;
      s8_fragment.int_count <= (integer_count > 6'd10) ? 4'd11 : integer_count[3:0];
      s8_fragment.fraction_digits <= fraction_digits;
      s8_fragment.fraction_count <= (fraction_count > 6'd8) ? 4'd8 : fraction_count[3:0];
      s8_fragment.negative <= minus_first;
      s8_fragment.point <= has_point;
      s8_fragment.error <= fragment_error;
    end
  end

  // Stage S8

  // Merge with the carried partial value
  // Only the first lane can continue a value, so the other lanes carry no merge logic.
  lane_partial_t merged;
  logic [26:0]   fraction_in;

  if (CONTINUES) begin : g_merge
    lane_partial_t s8_carry;
    logic          s8_continues;
    logic          s8_resume;
    logic          s8_append;
    logic [31:0]   tail_digits;
    logic [31:0]   s8_tail_digits;
    logic [3:0]    s8_tail_count;
    logic          s8_tail_error;

    // Keep the leading digits for a value whose point came earlier
    // A continued fragment starts at byte 0, so its leading digits sit in place.
    always_comb begin
      for (int f = 0; f < 8; f++) begin
        tail_digits[28-4*f +: 4] = in_window[f] ? in_data[8*f +: 4] : 4'd0;
      end
    end

    // Register the carried value with the fragment
    // The merge cases are decoded and the leading digits moved behind the carried ones here, which keeps the
    // selects and the shift out of the merge stage.
    always_ff @(posedge clk) begin
      if (advance) begin
        s8_carry <= carry_next;
        s8_continues <= in_continues;
        s8_resume <= in_continues && carry_next.point;
        s8_append <= in_continues && !carry_next.point;
        s8_tail_digits <= tail_digits >> (4 * carry_next.fraction_count);
        s8_tail_count <= (in_end > 6'd8) ? 4'd8 : in_end[3:0];
        s8_tail_error <= |(in_window & ~is_digit);
      end
    end

    logic [4:0] merged_int_count;
    logic [4:0] merged_fraction_count;

    assign merged_int_count = 5'(s8_carry.int_count) + 5'(s8_fragment.int_count);
    assign merged_fraction_count = 5'(s8_carry.fraction_count) + 5'(s8_tail_count);

    always_comb begin
      merged = s8_fragment;
      if (s8_continues) begin
        merged.negative = s8_carry.negative;
        merged.point = s8_carry.point | s8_fragment.point;
      end
      if (s8_resume) begin
        merged.error = s8_carry.error | s8_tail_error;
        merged.int_digits = s8_carry.int_digits;
        merged.int_count = s8_carry.int_count;
        merged.fraction_digits = s8_carry.fraction_digits | s8_tail_digits;
        merged.fraction_count = (merged_fraction_count > 5'd8) ? 4'd8 : merged_fraction_count[3:0];
      end
      if (s8_append) begin
        merged.error = s8_carry.error | s8_fragment.error | (merged_int_count > 5'd10);
        merged.int_digits = (s8_carry.int_digits << (4 * s8_fragment.int_count)) | s8_fragment.int_digits;
        merged.int_count = (merged_int_count > 5'd10) ? 4'd11 : merged_int_count[3:0];
      end
      if (s8_final && (merged.int_count == 4'd0)) begin
        merged.error = 1'b1;
      end
    end

    assign fraction_in = s8_continues ? carry_fraction : 27'd0;
  end else begin : g_alone
    always_comb begin
      merged = s8_fragment;
      if (s8_final && (s8_fragment.int_count == 4'd0)) begin
        merged.error = 1'b1;
      end
    end

    assign fraction_in = 27'd0;
  end

  assign partial = merged;

  // Pair the digits of each part
  logic [4:0][6:0] integer_pair;
  logic [3:0][6:0] fraction_pair;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      integer_pair[k] = 7'(merged.int_digits[8*k+4 +: 4]) * 7'd10 + 7'(merged.int_digits[8*k +: 4]);
    end
    for (int k = 0; k < 4; k++) begin
      fraction_pair[k] = 7'(merged.fraction_digits[8*k+4 +: 4]) * 7'd10 + 7'(merged.fraction_digits[8*k +: 4]);
    end
  end

  // Place the pairs, units of 10^-8 for decimals and of 1 for integers
  // A negative value adds the inverted pairs and one constant, so the sign costs no second carry chain. The
  // pairs are placed after they are formed, which keeps the decimal flag off the head of the path.
  logic [8:0][6:0] term;
  logic [26:0]     fraction;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      term[k] = s8_decimal ? fraction_pair[k] ^ {7{s8_negate}} : integer_pair[k];
    end
    term[4] = s8_decimal ? integer_pair[0] ^ {7{s8_negate}} : integer_pair[4];
    for (int k = 1; k < 5; k++) begin
      term[k + 4] = s8_decimal ? integer_pair[k] ^ {7{s8_negate}} : 7'd0;
    end
    fraction = fraction_in ^ {27{s8_negate}};
  end

  // Weigh the pairs by powers of one hundred in three groups
  // The low group holds the whole value of an integer. The middle and high groups count in units of 2^10 and 2^14,
  // the zero bits that their weights end in, and the constant is split at bit 14 so that its low part rides in the
  // low group.
  logic [33:0] low_sum;
  logic [36:0] middle_sum;
  logic [49:0] high_sum;

  always_comb begin
    low_sum = 34'(term[4]) * 34'd100000000 + 34'(term[3]) * 34'd1000000 + 34'(term[2]) * 34'd10000
            + 34'(term[1]) * 34'd100 + 34'(term[0]) + 34'(fraction) + (s8_negate ? 34'(NEGATE[13:0]) : 34'd0);
    middle_sum = 37'(term[6]) * 37'd976562500 + 37'(term[5]) * 37'd9765625;
    high_sum = 50'(term[8]) * 50'd610351562500 + 50'(term[7]) * 50'd6103515625
             + (s8_negate ? NEGATE[63:14] : 50'd0);
  end

  // Register the weighed groups
  logic        s9_valid;
  logic        s9_decimal;
  logic        s9_error;
  logic [33:0] s9_low_sum;
  logic [36:0] s9_middle_sum;
  logic [49:0] s9_high_sum;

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
      s9_error <= merged.error;
      s9_low_sum <= low_sum;
      s9_middle_sum <= middle_sum;
      s9_high_sum <= high_sum;
    end
  end

  // Stage S9

  // Add the groups
  logic [63:0] signed_value;

  assign signed_value = {s9_high_sum, 14'd0} + {17'd0, s9_middle_sum, 10'd0} + {30'd0, s9_low_sum};

  // Flag integers of 2^32 and above
  // An integer lies whole in the low group, so the flag comes from registers and not from the sum.
  logic too_large;

  assign too_large = !s9_decimal && (s9_low_sum[33:32] != 2'd0);

  assign out_valid = s9_valid;
  assign out_error = s9_error || too_large;
  assign out_number = signed_value;

endmodule
