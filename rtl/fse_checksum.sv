// Checksum and body length

module fse_checksum
  import fse_parse_pkg::*;
#(
  parameter int LANES = 8
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  take_input,
  input  logic                  hold,
  input  logic [15:0]           max_body,

  input  logic                  in_valid,
  input  logic                  in_command,
  input  logic                  in_command_write,
  input  logic [10:0]           in_session,
  input  logic                  in_segment_first,
  input  logic                  in_segment_last,
  input  logic                  in_hunt,
  input  logic [255:0]          in_data,
  input  checksum_piece_t       in_piece,
  input  logic [2:0]            in_event,
  input  logic [5:0]            in_event_position,
  input  logic                  in_start,
  input  logic [4:0]            in_start_position,
  input  logic                  in_check_sum_start,
  input  logic [7:0]            in_carried_old_sum,
  input  logic [2:0]            in_carried_old_body,
  input  logic [7:0]            in_carried_new_sum,
  input  logic [31:0]           in_sum_mask,
  input  logic [31:0]           in_body_mask,
  input  logic [5:0]            in_window_low,
  input  logic [5:0]            in_window_limit,
  input  logic [31:0]           in_pass_mask,
  input  logic [2:0]            in_body_kind,
  input  logic [16:0]           in_body_value,
  input  logic [2:0]            in_body_digits,
  input  logic [2:0]            in_start_body_kind,
  input  logic [16:0]           in_start_body_value,
  input  logic [2:0]            in_start_body_digits,
  input  logic [2:0]            in_check_kind,
  input  logic [16:0]           in_check_value,
  input  logic [2:0]            in_check_digits,

  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_error,
  input  logic [LANES-1:0][4:0] lane_position,

  output msg_event_t            out_event,
  output checksum_piece_t       out_piece,
  output logic                  out_open_before,
  output logic [5:0]            out_end_position,
  output logic                  out_start,
  output logic [4:0]            out_start_position
);

  localparam logic [2:0] EVENT_NONE      = 3'd0;
  localparam logic [2:0] EVENT_BEGIN     = 3'd1;
  localparam logic [2:0] EVENT_CHECK_SUM = 3'd2;
  localparam logic [2:0] EVENT_FRAMING   = 3'd3;
  localparam logic [2:0] EVENT_DATA_PAST = 3'd4;

  localparam logic [2:0] VALUE_NONE         = 3'd0;
  localparam logic [2:0] VALUE_NEW          = 3'd1;
  localparam logic [2:0] VALUE_NEW_PARTIAL  = 3'd2;
  localparam logic [2:0] VALUE_CONTINUED    = 3'd3;
  localparam logic [2:0] VALUE_CONT_PARTIAL = 3'd4;

  localparam logic [3:0] TABLE_LIFE = 4'd15;
  localparam int TABLE_ENTRIES = 6;

  // Stage S7

  // Split the pass between the ending and the starting message
  logic [31:0] old_region;
  logic [31:0] new_region;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      old_region[k] = in_pass_mask[k] && ((in_event == EVENT_NONE) || (6'(k) < in_event_position));
      new_region[k] = in_pass_mask[k] && in_start && (5'(k) >= in_start_position);
    end
  end

  // Sum the bytes of each message in four groups, and count them
  // The groups are added in S8 to keep the byte masks and the adder tree out of one stage.
  logic [3:0][7:0] sum_old;
  logic [3:0][7:0] sum_new;
  logic [5:0]      body_old;
  logic [5:0]      body_new;

  always_comb begin
    sum_old = '0;
    sum_new = '0;
    body_old = 6'd0;
    body_new = 6'd0;
    for (int k = 0; k < 32; k++) begin
      sum_old[k/8] = sum_old[k/8] + ((in_sum_mask[k] && old_region[k]) ? in_data[8*k +: 8] : 8'd0);
      sum_new[k/8] = sum_new[k/8] + ((in_sum_mask[k] && new_region[k]) ? in_data[8*k +: 8] : 8'd0);
      body_old = body_old + 6'(in_body_mask[k] && old_region[k]);
      body_new = body_new + 6'(in_body_mask[k] && new_region[k]);
    end

    // Move tag bytes of the previous beat to the message they belong to
    body_old = body_old + 6'(in_carried_old_body);
  end

  // Count the body bytes ahead of and through the data window
  logic [5:0] body_ahead;
  logic [5:0] body_through;

  always_comb begin
    body_ahead = 6'd0;
    body_through = 6'd0;
    for (int k = 0; k < 32; k++) begin
      body_ahead = body_ahead + 6'(in_body_mask[k] && (6'(k) < in_window_low));
      body_through = body_through + 6'(in_body_mask[k] && (6'(k) < in_window_limit));
    end
  end

  // Declare the S9 registers
  logic            s9_valid;
  logic            s9_command;
  logic            s9_command_write;
  logic [10:0]     s9_session;
  logic            s9_segment_last;
  logic            s9_first_state;
  logic            s9_value_error_before;
  checksum_piece_t s9_after;
  logic            s9_open_before;
  logic            s9_ends;
  logic            s9_natural_end;
  logic            s9_starts;
  garbled_e        s9_garbled;
  logic [2:0]      s9_event;
  logic            s9_check_match;
  logic [5:0]      s9_event_position;
  logic [4:0]      s9_start_position;

  // Declare the S8 registers
  logic            s8_use_loop;
  logic            s8_valid;
  logic            s8_command;
  logic            s8_command_write;
  logic [10:0]     s8_session;
  logic            s8_segment_first;
  logic            s8_segment_last;
  checksum_piece_t s8_piece;
  logic            s8_error_released;
  logic [2:0]      s8_event;
  logic [5:0]      s8_event_position;
  logic            s8_start;
  logic [4:0]      s8_start_position;
  logic            s8_check_sum_start;
  logic [3:0][7:0] s8_sum_old_group;
  logic [3:0][7:0] s8_sum_new_group;
  logic [7:0]      s8_carried_old_sum;
  logic [7:0]      s8_carried_new_sum;
  logic [5:0]      s8_body_old;
  logic [5:0]      s8_body_new;
  logic [5:0]      s8_window_first;
  logic [5:0]      s8_window_through;
  logic [2:0]      s8_body_kind;
  logic [16:0]     s8_body_value;
  logic [2:0]      s8_body_digits;
  logic [2:0]      s8_start_body_kind;
  logic [16:0]     s8_start_body_value;
  logic [2:0]      s8_start_body_digits;
  logic [2:0]      s8_check_kind;
  logic            s8_check_continues;
  logic            s8_check_complete;
  logic [16:0]     s8_check_value;
  logic [2:0]      s8_check_digits;

  // Look up the starting piece one stage early
  // The lookup sees the table as it will be in S8, so it takes the piece written and the entries aged in this cycle into account.
  logic            loop_valid;
  logic [10:0]     loop_session;
  checksum_piece_t loop_piece;
  logic            beat;
  logic            table_write;
  logic            release_ready;
  checksum_piece_t release_piece;
  logic            released_value_error;

  logic [TABLE_ENTRIES-1:0]       table_valid;
  logic [TABLE_ENTRIES-1:0][10:0] table_session;
  checksum_piece_t                table_piece [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0][3:0]  table_age;

  logic            next_use_loop;
  logic            next_released;
  checksum_piece_t next_piece;

  // The result only counts in a cycle that advances, so the lookup takes the hold and not the stall.
  // A piece released by S9 comes without its value error, which S8 takes from the register it was released to.
  always_comb begin
    logic forward;
    forward = beat ? (s8_session == in_session) : (loop_valid && (loop_session == in_session));
    next_piece = in_piece;
    next_released = 1'b0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (table_valid[e] && (hold || (table_age[e] != TABLE_LIFE)) && (table_session[e] == in_session)) begin
        next_piece = table_piece[e];
      end
    end
    if (release_ready && (s9_session == in_session)) begin
      next_piece = release_piece;
      next_released = 1'b1;
    end
    if (s8_valid && s8_command && s8_command_write && (s8_session == in_session)) begin
      next_piece = checksum_piece_init();
      next_released = 1'b0;
    end
    if (in_hunt) begin
      next_piece = checksum_piece_init();
      next_released = 1'b0;
    end
    next_use_loop = (forward || !in_segment_first) && !in_hunt;
  end

  // Register S7
  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else if (advance) begin
      s8_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s8_command <= in_command;
      s8_command_write <= in_command_write;
      s8_session <= in_session;
      s8_segment_first <= in_segment_first;
      s8_segment_last <= in_segment_last;
      s8_use_loop <= next_use_loop;
      s8_piece <= next_piece;
      s8_error_released <= next_released && !next_use_loop;
      s8_event <= in_event;
      s8_event_position <= in_event_position;
      s8_start <= in_start;
      s8_start_position <= in_start_position;
      s8_check_sum_start <= in_check_sum_start;
      s8_sum_old_group <= sum_old;
      s8_sum_new_group <= sum_new;
      s8_carried_old_sum <= in_carried_old_sum;
      s8_carried_new_sum <= in_carried_new_sum;
      s8_body_old <= body_old;
      s8_body_new <= body_new;
      s8_window_first <= body_ahead;
      s8_window_through <= body_through;
      s8_body_kind <= in_body_kind;
      s8_body_value <= in_body_value;
      s8_body_digits <= in_body_digits;
      s8_start_body_kind <= in_start_body_kind;
      s8_start_body_value <= in_start_body_value;
      s8_start_body_digits <= in_start_body_digits;
      s8_check_kind <= in_check_kind;
      s8_check_continues <= (in_check_kind == VALUE_CONTINUED) || (in_check_kind == VALUE_CONT_PARTIAL);
      s8_check_complete <= (in_check_kind == VALUE_NEW) || (in_check_kind == VALUE_CONTINUED);
      s8_check_value <= in_check_value;
      s8_check_digits <= in_check_digits;
    end
  end

  // Stage S8

  // Finish the byte sums of the pass
  logic [7:0] s8_sum_old;
  logic [7:0] s8_sum_new;

  assign s8_sum_old = s8_sum_old_group[0] + s8_sum_old_group[1] + s8_sum_old_group[2] + s8_sum_old_group[3]
                    + s8_carried_old_sum;
  assign s8_sum_new = s8_sum_new_group[0] + s8_sum_new_group[1] + s8_sum_new_group[2] + s8_sum_new_group[3]
                    + s8_carried_new_sum;

  // Choose the message state at the start of the pass
  checksum_piece_t state;

  assign beat = s8_valid && !s8_command;

  always_comb begin
    state = s8_use_loop ? loop_piece : s8_piece;
    if (s8_error_released) begin
      state.value_error = released_value_error;
    end
  end

  // Scale a partial decimal value by the digits that follow it
  function automatic logic [16:0] append_digits(input logic [16:0] partial,
                                                input logic [2:0]  digits,
                                                input logic [16:0] value);
    logic [33:0] scaled;
    case (digits)
      3'd0: scaled = 34'(partial);
      3'd1: scaled = 34'(partial) * 34'd10;
      3'd2: scaled = 34'(partial) * 34'd100;
      3'd3: scaled = 34'(partial) * 34'd1000;
      3'd4: scaled = 34'(partial) * 34'd10000;
      default: scaled = 34'(partial) * 34'd100000;
    endcase
    scaled = scaled + 34'(value);
    return (scaled > 34'h1FFFF) ? 17'h1FFFF : scaled[16:0];
  endfunction

  // Follow the body length of one message through the pass
  function automatic checksum_piece_t follow(input checksum_piece_t piece,
                                       input logic [7:0]      sum_add,
                                       input logic [5:0]      body_add,
                                       input logic [5:0]      window_first,
                                       input logic [5:0]      window_through,
                                       input logic [2:0]      body_kind,
                                       input logic [16:0]     body_value,
                                       input logic [2:0]      body_digits,
                                       input logic            use_check,
                                       input logic            check_start,
                                       input logic [16:0]     appended,
                                       input logic [15:0]     limit);
    checksum_piece_t result;
    logic [16:0] length;
    logic        length_done;
    logic        length_bad;
    logic [16:0] remaining;
    logic [16:0] combined;
    logic [3:0]  total_digits;
    result = piece;
    result.sum = piece.sum + sum_add;

    // Take the body length
    length = 17'd0;
    length_done = 1'b0;
    length_bad = 1'b0;
    if (body_kind != VALUE_NONE) begin
      case (body_kind)
        VALUE_NEW: begin
          length = body_value;
          length_done = 1'b1;
          length_bad = body_digits == 3'd0;
        end
        VALUE_NEW_PARTIAL: begin
          result.body_state = BODY_DIGITS;
          result.body = body_value[16] ? 16'hFFFF : body_value[15:0];
        end
        VALUE_CONTINUED: begin
          length = appended;
          length_done = 1'b1;
        end
        VALUE_CONT_PARTIAL: begin
          combined = appended;
          result.body = combined[16] ? 16'hFFFF : combined[15:0];
        end
        default: begin
          length_bad = 1'b1;
        end
      endcase
    end
    if (length_done && (length > 17'(limit))) begin
      length_bad = 1'b1;
    end
    if (length_bad && (result.garbled == GARBLED_NONE)) begin
      result.garbled = GARBLED_BODY_LENGTH;
    end

    // Count the body
    remaining = 17'(piece.body);
    if (length_done) begin
      remaining = length;
    end
    if (length_done || (piece.body_state == BODY_COUNTING)) begin
      remaining = remaining - 17'(body_add);
      result.body_state = BODY_COUNTING;
      result.body = remaining[15:0];
      if (remaining[16] && (result.garbled == GARBLED_NONE)) begin
        result.garbled = ((17'(piece.body) >= 17'(window_first)) && (17'(piece.body) < 17'(window_through))
                          && (piece.body_state == BODY_COUNTING))
                       ? GARBLED_DATA_PAST : GARBLED_BODY_LENGTH;
      end
      if (check_start && (remaining != 17'd0) && (result.garbled == GARBLED_NONE)) begin
        result.garbled = GARBLED_BODY_LENGTH;
      end
    end else if (check_start && (result.garbled == GARBLED_NONE)) begin
      result.garbled = GARBLED_BODY_LENGTH;
    end
    if (check_start) begin
      result.body_state = BODY_CHECK_SUM;
      result.body = 16'd0;
    end

    // Take the checksum digits
    if (use_check && (s8_check_kind != VALUE_NONE)) begin
      combined = s8_check_value;
      total_digits = 4'(s8_check_digits);
      if (s8_check_continues) begin
        combined = appended;
        total_digits = 4'(piece.body[12:10]) + 4'(s8_check_digits);
      end
      if ((s8_check_kind == VALUE_NEW_PARTIAL) || (s8_check_kind == VALUE_CONT_PARTIAL)) begin
        result.body = {3'd0, (total_digits > 4'd7) ? 3'd7 : total_digits[2:0],
                       (combined > 17'd1023) ? 10'h3FF : combined[9:0]};
      end
    end
    return result;
  endfunction

  // Append the digits of the value that continues from the previous beat
  // Only the first field of a beat continues, so body length and checksum share one scaler.
  logic        check_continues;
  logic [16:0] head_append;

  assign check_continues = s8_check_continues;
  assign head_append = append_digits(check_continues ? 17'(state.body[9:0]) : 17'(state.body),
                                     check_continues ? s8_check_digits : s8_body_digits,
                                     check_continues ? s8_check_value : s8_body_value);

  // Assemble the received checksum
  logic [16:0] check_combined;
  logic [9:0]  check_value;
  logic [3:0]  check_total;
  logic        check_complete;

  always_comb begin
    check_combined = s8_check_value;
    check_total = 4'(s8_check_digits);
    if (check_continues) begin
      check_combined = head_append;
      check_total = 4'(state.body[12:10]) + 4'(s8_check_digits);
    end
    check_value = (check_combined > 17'd1023) ? 10'h3FF : check_combined[9:0];
    check_complete = s8_check_complete;
  end

  // Apply the pass to the ending and the starting message
  logic            open_before;
  logic            ends;
  logic            starts;
  checksum_piece_t old_progress;
  checksum_piece_t new_progress;
  checksum_piece_t after;
  logic            natural_end;
  logic [7:0]      final_sum;
  logic            check_match;

  always_comb begin
    checksum_piece_t fresh;
    fresh = checksum_piece_init();
    fresh.open = 1'b1;
    open_before = state.open;
    ends = (s8_event != EVENT_NONE) && open_before;
    starts = s8_start;
    old_progress = follow(state, s8_sum_old, s8_body_old, s8_window_first, s8_window_through,
                          s8_body_kind, s8_body_value, s8_body_digits, 1'b1, s8_check_sum_start, head_append,
                          max_body);
    new_progress = follow(fresh, s8_sum_new, s8_body_new, 6'd0, 6'd0,
                          s8_start_body_kind, s8_start_body_value, s8_start_body_digits, 1'b0, 1'b0,
                          s8_start_body_value, max_body);
    natural_end = ends && (s8_event == EVENT_CHECK_SUM);
    final_sum = state.sum + s8_sum_old;
    check_match = check_complete && (check_total == 4'd3) && (check_value == 10'(final_sum));

    if (starts) begin
      after = new_progress;
    end else if (ends || !open_before) begin
      after = checksum_piece_init();
    end else begin
      after = old_progress;
    end
  end

  // Register S8
  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else if (advance) begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s9_command <= s8_command;
      s9_command_write <= s8_command_write;
      s9_session <= s8_session;
      s9_segment_last <= s8_segment_last;
      s9_first_state <= s8_segment_first;
      s9_value_error_before <= state.value_error;
      s9_after <= after;
      s9_open_before <= open_before && beat;
      s9_ends <= ends && beat;
      s9_natural_end <= natural_end && beat;
      s9_starts <= starts && beat;
      s9_garbled <= old_progress.garbled;
      s9_event <= s8_event;
      s9_check_match <= check_match;
      s9_event_position <= (s8_event == EVENT_NONE) ? 6'd32 : s8_event_position;
      s9_start_position <= s8_start_position;
    end
  end

  // Advance the loop state
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
    end else if (advance && beat) begin
      loop_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (beat) begin
        loop_session <= s8_session;
        loop_piece <= after;
      end else if (s8_valid && s8_command_write && (s8_session == loop_session)) begin
        loop_piece <= checksum_piece_init();
      end
    end
  end

  // Stage S9

  // Keep the value error of the last pass
  logic        error_old;
  logic        error_new;
  logic        value_error_before;
  logic        value_error_after;
  logic        error_loop_valid;
  logic [10:0] error_loop_session;
  logic        error_loop;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_loop_valid <= 1'b0;
    end else if (advance && s9_valid && !s9_command) begin
      error_loop_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s9_valid) begin
      if (!s9_command) begin
        error_loop_session <= s9_session;
        error_loop <= value_error_after;
      end else if (s9_command_write && (s9_session == error_loop_session)) begin
        error_loop <= 1'b0;
      end
    end
  end

  // Collect value errors of each message

  always_comb begin
    error_old = 1'b0;
    error_new = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] && lane_error[l]) begin
        if (6'(lane_position[l]) < s9_event_position) begin
          error_old = 1'b1;
        end
        if (s9_starts && (lane_position[l] >= s9_start_position)) begin
          error_new = 1'b1;
        end
      end
    end
    if ((error_loop_valid && (error_loop_session == s9_session)) || !s9_first_state) begin
      value_error_before = error_loop;
    end else begin
      value_error_before = s9_value_error_before;
    end
    if (s9_starts) begin
      value_error_after = error_new;
    end else if (s9_ends || !s9_open_before) begin
      value_error_after = 1'b0;
    end else begin
      value_error_after = value_error_before || error_old;
    end
  end

  // Pick the reason of an ending message
  msg_reason_e s9_reason;

  always_comb begin
    case (s9_garbled)
      GARBLED_FRAMING:     s9_reason = REASON_FRAMING;
      GARBLED_BODY_LENGTH: s9_reason = REASON_BODY_LENGTH;
      GARBLED_DATA_PAST:   s9_reason = REASON_DATA_PAST;
      default: begin
        case (s9_event)
          EVENT_BEGIN:     s9_reason = REASON_BEGIN_INSIDE;
          EVENT_FRAMING:   s9_reason = REASON_FRAMING;
          EVENT_DATA_PAST: s9_reason = REASON_DATA_PAST;
          default:         s9_reason = s9_check_match ? REASON_OK : REASON_CHECK_SUM;
        endcase
      end
    endcase
  end

  // Report the message events
  always_comb begin
    out_event.msg_end = s9_ends;
    out_event.msg_start = s9_starts;
    out_event.msg_reason = s9_reason;
    if (s9_natural_end && (s9_reason == REASON_OK) && (value_error_before || error_old)) begin
      out_event.msg_reason = REASON_BAD_VALUE;
    end
    if (!s9_ends) begin
      out_event.msg_reason = REASON_OK;
    end
    out_event.msg_ok = s9_ends && (out_event.msg_reason == REASON_OK);
    release_piece = s9_after;
    release_piece.value_error = 1'b0;
    if (s9_command) begin
      release_piece = checksum_piece_init();
    end
    out_piece = release_piece;
    out_piece.value_error = value_error_after && !s9_command;
  end

  // Keep the value error of the piece just released
  always_ff @(posedge clk) begin
    if (advance) begin
      released_value_error <= out_piece.value_error;
    end
  end

  assign out_open_before = s9_open_before;
  assign out_end_position = s9_event_position;
  assign out_start = s9_starts;
  assign out_start_position = s9_start_position;

  // Keep released pieces for sessions that come back soon
  logic [TABLE_ENTRIES-1:0] table_free;

  assign table_write = advance && s9_valid
                     && ((s9_command && s9_command_write) || (!s9_command && s9_segment_last));

  assign release_ready = s9_valid && ((s9_command && s9_command_write) || (!s9_command && s9_segment_last));

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      table_free[e] = !table_valid[e] || (table_session[e] == s9_session)
                    || (take_input && (table_age[e] == TABLE_LIFE));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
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
          table_piece[e] <= out_piece;
          table_age[e] <= 4'd0;
          placed = 1'b1;
        end
      end
    end
  end

  table_overflow: assert property (@(posedge clk) disable iff (rst) table_write |-> |table_free);

endmodule
