// Field delimiter

module fse_delimiter
  import fse_parse_pkg::*;
#(
  parameter int LANES = 8,
  parameter int COMMAND_BITS = 57
)
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    advance,
  input  logic [7:0]              epoch,
  input  logic [15:0]             max_body,
  output logic                    parse_hold,

  input  logic                    in_valid,
  input  logic                    in_command,
  input  logic                    in_command_write,
  input  logic [COMMAND_BITS-1:0] in_payload,
  input  logic [10:0]             in_session,
  input  logic                    in_segment_first,
  input  logic                    in_segment_last,
  input  logic [255:0]            in_data,
  input  logic [5:0]              in_bytes,
  input  logic [31:0]             in_soh_mask,
  input  parse_piece_t            in_parse_piece,

  output logic                    out_valid,
  output logic                    out_command,
  output logic                    out_command_write,
  output logic [COMMAND_BITS-1:0] out_payload,
  output logic [10:0]             out_session,
  output logic                    out_segment_first,
  output logic                    out_segment_last,
  output logic                    out_beat_first,
  output logic                    out_hunt,
  output logic [255:0]            out_data,
  output logic [31:0]             out_digit,
  output logic [31:0]             out_point,
  output logic [31:0]             out_minus,
  output parse_piece_t            out_parse_piece,

  output logic [2:0]              out_event,
  output logic [5:0]              out_event_position,
  output logic                    out_start,
  output logic [4:0]              out_start_position,
  output logic                    out_check_sum_start,
  output logic [7:0]              out_carried_old_sum,
  output logic [2:0]              out_carried_old_body,
  output logic [7:0]              out_carried_new_sum,
  output logic [31:0]             out_sum_mask,
  output logic [31:0]             out_body_mask,
  output logic [5:0]              out_window_low,
  output logic [5:0]              out_window_limit,
  output logic [31:0]             out_pass_mask,

  output logic [2:0]              out_body_kind,
  output logic [16:0]             out_body_value,
  output logic [2:0]              out_body_digits,
  output logic [2:0]              out_start_body_kind,
  output logic [16:0]             out_start_body_value,
  output logic [2:0]              out_start_body_digits,
  output logic [2:0]              out_check_kind,
  output logic [16:0]             out_check_value,
  output logic [2:0]              out_check_digits,

  output logic [LANES-1:0]        out_lane_valid,
  output logic [LANES-1:0]        out_lane_decimal,
  output field_tag_e [LANES-1:0]  out_lane_tag,
  output logic [LANES-1:0][4:0]   out_lane_start,
  output logic [LANES-1:0][5:0]   out_lane_end,
  output logic [LANES-1:0]        out_lane_continues,
  output logic [LANES-1:0]        out_lane_final,
  output logic [LANES-1:0][4:0]   out_lane_position,
  output logic                    out_carry_valid,
  output logic [3:0]              out_carry_lane,

  output logic [FIELD_SLOTS-1:0]      out_slot_valid,
  output field_tag_e [FIELD_SLOTS-1:0] out_slot_tag,
  output logic [FIELD_SLOTS-1:0][4:0] out_slot_start,
  output logic [FIELD_SLOTS-1:0][5:0] out_slot_count,
  output logic [FIELD_SLOTS-1:0][3:0] out_slot_offset,
  output logic [FIELD_SLOTS-1:0][4:0] out_slot_position
);

  localparam int N = BEAT_BYTES;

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
  localparam logic [2:0] VALUE_BAD          = 3'd5;

  localparam int GROUPS = (N + 2) / 3;

  localparam int TAGS = 24;
  localparam logic [11:0] TAG_DIGITS [TAGS] = '{
    12'h007, 12'h008, 12'h009, 12'h010, 12'h011, 12'h016, 12'h034, 12'h035,
    12'h036, 12'h038, 12'h040, 12'h043, 12'h044, 12'h054, 12'h055, 12'h059,
    12'h090, 12'h093, 12'h095, 12'h112, 12'h123, 12'h141, 12'h212, 12'h354
  };

  localparam logic [3:0] TABLE_LIFE = 4'd15;
  localparam int TABLE_ENTRIES = 6;

  // Last marked entry at or below each index, bit 8 marks an entry
  function automatic logic [N:0][8:0] last_marked(input logic [N:0][8:0] entry);
    logic [N:0][8:0] level;
    level = entry;
    for (int span = 1; span <= N; span = span * 2) begin
      logic [N:0][8:0] next;
      for (int k = 0; k <= N; k++) begin
        next[k] = (k >= span && !level[k][8]) ? level[k - span] : level[k];
      end
      level = next;
    end
    return level;
  endfunction

  // Running count of set flags, saturating at 15
  function automatic logic [N:0][3:0] running_count(input logic [N:0] flag);
    logic [N:0][3:0] level;
    for (int k = 0; k <= N; k++) begin
      level[k] = 4'(flag[k]);
    end
    for (int span = 1; span <= N; span = span * 2) begin
      logic [N:0][3:0] next;
      for (int k = 0; k <= N; k++) begin
        logic [4:0] sum;
        sum = 5'(level[k]) + ((k >= span) ? 5'(level[k - span]) : 5'd0);
        next[k] = sum[4] ? 4'hF : sum[3:0];
      end
      level = next;
    end
    return level;
  endfunction

  // Running count of set flags, saturating at 3
  function automatic logic [N:0][1:0] running_count_3(input logic [N:0] flag);
    logic [N:0][1:0] level;
    for (int k = 0; k <= N; k++) begin
      level[k] = 2'(flag[k]);
    end
    for (int span = 1; span <= N; span = span * 2) begin
      logic [N:0][1:0] next;
      for (int k = 0; k <= N; k++) begin
        logic [2:0] sum;
        sum = 3'(level[k]) + ((k >= span) ? 3'(level[k - span]) : 3'd0);
        next[k] = sum[2] ? 2'd3 : sum[1:0];
      end
      level = next;
    end
    return level;
  endfunction

  // Running count of set flags, saturating at 7
  function automatic logic [N:0][2:0] running_count_7(input logic [N:0] flag);
    logic [N:0][2:0] level;
    for (int k = 0; k <= N; k++) begin
      level[k] = 3'(flag[k]);
    end
    for (int span = 1; span <= N; span = span * 2) begin
      logic [N:0][2:0] next;
      for (int k = 0; k <= N; k++) begin
        logic [3:0] sum;
        sum = 4'(level[k]) + ((k >= span) ? 4'(level[k - span]) : 4'd0);
        next[k] = sum[3] ? 3'd7 : sum[2:0];
      end
      level = next;
    end
    return level;
  endfunction

  // Whether a marked position follows each position before the next stop
  function automatic logic [N-1:0] marked_ahead(input logic [N-1:0] mark, input logic [N-1:0] stop);
    logic [N-1:0] found;
    logic [N-1:0] clear;
    for (int k = 0; k < N; k++) begin
      found[k] = (k + 1 < N) && mark[(k + 1) % N];
      clear[k] = (k + 1 < N) && !stop[(k + 1) % N];
    end
    for (int span = 1; span < N; span = span * 2) begin
      logic [N-1:0] found_next;
      logic [N-1:0] clear_next;
      for (int k = 0; k < N; k++) begin
        found_next[k] = found[k] || ((k + span < N) && clear[k] && found[(k + span) % N]);
        clear_next[k] = clear[k] && ((k + span >= N) || clear[(k + span) % N]);
      end
      found = found_next;
      clear = clear_next;
    end
    return found;
  endfunction

  // Control

  logic more;
  logic step;
  logic wait_full;

  assign parse_hold = wait_full;
  assign step = advance && !wait_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_full <= 1'b0;
    end else if (advance) begin
      wait_full <= more;
    end
  end

  // Stage S4

  // Classify bytes
  logic [N-1:0]      x_digit;
  logic [N-1:0]      x_equal;
  logic [N-1:0][9:0] x_figure;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic in_beat;
      in_beat = 6'(k) < in_bytes;
      x_digit[k] = in_beat && (in_data[8*k +: 8] >= 8'h30) && (in_data[8*k +: 8] <= 8'h39);
      x_equal[k] = in_beat && (in_data[8*k +: 8] == 8'h3D);
      for (int d = 0; d < 10; d++) begin
        x_figure[k][d] = x_digit[k] && (in_data[8*k +: 4] == 4'(d));
      end
    end
  end

  // Match the tags of interest at every position
  field_tag_e x_code [N];

  always_comb begin
    for (int j = 0; j < N; j++) begin
      logic [4:0] code;
      code = 5'd0;
      for (int t = 0; t < TAGS; t++) begin
        int   width;
        logic hit;
        width = (TAG_DIGITS[t] < 12'h010) ? 1 : ((TAG_DIGITS[t] < 12'h100) ? 2 : 3);
        hit = (j + width < N) && x_equal[(j + width) % N];
        for (int i = 0; i < width; i++) begin
          hit = hit && x_figure[(j + i) % N][TAG_DIGITS[t][4*(width-1-i) +: 4]];
        end
        if (hit) begin
          code = code | tag_class(TAG_DIGITS[t]);
        end
      end
      x_code[j] = field_tag_e'(code);
    end
  end

  // Frame the tag at every position
  logic [N-1:0][2:0] x_run;
  logic [N-1:0]      x_tag_ok;
  logic [N-1:0]      x_tag_open;
  logic [N:0]        x_free;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      logic alive;
      logic leading_zero;
      x_run[j] = 3'd0;
      alive = 1'b1;
      for (int i = 0; i < 6; i++) begin
        alive = alive && (j + i < N) && x_digit[(j + i) % N];
        if (alive) begin
          x_run[j] = 3'(i + 1);
        end
      end
      leading_zero = x_figure[j][0];
      x_tag_ok[j] = (x_run[j] != 3'd0) && (x_run[j] <= 3'd5) && !leading_zero
                  && (j + 32'(x_run[j]) < N) && x_equal[(j + 32'(x_run[j])) % N];
      x_tag_open[j] = (6'(j) + 6'(x_run[j]) == in_bytes) && (x_run[j] <= 3'd5) && !leading_zero;
    end
    x_free[0] = 1'b1;
    for (int k = 1; k <= N; k++) begin
      x_free[k] = in_soh_mask[k-1] && (6'(k) < in_bytes);
    end
  end

  // Find the BodyLength tags by the field before them
  // A tag 9 is decoded only when the field before it in the beat is tag 8 or lies in an earlier beat.
  logic [N-1:0] x_body_first;
  logic [N-1:0] x_body_late;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] last;
    entry[0] = '0;
    for (int k = 1; k <= N; k++) begin
      entry[k] = {(k < N) && in_soh_mask[k-1], 7'd0, (k < N) && (x_code[k % N] == TAG_BEGIN_STRING)};
    end
    last = last_marked(entry);
    x_body_first[0] = 1'b0;
    x_body_late[0] = 1'b1;
    for (int j = 1; j < N; j++) begin
      x_body_first[j] = last[j-1][8] && last[j-1][0];
      x_body_late[j] = !last[j-1][8];
    end
  end

  // Register S4
  logic                    s5_valid;
  logic                    s5_command;
  logic                    s5_command_write;
  logic [COMMAND_BITS-1:0] s5_payload;
  logic [10:0]             s5_session;
  logic                    s5_segment_first;
  logic                    s5_segment_last;
  logic [255:0]            s5_data;
  logic [5:0]              s5_bytes;
  logic [31:0]             s5_soh;
  parse_piece_t            s5_parse_piece;
  logic [N-1:0]            s5_equal;
  logic [N-1:0][2:0]       s5_run;
  logic [N-1:0]            s5_tag_ok;
  logic [N-1:0]            s5_tag_open;
  logic [N:0]              s5_free;
  logic [N-1:0]            s5_body_first;
  logic [N-1:0]            s5_body_late;
  field_tag_e              s5_code [N];

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (step) begin
      s5_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      s5_command <= in_command;
      s5_command_write <= in_command_write;
      s5_payload <= in_payload;
      s5_session <= in_session;
      s5_segment_first <= in_segment_first;
      s5_segment_last <= in_segment_last;
      s5_data <= in_data;
      s5_bytes <= in_bytes;
      s5_soh <= in_soh_mask;
      s5_parse_piece <= in_parse_piece;
      s5_equal <= x_equal;
      s5_run <= x_run;
      s5_tag_ok <= x_tag_ok;
      s5_tag_open <= x_tag_open;
      s5_free <= x_free;
      s5_body_first <= x_body_first;
      s5_body_late <= x_body_late;
      s5_code <= x_code;
    end
  end

  // Stage S6 registers
  logic                      s6_valid;
  logic                      s6_command;
  logic                      s6_command_write;
  logic [COMMAND_BITS-1:0]   s6_payload;
  logic [10:0]               s6_session;
  logic                      s6_segment_first;
  logic                      s6_segment_last;
  logic [255:0]              s6_data;
  logic [5:0]                s6_bytes;
  logic [31:0]               s6_soh;
  parse_piece_t              s6_parse_piece;
  logic [N-1:0]              s6_equal;
  logic [N-1:0][2:0]         s6_run;
  logic [N-1:0]              s6_tag_ok;
  logic [N-1:0]              s6_tag_open;
  logic [N:0]                s6_free;
  field_tag_e                s6_code [N];
  logic [GROUPS-1:0][24:0]   s6_window;
  logic [21:0]               s6_lead;
  logic [3:0]                s6_lead_digits;
  logic [22:0]               s6_lead_value;
  logic [5:1][3:0]           s6_tail;

  // Pass control shared with stage S6
  logic [4:0] pass_start;

  // Stage S5

  logic [N-1:0][3:0] s5_nibble;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      s5_nibble[k] = s5_data[8*k +: 4];
    end
  end

  // Frame the digits of a value from its start
  // A value takes up to 10 digits, and only the last five are kept. A digit other than 0 ahead of them puts
  // the value above any MAX_BODY, so such a value is neither ended nor open.
  // Result: ended by SOH, open at the beat end, digit count up to 12, five digits.
  function automatic logic [25:0] frame_value(input logic [N-1:0][3:0] nibble,
                                              input logic [N-1:0][2:0] run,
                                              input logic [31:0]       soh,
                                              input logic [5:0]        bytes,
                                              input logic [5:0]        start);
    logic [3:0]  count;
    logic [2:0]  skip;
    logic        high;
    logic [19:0] digits;
    logic [5:0]  stop;
    count = (start < 6'(N)) ? 4'(run[start[4:0]]) : 4'd0;
    if ((count == 4'd6) && (start + 6'd6 < 6'(N))) begin
      count = count + 4'(run[5'(start + 6'd6)]);
    end
    skip = (count > 4'd5) ? 3'(count - 4'd5) : 3'd0;
    high = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (3'(i) < skip) begin
        high = high || (nibble[(32'(start) + i) % N] != 4'd0);
      end
    end
    for (int i = 0; i < 5; i++) begin
      logic [5:0] position;
      position = start + 6'(skip) + 6'(i);
      digits[4*(4-i) +: 4] = (position < 6'(N)) ? nibble[position[4:0]] : 4'd0;
    end
    stop = start + 6'(count);
    return {(stop < 6'(N)) && soh[stop[4:0]] && (count <= 4'd10) && !high,
            (stop == bytes) && (count <= 4'd10) && !high,
            count,
            digits};
  endfunction

  // Frame the digits at every value start, with the count saturated at 7
  logic [N:0][25:0] x_framed;
  logic [N:0][24:0] x_value;
  logic [3:0]       x_lead_digits;

  always_comb begin
    for (int v = 0; v <= N; v++) begin
      x_framed[v] = frame_value(s5_nibble, s5_run, s5_soh, s5_bytes, 6'(v));
      x_value[v] = {x_framed[v][25:24], (x_framed[v][23:20] > 4'd7) ? 3'd7 : x_framed[v][22:20],
                    x_framed[v][19:0]};
    end
  end

  assign x_lead_digits = x_framed[0][23:20];

  // Convert a framed value
  // Result: ended by SOH, open at the beat end, digit count, value.
  function automatic logic [21:0] read_digits(input logic [24:0] framed);
    logic [39:0] digits;
    digits = 40'd0;
    for (int i = 0; i < 5; i++) begin
      if (3'(i) < framed[22:20]) begin
        digits = {digits[35:0], framed[4*(4-i) +: 4]};
      end
    end
    return {framed[24:20], digits_to_binary(digits)[16:0]};
  endfunction

  // Frame the length, BodyLength and CheckSum values
  // Two such tags lie at least three bytes apart (9=<SOH>9=), so every group of three bytes holds at most one,
  // and each group has its own decoder. Tags inside data are framed as well, since the data window is only
  // known in stage S6, and their values go unused there.
  logic [N-1:0]            x_candidate;
  logic [GROUPS-1:0][24:0] x_window;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      x_candidate[j] = s5_tag_ok[j] && s5_free[j]
                     && (((s5_code[j] == TAG_BODY_LENGTH) && (s5_body_first[j] || s5_body_late[j]))
                         || (s5_code[j] == TAG_DATA_LENGTH) || (s5_code[j] == TAG_CHECK_SUM));
    end
    for (int g = 0; g < GROUPS; g++) begin
      x_window[g] = '0;
      for (int j = 3 * g; (j < 3 * g + 3) && (j < N); j++) begin
        for (int w = 1; w <= 5; w++) begin
          if ((j + w + 1 <= N) && x_candidate[j] && (s5_run[j] == 3'(w))) begin
            x_window[g] = x_window[g] | x_value[j + w + 1];
          end
        end
      end
    end
  end

  // Decode the digits that open the beat and those after its first tag
  logic [21:0] x_lead;
  logic [21:0] x_lead_value;

  assign x_lead = read_digits(x_value[0]);
  assign x_lead_value = read_digits(x_value[6'(s5_run[0]) + 6'd1]);

  // Take the last five bytes of the beat
  logic [5:1][3:0] x_tail;

  always_comb begin
    for (int i = 1; i <= 5; i++) begin
      logic [5:0] position;
      position = s5_bytes - 6'(i);
      x_tail[i] = position[5] ? 4'd0 : s5_nibble[position[4:0]];
    end
  end

  // Hold one beat while the last stage runs an extra pass
  logic                      wait_valid;
  logic                      wait_command;
  logic                      wait_command_write;
  logic [COMMAND_BITS-1:0]   wait_payload;
  logic [10:0]               wait_session;
  logic                      wait_segment_first;
  logic                      wait_segment_last;
  logic [255:0]              wait_data;
  logic [5:0]                wait_bytes;
  logic [31:0]               wait_soh;
  parse_piece_t              wait_parse_piece;
  logic [N-1:0]              wait_equal;
  logic [N-1:0][2:0]         wait_run;
  logic [N-1:0]              wait_tag_ok;
  logic [N-1:0]              wait_tag_open;
  logic [N:0]                wait_free;
  field_tag_e                wait_code [N];
  logic [GROUPS-1:0][24:0]   wait_window;
  logic [21:0]               wait_lead;
  logic [3:0]                wait_lead_digits;
  logic [22:0]               wait_lead_value;
  logic [5:1][3:0]           wait_tail;

  always_ff @(posedge clk) begin
    if (advance && more && !wait_full) begin
      wait_valid <= s5_valid;
      wait_command <= s5_command;
      wait_command_write <= s5_command_write;
      wait_payload <= s5_payload;
      wait_session <= s5_session;
      wait_segment_first <= s5_segment_first;
      wait_segment_last <= s5_segment_last;
      wait_data <= s5_data;
      wait_bytes <= s5_bytes;
      wait_soh <= s5_soh;
      wait_parse_piece <= s5_parse_piece;
      wait_equal <= s5_equal;
      wait_run <= s5_run;
      wait_tag_ok <= s5_tag_ok;
      wait_tag_open <= s5_tag_open;
      wait_free <= s5_free;
      wait_code <= s5_code;
      wait_window <= x_window;
      wait_lead <= x_lead;
      wait_lead_digits <= x_lead_digits;
      wait_lead_value <= {x_lead_value[16:0] <= 17'(max_body), x_lead_value};
      wait_tail <= x_tail;
    end
  end

  // Look up the newest released parse piece of the entering session
  logic [TABLE_ENTRIES-1:0]       table_valid;
  logic [TABLE_ENTRIES-1:0][10:0] table_session;
  parse_piece_t                   table_piece [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0][3:0]  table_age;
  logic [10:0]                    entering_session;
  parse_piece_t                   entering_piece;

  assign entering_session = wait_full ? wait_session : s5_session;

  always_comb begin
    entering_piece = wait_full ? wait_parse_piece : s5_parse_piece;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (table_valid[e] && (table_session[e] == entering_session)) begin
        entering_piece = table_piece[e];
      end
    end
    if (s6_valid && s6_command && s6_command_write && (s6_session == entering_session)) begin
      entering_piece = parse_piece_init(epoch);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else if (advance && !more) begin
      s6_valid <= wait_full ? wait_valid : s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !more) begin
      s6_parse_piece <= entering_piece;
      s6_session <= entering_session;
      if (wait_full) begin
        s6_command <= wait_command;
        s6_command_write <= wait_command_write;
        s6_payload <= wait_payload;
        s6_segment_first <= wait_segment_first;
        s6_segment_last <= wait_segment_last;
        s6_data <= wait_data;
        s6_bytes <= wait_bytes;
        s6_soh <= wait_soh;
        s6_equal <= wait_equal;
        s6_run <= wait_run;
        s6_tag_ok <= wait_tag_ok;
        s6_tag_open <= wait_tag_open;
        s6_free <= wait_free;
        s6_code <= wait_code;
        s6_window <= wait_window;
        s6_lead <= wait_lead;
        s6_lead_digits <= wait_lead_digits;
        s6_lead_value <= wait_lead_value;
        s6_tail <= wait_tail;
      end else begin
        s6_command <= s5_command;
        s6_command_write <= s5_command_write;
        s6_payload <= s5_payload;
        s6_segment_first <= s5_segment_first;
        s6_segment_last <= s5_segment_last;
        s6_data <= s5_data;
        s6_bytes <= s5_bytes;
        s6_soh <= s5_soh;
        s6_equal <= s5_equal;
        s6_run <= s5_run;
        s6_tag_ok <= s5_tag_ok;
        s6_tag_open <= s5_tag_open;
        s6_free <= s5_free;
        s6_code <= s5_code;
        s6_window <= x_window;
        s6_lead <= x_lead;
        s6_lead_digits <= x_lead_digits;
        s6_lead_value <= {x_lead_value[16:0] <= 17'(max_body), x_lead_value};
        s6_tail <= x_tail;
      end
    end
  end

  // Stage S6

  // Hold the pass state
  logic         pass_later;
  logic         emitted;
  logic         settled;
  logic [16:0]  settle_value;
  logic         loop_valid;
  logic [10:0]  loop_session;
  parse_piece_t loop_piece;

  logic [N-1:0][3:0] nibble;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      nibble[k] = s6_data[8*k +: 4];
    end
  end

  // Choose the state at the start of the pass
  logic         beat;
  logic         forward;
  logic         hunt;
  parse_piece_t state;

  assign beat = s6_valid && !s6_command;
  assign forward = loop_valid && (loop_session == s6_session);

  always_comb begin
    state = (forward || !s6_segment_first || pass_later) ? loop_piece : s6_parse_piece;
    hunt = beat && s6_segment_first && !pass_later && (state.epoch != epoch);

    // Drop the open message after an ingress reset
    // The field position is kept, so a BeginString in the first bytes after the reset still starts a message,
    // while a value or a data window cut by the reset is skipped as a plain value.
    if (hunt) begin
      state.epoch = epoch;
      state.field_index = 2'd0;
      state.data_pending = 1'b0;
      state.body_known = 1'b0;
      if (state.mode != MODE_TAG) begin
        state.mode = MODE_VALUE;
        state.field = TAG_OTHER;
        state.value_offset = 4'hF;
      end
    end
  end

  // Decode the head of the pass
  logic head_tag;
  logic head_continued;
  logic head_value;
  logic head_data;
  logic pending;
  logic settle;
  logic live;
  logic head_body_length;

  assign head_tag = state.mode == MODE_TAG;
  assign head_continued = head_tag && (state.tag_count != 3'd0);
  assign head_value = state.mode == MODE_VALUE;
  assign head_data = state.mode == MODE_DATA;
  assign head_body_length = head_value && (state.field == TAG_BODY_LENGTH) && (state.field_index == 2'd2);
  assign settle = beat && head_value && (state.field == TAG_DATA_LENGTH) && !settled;
  assign live = beat && !settle;

  // Finish a tag cut by the beat end
  logic [2:0]  lead_length;
  logic [3:0]  continued_count;
  logic        continued_ok;
  logic        continued_open;
  logic [11:0] continued_digits;
  field_tag_e  continued_class;

  assign lead_length = s6_run[0];
  assign continued_count = 4'(state.tag_count) + 4'(lead_length);

  // Tags longer than three digits keep only the sum of their digits
  function automatic logic [11:0] digit_total(input logic [11:0] digits, input logic [2:0] count);
    if (count > 3'd3) begin
      return digits;
    end
    return 12'(digits[3:0]) + 12'(digits[7:4]) + 12'(digits[11:8]);
  endfunction

  always_comb begin
    if (continued_count <= 4'd3) begin
      continued_digits = state.tag_digits;
      for (int i = 0; i < 3; i++) begin
        if (3'(i) < lead_length) begin
          continued_digits = {continued_digits[7:0], nibble[i]};
        end
      end
    end else begin
      continued_digits = digit_total(state.tag_digits, state.tag_count);
      for (int i = 0; i < 5; i++) begin
        if (3'(i) < lead_length) begin
          continued_digits = continued_digits + 12'(nibble[i]);
        end
      end
    end
    continued_ok = (6'(lead_length) < s6_bytes) && s6_equal[5'(lead_length)] && (continued_count <= 4'd5);
    continued_open = (6'(lead_length) == s6_bytes) && (continued_count <= 4'd5);
    continued_class = (continued_ok && (continued_count <= 4'd3)) ? tag_class(continued_digits) : TAG_OTHER;
  end

  // Sum the tag bytes carried from the previous beat
  logic [7:0] carried_sum;
  logic       carried_old;

  assign carried_old = live && head_continued && !continued_open
                     && (continued_class != TAG_BEGIN_STRING) && (continued_class != TAG_CHECK_SUM);
  assign carried_sum = 8'(state.tag_count) * 8'h30 + 8'(digit_total(state.tag_digits, state.tag_count));

  // Apply the continued tag at position 0
  logic [N-1:0]      tag_ok;
  logic [N-1:0]      tag_open;
  field_tag_e        tag_code [N];
  logic [N-1:0][5:0] equal_position;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      tag_ok[j] = s6_tag_ok[j];
      tag_open[j] = s6_tag_open[j];
      tag_code[j] = s6_code[j];
      equal_position[j] = 6'(j) + 6'(s6_run[j]);
    end
    if (head_continued) begin
      tag_ok[0] = continued_ok;
      tag_open[0] = continued_open;
      tag_code[0] = continued_class;
      equal_position[0] = 6'(lead_length);
    end
  end

  // Take the field after a data length as the data, unless it is a BeginString
  // A continued tag 8 is read from the carried digits rather than through the tag class, to keep the test short
  // at the head of the pass loop.
  logic begin_at_start;

  assign begin_at_start = head_continued
                        ? ((state.tag_count == 3'd1) && (state.tag_digits[3:0] == 4'd8) && (lead_length == 3'd0)
                           && (s6_bytes != 6'd0) && s6_equal[0])
                        : (s6_tag_ok[pass_start] && (s6_code[pass_start] == TAG_BEGIN_STRING));
  assign pending = head_tag && state.data_pending && !begin_at_start;

  // Place the data window
  // Every byte between the pass start and the window start belongs to a tag, so the window acts as a
  // single threshold: an SOH delimits a field only at or above mask_end.
  logic        window_on;
  logic [5:0]  window_low;
  logic [16:0] window_end;
  logic [5:0]  mask_end;
  logic        window_bad_end;
  logic [17:0] body_room;
  logic [2:0]  pending_tag_bytes;
  logic        data_past;

  assign body_room = 18'(state.body_left) - 18'(state.data_count);
  assign pending_tag_bytes = head_continued ? lead_length : s6_run[pass_start];

  always_comb begin
    window_low = head_data ? 6'd0 : equal_position[pass_start] + 6'd1;
    window_end = 17'(window_low) + 17'(state.data_count);
    data_past = pending && tag_ok[pass_start] && state.body_known
              && ($signed(body_room) <= $signed(18'(pending_tag_bytes) + 18'd1));
    window_on = head_data || (pending && state.body_known && tag_ok[pass_start] && !data_past);
    if (!window_on) begin
      mask_end = 6'(pass_start);
    end else if (window_end > 17'd32) begin
      mask_end = 6'd32;
    end else begin
      mask_end = window_end[5:0];
    end
    window_bad_end = window_on && (window_end < 17'(s6_bytes)) && !s6_soh[window_end[4:0]];
  end

  // Find delimiters and field starts
  logic [N-1:0] open_side;
  logic [N-1:0] delimiter;
  logic [N-1:0] at_or_after_start;
  logic [N:0]   field_start;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      open_side[k] = 6'(k) >= mask_end;
      delimiter[k] = s6_soh[k] && open_side[k];
      at_or_after_start[k] = 5'(k) >= pass_start;
    end
    field_start = '0;
    for (int k = 0; k < N; k++) begin
      if (k == 32'(pass_start)) begin
        field_start[k] = head_tag && (6'(k) < s6_bytes);
      end else if (k > 0) begin
        field_start[k] = s6_free[k] && open_side[k-1];
      end
    end
  end

  // Find the next SOH at or after every position
  logic [N:0][5:0] next_soh;

  always_comb begin
    next_soh[N] = 6'd32;
    for (int k = N - 1; k >= 0; k--) begin
      next_soh[k] = s6_soh[k] ? 6'(k) : next_soh[k+1];
    end
  end

  // Locate the delimiter that ends each field
  logic [N-1:0]      ends_in_beat;
  logic [N-1:0][4:0] field_end;

  always_comb begin
    logic [5:0] after_mask;
    after_mask = mask_end[5] ? 6'd32 : next_soh[mask_end[4:0]];
    for (int k = 0; k < N; k++) begin
      logic [5:0] found;
      found = open_side[k] ? next_soh[k] : after_mask;
      ends_in_beat[k] = !found[5];
      field_end[k] = found[4:0];
    end
  end

  // Find the two field starts before every position
  logic [N:0] begin_string;
  logic [N:0] body_length;
  logic [N:0] previous_valid;
  logic [N:0] previous_begin;
  logic [N:0] previous_body;
  logic [N:0] second_valid;
  logic [N:0] second_begin;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] last;
    for (int k = 0; k < N; k++) begin
      begin_string[k] = tag_ok[k] && (tag_code[k] == TAG_BEGIN_STRING);
      body_length[k] = tag_ok[k] && (tag_code[k] == TAG_BODY_LENGTH);
    end
    begin_string[N] = 1'b0;
    body_length[N] = 1'b0;
    entry[0] = '0;
    for (int k = 1; k <= N; k++) begin
      entry[k] = {field_start[k-1], 6'd0, begin_string[k-1], body_length[k-1]};
    end
    last = last_marked(entry);
    for (int k = 0; k <= N; k++) begin
      previous_valid[k] = last[k][8];
      previous_begin[k] = last[k][1];
      previous_body[k] = last[k][0];
    end
    entry[0] = '0;
    for (int k = 1; k <= N; k++) begin
      entry[k] = {field_start[k-1], 6'd0, previous_valid[k-1], previous_begin[k-1]};
    end
    last = last_marked(entry);
    for (int k = 0; k <= N; k++) begin
      second_valid[k] = last[k][1];
      second_begin[k] = last[k][0];
    end
  end

  // Check the order of the first three fields
  logic [N:0][1:0] field_index;
  logic [N-1:0]    violation;
  logic [N-1:0]    bad_tag;
  field_tag_e      field_class [N];

  always_comb begin
    for (int k = 0; k <= N; k++) begin
      if (!previous_valid[k]) begin
        field_index[k] = state.field_index;
      end else if (previous_begin[k]) begin
        field_index[k] = 2'd1;
      end else if (previous_body[k] && (second_valid[k] ? second_begin[k] : (state.field_index == 2'd1))) begin
        field_index[k] = 2'd2;
      end else begin
        field_index[k] = 2'd0;
      end
    end
    for (int k = 0; k < N; k++) begin
      violation[k] = field_start[k] && tag_ok[k] && !begin_string[k]
                   && (((field_index[k] == 2'd1) && !body_length[k])
                       || ((field_index[k] == 2'd2) && (tag_code[k] != TAG_MSG_TYPE)));
      bad_tag[k] = field_start[k] && !tag_ok[k] && !tag_open[k];
      field_class[k] = (tag_ok[k] && !violation[k]) ? tag_code[k] : TAG_OTHER;
    end
    if (pending) begin
      violation[pass_start] = 1'b0;
      field_class[pass_start] = tag_ok[pass_start] ? TAG_DATA : TAG_OTHER;
    end
  end

  // Convert the group windows to binary
  logic [GROUPS-1:0][22:0] group_value;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0]  count;
      logic [39:0] digits;
      count = s6_window[g][22:20];
      digits = 40'd0;
      for (int i = 0; i < 5; i++) begin
        if (3'(i) < count) begin
          digits = {digits[35:0], s6_window[g][4*(4-i) +: 4]};
        end
      end
      group_value[g][21:0] = {s6_window[g][24:23], count, digits_to_binary(digits)[16:0]};
      group_value[g][22] = group_value[g][16:0] <= 17'(max_body);
    end
  end

  // Attach the decoded values to their fields
  logic [N-1:0][22:0] decoded;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      decoded[k] = group_value[k / 3];
    end
    if (head_continued) begin
      decoded[0] = s6_lead_value;
    end
  end

  // Count the digits of a value cut by the beat end
  // Digits from both sides of the cut count against the limit of 10. The sum is formed for both sources of
  // the pass state ahead of their select, to keep the adder off the pass loop.
  logic lead_long;

  always_comb begin
    logic loop_long;
    logic piece_long;
    loop_long = 5'(loop_piece.value_offset) + 5'(s6_lead_digits) > 5'd10;
    piece_long = 5'(s6_parse_piece.value_offset) + 5'(s6_lead_digits) > 5'd10;
    lead_long = (forward || !s6_segment_first || pass_later) ? loop_long : piece_long;
  end

  // Settle a length value cut by the beat end
  logic [16:0] settle_next;
  logic [33:0] settle_product;
  logic [33:0] settle_scale;

  always_comb begin
    case (lead_length)
      3'd0: settle_scale = 34'd1;
      3'd1: settle_scale = 34'd10;
      3'd2: settle_scale = 34'd100;
      3'd3: settle_scale = 34'd1000;
      3'd4: settle_scale = 34'd10000;
      default: settle_scale = 34'd100000;
    endcase
    settle_product = 34'(state.data_count) * settle_scale + 34'(s6_lead[16:0]);
    settle_next = (settle_product > 34'h1FFFF) ? 17'h1FFFF : settle_product[16:0];
  end

  // Judge every length field
  logic [N-1:0] length_ok;
  logic [N-1:0] length_fault;
  logic [N-1:0] length_open;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic is_length;
      is_length = field_start[k] && (field_class[k] == TAG_DATA_LENGTH);
      length_open[k] = is_length && decoded[k][20];
      length_ok[k] = is_length && decoded[k][21] && (decoded[k][19:17] != 3'd0) && decoded[k][22];
      length_fault[k] = is_length && !decoded[k][20] && !length_ok[k];
    end
    if (head_value && (state.field == TAG_DATA_LENGTH)) begin
      length_open[pass_start] = s6_lead[20];
      length_ok[pass_start] = s6_lead[21] && !lead_long && (settle_value <= 17'(max_body));
      length_fault[pass_start] = !length_open[pass_start] && !length_ok[pass_start];
    end
  end

  // Classify the event of each field
  logic [N-1:0][2:0] event_at;
  logic              head_fragment;

  assign head_fragment = head_value || head_data;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      event_at[k] = EVENT_NONE;
      if (field_start[k]) begin
        if (begin_string[k]) begin
          event_at[k] = EVENT_BEGIN;
        end else if (bad_tag[k] || violation[k] || length_fault[k]) begin
          event_at[k] = (length_fault[k] && decoded[k][21] && !decoded[k][22]) ? EVENT_DATA_PAST : EVENT_FRAMING;
        end else if (field_class[k] == TAG_CHECK_SUM) begin
          event_at[k] = EVENT_CHECK_SUM;
        end
      end
    end
    if (head_data && window_bad_end) begin
      event_at[pass_start] = EVENT_FRAMING;
    end else if (head_value && (state.field == TAG_CHECK_SUM) && ends_in_beat[pass_start]) begin
      event_at[pass_start] = EVENT_CHECK_SUM;
    end else if (head_value && (state.field == TAG_DATA_LENGTH) && length_fault[pass_start]) begin
      event_at[pass_start] = (s6_lead[21] && (settle_value > 17'(max_body))) ? EVENT_DATA_PAST : EVENT_FRAMING;
    end
    if (pending && window_bad_end) begin
      event_at[pass_start] = EVENT_FRAMING;
    end
    if (data_past) begin
      event_at[pass_start] = EVENT_DATA_PAST;
    end
  end

  // Mark what each field needs
  logic [N:0] need_lane;
  logic [N:0] need_slot;
  logic [N:0] long_text;
  logic [N:0] has_event;

  always_comb begin
    need_lane = '0;
    need_slot = '0;
    long_text = '0;
    has_event = '0;
    for (int k = 0; k < N; k++) begin
      need_lane[k] = field_start[k] && is_numeric(field_class[k]);
      need_slot[k] = field_start[k] && is_reported(field_class[k]) && !is_numeric(field_class[k]);
      long_text[k] = need_slot[k] && is_long_text(field_class[k]);
      has_event[k] = event_at[k] != EVENT_NONE;
    end
    if (head_value) begin
      need_lane[6'(pass_start)] = is_numeric(state.field);
      need_slot[6'(pass_start)] = is_reported(state.field) && !is_numeric(state.field)
                            && (5'(state.value_offset) < kept_bytes(state.field));
      long_text[6'(pass_start)] = need_slot[6'(pass_start)] && is_long_text(state.field);
    end
  end

  // Find the long text fields that a later one of their group replaces
  // Capture keeps the last ClOrdID and the last Symbol or TestReqID of a pass, so an earlier one needs no slot.
  // Only a field before the next BeginString, CheckSum, length or bad tag replaces it, because these can end the
  // message or open a data window. The marks then come from the beat alone and wait for no pass state.
  logic [N-1:0] replaced;

  always_comb begin
    logic [N-1:0] stop;
    logic [N-1:0] order_id;
    logic [N-1:0] symbol;
    logic [N-1:0] order_id_ahead;
    logic [N-1:0] symbol_ahead;
    for (int k = 0; k < N; k++) begin
      logic field;
      field = s6_free[k] && s6_tag_ok[k];
      stop[k] = s6_free[k] && ((!s6_tag_ok[k] && !s6_tag_open[k]) || (s6_code[k] == TAG_BEGIN_STRING)
                               || (s6_code[k] == TAG_CHECK_SUM) || (s6_code[k] == TAG_DATA_LENGTH));
      order_id[k] = field && (s6_code[k] == TAG_CL_ORD_ID);
      symbol[k] = field && ((s6_code[k] == TAG_SYMBOL) || (s6_code[k] == TAG_TEST_REQ_ID));
    end
    order_id_ahead = marked_ahead(order_id, stop);
    symbol_ahead = marked_ahead(symbol, stop);
    for (int k = 0; k < N; k++) begin
      field_tag_e own;
      own = (k > 0) ? s6_code[k] : (head_value ? state.field : field_class[0]);
      replaced[k] = ((own == TAG_CL_ORD_ID) && order_id_ahead[k])
                  || (((own == TAG_SYMBOL) || (own == TAG_TEST_REQ_ID)) && symbol_ahead[k]);
    end
  end

  // Find the fields between a message end and the next BeginString
  // A CheckSum or a bad tag ends the message, and what follows belongs to none until a BeginString. Only the data
  // window of the pass state gates these marks, so they wait for no field class.
  logic [N-1:0] outside;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] last;
    entry[0] = '0;
    for (int k = 0; k < N; k++) begin
      logic ends;
      logic begins;
      ends = s6_free[k] && ((!s6_tag_ok[k] && !s6_tag_open[k]) || (s6_tag_ok[k] && (s6_code[k] == TAG_CHECK_SUM)));
      begins = s6_free[k] && s6_tag_ok[k] && (s6_code[k] == TAG_BEGIN_STRING);
      entry[k + 1] = {(k > 0) && open_side[(k + N - 1) % N] && (ends || begins), 7'd0, ends};
    end
    last = last_marked(entry);
    for (int k = 0; k < N; k++) begin
      outside[k] = last[k][8] && last[k][0];
    end
  end

  // Count lanes, slots and events up to each position
  logic [N:0]      need_long;
  logic [N:0]      need_other;
  logic [N:0][3:0] lanes_through;
  logic [N:0][2:0] longs_through;
  logic [N:0][3:0] others_through;
  logic [N:0][1:0] events_through;
  logic [N:0]      last_event_begin;
  logic [N-1:0]    body_before;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] last;
    logic [N:0]      first_body;
    logic            seen;
    entry[0] = '0;
    for (int k = 1; k <= N; k++) begin
      entry[k] = {has_event[k-1], 7'd0, event_at[k-1] == EVENT_BEGIN};
    end
    last = last_marked(entry);
    for (int k = 0; k <= N; k++) begin
      last_event_begin[k] = last[k][0];
    end

    need_long = '0;
    need_other = '0;
    for (int k = 0; k < N; k++) begin
      need_long[k] = long_text[k] && !replaced[k] && !outside[k];
      need_other[k] = need_slot[k] && !long_text[k];
    end
    lanes_through = running_count(need_lane);
    longs_through = running_count_7(need_long);
    others_through = running_count(need_other);
    events_through = running_count_3(has_event);
    first_body = '0;
    for (int k = 0; k < N; k++) begin
      first_body[k + 1] = field_start[k] && body_length[k] && (field_index[k] == 2'd1);
    end
    seen = 1'b0;
    for (int k = 0; k < N; k++) begin
      seen = seen || first_body[k];
      body_before[k] = seen;
    end
  end

  // Mark the end of every valid length field
  logic [N-1:0] length_end;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] last;
    for (int k = 0; k < N; k++) begin
      entry[k] = {field_start[k] || ((k == 32'(pass_start)) && head_fragment), 7'd0, length_ok[k]};
    end
    entry[N] = '0;
    last = last_marked(entry);
    for (int k = 0; k < N; k++) begin
      length_end[k] = delimiter[k] && last[k][0];
    end
  end

  // Cut the pass where a limit would be passed
  logic [N-1:0] cut_at;
  logic [5:0]   pass_end;
  logic         cut;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic [1:0] events_before;
      logic       second_event;
      events_before = (k > 0) ? events_through[(k + N) % (N + 1)] : 2'd0;
      second_event = has_event[k]
                   && ((events_before >= 2'd2)
                       || ((events_before == 2'd1)
                           && !((event_at[k] == EVENT_BEGIN) && !last_event_begin[k] && !body_before[k])));
      cut_at[k] = field_start[k] && (5'(k) > pass_start)
                && ((lanes_through[k] > 4'(LANES))
                    || second_event
                    || ((k > 0) && length_end[(k + N - 1) % N]));
    end
    pass_end = s6_bytes;
    for (int k = N - 1; k >= 0; k--) begin
      if (cut_at[k]) begin
        pass_end = 6'(k);
      end
    end
    cut = pass_end < s6_bytes;
  end

  assign more = beat && (settle || cut);

  // Keep what lies inside the pass
  logic [N-1:0] in_pass;
  logic [N-1:0] start_in_pass;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      in_pass[k] = at_or_after_start[k] && (6'(k) < pass_end);
      start_in_pass[k] = field_start[k] && (6'(k) < pass_end);
    end
  end

  // Report the message event and the start behind it
  logic [2:0] pass_event;
  logic [5:0] pass_event_position;
  logic       pass_start_found;
  logic [4:0] pass_start_position;
  logic       pass_check_sum_start;

  always_comb begin
    pass_event = EVENT_NONE;
    pass_event_position = 6'd0;
    pass_start_found = 1'b0;
    pass_start_position = 5'd0;
    pass_check_sum_start = 1'b0;
    for (int k = N - 1; k >= 0; k--) begin
      if (in_pass[k] && has_event[k] && ((event_at[k] != EVENT_CHECK_SUM) || ends_in_beat[k])) begin
        pass_event = event_at[k];
        if (event_at[k] == EVENT_CHECK_SUM) begin
          pass_event_position = 6'(field_end[k]) + 6'd1;
        end else if ((event_at[k] == EVENT_FRAMING) && (k == 32'(pass_start)) && window_bad_end) begin
          pass_event_position = 6'(window_end[4:0]);
        end else begin
          pass_event_position = 6'(k);
        end
      end
    end
    for (int k = N - 1; k >= 0; k--) begin
      if (start_in_pass[k] && begin_string[k]) begin
        pass_start_found = 1'b1;
        pass_start_position = 5'(k);
      end
      if (start_in_pass[k] && (field_class[k] == TAG_CHECK_SUM)) begin
        pass_check_sum_start = 1'b1;
      end
    end
  end

  // Leave out a tag still open at the beat end
  logic [N-1:0] open_tail;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] last;
    for (int k = 0; k < N; k++) begin
      entry[k] = {field_start[k], 7'd0, tag_open[k]};
    end
    entry[N] = '0;
    last = last_marked(entry);
    for (int k = 0; k < N; k++) begin
      open_tail[k] = last[k][8] && last[k][0] && !cut;
    end
  end

  // Attribute every byte to the checksum and the body
  logic [N-1:0] sum_mask;
  logic [N-1:0] body_mask;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] last;
    logic            head_check;
    logic            head_body;
    head_check = head_value && (state.field == TAG_CHECK_SUM);
    head_body = !(head_value
                  && ((state.field == TAG_BEGIN_STRING) || (state.field == TAG_CHECK_SUM)
                      || ((state.field == TAG_BODY_LENGTH) && (state.field_index == 2'd2))));
    for (int k = 0; k < N; k++) begin
      entry[k] = {field_start[k], 6'd0,
                  field_class[k] == TAG_CHECK_SUM,
                  !begin_string[k] && (field_index[k] != 2'd1) && (field_class[k] != TAG_CHECK_SUM)};
    end
    entry[N] = '0;
    last = last_marked(entry);
    for (int k = 0; k < N; k++) begin
      if (last[k][8]) begin
        sum_mask[k] = in_pass[k] && !last[k][1] && !open_tail[k];
        body_mask[k] = in_pass[k] && last[k][0] && !open_tail[k];
      end else begin
        sum_mask[k] = in_pass[k] && !head_check;
        body_mask[k] = in_pass[k] && head_body;
      end
    end
  end

  // Bound the data window for the body count
  logic [5:0] window_limit;

  always_comb begin
    window_limit = (window_end > 17'd32) ? 6'd32 : window_end[5:0];
    if (!window_on) begin
      window_limit = 6'd0;
    end
  end

  // Look up the decoded value of a field by its position
  function automatic logic [16:0] value_at(input logic [4:0] position);
    logic [16:0] value;
    value = 17'd0;
    for (int k = 0; k < N; k++) begin
      if (position == 5'(k)) begin
        value = value | group_value[k / 3][16:0];
      end
    end
    if (head_continued && (position == 5'd0)) begin
      value = s6_lead_value[16:0];
    end
    return value;
  endfunction

  // Mark the fields after the BeginString of the pass
  logic [N-1:0] after_begin;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < N; k++) begin
      after_begin[k] = seen;
      seen = seen || (field_start[k] && begin_string[k] && at_or_after_start[k]);
    end
  end

  // Report the BodyLength and CheckSum digits
  // A BodyLength after the BeginString of the pass is reported apart, for the message that starts there.
  logic [2:0]  body_kind;
  logic [16:0] body_value;
  logic [2:0]  body_digits;
  logic [2:0]  start_body_kind;
  logic [16:0] start_body_value;
  logic [2:0]  start_body_digits;
  logic [2:0]  check_kind;
  logic [16:0] check_value;
  logic [2:0]  check_digits;

  always_comb begin
    logic       body_found;
    logic [4:0] body_position;
    logic       start_body_found;
    logic [4:0] start_body_position;
    logic       check_found;
    logic [4:0] check_position;
    body_kind = VALUE_NONE;
    body_value = 17'd0;
    body_digits = 3'd0;
    start_body_kind = VALUE_NONE;
    start_body_value = 17'd0;
    start_body_digits = 3'd0;
    check_kind = VALUE_NONE;
    check_value = 17'd0;
    check_digits = 3'd0;
    if (head_body_length) begin
      body_kind = lead_long ? VALUE_BAD
                : (s6_lead[21] ? VALUE_CONTINUED : (s6_lead[20] ? VALUE_CONT_PARTIAL : VALUE_BAD));
      body_value = s6_lead[16:0];
      body_digits = s6_lead[19:17];
    end
    if (head_value && (state.field == TAG_CHECK_SUM)) begin
      check_kind = s6_lead[21] ? VALUE_CONTINUED : (s6_lead[20] ? VALUE_CONT_PARTIAL : VALUE_BAD);
      check_value = s6_lead[16:0];
      check_digits = s6_lead[19:17];
    end
    body_found = 1'b0;
    body_position = 5'd0;
    start_body_found = 1'b0;
    start_body_position = 5'd0;
    check_found = 1'b0;
    check_position = 5'd0;
    for (int k = N - 1; k >= 0; k--) begin
      logic [2:0] kind;
      kind = decoded[k][21] ? VALUE_NEW : (decoded[k][20] ? VALUE_NEW_PARTIAL : VALUE_BAD);
      if (start_in_pass[k] && (field_class[k] == TAG_BODY_LENGTH) && (field_index[k] == 2'd1)) begin
        if (after_begin[k]) begin
          start_body_kind = kind;
          start_body_found = 1'b1;
          start_body_position = 5'(k);
          start_body_digits = decoded[k][19:17];
        end else begin
          body_kind = kind;
          body_found = 1'b1;
          body_position = 5'(k);
          body_digits = decoded[k][19:17];
        end
      end
      if (start_in_pass[k] && (field_class[k] == TAG_CHECK_SUM)) begin
        check_kind = kind;
        check_found = 1'b1;
        check_position = 5'(k);
        check_digits = decoded[k][19:17];
      end
    end
    if (body_found) begin
      body_value = value_at(body_position);
    end
    if (start_body_found) begin
      start_body_value = value_at(start_body_position);
    end
    if (check_found) begin
      check_value = value_at(check_position);
    end
  end

  // Describe the value of each field
  logic [N-1:0][4:0] value_start;
  logic [N-1:0][5:0] value_count;
  logic [N-1:0][5:0] value_end;
  logic [N-1:0]      value_continues;
  field_tag_e        value_tag [N];

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic [5:0] first;
      logic [5:0] stop;
      first = equal_position[k] + 6'd1;
      stop = ends_in_beat[k] ? 6'(field_end[k]) : s6_bytes;
      value_continues[k] = 1'b0;
      value_tag[k] = field_class[k];
      if (head_value && (k == 32'(pass_start))) begin
        first = 6'(k);
        value_continues[k] = state.value_offset != 4'd0;
        value_tag[k] = state.field;
      end
      value_start[k] = first[4:0];
      value_count[k] = (stop > first) ? stop - first : 6'd0;
      value_end[k] = (stop > first) ? stop : 6'(first[4:0]);
    end
  end

  // Compact the fields into lanes and slots
  // A field with a lane or slot takes at least three bytes (7=<SOH>) and only the first can continue a
  // value at the pass start, so the n-th of them cannot start before byte 3n-2.
  function automatic int first_reach(input int order);
    return (order == 0) ? 0 : 3 * order - 2;
  endfunction

  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0]             lane_decimal;
  field_tag_e [LANES-1:0]       lane_tag;
  logic [LANES-1:0][4:0]        lane_start;
  logic [LANES-1:0][5:0]        lane_end;
  logic [LANES-1:0]             lane_continues;
  logic [LANES-1:0]             lane_final;
  logic [LANES-1:0][4:0]        lane_position;
  logic                         carry_valid;
  logic [3:0]                   carry_lane;
  logic [FIELD_SLOTS-1:0]       slot_valid;
  field_tag_e [FIELD_SLOTS-1:0] slot_tag;
  logic [FIELD_SLOTS-1:0][4:0]  slot_start;
  logic [FIELD_SLOTS-1:0][5:0]  slot_count;
  logic [FIELD_SLOTS-1:0][3:0]  slot_offset;
  logic [FIELD_SLOTS-1:0][4:0]  slot_position;

  always_comb begin
    lane_valid = '0;
    lane_decimal = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_tag[l] = TAG_OTHER;
    end
    lane_start = '0;
    lane_end = '0;
    lane_continues = '0;
    lane_final = '0;
    lane_position = '0;
    carry_valid = 1'b0;
    carry_lane = 4'd0;
    for (int k = 0; k < N; k++) begin
      logic [3:0] index;
      index = lanes_through[k] - 4'd1;
      if ((in_pass[k] || ((k == 0) && (s6_bytes == 6'd0))) && need_lane[k]) begin
        for (int l = 0; l < LANES; l++) begin
          if ((k >= first_reach(l)) && (index == 4'(l))) begin
            lane_valid[l] = 1'b1;
            lane_decimal[l] = lane_decimal[l] | is_decimal(value_tag[k]);
            lane_tag[l] = field_tag_e'(lane_tag[l] | value_tag[k]);
            lane_start[l] = lane_start[l] | value_start[k];
            lane_end[l] = lane_end[l] | value_end[k];
            lane_continues[l] = lane_continues[l] | value_continues[k];
            lane_final[l] = lane_final[l] | ends_in_beat[k];
            lane_position[l] = lane_position[l] | 5'(k);
          end
        end
        if (!ends_in_beat[k]) begin
          carry_valid = 1'b1;
          carry_lane = carry_lane | index;
        end
      end
    end
  end

  logic slots_short;

  always_comb begin
    slots_short = 1'b0;
    slot_valid = '0;
    for (int s = 0; s < FIELD_SLOTS; s++) begin
      slot_tag[s] = TAG_OTHER;
    end
    slot_start = '0;
    slot_count = '0;
    slot_offset = '0;
    slot_position = '0;
    for (int k = 0; k < N; k++) begin
      logic [FIELD_SLOTS-1:0] hit;
      for (int s = 0; s < FIELD_SLOTS; s++) begin
        hit[s] = (s < LONG_SLOTS) ? (need_long[k] && (4'(longs_through[k]) == 4'(s + 1)))
                                  : (need_other[k] && (others_through[k] == 4'(s - LONG_SLOTS + 1)));
      end
      if (in_pass[k]) begin
        slots_short = slots_short || (need_long[k] && (longs_through[k] > 3'(LONG_SLOTS)))
                    || (need_other[k] && (others_through[k] > 4'(FIELD_SLOTS - LONG_SLOTS)));
        for (int s = 0; s < FIELD_SLOTS; s++) begin
          if ((k >= first_reach((s < LONG_SLOTS) ? s : s - LONG_SLOTS)) && hit[s]) begin
            slot_valid[s] = 1'b1;
            slot_tag[s] = field_tag_e'(slot_tag[s] | value_tag[k]);
            slot_start[s] = slot_start[s] | value_start[k];
            slot_count[s] = slot_count[s] | value_count[k];
            slot_position[s] = slot_position[s] | 5'(k);
          end
        end
      end
    end
    if (head_value && in_pass[pass_start] && (need_long[6'(pass_start)] || need_other[6'(pass_start)])) begin
      slot_offset[need_long[6'(pass_start)] ? 0 : LONG_SLOTS] = state.value_offset;
    end
  end

  slot_overflow: assert property (@(posedge clk) disable iff (rst) (advance && live) |-> !slots_short);

  // Find the body end after the last BodyLength of the pass
  logic [N-1:0] body_open;
  logic         body_known_end;
  logic [16:0]  body_end_pass;

  always_comb begin
    logic        found;
    logic        known;
    logic [5:0]  body_first;
    logic [16:0] body_size;
    logic [4:0]  position;
    found = 1'b0;
    known = 1'b0;
    body_first = 6'd0;
    body_size = 17'd0;
    position = 5'd0;
    if (head_body_length && ends_in_beat[pass_start]) begin
      found = 1'b1;
      position = pass_start;
      known = s6_lead[21] && !lead_long && (settle_next <= 17'(max_body));
      body_first = 6'(field_end[pass_start]) + 6'd1;
      body_size = settle_next;
    end
    for (int k = 0; k < N; k++) begin
      body_open[k] = field_start[k] && body_length[k] && (field_index[k] == 2'd1) && decoded[k][20];
      if (start_in_pass[k] && body_length[k] && (field_index[k] == 2'd1) && ends_in_beat[k]) begin
        found = 1'b1;
        position = 5'(k);
        known = decoded[k][21] && (decoded[k][19:17] != 3'd0) && decoded[k][22];
        body_first = 6'(field_end[k]) + 6'd1;
      end
    end
    if (found && !(head_body_length && (position == pass_start))) begin
      body_size = value_at(position);
    end
    body_known_end = found ? known : state.body_known;
    body_end_pass = found ? 17'(body_first) + body_size : 17'(pass_start) + 17'(state.body_left);
    for (int k = 0; k < N; k++) begin
      if (start_in_pass[k] && begin_string[k] && !(pending && (5'(k) == pass_start))
          && (!found || (5'(k) > position))) begin
        body_known_end = 1'b0;
      end
    end
  end

  // Read the digits of a tag still open at the beat end
  // Such a tag runs from its start to the last byte, so its digits depend only on the byte count and
  // the tag length.
  logic [5:0][11:0] tail_digits;

  always_comb begin
    tail_digits[0] = 12'd0;
    tail_digits[1] = {8'd0, s6_tail[1]};
    tail_digits[2] = {4'd0, s6_tail[2], s6_tail[1]};
    tail_digits[3] = {s6_tail[3], s6_tail[2], s6_tail[1]};
    tail_digits[4] = 12'(s6_tail[4]) + 12'(s6_tail[3]) + 12'(s6_tail[2]) + 12'(s6_tail[1]);
    tail_digits[5] = tail_digits[4] + 12'(s6_tail[5]);
  end

  // Work out the state after the pass
  parse_piece_t after;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] last_start;
    logic [4:0]      last;
    logic            any_start;
    logic            end_delimiter;
    logic [4:0]      final_byte;
    after = state;
    after.epoch = epoch;
    final_byte = 5'(pass_end - 6'd1);

    for (int k = 0; k < N; k++) begin
      entry[k] = {start_in_pass[k], 3'd0, 5'(k)};
    end
    entry[N] = '0;
    last_start = last_marked(entry);
    any_start = last_start[N][8];
    last = last_start[N][4:0];
    end_delimiter = (pass_end != 6'd0) && delimiter[final_byte];

    if (cut || end_delimiter) begin
      after.mode = MODE_TAG;
      after.tag_digits = 12'd0;
      after.tag_count = 3'd0;
      after.field = TAG_OTHER;
      after.value_offset = 4'd0;
      after.field_index = cut ? field_index[pass_end[4:0]] : field_index[N];
      after.data_pending = length_end[final_byte];
      after.data_count = 17'd0;
      if (after.data_pending) begin
        if (any_start) begin
          after.data_count = value_at(last);
        end else if (head_value && (state.field == TAG_DATA_LENGTH)) begin
          after.data_count = settle_value;
        end else begin
          after.data_count = value_at(pass_start);
        end
      end
    end else if (window_on && (window_end >= 17'(s6_bytes)) && (!any_start || (last == pass_start))) begin
      after.mode = MODE_DATA;
      after.data_pending = 1'b0;
      after.data_count = window_end - 17'(s6_bytes);
      after.field = TAG_DATA;
      after.field_index = field_index[N];
    end else if (any_start) begin
      after.field_index = field_index[N];
      if (tag_open[last]) begin
        after.mode = MODE_TAG;
        after.field_index = field_index[last];
        after.tag_count = (head_continued && (last == 5'd0)) ? continued_count[2:0] : s6_run[last];
        after.tag_digits = (s6_run[last] <= 3'd5) ? tail_digits[s6_run[last]] : 12'd0;
        if (head_continued && (last == 5'd0)) begin
          after.tag_digits = continued_digits;
        end
        after.data_pending = pending && (last == pass_start);
      end else begin
        after.mode = MODE_VALUE;
        after.tag_count = 3'd0;
        after.tag_digits = 12'd0;
        after.data_pending = 1'b0;
        after.field = field_class[last];
        after.value_offset = (s6_bytes - equal_position[last] - 6'd1 > 6'd15) ? 4'hF
                           : 4'(s6_bytes - equal_position[last] - 6'd1);
        after.data_count = (length_open[last] || body_open[last]) ? value_at(last) : 17'd0;
        if (bad_tag[last]) begin
          after.value_offset = 4'hF;
        end
      end
    end else if (head_value) begin
      after.value_offset = (5'(state.value_offset) + 5'(s6_bytes) > 5'd15) ? 4'hF
                         : 4'(state.value_offset) + 4'(s6_bytes);
      if (state.field == TAG_DATA_LENGTH) begin
        after.data_count = settle_value;
      end
      if (head_body_length) begin
        after.data_count = settle_next;
      end
    end else begin
      after.mode = MODE_VALUE;
      after.data_pending = 1'b0;
      after.field = TAG_OTHER;
      after.value_offset = 4'hF;
    end

    // Count the body end from the next pass
    after.body_known = body_known_end;
    after.body_left = (body_end_pass > 17'(pass_end)) ? 16'(body_end_pass - 17'(pass_end)) : 16'd0;

    // Pass an empty beat through unchanged
    if (s6_bytes == 6'd0) begin
      after = state;
      after.epoch = epoch;
    end
  end

  // Advance the pass state
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_later <= 1'b0;
      emitted <= 1'b0;
      pass_start <= 5'd0;
      settled <= 1'b0;
      loop_valid <= 1'b0;
    end else if (advance) begin
      emitted <= beat && cut;
      if (beat && settle) begin
        emitted <= emitted;
        settled <= 1'b1;
        pass_later <= 1'b1;
        loop_valid <= 1'b1;
      end else if (beat && cut) begin
        pass_later <= 1'b1;
        pass_start <= pass_end[4:0];
        settled <= 1'b0;
        loop_valid <= 1'b1;
      end else begin
        pass_later <= 1'b0;
        pass_start <= 5'd0;
        settled <= 1'b0;
        if (beat) begin
          loop_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (beat && settle) begin
        settle_value <= settle_next;
        loop_session <= s6_session;
        loop_piece <= state;
      end else if (beat) begin
        loop_session <= s6_session;
        loop_piece <= after;
      end else if (s6_valid && s6_command_write && (s6_session == loop_session)) begin
        loop_piece <= parse_piece_init(epoch);
      end
    end
  end

  // Keep released pieces for sessions that come back soon
  logic         table_write;
  parse_piece_t table_write_piece;
  logic [TABLE_ENTRIES-1:0] table_free;

  assign table_write = advance && s6_valid
                     && ((s6_command && s6_command_write) || (beat && s6_segment_last && !more));
  assign table_write_piece = s6_command ? parse_piece_init(epoch) : after;

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      table_free[e] = !table_valid[e] || (table_session[e] == s6_session)
                    || (step && (table_age[e] == TABLE_LIFE));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
    end else if (step || table_write) begin
      logic                     placed;
      logic [TABLE_ENTRIES-1:0] valid_next;
      valid_next = table_valid;
      if (step) begin
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          if (table_age[e] == TABLE_LIFE) begin
            valid_next[e] = 1'b0;
          end
        end
      end
      placed = 1'b0;
      if (table_write) begin
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          if (valid_next[e] && (table_session[e] == s6_session)) begin
            valid_next[e] = 1'b0;
          end
        end
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          if (!placed && !valid_next[e]) begin
            valid_next[e] = 1'b1;
            placed = 1'b1;
          end
        end
      end
      table_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step || table_write) begin
      logic placed;
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (step && (table_age[e] != TABLE_LIFE)) begin
          table_age[e] <= table_age[e] + 4'd1;
        end
      end
      placed = 1'b0;
      if (table_write) begin
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          if (!placed && table_free[e]) begin
            table_session[e] <= s6_session;
            table_piece[e] <= table_write_piece;
            table_age[e] <= 4'd0;
            placed = 1'b1;
          end
        end
      end
    end
  end

  table_overflow: assert property (@(posedge clk) disable iff (rst) table_write |-> |table_free);

  // Classify the bytes for the converter lanes
  logic [N-1:0] digit;
  logic [N-1:0] point;
  logic [N-1:0] minus;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      digit[k] = (s6_data[8*k +: 8] >= 8'h30) && (s6_data[8*k +: 8] <= 8'h39);
      point[k] = s6_data[8*k +: 8] == 8'h2E;
      minus[k] = s6_data[8*k +: 8] == 8'h2D;
    end
  end

  // Register the pass for the converter stages
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= s6_valid && !(beat && settle);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_command <= s6_command;
      out_command_write <= s6_command_write;
      out_payload <= s6_payload;
      out_session <= s6_session;
      out_segment_first <= s6_segment_first && !emitted;
      out_segment_last <= s6_segment_last && !more;
      out_beat_first <= !emitted;
      out_hunt <= hunt;
      out_data <= s6_data;
      out_digit <= digit;
      out_point <= point;
      out_minus <= minus;
      out_parse_piece <= s6_command ? parse_piece_init(epoch) : after;
      out_event <= beat ? pass_event : EVENT_NONE;
      out_event_position <= pass_event_position;
      out_start <= beat && pass_start_found;
      out_start_position <= pass_start_position;
      out_check_sum_start <= beat && pass_check_sum_start;
      out_carried_old_sum <= carried_old ? carried_sum : 8'd0;
      out_carried_old_body <= (carried_old && (state.field_index != 2'd1)) ? state.tag_count : 3'd0;
      out_carried_new_sum <= (live && head_continued && continued_ok && (continued_class == TAG_BEGIN_STRING))
                             ? carried_sum : 8'd0;
      out_sum_mask <= sum_mask;
      out_body_mask <= body_mask;
      out_window_low <= window_low;
      out_window_limit <= window_limit;
      out_pass_mask <= in_pass;
      out_body_kind <= beat ? body_kind : VALUE_NONE;
      out_body_value <= body_value;
      out_body_digits <= body_digits;
      out_start_body_kind <= beat ? start_body_kind : VALUE_NONE;
      out_start_body_value <= start_body_value;
      out_start_body_digits <= start_body_digits;
      out_check_kind <= beat ? check_kind : VALUE_NONE;
      out_check_value <= check_value;
      out_check_digits <= check_digits;
      out_lane_valid <= live ? lane_valid : '0;
      out_lane_decimal <= lane_decimal;
      out_lane_tag <= lane_tag;
      out_lane_start <= lane_start;
      out_lane_end <= lane_end;
      out_lane_continues <= lane_continues;
      out_lane_final <= lane_final;
      out_lane_position <= lane_position;
      out_carry_valid <= live && carry_valid;
      out_carry_lane <= carry_lane;
      out_slot_valid <= live ? slot_valid : '0;
      out_slot_tag <= slot_tag;
      out_slot_start <= slot_start;
      out_slot_count <= slot_count;
      out_slot_offset <= slot_offset;
      out_slot_position <= slot_position;
    end
  end

endmodule
