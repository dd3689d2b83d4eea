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
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_partial_t carry_in,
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
  logic          s8_valid;
  logic          s8_decimal;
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
    logic        s8_continues;
    logic [31:0] s8_tail_digits;
    logic [3:0]  s8_tail_count;
    logic        s8_tail_error;

    // Keep the leading digits for a value whose point came earlier
    // A continued fragment starts at byte 0, so its leading digits sit in place.
    always_ff @(posedge clk) begin
      if (advance) begin
        s8_continues <= in_continues;
        for (int f = 0; f < 8; f++) begin
          s8_tail_digits[28-4*f +: 4] <= in_window[f] ? in_data[8*f +: 4] : 4'd0;
        end
        s8_tail_count <= (in_end > 6'd8) ? 4'd8 : in_end[3:0];
        s8_tail_error <= |(in_window & ~is_digit);
      end
    end

    logic [4:0] merged_int_count;
    logic [4:0] merged_fraction_count;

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
          merged.fraction_digits = carry_in.fraction_digits | (s8_tail_digits >> (4 * carry_in.fraction_count));
          merged.fraction_count = (merged_fraction_count > 5'd8) ? 4'd8 : merged_fraction_count[3:0];
        end else begin
          merged.error = carry_in.error | s8_fragment.error | (merged_int_count > 5'd10);
          merged.int_digits = (carry_in.int_digits << (4 * s8_fragment.int_count)) | s8_fragment.int_digits;
          merged.int_count = (merged_int_count > 5'd10) ? 4'd11 : merged_int_count[3:0];
        end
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

  // Pair the digits, units of 10^-8 for decimals and of 1 for integers
  logic [71:0]     aligned;
  logic [8:0][6:0] pair;

  always_comb begin
    aligned = s8_decimal ? {merged.int_digits, merged.fraction_digits} : {32'd0, merged.int_digits};
    for (int j = 0; j < 9; j++) begin
      pair[j] = 7'(aligned[8*j+4 +: 4]) * 7'd10 + 7'(aligned[8*j +: 4]);
    end
  end

  // Register the pairs
  logic            s9_valid;
  logic            s9_decimal;
  logic            s9_negative;
  logic            s9_error;
  logic [8:0][6:0] s9_pair;
  logic [26:0]     s9_carry_fraction;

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
      s9_negative <= s8_decimal && merged.negative;
      s9_error <= merged.error;
      s9_pair <= pair;
      s9_carry_fraction <= fraction_in;
    end
  end


  // Stage S9

  // Weigh the pairs by powers of one hundred
  // A negative value adds the inverted pairs and one constant, so the sign costs no second carry chain.
  logic [63:0] signed_value;

  always_comb begin
    logic [8:0][6:0] term;
    logic [26:0]     fraction;
    for (int j = 0; j < 9; j++) begin
      term[j] = s9_pair[j] ^ {7{s9_negative}};
    end
    fraction = s9_carry_fraction ^ {27{s9_negative}};
    signed_value = 64'(term[8]) * 64'd10000000000000000 + 64'(term[7]) * 64'd100000000000000
                 + 64'(term[6]) * 64'd1000000000000 + 64'(term[5]) * 64'd10000000000
                 + 64'(term[4]) * 64'd100000000 + 64'(term[3]) * 64'd1000000
                 + 64'(term[2]) * 64'd10000 + 64'(term[1]) * 64'd100 + 64'(term[0])
                 + 64'(fraction) + (s9_negative ? NEGATE : 64'd0);
  end

  // Flag integers of 2^32 and above
  logic too_large;

  assign too_large = !s9_decimal && (signed_value[33:32] != 2'd0);

  assign out_valid = s9_valid;
  assign out_error = s9_error || too_large;
  assign out_number = signed_value;

endmodule
