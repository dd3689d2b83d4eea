// FIX session engine

module fse
  import fse_parse_pkg::*;
  import fse_pkg::*;
#(
  parameter int CONVERTER_LANES = 8
) (
  input  logic         core_clk,
  input  logic         tcp_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         tcp_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tcp_valid,
  output logic         tcp_ready,
  input  logic [255:0] tcp_data,
  input  logic [5:0]   tcp_bytes,
  input  logic [10:0]  tcp_session,
  input  logic         tcp_first,
  input  logic         tcp_last,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [142:0] desc_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [383:0] rec_data,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_frame
);

  logic            core_clock;
  logic            tcp_clock;
  logic            ring_clock;

  logic            core_rst;
  logic            core_rst_desc;
  logic            core_rst_record;
  logic            tcp_rst;
  logic            ring_rst;
  logic            tcp_rst_in_core;
  logic            core_rst_in_tcp;
  logic            ring_rst_in_core;
  logic            core_rst_in_ring;

  // Ingress to FIFO
  logic            write_valid;
  logic [255:0]    write_data;
  logic [10:0]     write_session;
  logic            write_first;
  logic            write_last;
  logic [5:0]      write_bytes;
  logic [31:0]     write_soh_mask;
  logic [1:0]      write_pending;
  logic            write_room;

  // FIFO head
  logic            ingress_ready;
  logic            beat_valid;
  logic [255:0]    beat_data;
  logic [10:0]     beat_session;
  logic            beat_first;
  logic            beat_last;
  logic [5:0]      beat_bytes;
  logic [31:0]     beat_soh_mask;
  logic            beat_take;

  // Ring
  logic [15:0]     max_body;
  logic [11:0]     count_event;
  logic            core_ready;
  logic            cmd_valid;
  logic            cmd_write;
  logic [23:0]     cmd_addr;
  logic [31:0]     cmd_data;
  logic            cmd_take;
  logic            cmd_done;
  logic [31:0]     cmd_done_data;

  // Pipeline control
  logic [ADVANCE_COPIES-1:0] advance;
  logic [ADVANCE_COPIES-1:0] take;
  logic            parse_hold;
  logic            session_stall;
  logic            record_stall;
  logic            order_coming;
  logic            core_rst_q;
  logic [7:0]      epoch;
  logic [7:0]      epoch_parse;
  logic [7:0]      epoch_band;
  logic [7:0]      epoch_session;
  logic            epoch_step;

  // Lookahead to parser
  logic            fetch_valid;
  logic [10:0]     fetch_session;
  logic            slot_valid;
  logic            slot_command;
  payload_t        slot_payload;
  logic [10:0]     slot_session;
  logic            slot_first;
  logic            slot_last;
  logic [255:0]    slot_data;
  logic [5:0]      slot_bytes;
  logic [31:0]     slot_soh_mask;
  parse_piece_t    entry_parse;
  convert_piece_t  entry_convert;
  checksum_piece_t entry_checksum;

  // Parser output
  logic            done_valid;
  logic            done_command;
  payload_t        done_payload;
  logic [10:0]     done_session;
  logic            done_first;
  logic            done_last;
  logic            done_beat_first;
  parse_piece_t    done_parse;
  convert_piece_t  done_convert;
  checksum_piece_t done_checksum;
  msg_event_t      done_event;
  field_slot_t [FIELD_SLOTS-1:0] done_fields;
  field_lane_t [CONVERTER_LANES-1:0] done_lanes;

  // Sequence check and record assembly
  sequence_piece_t side_piece;
  logic            side_pop;
  slot_piece_t     fetched_slot;
  fields_t         fields;
  continuation_t   continuation;
  logic            merge_load;
  sequence_piece_t merge_sequence;
  slot_piece_t     merge_slot;
  logic            slot_held;
  logic            slot_taken;
  logic [31:0]     held_begin;
  logic [31:0]     held_end;
  logic [63:0]     held_text;
  logic            record_apply;
  logic            record_was_held;
  logic            record_release;
  logic            record_end_held;
  logic            record_closing;
  logic            record_allocate;
  logic            record_start;
  logic            record_start_held;
  logic            record_reset;
  logic            desc_valid_q;
  logic            rec_valid_q;

  // Clock muxes for scan shift
  fse_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  fse_clock_mux u_tcp_clock_mux (
    .clk       (tcp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tcp_clock)
  );

  fse_clock_mux u_ring_clock_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  // Resets
  fse_reset u_reset (
    .core_clk         (core_clock),
    .tcp_clk          (tcp_clock),
    .ring_clk         (ring_clock),
    .core_rst_n       (core_rst_n),
    .tcp_rst_n        (tcp_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .core_rst         (core_rst),
    .core_rst_desc    (core_rst_desc),
    .core_rst_record  (core_rst_record),
    .tcp_rst          (tcp_rst),
    .ring_rst         (ring_rst),
    .tcp_rst_in_core  (tcp_rst_in_core),
    .core_rst_in_tcp  (core_rst_in_tcp),
    .ring_rst_in_core (ring_rst_in_core),
    .core_rst_in_ring (core_rst_in_ring)
  );

  // Payload ingress and FIFO
  fse_ingress u_ingress (
    .tcp_clk         (tcp_clock),
    .tcp_rst         (tcp_rst),
    .core_rst_in_tcp (core_rst_in_tcp),
    .tcp_valid       (tcp_valid),
    .tcp_ready       (tcp_ready),
    .tcp_data        (tcp_data),
    .tcp_bytes       (tcp_bytes),
    .tcp_session     (tcp_session),
    .tcp_first       (tcp_first),
    .tcp_last        (tcp_last),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_session   (write_session),
    .write_first     (write_first),
    .write_last      (write_last),
    .write_bytes     (write_bytes),
    .write_soh_mask  (write_soh_mask),
    .write_pending   (write_pending),
    .write_room      (write_room)
  );

  fse_fifo u_fifo (
    .tcp_clk         (tcp_clock),
    .tcp_rst         (tcp_rst),
    .core_rst_in_tcp (core_rst_in_tcp),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_session   (write_session),
    .write_first     (write_first),
    .write_last      (write_last),
    .write_bytes     (write_bytes),
    .write_soh_mask  (write_soh_mask),
    .write_pending   (write_pending),
    .write_room      (write_room),
    .core_clk        (core_clock),
    .core_rst        (core_rst),
    .tcp_rst_in_core (tcp_rst_in_core),
    .core_ready      (core_ready),
    .ingress_ready   (ingress_ready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_session    (beat_session),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_bytes      (beat_bytes),
    .beat_soh_mask   (beat_soh_mask),
    .beat_take       (beat_take)
  );

  // Move the pipeline unless a stage must wait
  // The session engine and record assembly give their waits for the next cycle, and the advance is registered
  // here once for every region, so that every region moves in the same cycles without one net across the die.
  // An extra parser pass holds only the stages ahead of the parser, so that the parser can drain.
  always_ff @(posedge core_clock) begin
    advance <= {ADVANCE_COPIES{!session_stall && !record_stall}};
  end

  assign take = advance & {ADVANCE_COPIES{!parse_hold}};

  // Count ingress resets seen in the core domain
  always_ff @(posedge core_clock) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge core_clock) begin
    if (core_rst_q) begin
      epoch <= '0;
    end else if (epoch_step) begin
      epoch <= epoch + 8'd1;
    end
  end

  // Copy the epoch beside each reader
  // The parser takes its copy a cycle late, and the session engine, at the far end of the band, two cycles late.
  // A step waits until twelve advances have taken no slot and takes no beat in its own cycle, so the next slot
  // reaches the parser four cycles and the session engine ten cycles after the step at the earliest.
  always_ff @(posedge core_clock) begin
    epoch_parse <= epoch;
    epoch_band <= epoch;
    epoch_session <= epoch_band;
  end

  fse_lookahead u_lookahead (
    .clk           (core_clock),
    .rst           (core_rst),
    .take          (take[ADVANCE_FRONT]),
    .core_ready    (core_ready),
    .tcp_reset     (tcp_rst_in_core),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_session  (beat_session),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_bytes    (beat_bytes),
    .beat_soh_mask (beat_soh_mask),
    .beat_take     (beat_take),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cmd_take      (cmd_take),
    .fetch_valid   (fetch_valid),
    .fetch_session (fetch_session),
    .slot_valid    (slot_valid),
    .slot_command  (slot_command),
    .slot_payload  (slot_payload),
    .slot_session  (slot_session),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_data     (slot_data),
    .slot_bytes    (slot_bytes),
    .slot_soh_mask (slot_soh_mask),
    .epoch_step    (epoch_step),
    .count_beat    (count_event[EVENT_BEATS]),
    .count_wait    (count_event[EVENT_WAIT_CYCLES]),
    .count_switch  (count_event[EVENT_SWITCHES])
  );

  fse_context u_context (
    .clk            (core_clock),
    .rst            (core_rst),
    .advance        (advance[ADVANCE_CONTEXT]),
    .take           (take[ADVANCE_CONTEXT]),
    .core_ready     (core_ready),
    .fetch_valid    (fetch_valid),
    .fetch_session  (fetch_session),
    .entry_parse    (entry_parse),
    .entry_convert  (entry_convert),
    .entry_checksum (entry_checksum),
    .side_pop       (side_pop),
    .side_piece     (side_piece),
    .done_valid     (done_valid),
    .done_last      (done_last),
    .done_read      (done_command && !done_payload.write),
    .done_session   (done_session),
    .done_pieces    ({done_parse, done_convert, done_checksum}),
    .merge_sequence (merge_sequence),
    .merge_slot     (merge_slot)
  );

  fse_parse #(
    .CONVERTER_LANES (CONVERTER_LANES),
    .COMMAND_BITS    (PAYLOAD_BITS)
  ) u_parse (
    .clk                (core_clock),
    .rst                (core_rst),
    .advance            (advance[ADVANCE_PARSE]),
    .advance_table      (advance[ADVANCE_TABLE]),
    .epoch              (epoch_parse),
    .max_body           (max_body),
    .parse_hold         (parse_hold),
    .in_valid           (slot_valid),
    .in_command         (slot_command),
    .in_command_write   (slot_payload.write),
    .in_payload         (slot_payload),
    .in_session         (slot_session),
    .in_segment_first   (slot_first),
    .in_segment_last    (slot_last),
    .in_data            (slot_data),
    .in_bytes           (slot_bytes),
    .in_soh_mask        (slot_soh_mask),
    .in_parse_piece     (entry_parse),
    .in_convert_piece   (entry_convert),
    .in_checksum_piece  (entry_checksum),
    .out_valid          (done_valid),
    .out_command        (done_command),
    .out_payload        (done_payload),
    .out_session        (done_session),
    .out_segment_first  (done_first),
    .out_segment_last   (done_last),
    .out_beat_first     (done_beat_first),
    .out_parse_piece    (done_parse),
    .out_convert_piece  (done_convert),
    .out_checksum_piece (done_checksum),
    .out_msg_end        (done_event.msg_end),
    .out_msg_ok         (done_event.msg_ok),
    .out_msg_reason     (done_event.msg_reason),
    .out_msg_start      (done_event.msg_start),
    .out_slots          (done_fields),
    .out_lanes          (done_lanes)
  );

  fse_capture #(
    .LANES (CONVERTER_LANES)
  ) u_capture (
    .clk          (core_clock),
    .advance      (advance[ADVANCE_CAPTURE]),
    .slots        (done_fields),
    .lanes        (done_lanes),
    .fields       (fields),
    .continuation (continuation)
  );

  fse_session u_session (
    .clk                (core_clock),
    .rst                (core_rst),
    .advance            (advance[ADVANCE_SESSION]),
    .take               (take[ADVANCE_SESSION]),
    .epoch              (epoch_session),
    .in_valid           (done_valid),
    .in_command         (done_command),
    .in_payload         (done_payload),
    .in_session         (done_session),
    .in_first           (done_first),
    .in_last            (done_last),
    .in_beat_first      (done_beat_first),
    .in_event           (done_event),
    .side_piece         (side_piece),
    .side_pop           (side_pop),
    .fields             (fields),
    .continuation       (continuation),
    .slot_held          (slot_held),
    .slot_taken         (slot_taken),
    .held_begin         (held_begin),
    .held_end           (held_end),
    .held_text          (held_text),
    .record_apply       (record_apply),
    .record_was_held   (record_was_held),
    .record_release     (record_release),
    .record_end_held    (record_end_held),
    .record_closing     (record_closing),
    .record_allocate    (record_allocate),
    .record_start       (record_start),
    .record_start_held (record_start_held),
    .record_reset       (record_reset),
    .merge_load         (merge_load),
    .merge_sequence     (merge_sequence),
    .cmd_done           (cmd_done),
    .cmd_done_data      (cmd_done_data),
    .desc_valid         (desc_valid_q),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .stall              (session_stall),
    .count_message      (count_event[EVENT_MESSAGES]),
    .count_garbled      (count_event[EVENT_GARBLED]),
    .count_descriptor   (count_event[EVENT_DESCRIPTORS]),
    .count_duplicate    (count_event[EVENT_DUPLICATES]),
    .count_too_low      (count_event[EVENT_SEQ_TOO_LOW]),
    .count_closed_beat  (count_event[EVENT_CLOSED_BEATS])
  );

  // Spot an order type at the parser output, for the wait on the spare slot
  always_comb begin
    order_coming = 1'b0;
    for (int i = 0; i < FIELD_SLOTS; i++) begin
      if (done_fields[i].valid && (done_fields[i].tag == TAG_MSG_TYPE) && (done_fields[i].text_offset == 4'd0)
          && ((done_fields[i].text[7:0] == "D") || (done_fields[i].text[7:0] == "F")
              || (done_fields[i].text[7:0] == "G"))) begin
        order_coming = 1'b1;
      end
    end
  end

  // Take the slot piece of a held message from the fetched admin word
  assign fetched_slot = state_held(side_piece.state) ? slot_piece_t'(side_piece.admin[SLOT_PIECE_BITS-1:0]) : '0;

  fse_record u_record (
    .clk                (core_clock),
    .rst                (core_rst),
    .advance            (advance[ADVANCE_RECORD]),
    .take               (take[ADVANCE_RECORD]),
    .in_valid           (done_valid),
    .in_session         (done_session),
    .in_first           (done_first),
    .in_last            (done_last),
    .fetched_slot       (fetched_slot),
    .order_coming       (order_coming),
    .record_apply       (record_apply),
    .record_was_held   (record_was_held),
    .record_release     (record_release),
    .record_end_held    (record_end_held),
    .record_closing     (record_closing),
    .record_allocate    (record_allocate),
    .record_start       (record_start),
    .record_start_held (record_start_held),
    .record_reset       (record_reset),
    .merge_load         (merge_load),
    .slot_held          (slot_held),
    .slot_taken         (slot_taken),
    .held_begin         (held_begin),
    .held_end           (held_end),
    .held_text          (held_text),
    .fields             (fields),
    .continuation       (continuation),
    .merge_slot         (merge_slot),
    .rec_valid          (rec_valid_q),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .stall              (record_stall),
    .count_record       (count_event[EVENT_RECORDS]),
    .count_reassigned   (count_event[EVENT_REASSIGNED])
  );

  assign count_event[EVENT_DROPPED] = 1'b0;

  // Force the port handshakes low at once in core reset
  assign desc_valid = desc_valid_q && !core_rst_desc;
  assign rec_valid = rec_valid_q && !core_rst_record;

  // Ring node, registers and counters
  fse_ring #(
    .LANES (CONVERTER_LANES)
  ) u_ring (
    .ring_clk         (ring_clock),
    .ring_rst         (ring_rst),
    .core_rst_in_ring (core_rst_in_ring),
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .ring_rst_in_core (ring_rst_in_core),
    .ring_in_valid    (ring_in_valid),
    .ring_in_frame    (ring_in_frame),
    .ring_out_valid   (ring_out_valid),
    .ring_out_frame   (ring_out_frame),
    .max_body         (max_body),
    .count_event      (count_event),
    .core_ready       (core_ready),
    .ingress_ready    (ingress_ready),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cmd_take         (cmd_take),
    .cmd_done         (cmd_done),
    .cmd_done_data    (cmd_done_data)
  );

  assign scan_out = '0;

endmodule
