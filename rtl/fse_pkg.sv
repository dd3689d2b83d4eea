// Core control types

package fse_pkg;

  import fse_parse_pkg::*;

  localparam int BANKS = 8;
  localparam int SLOTS = 512;
  localparam int BYPASS_ENTRIES = 6;
  localparam int BYPASS_ADVANCES = 15;
  localparam int DESCRIPTOR_DEPTH = 16;
  localparam int RECORD_DEPTH = 4;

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
  localparam int SPARE_BITS = ENTRY_BITS + PEND_BITS - CONTEXT_BITS;

  // States whose message keeps a held-record slot
  function automatic logic state_held(input session_state_e state);
    return (state == STATE_ORDER) || (state == STATE_TEST) || (state == STATE_RESEND);
  endfunction

  // Slot tag carried unchanged through the parser
  typedef struct packed {
    logic        fetched;
    logic        closing;
    logic        write;
    logic [23:0] address;
    logic [31:0] data;
  } carry_t;

  localparam int CARRY_BITS = $bits(carry_t);

  // Session command page of SESSION_OPEN and SESSION_EXPECTED
  localparam logic [3:0] COMMAND_OPEN_PAGE = 4'h1;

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

  // Captured fields of one message in one slot, registered after the parser
  typedef struct packed {
    logic         seq_valid;
    logic [31:0]  seq;
    logic         new_seq_valid;
    logic [31:0]  new_seq;
    logic         begin_seq_valid;
    logic [31:0]  begin_seq;
    logic         end_seq_valid;
    logic [31:0]  end_seq;
    logic         price_valid;
    logic [63:0]  price;
    logic         quantity_valid;
    logic [63:0]  quantity;
    logic         type_valid;
    logic         type_final;
    logic [7:0]   type_byte;
    logic         type_long;
    logic         poss_dup_valid;
    logic         poss_dup;
    logic         gap_fill_valid;
    logic         gap_fill;
    logic         reset_valid;
    logic         reset;
    logic         side_valid;
    logic [7:0]   side;
    logic         ord_type_valid;
    logic [7:0]   ord_type;
    logic         time_in_force_valid;
    logic [7:0]   time_in_force;
    logic         symbol_valid;
    logic [63:0]  symbol;
    logic         cl_ord_id_valid;
    logic [119:0] cl_ord_id;
    logic         test_id_valid;
    logic [63:0]  test_id;
  } message_fields_t;

  // Continuation of a text field cut by the beat start
  typedef struct packed {
    logic         valid;
    logic         is_final;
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
