// Lookahead and fetch wait

module fse_lookahead
  import fse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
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
  output carry_t       slot_carry,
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
  localparam logic [3:0] DRAIN_ADVANCES = 4'd11;

  typedef struct packed {
    logic         valid;
    logic         command;
    carry_t       carry;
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
  logic [10:0] segment_session;
  logic        last_valid;
  logic [10:0] last_session;
  logic [1:0]  since_last;
  logic        beat_seen;
  logic [10:0] beat_seen_session;
  logic        tcp_reset_q;
  logic        epoch_pending;
  logic [3:0]  drain;

  logic        close_segment;
  logic        candidate_command;
  logic        candidate_beat;
  logic [10:0] candidate_session;
  logic        spacing_ok;
  logic        issue;
  logic        issue_command;
  logic        issue_beat;
  logic        issue_first;
  logic        recent_same;
  wait_slot_t  entering;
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

  // Close an open segment before anything that must not join it
  assign close_segment = segment_open
                       && (cmd_valid || epoch_pending
                           || (beat_valid && (beat_first || (beat_session != segment_session))));

  // Choose a command first, then the FIFO head
  assign candidate_command = cmd_valid;
  assign candidate_beat = beat_valid && !cmd_valid && !epoch_pending;
  assign candidate_session = cmd_valid ? cmd_addr[10:0] : beat_session;

  // Put two bubbles between slots of different sessions
  assign spacing_ok = !last_valid || (candidate_session == last_session) || (since_last == 2'd2);

  assign issue = advance && ready_q && !close_segment && spacing_ok && (candidate_command || candidate_beat);
  assign issue_command = issue && candidate_command;
  assign issue_beat = issue && candidate_beat;
  assign issue_first = issue_command || (issue_beat && !segment_open);

  // Skip the fetch when the same session left the pipeline one or two slots ago, because every stage then takes its own newest piece
  assign recent_same = last_valid && (candidate_session == last_session) && (since_last != 2'd2);

  assign beat_take = issue_beat;
  assign cmd_take = issue_command;
  assign fetch_valid = issue_first && !recent_same;
  assign fetch_session = candidate_session;

  // Build the entering slot
  always_comb begin
    entering = '0;
    entering.carry.write = cmd_write;
    entering.carry.address = cmd_addr;
    entering.carry.data = cmd_data;
    entering.data = beat_data;
    entering.bytes = beat_bytes;
    entering.soh_mask = beat_soh_mask;
    if (advance && ready_q && close_segment) begin
      entering.valid = 1'b1;
      entering.session = segment_session;
      entering.last = 1'b1;
      entering.carry.closing = 1'b1;
      entering.bytes = 6'd0;
      entering.soh_mask = 32'd0;
    end else if (issue) begin
      entering.valid = 1'b1;
      entering.command = issue_command;
      entering.session = candidate_session;
      entering.first = issue_first;
      entering.last = issue_command || beat_last;
      entering.carry.fetched = fetch_valid;
    end
  end

  // Track the open segment and the slot spacing
  always_ff @(posedge clk) begin
    if (rst_q) begin
      segment_open <= 1'b0;
      segment_session <= '0;
      last_valid <= 1'b0;
      last_session <= '0;
      since_last <= 2'd0;
    end else if (advance) begin
      if (entering.valid) begin
        segment_open <= issue_beat && !beat_last;
        segment_session <= entering.session;
        last_valid <= 1'b1;
        last_session <= entering.session;
        since_last <= 2'd0;
      end else if (since_last != 2'd2) begin
        since_last <= since_last + 2'd1;
      end
    end
  end

  // Hold new beats after an ingress reset until the closing slot has left the parser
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
      end else if (epoch_pending && advance) begin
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

  assign epoch_step = epoch_pending && advance && !close_segment && (drain == 4'd0);

  // Wait stage for the fetch latency
  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int i = 0; i < WAIT_STAGES; i++) begin
        stage[i].valid <= 1'b0;
      end
    end else if (advance) begin
      stage[0].valid <= entering.valid;
      for (int i = 1; i < WAIT_STAGES; i++) begin
        stage[i].valid <= stage[i - 1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage[0].command <= entering.command;
      stage[0].carry <= entering.carry;
      stage[0].session <= entering.session;
      stage[0].first <= entering.first;
      stage[0].last <= entering.last;
      stage[0].data <= entering.data;
      stage[0].bytes <= entering.bytes;
      stage[0].soh_mask <= entering.soh_mask;
      for (int i = 1; i < WAIT_STAGES; i++) begin
        stage[i].command <= stage[i - 1].command;
        stage[i].carry <= stage[i - 1].carry;
        stage[i].session <= stage[i - 1].session;
        stage[i].first <= stage[i - 1].first;
        stage[i].last <= stage[i - 1].last;
        stage[i].data <= stage[i - 1].data;
        stage[i].bytes <= stage[i - 1].bytes;
        stage[i].soh_mask <= stage[i - 1].soh_mask;
      end
    end
  end

  assign slot_valid = stage[WAIT_STAGES - 1].valid;
  assign slot_command = stage[WAIT_STAGES - 1].command;
  assign slot_carry = stage[WAIT_STAGES - 1].carry;
  assign slot_session = stage[WAIT_STAGES - 1].session;
  assign slot_first = stage[WAIT_STAGES - 1].first;
  assign slot_last = stage[WAIT_STAGES - 1].last;
  assign slot_data = stage[WAIT_STAGES - 1].data;
  assign slot_bytes = stage[WAIT_STAGES - 1].bytes;
  assign slot_soh_mask = stage[WAIT_STAGES - 1].soh_mask;

  // Count beats, waiting cycles and session switches
  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_seen <= 1'b0;
      beat_seen_session <= '0;
    end else if (issue_beat) begin
      beat_seen <= 1'b1;
      beat_seen_session <= beat_session;
    end
  end

  assign count_beat = issue_beat;
  assign count_wait = beat_valid;
  assign count_switch = issue_beat && beat_seen && (beat_session != beat_seen_session);

endmodule
