// Core control types

package fse_pkg;

  import fse_parse_pkg::*;

  localparam int BANKS = 8;
  localparam int SLOTS = 512;
  localparam int BYPASS_ENTRIES = 6;
  localparam int BYPASS_ADVANCES = 15;
  localparam int DESCRIPTOR_DEPTH = 4;
  localparam int SIDE_DEPTH = 4;

  // Copies of the advance register, one for each region that it moves
  localparam int ADVANCE_FRONT = 0;
  localparam int ADVANCE_CONTEXT = 1;
  localparam int ADVANCE_PARSE = 2;
  localparam int ADVANCE_TABLE = 3;
  localparam int ADVANCE_CAPTURE = 4;
  localparam int ADVANCE_SESSION = 5;
  localparam int ADVANCE_RECORD = 6;
  localparam int ADVANCE_COPIES = 7;

  // Session state, which also names the message in progress
  typedef enum logic [2:0] {
    STATE_CLOSED    = 3'd0,
    STATE_OTHER     = 3'd1,
    STATE_ORDER     = 3'd2,
    STATE_LOGON     = 3'd3,
    STATE_LOGOUT    = 3'd4,
    STATE_RESEND    = 3'd5,
    STATE_TEST      = 3'd6,
    STATE_SEQ_RESET = 3'd7
  } session_state_e;

  // Sequence piece (session engine)
  // The first 64 bits live in the pending-range bank. The admin word holds
  // NewSeqNo with GapFillFlag, or ResetSeqNumFlag. An order, a TestRequest
  // and a ResendRequest keep their fields in a held-record slot instead, and
  // the admin word then holds the slot piece.
  typedef struct packed {
    logic [31:0]    gap_end;
    logic [31:0]    expected;
    logic [7:0]     epoch;
    logic           in_message;
    session_state_e state;
    logic [31:0]    seq;
    logic           poss_dup;
    logic [32:0]    admin;
  } sequence_piece_t;

  // Slot piece (record assembly)
  typedef struct packed {
    logic       held;
    logic [8:0] slot;
  } slot_piece_t;

  localparam int SLOT_PIECE_BITS = $bits(slot_piece_t);

  // Context of one session: pending-range bank word above, context entry below
  typedef struct packed {
    sequence_piece_t sequence_piece;
    parse_piece_t    parse;
    convert_piece_t  convert;
    checksum_piece_t checksum;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);
  localparam int PEND_BITS = 64;
  localparam int ENTRY_BITS = 256;

  // Parser pieces written back with the entry
  typedef struct packed {
    parse_piece_t    parse;
    convert_piece_t  convert;
    checksum_piece_t checksum;
  } parser_pieces_t;

  // States whose message keeps a held-record slot
  function automatic logic state_held(input session_state_e state);
    return (state == STATE_ORDER) || (state == STATE_TEST) || (state == STATE_RESEND);
  endfunction

  // Slot payload carried unchanged through the parser
  // A command uses write, open_page and data; a beat uses fetched and closing.
  typedef struct packed {
    logic        fetched;
    logic        closing;
    logic        write;
    logic        open_page;
    logic [31:0] data;
  } payload_t;

  localparam int PAYLOAD_BITS = $bits(payload_t);

  // Descriptor kinds
  localparam logic [3:0] DESC_RESEND_REQUEST = 4'd1;
  localparam logic [3:0] DESC_RESEND = 4'd2;
  localparam logic [3:0] DESC_LOGON = 4'd3;
  localparam logic [3:0] DESC_LOGOUT = 4'd4;
  localparam logic [3:0] DESC_HEARTBEAT = 4'd5;

  typedef struct packed {
    logic [63:0] text;
    logic [31:0] last;
    logic [31:0] first;
    logic [10:0] session;
    logic [3:0]  kind;
  } descriptor_t;

  // Queued descriptor: the text of a HEARTBEAT and the end of the others share a word
  typedef struct packed {
    logic [63:0] tail;
    logic [31:0] first;
    logic [10:0] session;
    logic [2:0]  kind;
  } queued_descriptor_t;

  // Order record
  typedef struct packed {
    logic [119:0] cl_ord_id;
    logic [63:0]  symbol;
    logic [63:0]  quantity;
    logic [63:0]  price;
    logic [7:0]   time_in_force;
    logic [7:0]   ord_type;
    logic [7:0]   side;
    logic [31:0]  seq;
    logic [3:0]   kind;
    logic         poss_dup;
    logic [10:0]  session;
  } record_t;

  // Counter events, bit i for register 0x10 + i
  localparam int EVENT_BEATS = 0;
  localparam int EVENT_MESSAGES = 1;
  localparam int EVENT_GARBLED = 2;
  localparam int EVENT_RECORDS = 3;
  localparam int EVENT_DROPPED = 4;
  localparam int EVENT_REASSIGNED = 5;
  localparam int EVENT_DESCRIPTORS = 6;
  localparam int EVENT_DUPLICATES = 7;
  localparam int EVENT_SEQ_TOO_LOW = 8;
  localparam int EVENT_CLOSED_BEATS = 9;
  localparam int EVENT_WAIT_CYCLES = 10;
  localparam int EVENT_SWITCHES = 11;

  // Last value of each group of tags among the fields of one message in a pass, zero where it has none
  // Tags of a group share a value: Price, BeginSeqNo and NewSeqNo; OrderQty and EndSeqNo; Symbol and TestReqID.
  // NewSeqNo also has a field of its own for the sequence check.
  typedef struct packed {
    logic [31:0]  seq;
    logic [63:0]  first_value;
    logic [63:0]  second_value;
    logic [31:0]  new_seq;
    logic [7:0]   type_byte;
    logic         type_long;
    logic         poss_dup;
    logic         gap_fill;
    logic         reset;
    logic [7:0]   side;
    logic [7:0]   ord_type;
    logic [7:0]   time_in_force;
    logic [63:0]  symbol;
    logic [119:0] cl_ord_id;
  } message_fields_t;

  // Groups present in the message open at the beat start, which keeps its earlier values of the others
  typedef struct packed {
    logic seq;
    logic first_value;
    logic second_value;
    logic new_seq;
    logic type_byte;
    logic poss_dup;
    logic gap_fill;
    logic reset;
    logic side;
    logic ord_type;
    logic time_in_force;
    logic symbol;
    logic cl_ord_id;
  } fields_found_t;

  // Fields of a pass, apart for the message open at the beat start and the one that starts in the pass
  // A message that starts in the pass has no earlier values, so its zeros stand for the groups it lacks.
  typedef struct packed {
    fields_found_t   old_found;
    message_fields_t old_part;
    message_fields_t new_part;
  } fields_t;

  // Continuation of a text field cut by the beat start
  typedef struct packed {
    logic         valid;
    field_tag_e   tag;
    logic [14:0]  mask;
    logic [119:0] bytes;
  } continuation_t;

  // Decode a MsgType value of the given length
  function automatic session_state_e type_state(input logic [7:0] first, input logic longer);
    session_state_e state;
    state = STATE_OTHER;
    if (!longer) begin
      case (first)
        "D", "F", "G": state = STATE_ORDER;
        "A":           state = STATE_LOGON;
        "5":           state = STATE_LOGOUT;
        "2":           state = STATE_RESEND;
        "1":           state = STATE_TEST;
        "4":           state = STATE_SEQ_RESET;
        default:       state = STATE_OTHER;
      endcase
    end
    return state;
  endfunction

  // Record kind of an order MsgType
  function automatic logic [1:0] order_kind(input logic [7:0] first);
    logic [1:0] kind;
    case (first)
      "F":     kind = 2'd2;
      "G":     kind = 2'd3;
      default: kind = 2'd1;
    endcase
    return kind;
  endfunction

endpackage
