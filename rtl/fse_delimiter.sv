// Delimiter network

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
  output logic [2:0]              out_check_kind,
  output logic [16:0]             out_check_value,
  output logic [2:0]              out_check_digits,

  output logic [LANES-1:0]        out_lane_valid,
  output logic [LANES-1:0]        out_lane_decimal,
  output logic [LANES-1:0][4:0]   out_lane_start,
  output logic [LANES-1:0][5:0]   out_lane_end,
  output logic [LANES-1:0]        out_lane_continues,
  output logic [LANES-1:0]        out_lane_final,
  output logic [LANES-1:0][4:0]   out_lane_position,
  output logic                    out_carry_valid,
  output logic [3:0]              out_carry_lane,

  output logic [FIELD_SLOTS-1:0]      out_slot_valid,
  output field_tag_e [FIELD_SLOTS-1:0] out_slot_tag,
  output logic [FIELD_SLOTS-1:0]      out_slot_final,
  output logic [FIELD_SLOTS-1:0][4:0] out_slot_start,
  output logic [FIELD_SLOTS-1:0][5:0] out_slot_count,
  output logic [FIELD_SLOTS-1:0][3:0] out_slot_offset,
  output logic [FIELD_SLOTS-1:0][4:0] out_slot_position,
  output logic [FIELD_SLOTS-1:LONG_SLOTS][3:0] out_slot_lane
);

  localparam int N = BEAT_BYTES;

  localparam logic [2:0] EVENT_NONE      = 3'd0;
  localparam logic [2:0] EVENT_BEGIN     = 3'd1;
  localparam logic [2:0] EVENT_CHECK_SUM = 3'd2;
  localparam logic [2:0] EVENT_FRAMING   = 3'd3;
  localparam logic [2:0] EVENT_DATA_PAST = 3'd4;

  localparam logic [2:0] VALUE_NONE          = 3'd0;
  localparam logic [2:0] VALUE_NEW           = 3'd1;
  localparam logic [2:0] VALUE_NEW_PARTIAL   = 3'd2;
  localparam logic [2:0] VALUE_CONTINUED     = 3'd3;
  localparam logic [2:0] VALUE_CONT_PARTIAL  = 3'd4;
  localparam logic [2:0] VALUE_BAD           = 3'd5;

  localparam int CANDIDATES = 3;

  localparam int TAG_PATTERNS = 24;
  localparam logic [11:0] PATTERN [TAG_PATTERNS] = '{
    12'h007, 12'h008, 12'h009, 12'h010, 12'h011, 12'h016, 12'h034, 12'h035,
    12'h036, 12'h038, 12'h040, 12'h043, 12'h044, 12'h054, 12'h055, 12'h059,
    12'h090, 12'h093, 12'h095, 12'h112, 12'h123, 12'h141, 12'h212, 12'h354
  };

  localparam logic [3:0] TABLE_LIFE = 4'd15;
  localparam int TABLE_ENTRIES = 6;

  // Prefix scans, bit 8 marks a valid entry
  function automatic logic [N:0][8:0] scan_last(input logic [N:0][8:0] entry);
    logic [N:0][8:0] level;
    logic [N:0][8:0] next;
    level = entry;
    for (int l = 0; l < 6; l++) begin
      for (int k = 0; k <= N; k++) begin
        next[k] = level[k];
        if ((k >= (1 << l)) && !level[k][8]) begin
          next[k] = level[k - (1 << l)];
        end
      end
      level = next;
    end
    return level;
  endfunction

  function automatic logic [N:0][8:0] scan_next(input logic [N:0][8:0] entry);
    logic [N:0][8:0] level;
    logic [N:0][8:0] next;
    level = entry;
    for (int l = 0; l < 6; l++) begin
      for (int k = 0; k <= N; k++) begin
        next[k] = level[k];
        if ((k + (1 << l) <= N) && !level[k][8]) begin
          next[k] = level[k + (1 << l)];
        end
      end
      level = next;
    end
    return level;
  endfunction

  function automatic logic [N:0][3:0] scan_count(input logic [N:0][3:0] entry);
    logic [N:0][3:0] level;
    logic [N:0][3:0] next;
    logic [4:0]      sum;
    level = entry;
    for (int l = 0; l < 6; l++) begin
      for (int k = 0; k <= N; k++) begin
        next[k] = level[k];
        if (((k >> l) & 1) == 1) begin
          sum = 5'(level[k]) + 5'(level[((k >> l) << l) - 1]);
          next[k] = sum[4] ? 4'hF : sum[3:0];
        end
      end
      level = next;
    end
    return level;
  endfunction

  // Stage S4

  // Control the advance of S4 to S6
  logic more;
  logic move;
  logic skid_full;
  logic take_input;

  assign move = advance && !more;
  assign take_input = advance && !parse_hold;

  // Hold one slot while the network runs an extra pass
  logic                    skid_valid;
  logic                    skid_command;
  logic                    skid_command_write;
  logic [COMMAND_BITS-1:0] skid_payload;
  logic [10:0]             skid_session;
  logic                    skid_segment_first;
  logic                    skid_segment_last;
  logic [255:0]            skid_data;
  logic [5:0]              skid_bytes;
  logic [31:0]             skid_soh_mask;
  parse_piece_t            skid_parse_piece;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_full <= 1'b0;
    end else if (advance) begin
      skid_full <= !move;
    end
  end

  always_ff @(posedge clk) begin
    if (take_input && !move) begin
      skid_valid <= in_valid;
      skid_command <= in_command;
      skid_command_write <= in_command_write;
      skid_payload <= in_payload;
      skid_session <= in_session;
      skid_segment_first <= in_segment_first;
      skid_segment_last <= in_segment_last;
      skid_data <= in_data;
      skid_bytes <= in_bytes;
      skid_soh_mask <= in_soh_mask;
      skid_parse_piece <= in_parse_piece;
    end
  end

  assign parse_hold = skid_full;

  // Select the slot entering the network
  logic                    x_valid;
  logic                    x_command;
  logic                    x_command_write;
  logic [COMMAND_BITS-1:0] x_payload;
  logic [10:0]             x_session;
  logic                    x_segment_first;
  logic                    x_segment_last;
  logic [255:0]            x_data;
  logic [5:0]              x_bytes;
  logic [31:0]             x_soh_mask;
  parse_piece_t            x_parse_piece;

  always_comb begin
    if (skid_full) begin
      x_valid = skid_valid;
      x_command = skid_command;
      x_command_write = skid_command_write;
      x_payload = skid_payload;
      x_session = skid_session;
      x_segment_first = skid_segment_first;
      x_segment_last = skid_segment_last;
      x_data = skid_data;
      x_bytes = skid_bytes;
      x_soh_mask = skid_soh_mask;
      x_parse_piece = skid_parse_piece;
    end else begin
      x_valid = in_valid;
      x_command = in_command;
      x_command_write = in_command_write;
      x_payload = in_payload;
      x_session = in_session;
      x_segment_first = in_segment_first;
      x_segment_last = in_segment_last;
      x_data = in_data;
      x_bytes = in_bytes;
      x_soh_mask = in_soh_mask;
      x_parse_piece = in_parse_piece;
    end
  end

  // Classify bytes
  logic [N-1:0] x_digit;
  logic [N-1:0] x_equal;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      x_digit[k] = (6'(k) < x_bytes) && (x_data[8*k +: 8] >= 8'h30) && (x_data[8*k +: 8] <= 8'h39);
      x_equal[k] = (6'(k) < x_bytes) && (x_data[8*k +: 8] == 8'h3D);
    end
  end

  // Read a tag at every position
  logic [N-1:0][2:0] x_run;
  logic [N-1:0]      x_tag_ok;
  logic [N-1:0]      x_tag_open;
  field_tag_e        x_class [N];
  logic [N-1:0][9:0] x_digit_is;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      for (int d = 0; d < 10; d++) begin
        x_digit_is[k][d] = x_digit[k] && (x_data[8*k +: 4] == 4'(d));
      end
    end
  end

  // Match the tags of interest followed by '=' at every position
  always_comb begin
    for (int j = 0; j < N; j++) begin
      x_class[j] = TAG_OTHER;
      for (int t = 0; t < TAG_PATTERNS; t++) begin
        logic hit;
        int   length;
        length = (PATTERN[t] < 12'h010) ? 1 : ((PATTERN[t] < 12'h100) ? 2 : 3);
        hit = (j + length < N) && x_equal[(j + length) % N];
        for (int i = 0; i < length; i++) begin
          hit = hit && (j + i < N) && x_digit_is[(j + i) % N][PATTERN[t][4*(length-1-i) +: 4]];
        end
        if (hit) begin
          x_class[j] = field_tag_e'(x_class[j] | tag_class(PATTERN[t]));
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      logic        alive;
      x_run[j] = 3'd0;
      alive = 1'b1;
      for (int i = 0; i < 6; i++) begin
        alive = alive && (j + i < N) && x_digit[(j + i) % N];
        if (alive) begin
          x_run[j] = 3'(i + 1);
        end
      end
      x_tag_ok[j] = (x_run[j] != 3'd0) && (x_run[j] <= 3'd5) && (x_data[8*j +: 8] != 8'h30)
                  && (j + 32'(x_run[j]) < N) && x_equal[(j + 32'(x_run[j])) % N];
      x_tag_open[j] = (6'(j) + 6'(x_run[j]) == x_bytes) && (x_run[j] <= 3'd5)
                    && ((x_run[j] == 3'd0) || (x_data[8*j +: 8] != 8'h30));
    end
  end

  // Rank the BodyLength tags by what precedes them
  // Tag 9 elsewhere in a body would take a decoder that the real BodyLength needs. A tag 9 whose previous
  // field in the beat is tag 8 is decoded first, one whose previous field lies in an earlier beat only when
  // a decoder is left, and any other never.
  logic [N-1:0] x_body_candidate;
  logic [N-1:0] x_body_unsure;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] result;
    entry[0] = '0;
    for (int k = 1; k <= N; k++) begin
      entry[k] = {(k < N) && x_soh_mask[k-1], 7'd0, (k < N) && (x_class[k % N] == TAG_BEGIN_STRING)};
    end
    result = scan_last(entry);
    x_body_candidate[0] = 1'b0;
    x_body_unsure[0] = 1'b1;
    for (int j = 1; j < N; j++) begin
      x_body_candidate[j] = result[j-1][8] && result[j-1][0];
      x_body_unsure[j] = !result[j-1][8];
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
  logic [31:0]             s5_soh_mask;
  parse_piece_t            s5_parse_piece;
  logic [N-1:0][2:0]       s5_run;
  logic [N-1:0]            s5_tag_ok;
  logic [N-1:0]            s5_tag_open;
  logic [N-1:0]            s5_body_candidate;
  logic [N-1:0]            s5_body_unsure;
  field_tag_e              s5_class [N];

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (move) begin
      s5_valid <= x_valid && (skid_full || take_input);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s5_command <= x_command;
      s5_command_write <= x_command_write;
      s5_payload <= x_payload;
      s5_session <= x_session;
      s5_segment_first <= x_segment_first;
      s5_segment_last <= x_segment_last;
      s5_data <= x_data;
      s5_bytes <= x_bytes;
      s5_soh_mask <= x_soh_mask;
      s5_parse_piece <= x_parse_piece;
      s5_run <= x_run;
      s5_tag_ok <= x_tag_ok;
      s5_tag_open <= x_tag_open;
      s5_body_candidate <= x_body_candidate;
      s5_body_unsure <= x_body_unsure;
      s5_class <= x_class;
    end
  end

  // Stage S5

  // Take the digit values
  logic [N-1:0][3:0] s5_nibble;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      s5_nibble[k] = s5_data[8*k +: 4];
    end
  end

  // Decode the digit run that starts at a position
  function automatic logic [21:0] run_value(input logic [N-1:0][3:0] nibble,
                                            input logic [N-1:0][2:0] run,
                                            input logic [N-1:0]      soh,
                                            input logic [5:0]        bytes,
                                            input logic [5:0]        start);
    logic [2:0]  length;
    logic [39:0] digits;
    logic        ended;
    logic        open;
    length = (start < 6'(N)) ? run[start[4:0]] : 3'd0;
    digits = 40'd0;
    for (int i = 0; i < 5; i++) begin
      if (3'(i) < length) begin
        digits = {digits[35:0], nibble[(32'(start) + i) % N]};
      end
    end
    ended = (start + 6'(length) < 6'(N)) && soh[5'(start + 6'(length))] && (length <= 3'd5);
    open = (start + 6'(length) == bytes) && (length <= 3'd5);
    return {ended, open, length, digits_to_binary(digits)[16:0]};
  endfunction

  // Find the first length, body length and checksum fields
  logic [N-1:0]                      candidate_mask;
  logic [CANDIDATES-1:0]             candidate_valid;
  logic [CANDIDATES-1:0][4:0]        candidate_position;
  logic [CANDIDATES-1:0][22:0]       candidate_run;

  always_comb begin
    logic [N-1:0] remaining;
    logic [N-1:0] late;
    logic [N-1:0] start;
    for (int j = 0; j < N; j++) begin
      start[j] = s5_tag_ok[j] && ((j == 0) || s5_soh_mask[(j + N - 1) % N]);
      candidate_mask[j] = start[j]
                        && (((s5_class[j] == TAG_BODY_LENGTH) && s5_body_candidate[j])
                            || (s5_class[j] == TAG_DATA_LENGTH) || (s5_class[j] == TAG_CHECK_SUM));
      late[j] = start[j] && (s5_class[j] == TAG_BODY_LENGTH) && s5_body_unsure[j];
    end
    remaining = candidate_mask;
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [5:0] value_start;
      logic [N-1:0] pick;
      pick = (|remaining) ? remaining : late;
      candidate_valid[c] = |pick;
      candidate_position[c] = 5'd0;
      for (int j = N - 1; j >= 0; j--) begin
        if (pick[j]) begin
          candidate_position[c] = 5'(j);
        end
      end
      if (|remaining) begin
        remaining[candidate_position[c]] = 1'b0;
      end else begin
        late[candidate_position[c]] = 1'b0;
      end
      value_start = 6'(candidate_position[c]) + 6'(s5_run[candidate_position[c]]) + 6'd1;
      candidate_run[c][21:0] = run_value(s5_nibble, s5_run, s5_soh_mask, s5_bytes, value_start);
      candidate_run[c][22] = candidate_run[c][16:0] <= 17'(max_body);
    end
  end

  // Decode the digits at the start of the beat, and after its first tag
  logic [21:0] lead_run;
  logic [21:0] lead_value_digits;
  logic [22:0] lead_value_run;

  assign lead_run = run_value(s5_nibble, s5_run, s5_soh_mask, s5_bytes, 6'd0);
  assign lead_value_digits = run_value(s5_nibble, s5_run, s5_soh_mask, s5_bytes, 6'(s5_run[0]) + 6'd1);
  assign lead_value_run = {lead_value_digits[16:0] <= 17'(max_body), lead_value_digits};

  // Declare the S6 registers
  logic                    s6_valid;
  logic                    s6_command;
  logic                    s6_command_write;
  logic [COMMAND_BITS-1:0] s6_payload;
  logic [10:0]             s6_session;
  logic                    s6_segment_first;
  logic                    s6_segment_last;
  logic [255:0]            s6_data;
  logic [5:0]              s6_bytes;
  logic [31:0]             s6_soh_mask;
  parse_piece_t            s6_parse_piece;
  logic [N-1:0][2:0]       s6_run;
  logic [N-1:0]            s6_tag_ok;
  logic [N-1:0]            s6_tag_open;
  field_tag_e              s6_class [N];
  logic [CANDIDATES-1:0]       s6_candidate_valid;
  logic [CANDIDATES-1:0][4:0]  s6_candidate_position;
  logic [CANDIDATES-1:0][22:0] s6_candidate_run;
  logic [21:0]             s6_lead_run;
  logic [22:0]             s6_lead_value_run;

  // Look up the newest released parse piece of the session
  logic [TABLE_ENTRIES-1:0]     table_valid;
  logic [TABLE_ENTRIES-1:0][10:0] table_session;
  parse_piece_t                 table_piece [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0][3:0]  table_age;
  parse_piece_t                 s5_selected_piece;

  always_comb begin
    s5_selected_piece = s5_parse_piece;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (table_valid[e] && (table_session[e] == s5_session)) begin
        s5_selected_piece = table_piece[e];
      end
    end
    if (s6_valid && s6_command && s6_command_write && (s6_session == s5_session)) begin
      s5_selected_piece = parse_piece_init(epoch);
    end
  end

  // Register S5
  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else if (move) begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s6_command <= s5_command;
      s6_command_write <= s5_command_write;
      s6_payload <= s5_payload;
      s6_session <= s5_session;
      s6_segment_first <= s5_segment_first;
      s6_segment_last <= s5_segment_last;
      s6_data <= s5_data;
      s6_bytes <= s5_bytes;
      s6_soh_mask <= s5_soh_mask;
      s6_parse_piece <= s5_selected_piece;
      s6_run <= s5_run;
      s6_tag_ok <= s5_tag_ok;
      s6_tag_open <= s5_tag_open;
      s6_class <= s5_class;
      s6_candidate_valid <= candidate_valid;
      s6_candidate_position <= candidate_position;
      s6_candidate_run <= candidate_run;
      s6_lead_run <= lead_run;
      s6_lead_value_run <= lead_value_run;
    end
  end

  // Stage S6

  // Hold the pass state
  logic         pass_later;
  logic         emitted;
  logic [4:0]   pass_start;
  logic         settled;
  logic [16:0]  settle_value;
  logic         loop_valid;
  logic [10:0]  loop_session;
  parse_piece_t loop_piece;

  // Classify the bytes of the beat
  logic [N-1:0]      equal;
  logic [N-1:0][3:0] nibble;
  logic [N-1:0]      soh;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      equal[k] = (6'(k) < s6_bytes) && (s6_data[8*k +: 8] == 8'h3D);
      nibble[k] = s6_data[8*k +: 4];
    end
    soh = s6_soh_mask;
  end

  // Choose the state at the start of the pass
  logic         beat;
  logic         live;
  logic         forward;
  logic         hunt;
  parse_piece_t state;

  assign beat = s6_valid && !s6_command;
  assign forward = loop_valid && (loop_session == s6_session);

  always_comb begin
    state = (forward || !s6_segment_first || pass_later) ? loop_piece : s6_parse_piece;
    hunt = beat && s6_segment_first && !pass_later && (state.epoch != epoch);
    if (hunt) begin
      state = parse_piece_init(epoch);
      state.mode = MODE_VALUE;
      state.value_offset = 4'hF;
    end
  end

  // Decode the head of the pass
  logic head_tag;
  logic head_continued;
  logic head_value;
  logic head_data;
  logic pending;
  logic settle;
  logic head_body_length;

  assign head_tag = state.mode == MODE_TAG;
  assign head_continued = head_tag && (state.tag_count != 3'd0);
  assign head_value = state.mode == MODE_VALUE;
  assign head_data = state.mode == MODE_DATA;
  assign pending = head_tag && state.data_pending;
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
    continued_ok = (6'(lead_length) < s6_bytes) && equal[5'(lead_length)] && (continued_count <= 4'd5);
    continued_open = (6'(lead_length) == s6_bytes) && (continued_count <= 4'd5);
    continued_class = (continued_ok && (continued_count <= 4'd3)) ? tag_class(continued_digits) : TAG_OTHER;
  end

  // Add up the tag bytes that came with the previous beat
  logic [7:0] carried_sum;
  logic       carried_old;

  assign carried_old = live && head_continued && !continued_open
                     && (continued_class != TAG_BEGIN_STRING) && (continued_class != TAG_CHECK_SUM);

  assign carried_sum = 8'(state.tag_count) * 8'h30 + 8'(digit_total(state.tag_digits, state.tag_count));

  // Read the tag of a field starting at each position
  logic [N-1:0]      tag_ok;
  logic [N-1:0]      tag_open;
  field_tag_e        tag_class_at [N];
  logic [N-1:0][5:0] equal_position;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      tag_ok[j] = s6_tag_ok[j];
      tag_open[j] = s6_tag_open[j];
      tag_class_at[j] = s6_class[j];
      equal_position[j] = 6'(j) + 6'(s6_run[j]);
    end
    if (head_continued) begin
      tag_ok[0] = continued_ok;
      tag_open[0] = continued_open;
      tag_class_at[0] = continued_class;
      equal_position[0] = 6'(lead_length);
    end
  end

  // Mask the data of a length-prefixed field
  logic        window_on;
  logic [5:0]  window_low;
  logic [16:0] window_end;
  logic [N-1:0] data_mask;
  logic        window_closes;
  logic        window_bad_end;

  // Drop the data of a field that would run past the body end
  // The room left behind the data is taken from the carried counts alone, which keeps the comparison off
  // the window path.
  logic [16:0] body_end_start;
  logic [16:0] body_room;
  logic [2:0]  pending_tag_bytes;
  logic        data_past;

  assign body_end_start = 17'(pass_start) + 17'(state.body_left);
  assign body_room = 17'(state.body_left) - 17'(state.data_count);
  assign pending_tag_bytes = head_continued ? lead_length : s6_run[pass_start];

  always_comb begin
    window_low = head_data ? 6'd0 : equal_position[pass_start] + 6'd1;
    window_end = 17'(window_low) + 17'(state.data_count);
    data_past = pending && tag_ok[pass_start] && state.body_known
              && ($signed(body_room) <= $signed(17'(pending_tag_bytes) + 17'd1));
    window_on = head_data || (pending && tag_ok[pass_start] && !data_past);
    for (int k = 0; k < N; k++) begin
      data_mask[k] = window_on && (6'(k) >= window_low) && (17'(k) < window_end);
    end
    window_closes = window_on && (window_end < 17'(s6_bytes));
    window_bad_end = window_closes && !soh[window_end[4:0]];
  end

  // Find delimiters and field starts
  logic [N-1:0] at_or_after_start;
  logic [N-1:0] delimiter;
  logic [N:0]   field_start;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      at_or_after_start[k] = 5'(k) >= pass_start;
      delimiter[k] = soh[k] && !data_mask[k] && at_or_after_start[k];
    end
    field_start = '0;
    for (int k = 0; k < N; k++) begin
      if (k == 32'(pass_start)) begin
        field_start[k] = head_tag && (6'(k) < s6_bytes);
      end else if (k > 0) begin
        field_start[k] = at_or_after_start[k] && delimiter[k-1] && (6'(k) < s6_bytes);
      end
    end
  end

  // Locate the delimiter that ends each field
  logic [N:0][8:0] next_delimiter;

  always_comb begin
    logic [N:0][8:0] entry;
    for (int k = 0; k <= N; k++) begin
      entry[k] = {(k < N) ? delimiter[k % N] : 1'b0, 8'(k)};
    end
    next_delimiter = scan_next(entry);
  end

  // Find the previous two field starts of every position
  logic [N:0] begin_string;
  logic [N:0] body_length;
  logic [N:0] previous_valid;
  logic [N:0] previous_begin;
  logic [N:0] previous_body;
  logic [N:0] second_valid;
  logic [N:0] second_begin;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] result;
    for (int k = 0; k < N; k++) begin
      begin_string[k] = tag_ok[k] && (tag_class_at[k] == TAG_BEGIN_STRING);
      body_length[k] = tag_ok[k] && (tag_class_at[k] == TAG_BODY_LENGTH);
    end
    begin_string[N] = 1'b0;
    body_length[N] = 1'b0;
    entry[0] = '0;
    for (int k = 1; k <= N; k++) begin
      entry[k] = {field_start[k-1], 6'd0, begin_string[k-1], body_length[k-1]};
    end
    result = scan_last(entry);
    for (int k = 0; k <= N; k++) begin
      previous_valid[k] = result[k][8];
      previous_begin[k] = result[k][1];
      previous_body[k] = result[k][0];
    end
    entry[0] = '0;
    for (int k = 1; k <= N; k++) begin
      entry[k] = {field_start[k-1], 6'd0, previous_valid[k-1], previous_begin[k-1]};
    end
    result = scan_last(entry);
    for (int k = 0; k <= N; k++) begin
      second_valid[k] = result[k][1];
      second_begin[k] = result[k][0];
    end
  end

  // Check the order of the first three fields
  logic [N:0][1:0]   field_index;
  logic [N-1:0]      violation;
  logic [N-1:0]      bad_tag;
  field_tag_e        field_class [N];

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
                       || ((field_index[k] == 2'd2) && (tag_class_at[k] != TAG_MSG_TYPE)));
      bad_tag[k] = field_start[k] && !tag_ok[k] && !tag_open[k];
      field_class[k] = (tag_ok[k] && !violation[k]) ? tag_class_at[k] : TAG_OTHER;
    end
    if (pending) begin
      violation[pass_start] = 1'b0;
      field_class[pass_start] = tag_ok[pass_start] ? TAG_DATA : TAG_OTHER;
    end
  end

  // Match each length field with its decoded value
  logic [N-1:0]       length_ok;
  logic [N-1:0]       length_fault;
  logic [N-1:0]       length_open;
  logic [N-1:0][22:0] decoded;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      decoded[k] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (s6_candidate_valid[c] && (s6_candidate_position[c] == 5'(k))) begin
          decoded[k] = {s6_candidate_run[c][22:17], 17'd0};
        end
      end
    end
    if (head_continued) begin
      decoded[0] = {s6_lead_value_run[22:17], 17'd0};
    end
  end

  // Look up the decoded value of a field by its position
  function automatic logic [16:0] value_at(input logic [4:0] position);
    logic [16:0] value;
    value = 17'd0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (s6_candidate_valid[c] && (s6_candidate_position[c] == position)) begin
        value = value | s6_candidate_run[c][16:0];
      end
    end
    if (head_continued && (position == 5'd0)) begin
      value = s6_lead_value_run[16:0];
    end
    return value;
  endfunction

  // Settle the value of a length cut by the beat end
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
    settle_product = 34'(state.data_count) * settle_scale + 34'(s6_lead_run[16:0]);
    settle_next = (settle_product > 34'h1FFFF) ? 17'h1FFFF : settle_product[16:0];
  end

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic ended;
      logic open;
      logic [2:0] digits;
      ended = decoded[k][21];
      open = decoded[k][20];
      digits = decoded[k][19:17];
      length_open[k] = field_start[k] && (field_class[k] == TAG_DATA_LENGTH) && open;
      length_ok[k] = field_start[k] && (field_class[k] == TAG_DATA_LENGTH) && ended
                   && (digits != 3'd0) && decoded[k][22];
      length_fault[k] = field_start[k] && (field_class[k] == TAG_DATA_LENGTH) && !open && !length_ok[k];
    end
    if (head_value && (state.field == TAG_DATA_LENGTH)) begin
      length_open[pass_start] = s6_lead_run[20] && (6'(lead_length) == s6_bytes);
      length_ok[pass_start] = s6_lead_run[21] && (settle_value <= 17'(max_body));
      length_fault[pass_start] = !length_open[pass_start] && !length_ok[pass_start];
    end
  end

  // Classify the event of each field
  logic [N-1:0][2:0] event_at;
  logic [N-1:0]      ends_in_beat;
  logic              head_fragment;

  assign head_fragment = head_value || head_data;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      ends_in_beat[k] = next_delimiter[k][8];
      event_at[k] = EVENT_NONE;
      if (field_start[k]) begin
        if (begin_string[k]) begin
          event_at[k] = EVENT_BEGIN;
        end else if (bad_tag[k] || violation[k] || length_fault[k]) begin
          event_at[k] = (length_fault[k] && decoded[k][21] && !decoded[k][22])
                      ? EVENT_DATA_PAST : EVENT_FRAMING;
        end else if (field_class[k] == TAG_CHECK_SUM) begin
          event_at[k] = EVENT_CHECK_SUM;
        end
      end
    end
    if (head_fragment) begin
      if (head_data && window_bad_end) begin
        event_at[pass_start] = EVENT_FRAMING;
      end else if (head_value && (state.field == TAG_CHECK_SUM) && ends_in_beat[pass_start]) begin
        event_at[pass_start] = EVENT_CHECK_SUM;
      end else if (head_value && (state.field == TAG_DATA_LENGTH) && length_fault[pass_start]) begin
        event_at[pass_start] = (s6_lead_run[21] && (settle_value > 17'(max_body))) ? EVENT_DATA_PAST : EVENT_FRAMING;
      end
    end
    if (pending && window_bad_end) begin
      event_at[pass_start] = EVENT_FRAMING;
    end
    if (data_past) begin
      event_at[pass_start] = EVENT_DATA_PAST;
    end
  end

  // Mark what each fragment needs
  logic [N-1:0] need_lane;
  logic [N-1:0] need_slot;
  logic [N:0]   has_event;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      need_lane[k] = field_start[k] && is_numeric(field_class[k]);
      need_slot[k] = field_start[k] && is_reported(field_class[k])
                   && (!is_numeric(field_class[k]) || ends_in_beat[k]);
      has_event[k] = event_at[k] != EVENT_NONE;
    end
    has_event[N] = 1'b0;
    if (head_value) begin
      need_lane[pass_start] = is_numeric(state.field);
      need_slot[pass_start] = is_reported(state.field)
                            && (is_numeric(state.field) ? ends_in_beat[pass_start]
                                                        : (5'(state.value_offset) < kept_bytes(state.field)));
    end
  end

  // Send long text fields to the first slots and the other fields to the rest
  logic [N-1:0] need_long;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      need_long[k] = need_slot[k] && is_long_text(field_class[k]);
    end
    if (head_value) begin
      need_long[pass_start] = need_slot[pass_start] && is_long_text(state.field);
    end
  end

  // Count lanes, slots and events up to each position
  logic [N:0][3:0] lanes_through;
  logic [N:0][3:0] longs_through;
  logic [N:0][3:0] others_through;
  logic [N:0][3:0] events_through;
  logic [N:0]      last_event_begin;
  logic [N-1:0]    body_before;

  always_comb begin
    logic [N:0][3:0] entry_lane;
    logic [N:0][3:0] entry_long;
    logic [N:0][3:0] entry_other;
    logic [N:0][3:0] entry_event;
    logic [N:0][8:0] entry;
    logic [N:0][8:0] result;
    for (int k = 0; k < N; k++) begin
      entry_lane[k] = 4'(need_lane[k]);
      entry_long[k] = 4'(need_long[k]);
      entry_other[k] = 4'(need_slot[k] && !need_long[k]);
      entry_event[k] = 4'(has_event[k]);
    end
    entry_lane[N] = 4'd0;
    entry_long[N] = 4'd0;
    entry_other[N] = 4'd0;
    entry_event[N] = 4'd0;
    lanes_through = scan_count(entry_lane);
    longs_through = scan_count(entry_long);
    others_through = scan_count(entry_other);
    events_through = scan_count(entry_event);
    entry[0] = '0;
    for (int k = 1; k <= N; k++) begin
      entry[k] = {has_event[k-1], 7'd0, event_at[k-1] == EVENT_BEGIN};
    end
    result = scan_last(entry);
    for (int k = 0; k <= N; k++) begin
      last_event_begin[k] = result[k][0];
    end
    for (int k = 0; k < N; k++) begin
      logic seen;
      seen = 1'b0;
      for (int i = 0; i < k; i++) begin
        seen = seen || (field_start[i] && body_length[i] && (field_index[i] == 2'd1));
      end
      body_before[k] = seen;
    end
  end

  // Mark the end of every valid length field
  logic [N-1:0] length_end;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] result;
    for (int k = 0; k < N; k++) begin
      entry[k] = {field_start[k] || ((k == 32'(pass_start)) && head_fragment), 7'd0, length_ok[k]};
    end
    entry[N] = '0;
    result = scan_last(entry);
    for (int k = 0; k < N; k++) begin
      length_end[k] = delimiter[k] && result[k][0];
    end
  end

  // Cut the pass where a limit would be passed
  logic [N-1:0] cut_at;
  logic [5:0]   pass_end;
  logic         cut;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic [3:0] events_before;
      events_before = events_through[k] - 4'(has_event[k]);
      cut_at[k] = field_start[k] && (5'(k) > pass_start)
                && ((lanes_through[k] > 4'(LANES))
                    || (longs_through[k] > 4'(LONG_SLOTS))
                    || (others_through[k] > 4'(FIELD_SLOTS - LONG_SLOTS))
                    || (has_event[k] && ((events_before >= 4'd2)
                        || ((events_before == 4'd1)
                            && !((event_at[k] == EVENT_BEGIN) && !last_event_begin[k] && !body_before[k]))))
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
          pass_event_position = 6'(next_delimiter[k][5:0]) + 6'd1;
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

  // Leave out a tag still open at the beat end until its field is known
  logic [N-1:0] open_tail;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] result;
    for (int k = 0; k < N; k++) begin
      entry[k] = {field_start[k], 7'd0, tag_open[k]};
    end
    entry[N] = '0;
    result = scan_last(entry);
    for (int k = 0; k < N; k++) begin
      open_tail[k] = result[k][8] && result[k][0] && !cut;
    end
  end

  // Attribute every byte to its field
  logic [N-1:0] sum_mask;
  logic [N-1:0] body_mask;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] result;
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
    result = scan_last(entry);
    for (int k = 0; k < N; k++) begin
      if (result[k][8]) begin
        sum_mask[k] = in_pass[k] && !result[k][1] && !open_tail[k];
        body_mask[k] = in_pass[k] && result[k][0] && !open_tail[k];
      end else begin
        sum_mask[k] = in_pass[k] && !head_check;
        body_mask[k] = in_pass[k] && head_body;
      end
    end
  end

  // Bound the data window for the body count
  // The body bytes ahead of and inside the window are counted after the register, out of this stage.
  logic [5:0] window_limit;

  always_comb begin
    window_limit = (window_end > 17'd32) ? 6'd32 : window_end[5:0];
    if (!window_on) begin
      window_limit = 6'd0;
    end
  end

  // Report body length and checksum digits
  logic [2:0]  body_kind;
  logic [16:0] body_value;
  logic [2:0]  body_digits;
  logic [2:0]  check_kind;
  logic [16:0] check_value;
  logic [2:0]  check_digits;
  logic        body_found;
  logic [4:0]  body_position;
  logic        check_found;
  logic [4:0]  check_position;

  always_comb begin
    body_kind = VALUE_NONE;
    body_value = 17'd0;
    body_digits = 3'd0;
    check_kind = VALUE_NONE;
    check_value = 17'd0;
    check_digits = 3'd0;
    if (head_value && (state.field == TAG_BODY_LENGTH) && (state.field_index == 2'd2)) begin
      body_kind = s6_lead_run[21] ? VALUE_CONTINUED
                : (s6_lead_run[20] ? VALUE_CONT_PARTIAL : VALUE_BAD);
      body_value = s6_lead_run[16:0];
      body_digits = s6_lead_run[19:17];
    end
    if (head_value && (state.field == TAG_CHECK_SUM)) begin
      check_kind = s6_lead_run[21] ? VALUE_CONTINUED
                 : (s6_lead_run[20] ? VALUE_CONT_PARTIAL : VALUE_BAD);
      check_value = s6_lead_run[16:0];
      check_digits = s6_lead_run[19:17];
    end
    body_found = 1'b0;
    body_position = 5'd0;
    check_found = 1'b0;
    check_position = 5'd0;
    for (int k = N - 1; k >= 0; k--) begin
      logic [2:0] kind;
      kind = decoded[k][21] ? VALUE_NEW : (decoded[k][20] ? VALUE_NEW_PARTIAL : VALUE_BAD);
      if (start_in_pass[k] && (field_class[k] == TAG_BODY_LENGTH) && (field_index[k] == 2'd1)) begin
        body_kind = kind;
        body_found = 1'b1;
        body_position = 5'(k);
        body_digits = decoded[k][19:17];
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
    if (check_found) begin
      check_value = value_at(check_position);
    end
  end

  // Describe each fragment
  logic [N-1:0][4:0] fragment_start;
  logic [N-1:0][5:0] fragment_count;
  logic [N-1:0][5:0] fragment_end;
  logic [N-1:0]      fragment_final;
  logic [N-1:0]      fragment_continues;
  field_tag_e        fragment_tag [N];

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic [5:0] value_start;
      logic [5:0] value_end;
      value_start = equal_position[k] + 6'd1;
      value_end = ends_in_beat[k] ? 6'(next_delimiter[k][5:0]) : s6_bytes;
      fragment_continues[k] = 1'b0;
      fragment_tag[k] = field_class[k];
      if (head_value && (k == 32'(pass_start))) begin
        value_start = 6'(k);
        fragment_continues[k] = state.value_offset != 4'd0;
        fragment_tag[k] = state.field;
      end
      fragment_start[k] = value_start[4:0];
      fragment_count[k] = (value_end > value_start) ? value_end - value_start : 6'd0;
      fragment_end[k] = (value_end > value_start) ? value_end : 6'(value_start[4:0]);
      fragment_final[k] = ends_in_beat[k];
    end
  end

  // Compact fragments into lanes and slots
  // A field that takes a lane or slot holds at least three bytes (7=<SOH>), and only the first can be a
  // fragment continued at the pass start, so the n-th of them cannot start before byte 3n-2.
  function automatic int first_reach(input int order);
    return (order == 0) ? 0 : 3 * order - 2;
  endfunction

  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0]             lane_decimal;
  logic [LANES-1:0][4:0]        lane_start;
  logic [LANES-1:0][5:0]        lane_end;
  logic [LANES-1:0]             lane_continues;
  logic [LANES-1:0]             lane_final;
  logic [LANES-1:0][4:0]        lane_position;
  logic                         carry_valid;
  logic [3:0]                   carry_lane;
  logic [FIELD_SLOTS-1:0]       slot_valid;
  field_tag_e [FIELD_SLOTS-1:0] slot_tag;
  logic [FIELD_SLOTS-1:0]       slot_final;
  logic [FIELD_SLOTS-1:0][4:0]  slot_start;
  logic [FIELD_SLOTS-1:0][5:0]  slot_count;
  logic [FIELD_SLOTS-1:0][3:0]  slot_offset;
  logic [FIELD_SLOTS-1:0][4:0]  slot_position;
  logic [FIELD_SLOTS-1:LONG_SLOTS][3:0] slot_lane;

  always_comb begin
    lane_valid = '0;
    lane_decimal = '0;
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
            lane_decimal[l] = lane_decimal[l] | is_decimal(fragment_tag[k]);
            lane_start[l] = lane_start[l] | fragment_start[k];
            lane_end[l] = lane_end[l] | fragment_end[k];
            lane_continues[l] = lane_continues[l] | fragment_continues[k];
            lane_final[l] = lane_final[l] | fragment_final[k];
            lane_position[l] = lane_position[l] | 5'(k);
          end
        end
        if (!fragment_final[k]) begin
          carry_valid = 1'b1;
          carry_lane = carry_lane | index;
        end
      end
    end
  end

  always_comb begin
    slot_valid = '0;
    for (int s = 0; s < FIELD_SLOTS; s++) begin
      slot_tag[s] = TAG_OTHER;
    end
    slot_final = '0;
    slot_start = '0;
    slot_count = '0;
    slot_offset = '0;
    slot_position = '0;
    slot_lane = '0;
    for (int k = 0; k < N; k++) begin
      logic [3:0] index;
      index = need_long[k] ? longs_through[k] - 4'd1 : others_through[k] + 4'(LONG_SLOTS - 1);
      if (in_pass[k] && need_slot[k]) begin
        for (int s = 0; s < FIELD_SLOTS; s++) begin
          if ((k >= first_reach((s < LONG_SLOTS) ? s : s - LONG_SLOTS)) && (index == 4'(s))) begin
            slot_valid[s] = 1'b1;
            slot_tag[s] = field_tag_e'(slot_tag[s] | fragment_tag[k]);
            slot_final[s] = slot_final[s] | fragment_final[k];
            slot_start[s] = slot_start[s] | fragment_start[k];
            slot_count[s] = slot_count[s] | fragment_count[k];
            slot_position[s] = slot_position[s] | 5'(k);
            if (s >= LONG_SLOTS) begin
              slot_lane[s] = slot_lane[s] | (lanes_through[k] - 4'd1);
            end
          end
        end
      end
    end

    // Only the fragment at the pass start continues a value
    if (head_value && in_pass[pass_start] && need_slot[pass_start]) begin
      slot_offset[need_long[pass_start] ? 0 : LONG_SLOTS] = state.value_offset;
    end
  end

  // Find the body end after the last BodyLength of the pass
  logic [N-1:0] body_open;
  logic         body_known_end;
  logic [16:0]  body_end_pass;

  always_comb begin
    logic        found;
    logic        known;
    logic [5:0]  body_first;
    logic [16:0] body_value_end;
    logic [4:0]  position;
    found = 1'b0;
    known = 1'b0;
    body_first = 6'd0;
    body_value_end = 17'd0;
    position = 5'd0;
    if (head_body_length && ends_in_beat[pass_start]) begin
      found = 1'b1;
      position = pass_start;
      known = s6_lead_run[21] && (settle_next <= 17'(max_body));
      body_first = next_delimiter[pass_start][5:0] + 6'd1;
      body_value_end = settle_next;
    end
    for (int k = 0; k < N; k++) begin
      body_open[k] = field_start[k] && body_length[k] && (field_index[k] == 2'd1) && decoded[k][20];
      if (start_in_pass[k] && body_length[k] && (field_index[k] == 2'd1) && ends_in_beat[k]) begin
        found = 1'b1;
        position = 5'(k);
        known = decoded[k][21] && (decoded[k][19:17] != 3'd0) && decoded[k][22];
        body_first = next_delimiter[k][5:0] + 6'd1;
      end
    end
    if (found && !(head_body_length && (position == pass_start))) begin
      body_value_end = value_at(position);
    end
    body_known_end = found ? known : state.body_known;
    body_end_pass = found ? 17'(body_first) + body_value_end : body_end_start;
    for (int k = 0; k < N; k++) begin
      if (start_in_pass[k] && begin_string[k] && !(pending && (5'(k) == pass_start))
          && (!found || (5'(k) > position))) begin
        body_known_end = 1'b0;
      end
    end
  end

  // Work out the state after the pass
  parse_piece_t after;

  always_comb begin
    logic [N:0][8:0] entry;
    logic [N:0][8:0] result;
    logic [4:0]      last;
    logic            any_start;
    logic            end_delimiter;
    logic [5:0]      final_byte;
    after = state;
    after.epoch = epoch;
    final_byte = pass_end - 6'd1;

    // Find the last field start of the pass
    for (int k = 0; k < N; k++) begin
      entry[k] = {start_in_pass[k], 3'd0, 5'(k)};
    end
    entry[N] = '0;
    result = scan_last(entry);
    any_start = result[N][8];
    last = result[N][4:0];
    end_delimiter = (pass_end != 6'd0) && delimiter[final_byte[4:0]];

    if (cut || end_delimiter) begin
      after.mode = MODE_TAG;
      after.tag_digits = 12'd0;
      after.tag_count = 3'd0;
      after.field = TAG_OTHER;
      after.value_offset = 4'd0;
      after.field_index = cut ? field_index[pass_end[4:0]] : field_index[N];
      after.data_pending = 1'b0;
      after.data_count = 16'd0;
      for (int k = 0; k < N; k++) begin
        if (length_end[k] && (6'(k) == final_byte)) begin
          after.data_pending = 1'b1;
        end
      end
      if (after.data_pending) begin
        if (any_start) begin
          after.data_count = value_at(last)[15:0];
        end else if (head_value && (state.field == TAG_DATA_LENGTH)) begin
          after.data_count = settle_value[15:0];
        end else begin
          after.data_count = value_at(pass_start)[15:0];
        end
      end
    end else if (window_on && (window_end >= 17'(s6_bytes)) && (!any_start || (last == pass_start))) begin
      after.mode = MODE_DATA;
      after.data_pending = 1'b0;
      after.data_count = 16'(window_end - 17'(s6_bytes));
      after.field = TAG_DATA;
      after.field_index = field_index[N];
    end else if (any_start) begin
      after.field_index = field_index[N];
      if (tag_open[last]) begin
        after.mode = MODE_TAG;
        after.field_index = field_index[last];
        after.tag_count = (head_continued && (last == 5'd0)) ? continued_count[2:0] : s6_run[last];
        after.tag_digits = 12'd0;
        for (int i = 0; i < 5; i++) begin
          if (3'(i) < s6_run[last]) begin
            if (s6_run[last] <= 3'd3) begin
              after.tag_digits = {after.tag_digits[7:0], nibble[(32'(last) + i) % N]};
            end else begin
              after.tag_digits = after.tag_digits + 12'(nibble[(32'(last) + i) % N]);
            end
          end
        end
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
        after.data_count = (length_open[last] || body_open[last]) ? value_at(last)[15:0] : 16'd0;
        if (bad_tag[last]) begin
          after.value_offset = 4'hF;
        end
      end
    end else if (head_value) begin
      after.value_offset = (5'(state.value_offset) + 5'(s6_bytes) > 5'd15) ? 4'hF
                         : 4'(state.value_offset) + 4'(s6_bytes);
      if (state.field == TAG_DATA_LENGTH) begin
        after.data_count = settle_value[15:0];
      end
      if (head_body_length) begin
        after.data_count = settle_next[16] ? 16'hFFFF : settle_next[15:0];
      end
    end else begin
      after.mode = MODE_VALUE;
      after.data_pending = 1'b0;
      after.field = TAG_OTHER;
      after.value_offset = 4'hF;
    end

    // Carry the body end, counted from the next pass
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
  logic table_write;
  logic [10:0] table_write_session;
  parse_piece_t table_write_piece;

  assign table_write = advance && s6_valid
                     && ((s6_command && s6_command_write) || (beat && s6_segment_last && !more));
  assign table_write_session = s6_session;
  assign table_write_piece = s6_command ? parse_piece_init(epoch) : after;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
    end else if (take_input || table_write) begin
      logic              placed;
      logic [TABLE_ENTRIES-1:0] valid_next;
      valid_next = table_valid;
      if (take_input) begin
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          if (table_age[e] == TABLE_LIFE) begin
            valid_next[e] = 1'b0;
          end
        end
      end
      placed = 1'b0;
      if (table_write) begin
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          if (valid_next[e] && (table_session[e] == table_write_session)) begin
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
    if (take_input || table_write) begin
      logic              placed;
      logic [TABLE_ENTRIES-1:0] free;
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        free[e] = !table_valid[e] || (take_input && (table_age[e] == TABLE_LIFE))
                || (table_session[e] == table_write_session);
        if (take_input && (table_age[e] != TABLE_LIFE)) begin
          table_age[e] <= table_age[e] + 4'd1;
        end
      end
      placed = 1'b0;
      if (table_write) begin
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          if (!placed && free[e]) begin
            table_session[e] <= table_write_session;
            table_piece[e] <= table_write_piece;
            table_age[e] <= 4'd0;
            placed = 1'b1;
          end
        end
      end
    end
  end

  // Check that a release always finds a free entry
  logic [TABLE_ENTRIES-1:0] table_free;

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      table_free[e] = !table_valid[e] || (table_session[e] == table_write_session)
                    || (take_input && (table_age[e] == TABLE_LIFE));
    end
  end

  table_overflow: assert property (@(posedge clk) disable iff (rst) table_write |-> |table_free);

  // Classify the bytes once for every converter lane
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
      out_carried_new_sum <= (live && head_continued && continued_ok
                              && (continued_class == TAG_BEGIN_STRING)) ? carried_sum : 8'd0;
      out_sum_mask <= sum_mask;
      out_body_mask <= body_mask;
      out_window_low <= window_low;
      out_window_limit <= window_limit;
      out_pass_mask <= in_pass;
      out_body_kind <= beat ? body_kind : VALUE_NONE;
      out_body_value <= body_value;
      out_body_digits <= body_digits;
      out_check_kind <= beat ? check_kind : VALUE_NONE;
      out_check_value <= check_value;
      out_check_digits <= check_digits;
      out_lane_valid <= live ? lane_valid : '0;
      out_lane_decimal <= lane_decimal;
      out_lane_start <= lane_start;
      out_lane_end <= lane_end;
      out_lane_continues <= lane_continues;
      out_lane_final <= lane_final;
      out_lane_position <= lane_position;
      out_carry_valid <= live && carry_valid;
      out_carry_lane <= carry_lane;
      out_slot_valid <= live ? slot_valid : '0;
      out_slot_tag <= slot_tag;
      out_slot_final <= slot_final;
      out_slot_start <= slot_start;
      out_slot_count <= slot_count;
      out_slot_offset <= slot_offset;
      out_slot_position <= slot_position;
      out_slot_lane <= slot_lane;
    end
  end

endmodule
