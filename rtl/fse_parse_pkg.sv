// Parser types

package fse_parse_pkg;

  localparam int BEAT_BYTES = 32;
  // Text field slots of a pass
  // A beat holds at most nine short text fields, and a pass needs a long slot for the last ClOrdID and the last
  // Symbol or TestReqID of each of its two messages at most.
  localparam int FIELD_SLOTS = 13;
  localparam int TEXT_BYTES = 15;
  localparam int LONG_SLOTS = 4;
  localparam int SHORT_TEXT_BYTES = 2;

  // Field classes
  // Codes 1 to 16 are the tags given to session and record in the field
  // slots and lanes. The codes from 17 up are consumed inside the parser.
  typedef enum logic [4:0] {
    TAG_OTHER              = 5'd0,
    TAG_BEGIN_SEQ_NO       = 5'd1,
    TAG_CL_ORD_ID          = 5'd2,
    TAG_END_SEQ_NO         = 5'd3,
    TAG_MSG_SEQ_NUM        = 5'd4,
    TAG_MSG_TYPE           = 5'd5,
    TAG_NEW_SEQ_NO         = 5'd6,
    TAG_ORDER_QTY          = 5'd7,
    TAG_ORD_TYPE           = 5'd8,
    TAG_POSS_DUP_FLAG      = 5'd9,
    TAG_PRICE              = 5'd10,
    TAG_SIDE               = 5'd11,
    TAG_SYMBOL             = 5'd12,
    TAG_TIME_IN_FORCE      = 5'd13,
    TAG_TEST_REQ_ID        = 5'd14,
    TAG_GAP_FILL_FLAG      = 5'd15,
    TAG_RESET_SEQ_NUM_FLAG = 5'd16,
    TAG_BEGIN_STRING       = 5'd17,
    TAG_BODY_LENGTH        = 5'd18,
    TAG_CHECK_SUM          = 5'd19,
    TAG_DATA_LENGTH        = 5'd20,
    TAG_DATA               = 5'd21
  } field_tag_e;

  typedef enum logic [2:0] {
    REASON_OK          = 3'd0,
    REASON_FRAMING     = 3'd1,
    REASON_BODY_LENGTH = 3'd2,
    REASON_CHECK_SUM   = 3'd3,
    REASON_BAD_VALUE   = 3'd4,
    REASON_DATA_PAST   = 3'd5,
    REASON_BEGIN_INSIDE = 3'd6
  } msg_reason_e;

  // Position within a field
  typedef enum logic [1:0] {
    MODE_TAG   = 2'd0,
    MODE_VALUE = 2'd1,
    MODE_DATA  = 2'd2
  } parse_mode_e;

  // Parse piece (delimiter)
  typedef struct packed {
    logic [7:0]  epoch;
    parse_mode_e mode;
    logic [1:0]  field_index;
    logic        data_pending;
    logic [11:0] tag_digits;
    logic [2:0]  tag_count;
    field_tag_e  field;
    logic [3:0]  value_offset;
    logic [16:0] data_count;
    logic        body_known;
    logic [15:0] body_left;
  } parse_piece_t;

  // Converter piece
  typedef struct packed {
    logic [39:0] int_digits;
    logic [3:0]  int_count;
    logic [26:0] fraction;
    logic [3:0]  fraction_count;
    logic        negative;
    logic        point;
  } convert_piece_t;

  // Body length progress
  typedef enum logic [1:0] {
    BODY_IDLE      = 2'd0,
    BODY_DIGITS    = 2'd1,
    BODY_COUNTING  = 2'd2,
    BODY_CHECK_SUM = 2'd3
  } body_state_e;

  // First fault of an open message
  typedef enum logic [1:0] {
    GARBLED_NONE        = 2'd0,
    GARBLED_FRAMING     = 2'd1,
    GARBLED_BODY_LENGTH = 2'd2,
    GARBLED_DATA_PAST   = 2'd3
  } garbled_e;

  // Checksum piece
  typedef struct packed {
    logic        open;
    logic [7:0]  sum;
    body_state_e body_state;
    logic [15:0] body;
    garbled_e    garbled;
    logic        value_error;
  } checksum_piece_t;

  // Partial value inside a converter lane
  typedef struct packed {
    logic [39:0] int_digits;
    logic [3:0]  int_count;
    logic [31:0] fraction_digits;
    logic [3:0]  fraction_count;
    logic        negative;
    logic        point;
    logic        error;
  } lane_partial_t;

  localparam int PARSE_PIECE_BITS = $bits(parse_piece_t);
  localparam int CONVERT_PIECE_BITS = $bits(convert_piece_t);
  localparam int CHECKSUM_PIECE_BITS = $bits(checksum_piece_t);
  localparam int PIECE_BITS = PARSE_PIECE_BITS + CONVERT_PIECE_BITS + CHECKSUM_PIECE_BITS;

  // Text field slot at the parser output
  typedef struct packed {
    logic                        valid;
    field_tag_e                  tag;
    logic                        after_start;
    logic [3:0]                  text_offset;
    logic [8*TEXT_BYTES-1:0]     text;
    logic [4:0]                  text_count;
  } field_slot_t;

  // Numeric value of a converter lane at the parser output
  typedef struct packed {
    logic                        valid;
    field_tag_e                  tag;
    logic                        after_start;
    logic [63:0]                 number;
  } field_lane_t;

  // Message events at the parser output
  typedef struct packed {
    logic        msg_end;
    logic        msg_ok;
    msg_reason_e msg_reason;
    logic        msg_start;
  } msg_event_t;

  // Decimal digits to binary, ones digit in bits 3:0
  function automatic logic [33:0] digits_to_binary(input logic [39:0] digits);
    logic [33:0] pair [5];
    logic [33:0] low;
    logic [33:0] high;
    for (int k = 0; k < 5; k++) begin
      pair[k] = 34'(digits[8*k+4 +: 4]) * 34'd10 + 34'(digits[8*k +: 4]);
    end
    low = pair[1] * 34'd100 + pair[0];
    high = pair[3] * 34'd100 + pair[2];
    return pair[4] * 34'd100000000 + high * 34'd10000 + low;
  endfunction

  // Tag digits to field class, first digit most significant
  function automatic field_tag_e tag_class(input logic [11:0] digits);
    case (digits)
      12'h007: return TAG_BEGIN_SEQ_NO;
      12'h008: return TAG_BEGIN_STRING;
      12'h009: return TAG_BODY_LENGTH;
      12'h010: return TAG_CHECK_SUM;
      12'h011: return TAG_CL_ORD_ID;
      12'h016: return TAG_END_SEQ_NO;
      12'h034: return TAG_MSG_SEQ_NUM;
      12'h035: return TAG_MSG_TYPE;
      12'h036: return TAG_NEW_SEQ_NO;
      12'h038: return TAG_ORDER_QTY;
      12'h040: return TAG_ORD_TYPE;
      12'h043: return TAG_POSS_DUP_FLAG;
      12'h044: return TAG_PRICE;
      12'h054: return TAG_SIDE;
      12'h055: return TAG_SYMBOL;
      12'h059: return TAG_TIME_IN_FORCE;
      12'h090: return TAG_DATA_LENGTH;
      12'h093: return TAG_DATA_LENGTH;
      12'h095: return TAG_DATA_LENGTH;
      12'h112: return TAG_TEST_REQ_ID;
      12'h123: return TAG_GAP_FILL_FLAG;
      12'h141: return TAG_RESET_SEQ_NUM_FLAG;
      12'h212: return TAG_DATA_LENGTH;
      12'h354: return TAG_DATA_LENGTH;
      default: return TAG_OTHER;
    endcase
  endfunction

  function automatic logic is_numeric(input field_tag_e tag);
    return (tag == TAG_MSG_SEQ_NUM) || (tag == TAG_NEW_SEQ_NO) || (tag == TAG_BEGIN_SEQ_NO)
        || (tag == TAG_END_SEQ_NO) || (tag == TAG_ORDER_QTY) || (tag == TAG_PRICE);
  endfunction

  function automatic logic is_decimal(input field_tag_e tag);
    return (tag == TAG_ORDER_QTY) || (tag == TAG_PRICE);
  endfunction

  function automatic logic is_reported(input field_tag_e tag);
    return (tag != TAG_OTHER) && (tag < TAG_BEGIN_STRING);
  endfunction

  // Text bytes kept for each reported text tag
  function automatic logic [4:0] kept_bytes(input field_tag_e tag);
    case (tag)
      TAG_MSG_TYPE:    return 5'd2;
      TAG_CL_ORD_ID:   return 5'd15;
      TAG_SYMBOL:      return 5'd8;
      TAG_TEST_REQ_ID: return 5'd8;
      TAG_SIDE, TAG_ORD_TYPE, TAG_TIME_IN_FORCE, TAG_POSS_DUP_FLAG,
      TAG_GAP_FILL_FLAG, TAG_RESET_SEQ_NUM_FLAG: return 5'd1;
      default:         return 5'd0;
    endcase
  endfunction

  // Text tags that keep more bytes than a short slot holds
  function automatic logic is_long_text(input field_tag_e tag);
    return kept_bytes(tag) > 5'(SHORT_TEXT_BYTES);
  endfunction

  // Initial pieces of an opened or closed session
  function automatic parse_piece_t parse_piece_init(input logic [7:0] epoch);
    parse_piece_t piece;
    piece = '0;
    piece.epoch = epoch;
    piece.mode = MODE_TAG;
    return piece;
  endfunction

  function automatic convert_piece_t convert_piece_init();
    return '0;
  endfunction

  function automatic checksum_piece_t checksum_piece_init();
    return '0;
  endfunction

endpackage
