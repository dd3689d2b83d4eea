// Session engine

module fse_session
  import fse_parse_pkg::*;
  import fse_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  logic              take,
  input  logic [7:0]        epoch,

  // Parser output
  input  logic              in_valid,
  input  logic              in_command,
  input  payload_t          in_payload,
  input  logic [10:0]       in_session,
  input  logic              in_first,
  input  logic              in_last,
  input  logic              in_beat_first,
  input  msg_event_t        in_event,

  // Fetched piece
  input  sequence_piece_t   side_piece,
  output logic              side_pop,

  // Captured fields
  input  fields_t           fields,
  input  continuation_t     continuation,

  // Record assembly
  input  logic              slot_held,
  input  logic              slot_taken,
  input  logic [31:0]       held_begin,
  input  logic [31:0]       held_end,
  input  logic [63:0]       held_text,
  output logic              record_apply,
  output logic              record_was_held,
  output logic              record_release,
  output logic              record_end_held,
  output logic              record_closing,
  output logic              record_allocate,
  output logic              record_start,
  output logic              record_start_held,
  output logic              record_reset,

  // Write-back
  output logic              merge_load,
  output sequence_piece_t   merge_sequence,

  // Commands
  output logic              cmd_done,
  output logic [31:0]       cmd_done_data,

  // Descriptors
  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [142:0]      desc_data,

  output logic              stall,
  output logic              count_message,
  output logic              count_garbled,
  output logic              count_descriptor,
  output logic              count_duplicate,
  output logic              count_too_low,
  output logic              count_closed_beat
);

  localparam int QUEUE_ENTRIES = DESCRIPTOR_DEPTH + 1;

  typedef struct packed {
    logic [10:0]     session;
    logic [3:0]      age;
    sequence_piece_t piece;
  } bypass_t;

  logic            rst_q;
  logic [7:0]      epoch_near;

  // Sequence check stage registers
  logic            step_valid;
  logic            step_command;
  payload_t        step_payload;
  logic [10:0]     step_session;
  logic            fresh;
  logic            step_fresh;
  logic [3:0]      operand_fresh;
  logic            step_last;
  logic            step_beat_first;
  msg_event_t      step_event;
  sequence_piece_t step_base;
  logic            base_stale;

  // Working piece of the current session
  logic            current_valid;
  logic [10:0]     current_session;
  sequence_piece_t current;
  logic            current_stale;

  logic [BYPASS_ENTRIES-1:0] table_valid;
  logic [BYPASS_ENTRIES-1:0] table_hit;
  logic [BYPASS_ENTRIES-1:0] table_own;
  logic [BYPASS_ENTRIES-1:0] table_old;
  logic [BYPASS_ENTRIES-1:0] pick_take;
  logic [BYPASS_ENTRIES-1:0] pick_hold;
  logic [BYPASS_ENTRIES-1:0] table_pick;
  logic            table_write;
  bypass_t         table_entry [BYPASS_ENTRIES];
  sequence_piece_t table_piece;
  logic            table_stale;

  sequence_piece_t piece_in;
  sequence_piece_t piece_old;
  sequence_piece_t piece_out;
  logic            stale_in;
  logic            stale;
  logic            open;
  logic            data_slot;
  logic            type_to_other;
  logic            old_became_held;

  // Verdict
  logic [31:0]     seq;
  logic [31:0]     expected;
  logic [31:0]     gap_end;
  logic [31:0]     new_seq;
  logic            seq_past_gap;
  logic [31:0]     seq_up;
  logic [31:0]     expected_up;
  logic            equal;
  logic            above;
  logic            equal_field_base;
  logic            equal_field_current;
  logic            equal_base;
  logic            equal_current;
  logic            above_field_base;
  logic            above_field_current;
  logic            above_base;
  logic            above_current;
  logic            pending;
  logic            new_above;
  logic            past_end;
  logic            at_end;
  logic            new_past_end;
  logic            gap_close;
  logic            lost;
  logic [31:0]     expected_kept;
  logic [31:0]     gap_kept;
  logic [31:0]     expected_next;
  logic [31:0]     gap_next;
  logic            close_kept;
  logic            close_session;
  logic            garbled;
  logic            logout;
  logic            valid_message;
  logic            duplicate;
  logic            too_low;
  queued_descriptor_t act;
  logic            act_kept;
  queued_descriptor_t request;
  logic            request_kept;
  logic [31:0]     done_data;

  // Descriptor queue
  queued_descriptor_t queue [QUEUE_ENTRIES];
  logic [2:0]      queue_write;
  logic [2:0]      queue_second;
  logic [2:0]      queue_read;
  logic [2:0]      queue_count;
  logic [2:0]      queue_count_next;
  logic            push_first;
  logic            push_second;
  logic            store_first;
  logic            store_second;
  queued_descriptor_t push_first_data;
  logic [1:0]      push_count;
  logic            pop;
  logic            stall_ready;
  logic            stall_held;
  logic            stall_next;


  // Step a queue pointer around the entries
  function automatic logic [2:0] step_pointer(input logic [2:0] pointer);
    return (pointer == 3'(QUEUE_ENTRIES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Compare two numbers a nibble at a time, then merge the nibbles in a tree
  // Written out so that synthesis starts from five levels instead of a ripple through 32 bits.
  function automatic logic number_above(input logic [31:0] a, input logic [31:0] b);
    logic [7:0] above_part;
    logic [7:0] equal_part;
    logic [3:0] above_pair;
    logic [3:0] equal_pair;
    logic [1:0] above_half;
    logic [1:0] equal_half;
    for (int n = 0; n < 8; n++) begin
      above_part[n] = a[4 * n +: 4] > b[4 * n +: 4];
      equal_part[n] = a[4 * n +: 4] == b[4 * n +: 4];
    end
    for (int n = 0; n < 4; n++) begin
      above_pair[n] = above_part[2 * n + 1] || (equal_part[2 * n + 1] && above_part[2 * n]);
      equal_pair[n] = equal_part[2 * n + 1] && equal_part[2 * n];
    end
    for (int n = 0; n < 2; n++) begin
      above_half[n] = above_pair[2 * n + 1] || (equal_pair[2 * n + 1] && above_pair[2 * n]);
      equal_half[n] = equal_pair[2 * n + 1] && equal_pair[2 * n];
    end
    return above_half[1] || (equal_half[1] && above_half[0]);
  endfunction

  // Register the reset once
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Copy the epoch once more beside the stale flags
  // The epoch copy also stamps every piece that leaves the slot, and one register cannot sit beside both.
  always_ff @(posedge clk) begin
    epoch_near <= epoch;
  end

  // Look up the newest released piece of the arriving session
  always_comb begin
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      table_hit[i] = table_valid[i] && (table_entry[i].session == in_session);
    end
  end

  // Combine the hits, because a session owns at most one entry
  // The fetched piece then joins in the last gates, since it comes from the context across the band.
  always_comb begin
    table_piece = '0;
    table_stale = 1'b0;
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      if (table_hit[i]) begin
        table_piece = table_piece | table_entry[i].piece;
        table_stale = table_stale || ((table_entry[i].piece.epoch != epoch_near) && table_entry[i].piece.in_message);
      end
    end
    if (table_hit == '0) begin
      table_piece = side_piece;
      table_stale = (side_piece.epoch != epoch_near) && side_piece.in_message;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert ($onehot0(table_hit));
    end
  end

  assign side_pop = advance && in_valid && in_first && in_payload.fetched;

  // Take the fetched piece for the first beat of a segment of another session
  assign fresh = in_first && !(step_valid ? (step_session == in_session)
                                          : (current_valid && (current_session == in_session)));

  // Register the slot for the sequence check
  // The verdict's operand selects take copies of the choice, one for each 32-bit operand.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      step_valid <= 1'b0;
    end else if (advance) begin
      step_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      step_command <= in_command;
      step_payload <= in_payload;
      step_session <= in_session;
      step_fresh <= fresh;
      operand_fresh <= {4{fresh}};
      step_last <= in_last;
      step_beat_first <= in_beat_first;
      step_event <= in_event;
      step_base <= table_piece;
    end
  end

  // Flag a piece whose message was left open before an ingress reset
  // Both flags are ready at the start of the slot, which takes the epoch compare off the verdict. They trail the
  // epoch copy by two cycles, which no beat can see, because no slot arrives here within ten cycles of a step.
  always_ff @(posedge clk) begin
    if (advance) begin
      base_stale <= table_stale;
    end else begin
      base_stale <= (step_base.epoch != epoch_near) && step_base.in_message;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step_valid) begin
      current_stale <= !(data_slot && open) && !(step_command && step_payload.write)
                     && (piece_in.epoch != epoch_near) && piece_in.in_message;
    end else begin
      current_stale <= (current.epoch != epoch_near) && current.in_message;
    end
  end

  // Take the working piece unless a segment of another session starts
  // The choice is made as the slot is registered, from the session that the working piece will hold then.
  assign piece_in = step_fresh ? step_base : current;
  assign open = (piece_in.state != STATE_CLOSED);
  assign data_slot = step_valid && !step_command;

  // A message left open before an ingress reset is dropped, as the parser hunts again
  assign stale_in = step_fresh ? base_stale : current_stale;
  assign stale = data_slot && open && stale_in;

  // Apply the fields of the message open at the beat start
  always_comb begin
    piece_old = piece_in;
    type_to_other = 1'b0;
    old_became_held = 1'b0;
    if (stale) begin
      piece_old.state = STATE_OTHER;
      piece_old.in_message = 1'b0;
      piece_old.seq = '0;
      piece_old.poss_dup = 1'b0;
      piece_old.admin = '0;
    end
    if (fields.old_found.type_byte && (piece_old.state == STATE_OTHER)) begin
      piece_old.state = type_state(fields.old_part.type_byte, fields.old_part.type_long);
      old_became_held = state_held(piece_old.state);
    end
    if (continuation.valid && (continuation.tag == TAG_MSG_TYPE) && continuation.mask[1]
        && (piece_old.state != STATE_OTHER)) begin
      piece_old.state = STATE_OTHER;
      type_to_other = 1'b1;
    end
    if (fields.old_found.seq) begin
      piece_old.seq = fields.old_part.seq;
    end
    if (fields.old_found.poss_dup) begin
      piece_old.poss_dup = fields.old_part.poss_dup;
    end
    case (piece_old.state)
      STATE_LOGON: begin
        if (fields.old_found.reset) begin
          piece_old.admin[0] = fields.old_part.reset;
        end
      end
      STATE_SEQ_RESET: begin
        if (fields.old_found.new_seq) begin
          piece_old.admin[31:0] = fields.old_part.new_seq;
        end
        if (fields.old_found.gap_fill) begin
          piece_old.admin[32] = fields.old_part.gap_fill;
        end
      end
      default: begin
      end
    endcase
  end

  // Choose the operands of the verdict from registers only
  // Every verdict result is used only in a data slot of an open session, where the stale flag alone decides what
  // the piece held before the fields. So the operands wait for no state decode.
  always_comb begin
    if (fields.old_found.seq) begin
      seq = fields.old_part.seq;
    end else if (stale_in) begin
      seq = '0;
    end else begin
      seq = operand_fresh[0] ? step_base.seq : current.seq;
    end
  end

  always_comb begin
    if (fields.old_found.new_seq) begin
      new_seq = fields.old_part.new_seq;
    end else if (stale_in) begin
      new_seq = '0;
    end else begin
      new_seq = operand_fresh[1] ? step_base.admin[31:0] : current.admin[31:0];
    end
  end

  assign expected = operand_fresh[2] ? step_base.expected : current.expected;
  assign gap_end = operand_fresh[3] ? step_base.gap_end : current.gap_end;

  // Compare the received number with the expected one for every source, then choose
  // The choice of the received number waits for the stale flag, so each source is compared with the expected
  // number of its own piece straight from the registers.
  assign equal_field_base = (fields.old_part.seq == step_base.expected);
  assign equal_field_current = (fields.old_part.seq == current.expected);
  assign equal_base = (step_base.seq == step_base.expected);
  assign equal_current = (current.seq == current.expected);
  assign above_field_base = number_above(fields.old_part.seq, step_base.expected);
  assign above_field_current = number_above(fields.old_part.seq, current.expected);
  assign above_base = number_above(step_base.seq, step_base.expected);
  assign above_current = number_above(current.seq, current.expected);

  always_comb begin
    if (fields.old_found.seq) begin
      equal = operand_fresh[0] ? equal_field_base : equal_field_current;
      above = operand_fresh[0] ? above_field_base : above_field_current;
    end else if (stale_in) begin
      equal = (expected == 32'd0);
      above = 1'b0;
    end else begin
      equal = operand_fresh[0] ? equal_base : equal_current;
      above = operand_fresh[0] ? above_base : above_current;
    end
  end

  // Compare and increment
  assign new_above = number_above(new_seq, expected);
  assign new_past_end = number_above(new_seq, gap_end);
  assign past_end = number_above(expected, gap_end);
  assign at_end = !number_above(gap_end, expected);
  assign seq_past_gap = number_above(seq, gap_end);
  assign pending = (gap_end != 32'd0);
  assign seq_up = seq + 32'd1;
  assign expected_up = expected + 32'd1;

  assign lost = record_was_held && (!slot_held || slot_taken);
  assign logout = (piece_old.state == STATE_LOGOUT);
  assign garbled = data_slot && open && step_event.msg_end && !step_event.msg_ok;
  assign valid_message = data_slot && open && step_event.msg_end && step_event.msg_ok;

  // Close on a Logout at or above E, or on a number below E that is no duplicate
  assign close_kept = !((piece_old.state == STATE_LOGON) && piece_old.admin[0])
                    && !((piece_old.state == STATE_SEQ_RESET) && !piece_old.admin[32])
                    && ((equal || above) ? logout : !piece_old.poss_dup);

  // Decide as if the slot were kept, then apply a lost slot last
  // Whether record assembly still holds the slot is known late in the cycle, after its store read.
  always_comb begin
    expected_kept = expected;
    gap_kept = gap_end;
    duplicate = 1'b0;
    too_low = 1'b0;
    act = '0;
    act.session = step_session;
    act.first = seq;
    act_kept = 1'b0;
    request = '0;
    request.kind = DESC_RESEND_REQUEST[2:0];
    request.session = step_session;
    request.first = expected;
    request_kept = 1'b0;
    gap_close = pending && past_end;

    if ((piece_old.state == STATE_LOGON) && piece_old.admin[0]) begin
      expected_kept = seq_up;
      gap_kept = '0;
      gap_close = 1'b0;
      act_kept = 1'b1;
    end else if ((piece_old.state == STATE_SEQ_RESET) && !piece_old.admin[32]) begin
      if (new_above) begin
        expected_kept = new_seq;
        gap_close = pending && new_past_end;
      end
    end else if (equal) begin
      if (piece_old.state == STATE_SEQ_RESET) begin
        if (new_above) begin
          expected_kept = new_seq;
          gap_close = pending && new_past_end;
        end
      end else begin
        expected_kept = expected_up;
        gap_close = pending && at_end;
      end
      act_kept = (piece_old.state == STATE_LOGON) || logout
              || (piece_old.state == STATE_RESEND) || (piece_old.state == STATE_TEST);
    end else if (above) begin
      gap_close = 1'b0;
      act_kept = (piece_old.state == STATE_LOGON) || logout
              || (piece_old.state == STATE_RESEND) || (piece_old.state == STATE_TEST);

      // Leave the gap to the next Logon, as the counterparty is leaving
      if (logout) begin
        gap_kept = gap_end;
      end else if (!pending) begin
        request_kept = 1'b1;
        gap_kept = seq;
      end else if (seq_past_gap) begin
        gap_kept = seq;
      end
    end else if (piece_old.poss_dup) begin
      duplicate = 1'b1;
    end else begin
      too_low = 1'b1;
      act.kind = DESC_LOGOUT[2:0];
      act.tail = 64'd1;
      act_kept = 1'b1;
    end

    // Fill in the descriptor of the message type
    if (!too_low) begin
      case (piece_old.state)
        STATE_LOGON: act.kind = DESC_LOGON[2:0];
        STATE_LOGOUT: act.kind = DESC_LOGOUT[2:0];
        STATE_RESEND: begin
          act.kind = DESC_RESEND[2:0];
          act.first = held_begin;
          act.tail = {32'd0, held_end};
        end
        STATE_TEST: begin
          act.kind = DESC_HEARTBEAT[2:0];
          act.tail = held_text;
        end
        default: begin
        end
      endcase
    end

    // Close the gap once the expected number passes its end
    // Each case compares the numbers it started from, so that no compare waits for the increment.
    if (gap_close) begin
      gap_kept = '0;
    end
  end

  // Drop the pending gap of a lost message
  // A resent message can be lost again, and only a new RESEND_REQUEST from the next message above E recovers it.
  assign expected_next = lost ? expected : expected_kept;
  assign gap_next = lost ? 32'd0 : gap_kept;
  assign close_session = !lost && close_kept;

  // Build the piece after the slot
  always_comb begin
    piece_out = piece_in;
    done_data = '0;
    if (step_valid && step_command) begin
      if (step_payload.open_page) begin
        done_data = piece_in.expected;
        if (step_payload.write) begin
          piece_out = '0;
          piece_out.epoch = epoch;
          piece_out.state = STATE_OTHER;
          piece_out.expected = step_payload.data;
        end
      end else begin
        done_data = {29'd0, open && piece_in.in_message && (piece_in.epoch == epoch_near), open && (piece_in.gap_end != 32'd0), open};
        if (step_payload.write) begin
          piece_out = '0;
          piece_out.epoch = epoch;
          piece_out.expected = piece_in.expected;
        end
      end
    end else if (data_slot && open) begin
      piece_out = piece_old;
      piece_out.epoch = epoch;
      if (step_event.msg_end) begin
        piece_out.state = STATE_OTHER;
        piece_out.in_message = 1'b0;
        piece_out.seq = '0;
        piece_out.poss_dup = 1'b0;
        piece_out.admin = '0;
        if (valid_message) begin
          piece_out.expected = expected_next;
          piece_out.gap_end = gap_next;
          if (close_session) begin
            piece_out.state = STATE_CLOSED;
          end
        end

        // Drop the pending gap of a garbled message
        if (garbled) begin
          piece_out.gap_end = '0;
        end
      end
      if (step_event.msg_start && (piece_out.state != STATE_CLOSED)) begin
        piece_out.in_message = 1'b1;
        piece_out.state = type_state(fields.new_part.type_byte, fields.new_part.type_long);
        piece_out.seq = fields.new_part.seq;
        piece_out.poss_dup = fields.new_part.poss_dup;
        piece_out.admin = '0;
        case (piece_out.state)
          STATE_LOGON: piece_out.admin[0] = fields.new_part.reset;
          STATE_SEQ_RESET: piece_out.admin = {fields.new_part.gap_fill, fields.new_part.new_seq};
          default: begin
          end
        endcase
      end
    end
  end

  // Update the working piece
  always_ff @(posedge clk) begin
    if (rst_q) begin
      current_valid <= 1'b0;
      current_session <= '0;
    end else if (advance && step_valid) begin
      current_valid <= 1'b1;
      current_session <= step_session;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step_valid) begin
      current <= piece_out;
    end
  end

  // Hold the piece for the write-back, loaded as the context loads the parser pieces
  assign merge_load = advance && step_valid && step_last && !(step_command && !step_payload.write);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      merge_sequence <= '0;
    end else if (merge_load) begin
      merge_sequence <= piece_out;
    end
  end

  // Choose the bypass entry of a release: the same session, else a free one
  // The choice is made for both values of take, which comes late from the parser, and take picks one last.
  function automatic logic [BYPASS_ENTRIES-1:0] pick_entry(input logic taking);
    logic [BYPASS_ENTRIES-1:0] pick;
    pick = '0;
    for (int i = BYPASS_ENTRIES - 1; i >= 0; i--) begin
      if (!table_valid[i] || (taking && (table_entry[i].age == 4'(BYPASS_ADVANCES - 1)))) begin
        pick = BYPASS_ENTRIES'(1) << i;
      end
    end
    if (table_own != '0) begin
      pick = table_own;
    end
    return pick;
  endfunction

  always_comb begin
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      table_own[i] = table_valid[i] && (table_entry[i].session == step_session);
      table_old[i] = table_valid[i] && (table_entry[i].age == 4'(BYPASS_ADVANCES - 1));
    end
  end

  assign pick_take = pick_entry(1'b1);
  assign pick_hold = pick_entry(1'b0);
  assign table_pick = take ? pick_take : pick_hold;
  assign table_write = step_valid && step_last;

  // Keep released pieces for the bypass
  // Entries age with the slots taken ahead of the parser, because a slot fetched before the write-back can wait out extra parser passes.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_valid <= '0;
    end else if (advance) begin
      for (int i = 0; i < BYPASS_ENTRIES; i++) begin
        table_valid[i] <= (table_write && table_pick[i]) || (table_valid[i] && !(take && table_old[i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < BYPASS_ENTRIES; i++) begin
        if (table_write && table_pick[i]) begin
          table_entry[i].session <= step_session;
          table_entry[i].age <= '0;
          table_entry[i].piece <= piece_out;
        end else if (table_valid[i] && take) begin
          table_entry[i].age <= table_entry[i].age + 4'd1;
        end
      end
    end
  end

  // Check that the bypass never overflows
  always_ff @(posedge clk) begin
    if (!rst_q && advance && table_write) begin
      assert (table_pick != '0);
      assert ($onehot0(table_own));
    end
  end

  // Tell record assembly what the slot does
  // The release and the close leave out a lost slot, and the held start leaves out the close. Record assembly
  // applies both itself, because a path from record assembly to here and back does not fit the cycle.
  assign record_apply = data_slot && open;
  assign record_was_held = state_held(piece_in.state) && !stale && state_held(piece_old.state);
  assign record_release = valid_message && equal && (piece_old.state == STATE_ORDER);
  assign record_end_held = data_slot && open && step_event.msg_end && state_held(piece_old.state);
  assign record_closing = valid_message && close_kept;
  assign record_allocate = data_slot && open && old_became_held && !step_event.msg_end;
  assign record_start = data_slot && open && step_event.msg_start;
  assign record_start_held = record_start
                           && state_held(type_state(fields.new_part.type_byte, fields.new_part.type_long));
  assign record_reset = (step_valid && step_command && step_payload.write && state_held(piece_in.state))
                      || (data_slot && open && type_to_other && state_held(piece_in.state))
                      || (stale && state_held(piece_in.state));

  // Push the descriptors of the verdict, the action first
  assign push_first = store_first && !lost;
  assign push_second = store_second && !lost;
  assign push_first_data = act_kept ? act : request;

  // Write the entries as if the slot were kept, and move the pointer only for a kept slot
  // Every message finds two entries that are free or being read, so the entries of a lost slot fall where no
  // descriptor waits. This keeps the late lost flag off the enables of the whole queue.
  assign store_first = advance && valid_message && (act_kept || request_kept);
  assign store_second = advance && valid_message && act_kept && request_kept;
  assign push_count = {1'b0, push_first} + {1'b0, push_second};
  assign pop = (queue_count != 3'd0) && (!desc_valid || desc_ready);
  assign queue_second = step_pointer(queue_write);
  assign queue_count_next = queue_count + 3'(push_count) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push_second) begin
        queue_write <= step_pointer(queue_second);
      end else if (push_first) begin
        queue_write <= queue_second;
      end
      if (pop) begin
        queue_read <= step_pointer(queue_read);
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (store_first && (queue_write == 3'(i))) begin
        queue[i] <= push_first_data;
      end else if (store_second && (queue_second == 3'(i))) begin
        queue[i] <= request;
      end
    end
  end

  // Give the wait of the next cycle while the stored descriptors would pass the queue depth
  // With desc_ready high the port passes on one descriptor for each one it takes, and with desc_ready low it
  // keeps the one it holds, so the count without this slot's push is known from registers for either value.
  // The push and desc_ready then join in the last gates, because desc_ready comes late from its pin.
  function automatic logic queue_over(input logic [3:0] count, input logic first, input logic second);
    return (count > 4'(DESCRIPTOR_DEPTH))
        || ((count == 4'(DESCRIPTOR_DEPTH)) && first)
        || ((count == 4'(DESCRIPTOR_DEPTH - 1)) && second);
  endfunction

  assign stall_ready = queue_over(4'(queue_count), store_first && !lost, store_second && !lost);
  assign stall_held = queue_over(4'(queue_count) + 4'(desc_valid), store_first && !lost, store_second && !lost);
  assign stall_next = desc_ready ? stall_ready : stall_held;

  assign stall = !rst_q && stall_next;

  // Drive the descriptor port from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else if (pop) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      desc_data <= '0;
      desc_data[3:0] <= {1'b0, queue[queue_read].kind};
      desc_data[14:4] <= queue[queue_read].session;
      desc_data[46:15] <= queue[queue_read].first;
      if (queue[queue_read].kind == DESC_HEARTBEAT[2:0]) begin
        desc_data[142:79] <= queue[queue_read].tail;
      end else begin
        desc_data[78:47] <= queue[queue_read].tail[31:0];
      end
    end
  end

  // Report commands and events
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= advance && step_valid && step_command;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step_valid && step_command) begin
      cmd_done_data <= done_data;
    end
  end

  // Register the message events, which the counters take a cycle late
  always_ff @(posedge clk) begin
    if (rst_q) begin
      count_message <= 1'b0;
      count_duplicate <= 1'b0;
      count_too_low <= 1'b0;
    end else begin
      count_message <= advance && valid_message && !lost;
      count_duplicate <= advance && valid_message && duplicate && !lost;
      count_too_low <= advance && valid_message && too_low && !lost;
    end
  end

  assign count_garbled = advance && garbled;
  assign count_descriptor = desc_valid && desc_ready;
  assign count_closed_beat = advance && data_slot && step_beat_first && !open && !step_payload.closing;

  // Check the descriptor queue bounds, and that a message finds two free entries
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (queue_count + 3'(push_count) <= 3'(QUEUE_ENTRIES) + 3'(pop));
      assert (!store_first || ((4'(queue_count) + 4'd2) <= (4'(QUEUE_ENTRIES) + 4'(pop))));
    end
  end

endmodule
