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
  input  msg_event_t        in_event,

  // Fetched piece
  input  sequence_piece_t   side_piece,
  output logic              side_pop,

  // Captured fields
  input  fields_t           fields,
  input  continuation_t     continuation,

  // Record assembly
  input  logic              slot_lost,
  input  logic [31:0]       held_begin,
  input  logic [31:0]       held_end,
  input  logic [63:0]       held_text,
  output logic              record_step,
  output logic [10:0]       record_session,
  output logic              record_last,
  output logic              record_apply,
  output logic              record_was_held,
  output logic              record_release,
  output logic              record_discard,
  output logic              record_allocate,
  output logic              record_start,
  output logic              record_start_held,
  output logic              record_reset,

  // Write-back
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

  // Sequence check stage registers
  logic            step_valid;
  logic            step_command;
  payload_t        step_payload;
  logic [10:0]     step_session;
  logic            step_fresh;
  logic            step_last;
  msg_event_t      step_event;
  sequence_piece_t step_base;

  // Working piece of the current session
  logic            current_valid;
  logic [10:0]     current_session;
  sequence_piece_t current;

  logic [BYPASS_ENTRIES-1:0] table_valid;
  bypass_t         table_entry [BYPASS_ENTRIES];
  sequence_piece_t table_piece;
  logic [2:0]      table_slot;
  logic            table_slot_found;

  sequence_piece_t piece_in;
  sequence_piece_t piece_old;
  sequence_piece_t piece_out;
  logic            stale;
  logic            open;
  logic            data_slot;
  logic            type_to_other;
  logic            old_became_held;

  // Verdict
  logic [31:0]     seq;
  logic [31:0]     expected;
  logic [31:0]     new_seq;
  logic            equal;
  logic            above;
  logic            pending;
  logic            new_above;
  logic            past_end;
  logic            at_end;
  logic            new_past_end;
  logic            gap_close;
  logic            lost;
  logic [31:0]     expected_next;
  logic [31:0]     gap_next;
  logic            close_session;
  logic            release_order;
  logic            garbled;
  logic            logout;
  logic            valid_message;
  logic            duplicate;
  logic            too_low;
  queued_descriptor_t act;
  logic            act_valid;
  queued_descriptor_t request;
  logic            request_valid;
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
  queued_descriptor_t push_first_data;
  logic [1:0]      push_count;
  logic            pop;
  logic            port_next;

  // Step a queue pointer around the entries
  function automatic logic [2:0] step_pointer(input logic [2:0] pointer);
    return (pointer == 3'(QUEUE_ENTRIES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Register the reset once
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Look up the newest released piece of the arriving session
  always_comb begin
    table_piece = side_piece;
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      if (table_valid[i] && (table_entry[i].session == in_session)) begin
        table_piece = table_entry[i].piece;
      end
    end
  end

  assign side_pop = advance && in_valid && in_first && in_payload.fetched;

  // Register the slot for the sequence check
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
      step_fresh <= in_first && !(step_valid ? (step_session == in_session)
                                             : (current_valid && (current_session == in_session)));
      step_last <= in_last;
      step_event <= in_event;
      step_base <= table_piece;
    end
  end

  // Take the working piece unless a segment of another session starts
  // The choice is made as the slot is registered, from the session that the working piece will hold then.
  assign piece_in = step_fresh ? step_base : current;
  assign open = (piece_in.state != STATE_CLOSED);
  assign data_slot = step_valid && !step_command;

  // A message left open before an ingress reset is dropped, as the parser hunts again
  assign stale = data_slot && open && (piece_in.epoch != epoch) && piece_in.in_message;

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
    if (fields.type_part.old_part && (piece_old.state == STATE_OTHER)) begin
      piece_old.state = type_state(fields.type_byte, fields.type_long);
      old_became_held = state_held(piece_old.state);
    end
    if (continuation.valid && (continuation.tag == TAG_MSG_TYPE) && continuation.mask[1]
        && (piece_old.state != STATE_OTHER)) begin
      piece_old.state = STATE_OTHER;
      type_to_other = 1'b1;
    end
    if (fields.seq_part.old_part) begin
      piece_old.seq = fields.seq;
    end
    if (fields.poss_dup_part.old_part) begin
      piece_old.poss_dup = fields.poss_dup;
    end
    case (piece_old.state)
      STATE_LOGON: begin
        if (fields.reset_part.old_part) begin
          piece_old.admin[0] = fields.reset;
        end
      end
      STATE_SEQ_RESET: begin
        if (fields.first_part.old_part && (fields.first_tag == FIRST_NEW_SEQ)) begin
          piece_old.admin[31:0] = fields.first_value[31:0];
        end
        if (fields.gap_fill_part.old_part) begin
          piece_old.admin[32] = fields.gap_fill;
        end
      end
      default: begin
      end
    endcase
  end

  // Compare, increment and select
  assign seq = piece_old.seq;
  assign expected = piece_old.expected;
  assign new_seq = piece_old.admin[31:0];
  assign equal = (seq == expected);
  assign above = (seq > expected);
  assign pending = (piece_old.gap_end != 32'd0);
  assign new_above = (new_seq > expected);
  assign past_end = (expected > piece_old.gap_end);
  assign at_end = (expected >= piece_old.gap_end);
  assign new_past_end = (new_seq > piece_old.gap_end);
  assign lost = state_held(piece_old.state) && slot_lost;
  assign logout = (piece_old.state == STATE_LOGOUT);
  assign garbled = data_slot && open && step_event.msg_end && !step_event.msg_ok;
  assign valid_message = data_slot && open && step_event.msg_end && step_event.msg_ok;

  always_comb begin
    expected_next = expected;
    gap_next = piece_old.gap_end;
    close_session = 1'b0;
    release_order = 1'b0;
    duplicate = 1'b0;
    too_low = 1'b0;
    act = '0;
    act.session = step_session;
    act.first = seq;
    act_valid = 1'b0;
    request = '0;
    request.kind = DESC_RESEND_REQUEST[2:0];
    request.session = step_session;
    request.first = expected;
    request_valid = 1'b0;
    gap_close = pending && past_end;

    // Drop the pending gap of a lost message
    // A resent message can be lost again, and only a new RESEND_REQUEST from the next message above E recovers it.
    if (lost) begin
      expected_next = expected;
      gap_next = '0;
    end else if ((piece_old.state == STATE_LOGON) && piece_old.admin[0]) begin
      expected_next = seq + 32'd1;
      gap_next = '0;
      gap_close = 1'b0;
      act_valid = 1'b1;
    end else if ((piece_old.state == STATE_SEQ_RESET) && !piece_old.admin[32]) begin
      if (new_above) begin
        expected_next = new_seq;
        gap_close = pending && new_past_end;
      end
    end else if (equal) begin
      if (piece_old.state == STATE_SEQ_RESET) begin
        if (new_above) begin
          expected_next = new_seq;
          gap_close = pending && new_past_end;
        end
      end else begin
        expected_next = expected + 32'd1;
        gap_close = pending && at_end;
      end
      release_order = (piece_old.state == STATE_ORDER);
      close_session = logout;
      act_valid = (piece_old.state == STATE_LOGON) || logout
               || (piece_old.state == STATE_RESEND) || (piece_old.state == STATE_TEST);
    end else if (above) begin
      gap_close = 1'b0;
      close_session = logout;
      act_valid = (piece_old.state == STATE_LOGON) || logout
               || (piece_old.state == STATE_RESEND) || (piece_old.state == STATE_TEST);

      // Leave the gap to the next Logon, as the counterparty is leaving
      if (logout) begin
        gap_next = piece_old.gap_end;
      end else if (piece_old.gap_end == 32'd0) begin
        request_valid = 1'b1;
        gap_next = seq;
      end else if (seq > piece_old.gap_end) begin
        gap_next = seq;
      end
    end else if (piece_old.poss_dup) begin
      duplicate = 1'b1;
    end else begin
      too_low = 1'b1;
      close_session = 1'b1;
      act.kind = DESC_LOGOUT[2:0];
      act.tail = 64'd1;
      act_valid = 1'b1;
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
      gap_next = '0;
    end
  end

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
        done_data = {29'd0, open && piece_in.in_message && (piece_in.epoch == epoch), open && (piece_in.gap_end != 32'd0), open};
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
        piece_out.state = STATE_OTHER;
        piece_out.in_message = 1'b1;
        piece_out.seq = '0;
        piece_out.poss_dup = 1'b0;
        piece_out.admin = '0;
        if (fields.type_part.new_part) begin
          piece_out.state = type_state(fields.type_byte, fields.type_long);
        end
        if (fields.seq_part.new_part) begin
          piece_out.seq = fields.seq;
        end
        if (fields.poss_dup_part.new_part) begin
          piece_out.poss_dup = fields.poss_dup;
        end
        case (piece_out.state)
          STATE_LOGON: piece_out.admin[0] = fields.reset_part.new_part && fields.reset;
          STATE_SEQ_RESET: begin
            if (fields.first_part.new_part && (fields.first_tag == FIRST_NEW_SEQ)) begin
              piece_out.admin[31:0] = fields.first_value[31:0];
            end
            piece_out.admin[32] = fields.gap_fill_part.new_part && fields.gap_fill;
          end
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

  assign merge_sequence = piece_out;

  // Choose the bypass entry of a release: the same session, else a free one
  always_comb begin
    table_slot = '0;
    table_slot_found = 1'b0;
    for (int i = BYPASS_ENTRIES - 1; i >= 0; i--) begin
      if (!table_valid[i] || (take && (table_entry[i].age == 4'(BYPASS_ADVANCES - 1)))) begin
        table_slot = 3'(i);
        table_slot_found = 1'b1;
      end
    end
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      if (table_valid[i] && (table_entry[i].session == step_session)) begin
        table_slot = 3'(i);
        table_slot_found = 1'b1;
      end
    end
  end

  // Keep released pieces for the bypass
  // Entries age with the slots taken ahead of the parser, because a slot fetched before the write-back can wait out extra parser passes.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_valid <= '0;
    end else if (advance) begin
      for (int i = 0; i < BYPASS_ENTRIES; i++) begin
        if (table_valid[i] && take && (table_entry[i].age == 4'(BYPASS_ADVANCES - 1))) begin
          table_valid[i] <= 1'b0;
        end
      end
      if (step_valid && step_last) begin
        table_valid[table_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < BYPASS_ENTRIES; i++) begin
        if (table_valid[i] && take) begin
          table_entry[i].age <= table_entry[i].age + 4'd1;
        end
      end
      if (step_valid && step_last) begin
        table_entry[table_slot].session <= step_session;
        table_entry[table_slot].age <= '0;
        table_entry[table_slot].piece <= piece_out;
      end
    end
  end

  // Check that the bypass never overflows
  always_ff @(posedge clk) begin
    if (!rst_q && advance && step_valid && step_last) begin
      assert (table_slot_found);
    end
  end

  // Tell record assembly what the slot does
  assign record_step = advance && step_valid;
  assign record_session = step_session;
  assign record_last = step_last;
  assign record_apply = data_slot && open;
  assign record_was_held = state_held(piece_in.state) && !stale;
  assign record_release = valid_message && release_order;
  assign record_discard = data_slot && open && step_event.msg_end && state_held(piece_old.state)
                        && !(valid_message && release_order);
  assign record_allocate = data_slot && open && old_became_held && !step_event.msg_end;
  assign record_start = data_slot && step_event.msg_start && (piece_out.state != STATE_CLOSED);
  assign record_start_held = record_start && state_held(piece_out.state);
  assign record_reset = (step_valid && step_command && step_payload.write && state_held(piece_in.state))
                      || (data_slot && open && type_to_other && state_held(piece_in.state))
                      || (stale && state_held(piece_in.state));

  // Push the descriptors of the verdict, the action first
  assign push_first = advance && valid_message && (act_valid || request_valid);
  assign push_second = advance && valid_message && act_valid && request_valid;
  assign push_first_data = act_valid ? act : request;
  assign push_count = {1'b0, push_first} + {1'b0, push_second};
  assign pop = (queue_count != 3'd0) && (!desc_valid || desc_ready);
  assign queue_second = step_pointer(queue_write);
  assign queue_count_next = queue_count + 3'(push_count) - 3'(pop);
  assign port_next = pop || (desc_valid && !desc_ready);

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
      if (push_first && (queue_write == 3'(i))) begin
        queue[i] <= push_first_data;
      end else if (push_second && (queue_second == 3'(i))) begin
        queue[i] <= request;
      end
    end
  end

  // Wait from the next cycle while the stored descriptors pass the queue depth
  // A message that finds the queue full still leaves its descriptors in the spare entries, so the wait can be registered.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stall <= 1'b0;
    end else begin
      stall <= (4'(queue_count_next) + 4'(port_next)) > 4'(DESCRIPTOR_DEPTH);
    end
  end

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

  assign count_message = advance && valid_message && !lost;
  assign count_garbled = advance && garbled;
  assign count_descriptor = desc_valid && desc_ready;
  assign count_duplicate = advance && valid_message && duplicate && !lost;
  assign count_too_low = advance && valid_message && too_low && !lost;
  assign count_closed_beat = advance && data_slot && !open && !step_payload.closing;

  // Check the descriptor queue bounds
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (queue_count + 3'(push_count) <= 3'(QUEUE_ENTRIES) + 3'(pop));
    end
  end

endmodule
