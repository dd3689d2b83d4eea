// Message parser

module fse_parse
  import fse_parse_pkg::*;
#(
  parameter int CONVERTER_LANES = 8,
  parameter int COMMAND_BITS = 57
)
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         advance,
  input  logic                         advance_table,
  input  logic [7:0]                   epoch,
  input  logic [15:0]                  max_body,
  output logic                         parse_hold,

  input  logic                         in_valid,
  input  logic                         in_command,
  input  logic                         in_command_write,
  input  logic [COMMAND_BITS-1:0]      in_payload,
  input  logic [10:0]                  in_session,
  input  logic                         in_segment_first,
  input  logic                         in_segment_last,
  input  logic [255:0]                 in_data,
  input  logic [5:0]                   in_bytes,
  input  logic [31:0]                  in_soh_mask,
  input  parse_piece_t                 in_parse_piece,
  input  convert_piece_t               in_convert_piece,
  input  checksum_piece_t              in_checksum_piece,

  output logic                         out_valid,
  output logic                         out_command,
  output logic [COMMAND_BITS-1:0]      out_payload,
  output logic [10:0]                  out_session,
  output logic                         out_segment_first,
  output logic                         out_segment_last,
  output logic                         out_beat_first,
  output parse_piece_t                 out_parse_piece,
  output convert_piece_t               out_convert_piece,
  output checksum_piece_t              out_checksum_piece,
  output logic                         out_msg_end,
  output logic                         out_msg_ok,
  output msg_reason_e                  out_msg_reason,
  output logic                         out_msg_start,
  output field_slot_t [FIELD_SLOTS-1:0] out_slots,
  output field_lane_t [CONVERTER_LANES-1:0] out_lanes
);

  localparam int LANES = CONVERTER_LANES;
  localparam int SIDE_BITS = COMMAND_BITS + CONVERT_PIECE_BITS + CHECKSUM_PIECE_BITS;

  localparam logic [3:0] TABLE_LIFE = 4'd15;
  localparam int TABLE_ENTRIES = 6;

  // Register the reset for this region
  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Stage S4 to S6

  logic                         d_valid;
  logic                         d_command;
  logic                         d_command_write;
  logic [SIDE_BITS-1:0]         d_side;
  logic [10:0]                  d_session;
  logic                         d_segment_first;
  logic                         d_segment_last;
  logic                         d_beat_first;
  logic                         d_hunt;
  logic [255:0]                 d_data;
  logic [31:0]                  d_digit;
  logic [31:0]                  d_point;
  logic [31:0]                  d_minus;
  parse_piece_t                 d_parse_piece;
  logic [2:0]                   d_event;
  logic [5:0]                   d_event_position;
  logic                         d_start;
  logic [4:0]                   d_start_position;
  logic                         d_check_sum_start;
  logic [7:0]                   d_carried_old_sum;
  logic [2:0]                   d_carried_old_body;
  logic [7:0]                   d_carried_new_sum;
  logic [31:0]                  d_sum_mask;
  logic [31:0]                  d_body_mask;
  logic [5:0]                   d_window_low;
  logic [5:0]                   d_window_limit;
  logic [31:0]                  d_pass_mask;
  logic [2:0]                   d_body_kind;
  logic [16:0]                  d_body_value;
  logic [2:0]                   d_body_digits;
  logic [2:0]                   d_start_body_kind;
  logic [16:0]                  d_start_body_value;
  logic [2:0]                   d_start_body_digits;
  logic [2:0]                   d_check_kind;
  logic [16:0]                  d_check_value;
  logic [2:0]                   d_check_digits;
  logic [LANES-1:0]             d_lane_valid;
  logic [LANES-1:0]             d_lane_decimal;
  field_tag_e [LANES-1:0]       d_lane_tag;
  logic [LANES-1:0][4:0]        d_lane_start;
  logic [LANES-1:0][5:0]        d_lane_end;
  logic [LANES-1:0]             d_lane_continues;
  logic [LANES-1:0]             d_lane_final;
  logic [LANES-1:0][4:0]        d_lane_position;
  logic                         d_carry_valid;
  logic [3:0]                   d_carry_lane;
  logic [FIELD_SLOTS-1:0]       d_slot_valid;
  field_tag_e [FIELD_SLOTS-1:0] d_slot_tag;
  logic [FIELD_SLOTS-1:0][4:0]  d_slot_start;
  logic [FIELD_SLOTS-1:0][5:0]  d_slot_count;
  logic [FIELD_SLOTS-1:0][3:0]  d_slot_offset;
  logic [FIELD_SLOTS-1:0][4:0]  d_slot_position;

  fse_delimiter #(
    .LANES        (LANES),
    .COMMAND_BITS (SIDE_BITS)
  ) u_delimiter (
    .clk                 (clk),
    .rst                 (reset),
    .advance             (advance),
    .epoch               (epoch),
    .max_body            (max_body),
    .parse_hold          (parse_hold),
    .in_valid            (in_valid),
    .in_command          (in_command),
    .in_command_write    (in_command_write),
    .in_payload          ({in_payload, in_convert_piece, in_checksum_piece}),
    .in_session          (in_session),
    .in_segment_first    (in_segment_first),
    .in_segment_last     (in_segment_last),
    .in_data             (in_data),
    .in_bytes            (in_bytes),
    .in_soh_mask         (in_soh_mask),
    .in_parse_piece      (in_parse_piece),
    .out_valid           (d_valid),
    .out_command         (d_command),
    .out_command_write   (d_command_write),
    .out_payload         (d_side),
    .out_session         (d_session),
    .out_segment_first   (d_segment_first),
    .out_segment_last    (d_segment_last),
    .out_beat_first      (d_beat_first),
    .out_hunt            (d_hunt),
    .out_data            (d_data),
    .out_digit           (d_digit),
    .out_point           (d_point),
    .out_minus           (d_minus),
    .out_parse_piece     (d_parse_piece),
    .out_event           (d_event),
    .out_event_position  (d_event_position),
    .out_start           (d_start),
    .out_start_position  (d_start_position),
    .out_check_sum_start (d_check_sum_start),
    .out_carried_old_sum (d_carried_old_sum),
    .out_carried_old_body(d_carried_old_body),
    .out_carried_new_sum (d_carried_new_sum),
    .out_sum_mask        (d_sum_mask),
    .out_body_mask       (d_body_mask),
    .out_window_low      (d_window_low),
    .out_window_limit    (d_window_limit),
    .out_pass_mask       (d_pass_mask),
    .out_body_kind       (d_body_kind),
    .out_body_value      (d_body_value),
    .out_body_digits     (d_body_digits),
    .out_start_body_kind (d_start_body_kind),
    .out_start_body_value(d_start_body_value),
    .out_start_body_digits(d_start_body_digits),
    .out_check_kind      (d_check_kind),
    .out_check_value     (d_check_value),
    .out_check_digits    (d_check_digits),
    .out_lane_valid      (d_lane_valid),
    .out_lane_decimal    (d_lane_decimal),
    .out_lane_tag        (d_lane_tag),
    .out_lane_start      (d_lane_start),
    .out_lane_end        (d_lane_end),
    .out_lane_continues  (d_lane_continues),
    .out_lane_final      (d_lane_final),
    .out_lane_position   (d_lane_position),
    .out_carry_valid     (d_carry_valid),
    .out_carry_lane      (d_carry_lane),
    .out_slot_valid      (d_slot_valid),
    .out_slot_tag        (d_slot_tag),
    .out_slot_start      (d_slot_start),
    .out_slot_count      (d_slot_count),
    .out_slot_offset     (d_slot_offset),
    .out_slot_position   (d_slot_position)
  );

  logic [COMMAND_BITS-1:0] d_payload;
  convert_piece_t          d_convert_piece;
  checksum_piece_t         d_checksum_piece;

  assign {d_payload, d_convert_piece, d_checksum_piece} = d_side;

  logic take_input;

  assign take_input = advance_table && !parse_hold;

  // Stage S7

  // Look up the converter piece one stage early
  // The lookup sees the table as it will be in S8, so it takes the piece written and the entries aged in this cycle into account.
  logic           carry_loop_valid;
  logic [10:0]    carry_loop_session;
  logic           table_write;
  logic           release_ready;
  convert_piece_t convert_release;
  convert_piece_t convert_after;

  logic [TABLE_ENTRIES-1:0]       table_valid;
  logic [TABLE_ENTRIES-1:0][10:0] table_session;
  convert_piece_t                 table_piece [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0][3:0]  table_age;

  logic            s8_valid;
  logic            s8_command;
  logic            s8_command_write;
  logic [10:0]     s8_session;
  logic [10:0]     s9_session;
  logic            next_use_loop;
  logic            next_released;
  convert_piece_t  next_piece;

  // The result only counts in a cycle that advances, so the lookup takes the hold and not the stall.
  always_comb begin
    logic forward;
    forward = (s8_valid && !s8_command) ? (s8_session == d_session)
                                        : (carry_loop_valid && (carry_loop_session == d_session));
    next_piece = d_convert_piece;
    next_released = 1'b0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (table_valid[e] && (parse_hold || (table_age[e] != TABLE_LIFE)) && (table_session[e] == d_session)) begin
        next_piece = table_piece[e];
      end
    end
    if (release_ready && (s9_session == d_session)) begin
      next_piece = convert_release;
      next_released = 1'b1;
    end
    if (s8_valid && s8_command && s8_command_write && (s8_session == d_session)) begin
      next_piece = convert_piece_init();
      next_released = 1'b0;
    end
    next_use_loop = forward || !d_segment_first;
  end

  // Register S7
  logic [COMMAND_BITS-1:0]                  s8_payload;
  logic                                     s8_segment_first;
  logic                                     s8_segment_last;
  logic                                     s8_beat_first;
  parse_piece_t                             s8_parse_piece;
  logic                                     s8_carry_valid;
  logic [3:0]                               s8_carry_lane;
  logic                                     s8_lane_first_continues;
  logic [LANES-1:0][4:0]                    s8_lane_position;
  field_tag_e [LANES-1:0]                   s8_lane_tag;
  logic [LANES-1:0]                         s8_lane_final;
  logic [FIELD_SLOTS-1:0]                   s8_slot_valid;
  field_tag_e [FIELD_SLOTS-1:0]             s8_slot_tag;
  logic [FIELD_SLOTS-1:0][3:0]              s8_slot_offset;
  logic [FIELD_SLOTS-1:0][4:0]              s8_slot_position;
  logic [FIELD_SLOTS-1:0][4:0]              s8_slot_start;
  logic [FIELD_SLOTS-1:0][5:0]              s8_slot_count;
  logic [255:0]                             s8_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      s8_valid <= 1'b0;
    end else if (advance) begin
      s8_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s8_command <= d_command;
      s8_command_write <= d_command_write;
      s8_payload <= d_payload;
      s8_session <= d_session;
      s8_segment_first <= d_segment_first;
      s8_segment_last <= d_segment_last;
      s8_beat_first <= d_beat_first;
      s8_parse_piece <= d_parse_piece;
      s8_carry_valid <= d_carry_valid;
      s8_carry_lane <= d_carry_lane;
      s8_lane_first_continues <= d_lane_continues[0];
      s8_lane_position <= d_lane_position;
      s8_lane_tag <= d_lane_tag;
      s8_lane_final <= d_lane_final;
      s8_slot_valid <= d_slot_valid;
      s8_slot_tag <= d_slot_tag;
      s8_slot_offset <= d_slot_offset;
      s8_slot_position <= d_slot_position;
      s8_slot_start <= d_slot_start;
      s8_slot_count <= d_slot_count;
      s8_data <= d_data;
    end
  end

  // Stage S8

  lane_partial_t carry_loop;
  logic [26:0]   carry_loop_fraction;
  lane_partial_t loop_next;
  logic [26:0]   loop_next_fraction;
  lane_partial_t carry_next;
  logic [26:0]   s8_carry_fraction;
  logic          s8_fraction_released;
  logic [26:0]   carry_fraction;

  // Take the fraction of a piece released a stage ahead from the output register
  // The piece left S9 at the edge that brought this beat to S8, so its fraction is added up there and not
  // passed through the lookup.
  assign carry_fraction = s8_fraction_released ? out_convert_piece.fraction : s8_carry_fraction;

  logic s9_valid;
  logic s9_command;
  logic s9_command_write;

  // Convert numeric values in the lanes
  lane_partial_t [LANES-1:0]  lane_partial;
  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0]           lane_error;
  logic [LANES-1:0][63:0]     lane_number;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fse_converter #(
      .CONTINUES (l == 0)
    ) u_lane (
      .clk            (clk),
      .rst            (reset),
      .advance        (advance),
      .in_valid       (d_lane_valid[l]),
      .in_decimal     (d_lane_decimal[l]),
      .in_data        (d_data),
      .in_digit       (d_digit),
      .in_point       (d_point),
      .in_minus       (d_minus),
      .in_start       (d_lane_start[l]),
      .in_end         (d_lane_end[l]),
      .in_continues   (d_lane_continues[l]),
      .in_final       (d_lane_final[l]),
      .carry_next     (carry_next),
      .carry_fraction (carry_fraction),
      .partial        (lane_partial[l]),
      .out_valid      (lane_valid[l]),
      .out_error      (lane_error[l]),
      .out_number     (lane_number[l])
    );
  end

  // Carry the value cut by the beat end
  always_ff @(posedge clk) begin
    if (reset) begin
      carry_loop_valid <= 1'b0;
    end else if (advance && s8_valid && !s8_command) begin
      carry_loop_valid <= 1'b1;
    end
  end

  always_comb begin
    loop_next = carry_loop;
    loop_next_fraction = carry_loop_fraction;
    if (s8_valid && !s8_command && s8_carry_valid) begin
      loop_next = lane_partial[s8_carry_lane];
      loop_next_fraction = ((s8_carry_lane == 4'd0) && s8_lane_first_continues) ? carry_fraction : 27'd0;
    end
    if (s8_valid && s8_command && s8_command_write && (s8_session == carry_loop_session)) begin
      loop_next = '0;
      loop_next_fraction = 27'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s8_valid && !s8_command) begin
      carry_loop_session <= s8_session;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      carry_loop <= loop_next;
      carry_loop_fraction <= loop_next_fraction;
    end
  end

  // Choose the partial value that the first lane continues
  // The choice is made a stage early from the carried value as it stands after this edge, so that the first
  // lane's merge starts from registers.
  always_comb begin
    if (next_use_loop) begin
      carry_next = loop_next;
    end else begin
      carry_next.int_digits = next_piece.int_digits;
      carry_next.int_count = next_piece.int_count;
      carry_next.fraction_digits = 32'd0;
      carry_next.fraction_count = next_piece.fraction_count;
      carry_next.negative = next_piece.negative;
      carry_next.point = next_piece.point;
      carry_next.error = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s8_carry_fraction <= next_use_loop ? loop_next_fraction : next_piece.fraction;
      s8_fraction_released <= !next_use_loop && next_released;
    end
  end

  // Register S8
  logic                                     s9_segment_first;
  logic                                     s9_segment_last;
  logic                                     s9_beat_first;
  logic [COMMAND_BITS-1:0]                  s9_payload;
  parse_piece_t                             s9_parse_piece;
  logic                                     s9_carry_valid;
  logic [LANES-1:0][4:0]                    s9_lane_position;
  field_tag_e [LANES-1:0]                   s9_lane_tag;
  logic [LANES-1:0]                         s9_lane_final;
  logic [FIELD_SLOTS-1:0]                   s9_slot_valid;
  field_tag_e [FIELD_SLOTS-1:0]             s9_slot_tag;
  logic [FIELD_SLOTS-1:0][3:0]              s9_slot_offset;
  logic [FIELD_SLOTS-1:0][4:0]              s9_slot_position;
  logic [FIELD_SLOTS-1:0][4:0]              s9_slot_start;
  logic [FIELD_SLOTS-1:0][5:0]              s9_slot_count;
  logic [255:0]                             s9_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      s9_valid <= 1'b0;
    end else if (advance) begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s9_command <= s8_command;
      s9_command_write <= s8_command_write;
      s9_payload <= s8_payload;
      s9_session <= s8_session;
      s9_segment_first <= s8_segment_first;
      s9_segment_last <= s8_segment_last;
      s9_beat_first <= s8_beat_first;
      s9_parse_piece <= s8_parse_piece;
      s9_carry_valid <= s8_carry_valid;
      s9_lane_position <= s8_lane_position;
      s9_lane_tag <= s8_lane_tag;
      s9_lane_final <= s8_lane_final;
      s9_slot_valid <= s8_slot_valid;
      s9_slot_tag <= s8_slot_tag;
      s9_slot_offset <= s8_slot_offset;
      s9_slot_position <= s8_slot_position;
      s9_slot_start <= s8_slot_start;
      s9_slot_count <= s8_slot_count;
      s9_data <= s8_data;
    end
  end

  // Stage S7 to S9

  msg_event_t      message;
  checksum_piece_t checksum_piece;
  logic            open_before;
  logic [5:0]      end_position;
  logic            message_start;
  logic [4:0]      start_position;

  fse_checksum #(
    .LANES (LANES)
  ) u_checksum (
    .clk                (clk),
    .rst                (reset),
    .advance            (advance),
    .take_input         (take_input),
    .hold               (parse_hold),
    .max_body           (max_body),
    .in_valid           (d_valid),
    .in_command         (d_command),
    .in_command_write   (d_command_write),
    .in_session         (d_session),
    .in_segment_first   (d_segment_first),
    .in_segment_last    (d_segment_last),
    .in_hunt            (d_hunt),
    .in_data            (d_data),
    .in_piece           (d_checksum_piece),
    .in_event           (d_event),
    .in_event_position  (d_event_position),
    .in_start           (d_start),
    .in_start_position  (d_start_position),
    .in_check_sum_start (d_check_sum_start),
    .in_carried_old_sum (d_carried_old_sum),
    .in_carried_old_body(d_carried_old_body),
    .in_carried_new_sum (d_carried_new_sum),
    .in_sum_mask        (d_sum_mask),
    .in_body_mask       (d_body_mask),
    .in_window_low      (d_window_low),
    .in_window_limit    (d_window_limit),
    .in_pass_mask       (d_pass_mask),
    .in_body_kind       (d_body_kind),
    .in_body_value      (d_body_value),
    .in_body_digits     (d_body_digits),
    .in_start_body_kind (d_start_body_kind),
    .in_start_body_value(d_start_body_value),
    .in_start_body_digits(d_start_body_digits),
    .in_check_kind      (d_check_kind),
    .in_check_value     (d_check_value),
    .in_check_digits    (d_check_digits),
    .lane_valid         (lane_valid),
    .lane_error         (lane_error),
    .lane_position      (s9_lane_position),
    .out_event          (message),
    .out_piece          (checksum_piece),
    .out_open_before    (open_before),
    .out_end_position   (end_position),
    .out_start          (message_start),
    .out_start_position (start_position)
  );

  // Stage S9

  // Release the converter piece of a value cut by the segment end
  always_comb begin
    convert_release = convert_piece_init();
    if (s9_carry_valid && !s9_command) begin
      convert_release.int_digits = carry_loop.int_digits;
      convert_release.int_count = carry_loop.int_count;
      convert_release.fraction_count = carry_loop.fraction_count;
      convert_release.negative = carry_loop.negative;
      convert_release.point = carry_loop.point;
    end
  end

  // Add up the fraction digits in one sum, last digit in bits 3:0
  always_comb begin
    convert_after = convert_release;
    if (s9_carry_valid && !s9_command) begin
      convert_after.fraction = 27'(carry_loop.fraction_digits[31:28]) * 27'd10000000
                             + 27'(carry_loop.fraction_digits[27:24]) * 27'd1000000
                             + 27'(carry_loop.fraction_digits[23:20]) * 27'd100000
                             + 27'(carry_loop.fraction_digits[19:16]) * 27'd10000
                             + 27'(carry_loop.fraction_digits[15:12]) * 27'd1000
                             + 27'(carry_loop.fraction_digits[11:8]) * 27'd100
                             + 27'(carry_loop.fraction_digits[7:4]) * 27'd10
                             + 27'(carry_loop.fraction_digits[3:0]) + carry_loop_fraction;
    end
  end

  // Keep released converter pieces for sessions that come back soon
  logic [TABLE_ENTRIES-1:0] table_free;

  assign table_write = advance_table && s9_valid
                     && ((s9_command && s9_command_write) || (!s9_command && s9_segment_last));

  assign release_ready = s9_valid && ((s9_command && s9_command_write) || (!s9_command && s9_segment_last));

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      table_free[e] = !table_valid[e] || (table_session[e] == s9_session)
                    || (take_input && (table_age[e] == TABLE_LIFE));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= '0;
    end else if (take_input || table_write) begin
      logic placed;
      placed = 1'b0;
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (take_input && (table_age[e] == TABLE_LIFE)) begin
          table_valid[e] <= 1'b0;
        end
        if (table_write && table_valid[e] && (table_session[e] == s9_session)) begin
          table_valid[e] <= 1'b0;
        end
        if (table_write && !placed && table_free[e]) begin
          table_valid[e] <= 1'b1;
          placed = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_input || table_write) begin
      logic placed;
      placed = 1'b0;
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (take_input && (table_age[e] != TABLE_LIFE)) begin
          table_age[e] <= table_age[e] + 4'd1;
        end
        if (table_write && !placed && table_free[e]) begin
          table_session[e] <= s9_session;
          table_piece[e] <= convert_after;
          table_age[e] <= 4'd0;
          placed = 1'b1;
        end
      end
    end
  end

  table_overflow: assert property (@(posedge clk) disable iff (reset) table_write |-> |table_free);

  // Capture the text of each slot
  logic [FIELD_SLOTS-1:0][8*TEXT_BYTES-1:0] text;
  logic [FIELD_SLOTS-1:0][4:0]              text_count;

  always_comb begin
    for (int s = 0; s < FIELD_SLOTS; s++) begin
      logic [4:0] kept;
      logic [4:0] room;
      kept = kept_bytes(s9_slot_tag[s]);
      room = (5'(s9_slot_offset[s]) < kept) ? kept - 5'(s9_slot_offset[s]) : 5'd0;
      if (s < LONG_SLOTS) begin
        text[s] = (8*TEXT_BYTES)'(s9_data >> (8 * s9_slot_start[s]));
      end else begin
        text[s] = (8*TEXT_BYTES)'((8*SHORT_TEXT_BYTES)'(s9_data >> (8 * s9_slot_start[s])));
      end
      text_count[s] = (s9_slot_count[s] < 6'(room)) ? s9_slot_count[s][4:0] : room;
    end
  end

  // Check the kind of text in each slot
  for (genvar s = 0; s < FIELD_SLOTS; s++) begin : g_kind
    if (s < LONG_SLOTS) begin : g_long
      long_slot_text: assert property (@(posedge clk) disable iff (reset)
        (s9_valid && s9_slot_valid[s]) |-> is_long_text(s9_slot_tag[s]));
    end else begin : g_short
      short_slot_field: assert property (@(posedge clk) disable iff (reset)
        (s9_valid && s9_slot_valid[s]) |-> !is_long_text(s9_slot_tag[s]));
    end
  end

  // Fill the field slots and the lane values
  field_slot_t [FIELD_SLOTS-1:0] slots;
  field_lane_t [LANES-1:0]       lanes;

  always_comb begin
    for (int s = 0; s < FIELD_SLOTS; s++) begin
      logic after_start;
      logic in_message;
      after_start = message_start && (s9_slot_position[s] >= start_position);
      in_message = after_start || (open_before && (6'(s9_slot_position[s]) < end_position));
      slots[s].valid = s9_valid && s9_slot_valid[s] && in_message;
      slots[s].tag = s9_slot_tag[s];
      slots[s].after_start = after_start;
      slots[s].text_offset = s9_slot_offset[s];
      slots[s].text = text[s];
      slots[s].text_count = text_count[s];
    end
    for (int l = 0; l < LANES; l++) begin
      logic after_start;
      logic in_message;
      after_start = message_start && (s9_lane_position[l] >= start_position);
      in_message = after_start || (open_before && (6'(s9_lane_position[l]) < end_position));
      lanes[l].valid = s9_valid && lane_valid[l] && s9_lane_final[l] && in_message;
      lanes[l].tag = s9_lane_tag[l];
      lanes[l].after_start = after_start;
      lanes[l].number = lane_number[l];
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_msg_end <= 1'b0;
      out_msg_ok <= 1'b0;
      out_msg_start <= 1'b0;
    end else if (advance) begin
      out_valid <= s9_valid;
      out_msg_end <= s9_valid && message.msg_end;
      out_msg_ok <= s9_valid && message.msg_ok;
      out_msg_start <= s9_valid && message.msg_start;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_command <= s9_command;
      out_payload <= s9_payload;
      out_session <= s9_session;
      out_segment_first <= s9_segment_first;
      out_segment_last <= s9_segment_last;
      out_beat_first <= s9_beat_first;
      out_parse_piece <= s9_parse_piece;
      out_convert_piece <= convert_after;
      out_checksum_piece <= checksum_piece;
      out_msg_reason <= message.msg_reason;
      out_slots <= slots;
      out_lanes <= lanes;
    end
  end

endmodule
