// Lookahead and fetch wait

module fse_lookahead
  import fse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         take,
  input  logic         core_ready,
  input  logic         tcp_reset,

  // FIFO head
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [10:0]  beat_session,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [5:0]   beat_bytes,
  input  logic [31:0]  beat_soh_mask,
  output logic         beat_take,

  // Session commands
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [23:0]  cmd_addr,
  input  logic [31:0]  cmd_data,
  output logic         cmd_take,

  // Context fetch
  output logic         fetch_valid,
  output logic [10:0]  fetch_session,

  // Slot toward the parser
  output logic         slot_valid,
  output logic         slot_command,
  output payload_t     slot_payload,
  output logic [10:0]  slot_session,
  output logic         slot_first,
  output logic         slot_last,
  output logic [255:0] slot_data,
  output logic [5:0]   slot_bytes,
  output logic [31:0]  slot_soh_mask,

  output logic         epoch_step,
  output logic         count_beat,
  output logic         count_wait,
  output logic         count_switch
);

  localparam int WAIT_STAGES = 4;
  localparam logic [3:0] DRAIN_ADVANCES = 4'd12;

  // A command rides in the low data bits, with no bytes
  typedef struct packed {
    logic         command;
    logic         fetched;
    logic         closing;
    logic [10:0]  session;
    logic         first;
    logic         last;
    logic [255:0] data;
    logic [5:0]   bytes;
    logic [31:0]  soh_mask;
  } wait_slot_t;

  logic        rst_q;
  logic        ready_q;
  logic        segment_open;
  logic        last_valid;
  logic        recent_beat;
  logic [10:0] last_session;
  logic [1:0]  since_last;
  logic        beat_seen;
  logic [10:0] beat_seen_session;
  logic        tcp_reset_q;
  logic        epoch_pending;
  logic [3:0]  drain;

  logic        close_segment;
  logic        beat_same;
  logic        command_same;
  logic        candidate_beat;
  logic [10:0] candidate_session;
  logic        candidate_same;
  logic        spacing_ok;
  logic        beat_ok;
  logic        issue;
  logic        issue_command;
  logic        issue_beat;
  logic        issue_first;
  logic        fetch_wanted;
  logic        recent_same;
  logic        entering_valid;
  wait_slot_t  entering;
  logic [WAIT_STAGES-1:0] stage_valid;
  wait_slot_t  stage [WAIT_STAGES];

  // Register the reset and the clear-done flag
  always_ff @(posedge clk) begin
    rst_q <= rst;
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready;
    end
  end

  // Compare the head and the command with the last slot's session
  // The open segment always belongs to the last slot's session, so one compare serves both the segment close and
  // the slot spacing. The head is compared on its own, ahead of the command select, to keep it off the FIFO read path.
  assign beat_same = (beat_session == last_session);
  assign command_same = (cmd_addr[10:0] == last_session);

  // Close an open segment before anything that must not join it
  assign close_segment = segment_open
                       && (cmd_valid || epoch_pending || (beat_valid && (beat_first || !beat_same)));

  // Choose a command first, then the FIFO head
  assign candidate_beat = beat_valid && !cmd_valid && !epoch_pending;
  assign candidate_session = cmd_valid ? cmd_addr[10:0] : beat_session;
  assign candidate_same = cmd_valid ? command_same : beat_same;

  // Put two bubbles between slots of different sessions
  assign spacing_ok = !last_valid || candidate_same || (since_last == 2'd2);

  // Decide the slot as if the pipeline moves, then let take enable the registers and the handshakes
  // The stall registers sit at the far end of the row, so take arrives late and is kept to the last gate.
  assign issue = ready_q && !close_segment && spacing_ok && (cmd_valid || candidate_beat);
  assign issue_command = issue && cmd_valid;
  assign issue_beat = issue && candidate_beat;
  // Join a segment to a beat of the same session one or two slots ahead, because every stage still holds its pieces
  // The slot after a command fetches again, because a session read loads no stage's working piece.
  assign recent_same = recent_beat && candidate_same;
  assign issue_first = issue_command || (issue_beat && !segment_open && !recent_same);

  // Take the head by the short form of issue_beat
  // A head that may be taken needs no command ahead and no open segment of another session, so only the beat
  // compare and registered flags stand ahead of take.
  assign beat_ok = ready_q && candidate_beat
                 && (segment_open ? (!beat_first && beat_same) : (!last_valid || beat_same || (since_last == 2'd2)));

  assign beat_take = take && beat_ok;
  assign cmd_take = take && issue_command;
  assign fetch_wanted = issue_first && !recent_same;
  assign fetch_valid = take && fetch_wanted;
  assign fetch_session = candidate_session;

  // Build the entering slot
  always_comb begin
    entering_valid = 1'b0;
    entering = '0;
    entering.data = beat_data;
    entering.bytes = beat_bytes;
    entering.soh_mask = beat_soh_mask;
    entering.session = candidate_session;
    if (ready_q && close_segment) begin
      entering_valid = 1'b1;
      entering.session = last_session;
      entering.last = 1'b1;
      entering.closing = 1'b1;
      entering.bytes = 6'd0;
      entering.soh_mask = 32'd0;
    end else if (issue) begin
      entering_valid = 1'b1;
      entering.command = issue_command;
      entering.first = issue_first;
      entering.last = issue_command || beat_last;
      entering.fetched = fetch_wanted;
    end
    if (cmd_valid) begin
      entering.data[31:0] = cmd_data;
      entering.data[32] = cmd_write;
      entering.data[33] = (cmd_addr[23:20] == 4'h1);
      entering.bytes = 6'd0;
    end
  end

  // Track the open segment and the slot spacing
  // The flag of a beat one or two slots ahead is kept in a register, so the fetch waits only for the session compare.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      segment_open <= 1'b0;
      last_valid <= 1'b0;
      recent_beat <= 1'b0;
      last_session <= '0;
      since_last <= 2'd0;
    end else if (take) begin
      if (entering_valid) begin
        segment_open <= issue_beat && !beat_last;
        last_valid <= 1'b1;
        recent_beat <= !entering.command;
        last_session <= entering.session;
        since_last <= 2'd0;
      end else if (since_last != 2'd2) begin
        recent_beat <= recent_beat && (since_last == 2'd0);
        since_last <= since_last + 2'd1;
      end
    end
  end

  // Hold new beats after an ingress reset until the closing slot has passed the sequence check
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tcp_reset_q <= 1'b0;
      epoch_pending <= 1'b0;
      drain <= '0;
    end else begin
      tcp_reset_q <= tcp_reset;
      if (tcp_reset && !tcp_reset_q) begin
        epoch_pending <= 1'b1;
        drain <= DRAIN_ADVANCES;
      end else if (epoch_pending && take) begin
        if (close_segment) begin
          drain <= DRAIN_ADVANCES;
        end else if (drain != 4'd0) begin
          drain <= drain - 4'd1;
        end else begin
          epoch_pending <= 1'b0;
        end
      end
    end
  end

  assign epoch_step = epoch_pending && take && !close_segment && (drain == 4'd0);

  // Wait stage for the fetch latency
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid <= '0;
    end else if (take) begin
      stage_valid <= {stage_valid[WAIT_STAGES-2:0], entering_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage[0] <= entering;
      for (int i = 1; i < WAIT_STAGES; i++) begin
        stage[i] <= stage[i - 1];
      end
    end
  end

  assign slot_valid = stage_valid[WAIT_STAGES - 1];
  assign slot_command = stage[WAIT_STAGES - 1].command;
  assign slot_session = stage[WAIT_STAGES - 1].session;
  assign slot_first = stage[WAIT_STAGES - 1].first;
  assign slot_last = stage[WAIT_STAGES - 1].last;
  assign slot_data = stage[WAIT_STAGES - 1].data;
  assign slot_bytes = stage[WAIT_STAGES - 1].bytes;
  assign slot_soh_mask = stage[WAIT_STAGES - 1].soh_mask;

  always_comb begin
    slot_payload = '0;
    slot_payload.fetched = stage[WAIT_STAGES - 1].fetched;
    slot_payload.closing = stage[WAIT_STAGES - 1].closing;
    slot_payload.write = stage[WAIT_STAGES - 1].data[32];
    slot_payload.open_page = stage[WAIT_STAGES - 1].data[33];
    slot_payload.data = stage[WAIT_STAGES - 1].data[31:0];
  end

  // Count beats, waiting cycles and session switches
  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_seen <= 1'b0;
      beat_seen_session <= '0;
    end else if (take && issue_beat) begin
      beat_seen <= 1'b1;
      beat_seen_session <= beat_session;
    end
  end

  assign count_beat = take && issue_beat;
  assign count_wait = beat_valid;
  assign count_switch = take && issue_beat && beat_seen && (beat_session != beat_seen_session);

endmodule
