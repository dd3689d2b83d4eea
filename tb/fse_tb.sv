// FSE top-level testbench

`timescale 1ns/1ps

module fse_tb;

  // Script operations
  // A beat word holds the payload in 255:0, tcp_bytes in 261:256, the session in 272:262, first and last in
  // 274:273, message start and end in 276:275, the latency flag in 277, the twin role in 279:278, the table entry
  // in 295:280, idle cycles before it in 303:296, extra latency cycles in 311:304 and the operation in 319:312.
  localparam int OP_END = 0;
  localparam int OP_BEAT = 1;
  localparam int OP_RING_WRITE = 2;
  localparam int OP_RING_READ = 3;
  localparam int OP_SYNC = 4;
  localparam int OP_MARK = 5;
  localparam int OP_READY = 6;
  localparam int OP_HOOK = 7;
  localparam int OP_WAIT = 8;
  localparam int OP_RING_RANGE = 9;
  localparam int OP_QUEUE = 10;

  localparam int HOOK_WORKLOAD_START = 1;
  localparam int HOOK_WORKLOAD_END = 2;
  localparam int HOOK_SWITCH_COST = 3;
  localparam int HOOK_TCP_RESET = 4;
  localparam int HOOK_CORE_RESET = 5;
  localparam int HOOK_REACTIVE_CHECK = 6;
  localparam int HOOK_RING_RESET = 7;
  localparam int HOOK_RING_CORE_RESET = 8;
  localparam int HOOK_RING_PROTOCOL = 9;
  localparam int HOOK_COLLISION = 10;
  localparam int HOOK_STARTUP = 11;
  localparam int HOOK_DECOYS = 12;
  localparam int HOOK_REQUIRE_STALL = 13;
  localparam int HOOK_RESTART_COST = 14;
  localparam int HOOK_COMMAND_COST = 15;
  localparam int HOOK_NUMERIC_BEATS = 16;
  localparam int HOOK_FULL_RATE_START = 17;
  localparam int HOOK_FULL_RATE_END = 18;
  localparam int HOOK_TCP_PULSE = 19;
  localparam int HOOK_DESCRIPTOR_INDEX = 20;
  localparam int HOOK_RING_RESET_BEFORE_EDGE = 21;
  localparam int HOOK_BEAT_COST = 22;
  localparam int HOOK_HELD_TCP_RESET = 23;

  // Twin roles of a measured beat
  localparam int TWIN_NONE = 0;
  localparam int TWIN_REFERENCE = 1;
  localparam int TWIN_COMPARED = 2;

  // Allow one core cycle between twins for the clock crossing
  // The latency runs from a tcp_clk edge to a core_clk edge, and only the wait for the first core edge after the
  // beat crosses depends on the phase of the two clocks. That wait lies within one core period, so twins that take
  // the same core cycles differ by less than one cycle and two lost cycles always show. One lost cycle shows only
  // where the phase of the compared twin is the later one.
  localparam real TWIN_TOLERANCE = 1.0;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Register map
  localparam logic [23:0] ADDR_ID = 24'h000000;
  localparam logic [23:0] ADDR_STATUS = 24'h000001;
  localparam logic [23:0] ADDR_LANES = 24'h000002;
  localparam logic [23:0] ADDR_BEATS = 24'h000010;
  localparam logic [23:0] ADDR_MESSAGES = 24'h000011;
  localparam logic [23:0] ADDR_GARBLED = 24'h000012;
  localparam logic [23:0] ADDR_RECORDS = 24'h000013;
  localparam logic [23:0] ADDR_DROPPED = 24'h000014;
  localparam logic [23:0] ADDR_REASSIGNED = 24'h000015;
  localparam logic [23:0] ADDR_DESCRIPTORS = 24'h000016;
  localparam logic [23:0] ADDR_DUPLICATES = 24'h000017;
  localparam logic [23:0] ADDR_SEQ_TOO_LOW = 24'h000018;
  localparam logic [23:0] ADDR_CLOSED_BEATS = 24'h000019;
  localparam logic [23:0] ADDR_WAIT_CYCLES = 24'h00001A;
  localparam logic [23:0] ADDR_SWITCHES = 24'h00001B;
  localparam logic [23:0] ADDR_SESSION_OPEN = 24'h100000;
  localparam logic [23:0] ADDR_SESSION_CLOSE = 24'h200000;
  localparam logic [31:0] ID_VALUE = 32'h46534501;

  localparam int SCRIPT_WORDS = 32768;
  localparam int RECORD_WORDS = 4096;
  localparam int DESCRIPTOR_WORDS = 1024;
  localparam int TABLE_ENTRIES = 4096;
  localparam int TABLE_WORDS = 32768;

  localparam real DRIVE_DELAY = 0.1;
  localparam real TCP_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam real SCAN_PERIOD = 10.0;

  // Ports
  logic core_clk = 1'b0;
  logic tcp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tcp_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic tcp_valid = 1'b0;
  logic tcp_ready;
  logic [255:0] tcp_data = '0;
  logic [5:0] tcp_bytes = '0;
  logic [10:0] tcp_session = '0;
  logic tcp_first = 1'b0;
  logic tcp_last = 1'b0;
  logic desc_valid;
  logic desc_ready = 1'b1;
  logic [142:0] desc_data;
  logic rec_valid;
  logic rec_ready = 1'b1;
  logic [383:0] rec_data;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_frame = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_frame;

  fse dut (
    .core_clk(core_clk),
    .tcp_clk(tcp_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .tcp_rst_n(tcp_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tcp_valid(tcp_valid),
    .tcp_ready(tcp_ready),
    .tcp_data(tcp_data),
    .tcp_bytes(tcp_bytes),
    .tcp_session(tcp_session),
    .tcp_first(tcp_first),
    .tcp_last(tcp_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame)
  );

  // Run state
  string test_name = "workload";
  real core_period = 0.7407;
  int errors = 0;
  string scenario = "";
  int scenario_errors [string];
  int error_limit = 50;
  int scenario_shown = 10;
  bit error_shown = 1'b1;
  bit finished = 1'b0;
  bit monitors_on = 1'b0;
  bit reactive = 1'b0;

  logic [319:0] script_mem [SCRIPT_WORDS];
  logic [399:0] record_mem [RECORD_WORDS];
  logic [143:0] descriptor_mem [DESCRIPTOR_WORDS];
  logic [127:0] index_mem [TABLE_ENTRIES];
  logic [319:0] table_mem [TABLE_WORDS];
  logic [399:0] table_record_mem [TABLE_ENTRIES];
  int table_entries = 0;

  // Report tasks
  function automatic void say(input string text);
    if (!finished) $display("%10.1f ns  %s", $realtime, text);
  endfunction

  // Print the lines that explain an error only when the error itself was printed
  function automatic void detail(input string text);
    if (error_shown) say(text);
  endfunction

  function automatic void fail(input string text);
    if (finished) return;
    if (scenario_errors.exists(scenario)) scenario_errors[scenario]++;
    else scenario_errors[scenario] = 1;

    // Count a scenario's errors past its first few without printing them or stopping the run, so that one failing
    // section cannot hide the misses of the sections after it. The script is finite and sync realigns the outputs.
    error_shown = scenario_errors[scenario] <= scenario_shown;
    if (!error_shown) begin
      if (scenario_errors[scenario] == scenario_shown + 1)
        say({"ERROR ", scenario == "" ? "" : {"[", scenario, "] "}, "further errors counted, not shown"});
      return;
    end
    errors++;
    say({"ERROR ", scenario == "" ? "" : {"[", scenario, "] "}, text});
    if (errors >= error_limit) finish_run();
  endfunction

  function automatic void finish_run();
    int total;
    if (finished) return;
    finished = 1'b1;
    total = 0;
    foreach (scenario_errors[name]) begin
      $display("%10.1f ns  %s: %0d error(s) in %s", $realtime, test_name, scenario_errors[name],
               name == "" ? "set-up" : name);
      total += scenario_errors[name];
    end
    $display("%10.1f ns  %s: %0d error(s)", $realtime, test_name, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.113;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.271;
    forever #(TCP_PERIOD / 2.0) tcp_clk = ~tcp_clk;
  end

  initial begin
    #0.617;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #1.3;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Edge counters and times
  longint core_edges = 0;
  longint ring_edges = 0;
  realtime tcp_ready_rise = 0;
  realtime core_release = 0;
  realtime startup_rise = -1;

  always @(posedge core_clk) core_edges++;

  always @(posedge tcp_ready) begin
    tcp_ready_rise = $realtime;
    if (startup_rise < 0 && core_release > 0) startup_rise = $realtime;
  end


  // Immediate effect of each reset at the ports
  always @(negedge core_rst_n) begin
    #0.001;
    if (monitors_on && (rec_valid !== 1'b0 || desc_valid !== 1'b0))
      fail("rec_valid or desc_valid not low at once after core_rst_n fell");
  end

  always @(negedge tcp_rst_n) begin
    #0.001;
    if (monitors_on && tcp_ready !== 1'b0) fail("tcp_ready not low at once after tcp_rst_n fell");
  end

  always @(negedge ring_rst_n) begin
    #0.001;
    if (monitors_on && ring_out_valid !== 1'b0) fail("ring_out_valid not low at once after ring_rst_n fell");
  end

  // Ingress driver

  logic [319:0] tcp_queue [$];
  logic [319:0] tcp_current;
  bit tcp_have = 1'b0;
  bit tcp_waiting = 1'b0;
  bit decoy_driven = 1'b0;
  int tcp_idle = 0;
  longint last_accept_edge = 0;
  bit tcp_stop_after_accept = 1'b0;
  bit decoys = 1'b0;
  bit watch_ready_fall = 1'b0;
  int ready_falls = 0;
  bit count_stalls = 1'b0;
  int stall_edges = 0;
  longint beats_accepted = 0;
  longint switches_sent = 0;
  int last_session = -1;
  int message_ends = 0;
  realtime measured_accepts [$];
  int measured_allowances [$];
  int measured_twins [$];
  bit abandon = 1'b0;
  bit sender_pause = 1'b0;
  bit ready_fall_allowed = 1'b0;
  longint numeric_beats [int];
  bit rate_watch = 1'b0;
  bit rate_required = 1'b0;
  int rate_lanes = 0;
  int rate_offered = 0;
  int rate_low = 0;
  int rate_beats = 0;
  realtime rate_first = 0;
  realtime rate_last = 0;

  function automatic bit tcp_idle_now();
    return tcp_queue.size() == 0 && !tcp_have && !tcp_waiting;
  endfunction

  task automatic tcp_flush();
    tcp_queue.delete();
    tcp_have = 1'b0;
    tcp_waiting = 1'b0;
    tcp_valid = 1'b0;
  endtask

  always @(posedge tcp_clk) begin : ingress_driver
    bit accepted;
    accepted = tcp_valid === 1'b1 && tcp_ready === 1'b1;

    // Check the port rules
    if (monitors_on && tcp_rst_n !== 1'b1 && tcp_ready !== 1'b0) fail("tcp_ready high while tcp_rst_n is low");
    if (watch_ready_fall && tcp_ready !== 1'b1) begin
      if (ready_falls == 0 && !ready_fall_allowed) fail("tcp_ready fell during the workload");
      ready_falls++;
    end
    if (rate_watch && tcp_valid === 1'b1) begin
      rate_offered++;
      if (tcp_ready !== 1'b1) rate_low++;
    end
    if (count_stalls && tcp_ready === 1'b0) stall_edges++;

    // Take the accepted beat
    if (accepted) begin
      if (decoy_driven || !tcp_have) fail("a withdrawn or decoy beat was taken");
      else beat_taken(tcp_current);
      tcp_have = 1'b0;
      if (tcp_stop_after_accept) begin
        tcp_stop_after_accept = 1'b0;
        tcp_queue.delete();
        tcp_waiting = 1'b0;
        abandon = 1'b1;
        sender_pause = 1'b1;
      end
    end

    // Choose the next beat, after its idle cycles
    if (tcp_waiting) begin
      tcp_idle--;
      if (tcp_idle <= 0) begin
        tcp_waiting = 1'b0;
        tcp_have = 1'b1;
      end
    end else if (!tcp_have && tcp_queue.size() > 0) begin
      tcp_current = tcp_queue.pop_front();
      tcp_idle = int'(tcp_current[303:296]);
      if (tcp_idle == 0) tcp_have = 1'b1;
      else tcp_waiting = 1'b1;
    end

    // Drive it, or a decoy while tcp_ready is known to stay low
    #(DRIVE_DELAY);
    decoy_driven = 1'b0;
    if (decoys && tcp_ready === 1'b0 && $urandom_range(2) == 0) begin
      decoy_driven = 1'b1;
      tcp_valid = 1'($urandom_range(1));
      tcp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      tcp_bytes = 6'($urandom_range(63));
      tcp_session = 11'($urandom_range(2047));
      tcp_first = 1'($urandom_range(1));
      tcp_last = 1'($urandom_range(1));
    end else if (tcp_have) begin
      tcp_valid = 1'b1;
      tcp_data = tcp_current[255:0];
      tcp_bytes = tcp_current[261:256];
      tcp_session = tcp_current[272:262];
      tcp_first = tcp_current[273];
      tcp_last = tcp_current[274];
    end else begin
      tcp_valid = 1'b0;
    end
  end

  // Table of messages and the counterparty

  bit entry_started [int];
  int entry_end_order [int];
  int highest_started [int];
  int delivered [longint];
  int plan_queue [$];
  int resend_queue [$];
  logic [142:0] resend_requests [$];
  int sender_entry = -1;
  bit sender_busy = 1'b0;
  int reactive_pending = 0;

  function automatic int entry_first(int entry);
    return int'(index_mem[entry][15:0]);
  endfunction

  function automatic int entry_beats(int entry);
    return int'(index_mem[entry][23:16]);
  endfunction

  function automatic int entry_session(int entry);
    return int'(index_mem[entry][34:24]);
  endfunction

  function automatic int entry_seq(int entry);
    return int'(index_mem[entry][66:35]);
  endfunction

  function automatic bit entry_poss_dup(int entry);
    return index_mem[entry][67];
  endfunction

  function automatic bit entry_order(int entry);
    return index_mem[entry][68];
  endfunction

  function automatic longint key(int session, int seq);
    return (longint'(session) << 32) | longint'(unsigned'(seq));
  endfunction

  function automatic int find_entry(int session, int seq, bit poss_dup);
    for (int entry = 0; entry < table_entries; entry++)
      if (entry_session(entry) == session && entry_seq(entry) == seq && entry_poss_dup(entry) == poss_dup)
        return entry;
    return -1;
  endfunction

  function automatic void beat_taken(logic [319:0] word);
    int session;
    int entry;
    session = int'(word[272:262]);
    beats_accepted++;
    last_accept_edge = core_edges;
    if (last_session >= 0 && session != last_session) switches_sent++;
    last_session = session;
    if (rate_watch) begin
      if (rate_beats == 0) rate_first = $realtime;
      rate_last = $realtime;
      rate_beats++;
    end
    if (word[277]) begin
      measured_accepts.push_back($realtime);
      measured_allowances.push_back(int'(word[311:304]));
      measured_twins.push_back(int'(word[279:278]));
    end
    entry = int'(word[295:280]);
    if (entry != 16'hFFFF) begin
      if (word[275]) begin
        entry_started[entry] = 1'b1;
        if (!highest_started.exists(session) || entry_seq(entry) > highest_started[session])
          highest_started[session] = entry_seq(entry);
      end
      if (word[276]) entry_end_order[entry] = ++message_ends;
    end
  endfunction

  initial begin : sender
    int entry;
    forever begin
      while (sender_pause || (plan_queue.size() == 0 && resend_queue.size() == 0)) @(posedge tcp_clk);
      entry = resend_queue.size() > 0 ? resend_queue.pop_front() : plan_queue.pop_front();
      sender_entry = entry;
      sender_busy = 1'b1;
      abandon = 1'b0;
      for (int i = 0; i < entry_beats(entry); i++) tcp_queue.push_back(table_mem[entry_first(entry) + i]);
      while (!abandon && !tcp_idle_now()) @(posedge tcp_clk);
      if (abandon) say($sformatf("  message of session %0d seq %0d abandoned", entry_session(entry),
                            entry_seq(entry)));
      abandon = 1'b0;
      sender_busy = 1'b0;
      sender_entry = -1;
    end
  end

  // Answer each RESEND_REQUEST as the counterparty would
  initial begin : counterparty
    logic [142:0] request;
    int session;
    int begin_seq;
    int last_seq;
    int missing;
    int entry;
    forever begin
      while (resend_requests.size() == 0) @(posedge core_clk);
      request = resend_requests[0];
      repeat (60) @(posedge core_clk);
      void'(resend_requests.pop_front());
      session = int'(request[14:4]);
      begin_seq = int'(request[46:15]);
      missing = first_missing(session);
      last_seq = highest_started.exists(session) ? highest_started[session] : -1;
      if (sender_entry >= 0 && entry_session(sender_entry) == session && entry_seq(sender_entry) > last_seq)
        last_seq = entry_seq(sender_entry);
      say($sformatf("  RESEND_REQUEST session %0d from %0d; resending %0d to %0d", session, begin_seq,
               begin_seq, last_seq));
      if (request[78:47] != 0) fail($sformatf("RESEND_REQUEST of session %0d ends at %0d, not 0", session,
                                              request[78:47]));
      if (missing < 0) fail($sformatf("RESEND_REQUEST for session %0d, which has no missing order", session));
      else if (begin_seq != missing)
        fail($sformatf("RESEND_REQUEST for session %0d begins at %0d, first missing order is %0d", session,
                       begin_seq, missing));
      for (int seq = begin_seq; seq <= last_seq; seq++) begin
        entry = find_entry(session, seq, 1'b1);
        if (entry < 0) fail($sformatf("no resend message for session %0d seq %0d", session, seq));
        else resend_queue.push_back(entry);
      end
      reactive_pending--;
    end
  end

  function automatic int first_missing(int session);
    int best;
    best = -1;
    for (int entry = 0; entry < table_entries; entry++)
      if (entry_session(entry) == session && entry_order(entry) && entry_started.exists(entry)
          && !delivered.exists(key(session, entry_seq(entry))))
        if (best < 0 || entry_seq(entry) < best) best = entry_seq(entry);
    return best;
  endfunction

  // Record and descriptor ports

  int rec_mode = READY_HIGH;
  int desc_mode = READY_HIGH;
  int rec_percent = 50;
  int desc_percent = 50;
  int records_seen = 0;
  int descriptors_seen = 0;
  int records_since_reset = 0;
  int descriptors_since_reset = 0;
  int ordered_descriptors = 0;
  int last_end_order = 0;
  longint last_output_edge = 0;
  bit rec_offered = 1'b0;
  logic [383:0] rec_held;
  bit desc_offered = 1'b0;
  logic [142:0] desc_held;
  realtime rec_offer_time = 0;
  realtime previous_core_edge = 0;
  bit desc_swapped = 1'b0;
  int latency_index = 0;
  bit twin_pending = 1'b0;
  real twin_cycles = 0.0;
  int twin_allowance = 0;

  function automatic string record_text(logic [383:0] record);
    return $sformatf("s=%0d dup=%0d kind=%0d seq=%0d side=%02h type=%02h tif=%02h price=%0d qty=%0d sym=%h id=%h",
                     record[10:0], record[11], record[15:12], record[47:16], record[55:48], record[63:56],
                     record[71:64], $signed(record[135:72]), $signed(record[199:136]), record[263:200],
                     record[383:264]);
  endfunction

  function automatic string descriptor_text(logic [142:0] descriptor);
    return $sformatf("kind=%0d s=%0d begin=%0d end=%0d text=%h", descriptor[3:0], descriptor[14:4],
                     descriptor[46:15], descriptor[78:47], descriptor[142:79]);
  endfunction

  always @(posedge core_clk) begin : output_monitor
    bit take_rec;
    bit take_desc;
    take_rec = rec_valid === 1'b1 && rec_ready === 1'b1;
    take_desc = desc_valid === 1'b1 && desc_ready === 1'b1;
    if (monitors_on) begin

      // Check handshakes against reset and the hold rule
      if (core_rst_n !== 1'b1 && (rec_valid !== 1'b0 || desc_valid !== 1'b0))
        fail("rec_valid or desc_valid high while core_rst_n is low");
      if (core_rst_n === 1'b1) begin
        if (rec_offered && (rec_valid !== 1'b1 || rec_data !== rec_held))
          fail("rec_valid dropped or rec_data changed before the transfer");
        if (desc_offered && (desc_valid !== 1'b1 || desc_data !== desc_held))
          fail("desc_valid dropped or desc_data changed before the transfer");
        if (rec_valid === 1'b1 && !rec_offered) rec_offer_time = previous_core_edge;
      end

      if (take_rec) record_taken(rec_data);
      if (take_desc) descriptor_taken(desc_data);
      if (take_rec || take_desc) last_output_edge = core_edges;
      rec_offered = rec_valid === 1'b1 && !take_rec && core_rst_n === 1'b1;
      rec_held = rec_data;
      desc_offered = desc_valid === 1'b1 && !take_desc && core_rst_n === 1'b1;
      desc_held = desc_data;
    end
    previous_core_edge = $realtime;

    // Drive the ready inputs for the next edge
    #(DRIVE_DELAY);
    case (rec_mode)
      READY_LOW: rec_ready = 1'b0;
      READY_RANDOM: rec_ready = $urandom_range(99) < rec_percent;
      default: rec_ready = 1'b1;
    endcase
    case (desc_mode)
      READY_LOW: desc_ready = 1'b0;
      READY_RANDOM: desc_ready = $urandom_range(99) < desc_percent;
      default: desc_ready = 1'b1;
    endcase
  end

  function automatic void record_taken(logic [383:0] record);
    logic [399:0] expected;
    records_seen++;
    records_since_reset++;
    if (reactive) begin
      record_reactive(record);
      return;
    end
    expected = record_mem[records_seen - 1];
    if (expected[383:0] == '0) begin
      fail($sformatf("unexpected record %0d: %s", records_seen, record_text(record)));
      return;
    end
    if (record !== expected[383:0]) begin
      fail($sformatf("record %0d mismatch", records_seen));
      detail($sformatf("      got      %s", record_text(record)));
      detail($sformatf("      expected %s", record_text(expected[383:0])));
    end
    if (expected[384]) check_latency(record);
  endfunction

  function automatic void check_latency(logic [383:0] record);
    realtime accepted;
    real cycles;
    real bound;
    int allowance;
    int twin;
    if (measured_accepts.size() == 0) begin
      fail("latency record without a measured beat");
      return;
    end
    accepted = measured_accepts.pop_front();
    allowance = measured_allowances.pop_front();
    twin = measured_twins.pop_front();
    cycles = (rec_offer_time - accepted) / core_period;
    bound = (2.0 * TCP_PERIOD + (19.0 + real'(allowance)) * core_period) / core_period;
    say($sformatf("  tag-10 beat to rec_valid: %0.2f core cycles (bound %0.2f), session %0d seq %0d", cycles, bound, record[10:0], record[47:16]));
    if (cycles > bound) fail($sformatf("record latency %0.2f core cycles over %0.2f", cycles, bound));
    check_twin(twin, cycles, allowance);
  endfunction

  // Compare a measured order with the latency of its plain twin, sent just before it
  function automatic void check_twin(int twin, real cycles, int allowance);
    real limit;
    case (twin)
      TWIN_NONE: ;
      TWIN_REFERENCE: begin
        if (twin_pending) fail("plain twin measured twice without a compared order");
        twin_pending = 1'b1;
        twin_cycles = cycles;
        twin_allowance = allowance;
      end
      TWIN_COMPARED: begin
        if (!twin_pending) begin
          fail("compared order without a measured plain twin");
          return;
        end
        twin_pending = 1'b0;

        // Add the extra cycles that the interface allows this order beyond its twin
        limit = twin_cycles + TWIN_TOLERANCE + real'(allowance > twin_allowance ? allowance - twin_allowance : 0);
        say($sformatf("  against plain twin: %0.2f core cycles, twin %0.2f, limit %0.2f", cycles, twin_cycles,
                      limit));
        if (cycles > limit)
          fail($sformatf("latency %0.2f core cycles, %0.2f over its plain twin's %0.2f (limit %0.2f)", cycles,
                         cycles - twin_cycles, twin_cycles, limit));
      end
      default: fail($sformatf("bad twin role %0d", twin));
    endcase
  endfunction

  function automatic void record_reactive(logic [383:0] record);
    int session;
    int seq;
    int entry;
    session = int'(record[10:0]);
    seq = int'(record[47:16]);
    entry = find_entry(session, seq, record[11]);
    if (entry < 0 || !entry_order(entry)) begin
      fail($sformatf("record for a message never sent: %s", record_text(record)));
      return;
    end
    if (record !== table_record_mem[entry][383:0]) begin
      fail("record mismatch");
      detail($sformatf("      got      %s", record_text(record)));
      detail($sformatf("      expected %s", record_text(table_record_mem[entry][383:0])));
    end
    if (delivered.exists(key(session, seq)))
      fail($sformatf("order released twice: session %0d seq %0d", session, seq));
    delivered[key(session, seq)] = records_seen;
    if (!entry_end_order.exists(entry)) begin
      fail($sformatf("record before its message ended: session %0d seq %0d", session, seq));
    end else begin
      if (entry_end_order[entry] < last_end_order)
        fail($sformatf("record of session %0d seq %0d out of message order", session, seq));
      last_end_order = entry_end_order[entry];
    end
  endfunction

  function automatic void descriptor_taken(logic [142:0] descriptor);
    logic [143:0] expected;
    logic [143:0] following;
    descriptors_seen++;
    descriptors_since_reset++;
    if (reactive && descriptor[3:0] == 4'd1) begin
      resend_requests.push_back(descriptor);
      reactive_pending++;
      return;
    end
    ordered_descriptors++;
    expected = descriptor_mem[ordered_descriptors - 1];
    if (desc_swapped) begin
      expected = descriptor_mem[ordered_descriptors - 2];
      desc_swapped = 1'b0;
    end else if (expected[143] && descriptor !== expected[142:0]) begin
      following = descriptor_mem[ordered_descriptors];
      if (descriptor === following[142:0]) begin
        desc_swapped = 1'b1;
        expected = following;
      end
    end
    if (expected[142:0] == '0) begin
      fail($sformatf("unexpected descriptor %0d: %s", ordered_descriptors, descriptor_text(descriptor)));
      return;
    end
    if (descriptor !== expected[142:0]) begin
      fail($sformatf("descriptor %0d mismatch", ordered_descriptors));
      detail($sformatf("      got      %s", descriptor_text(descriptor)));
      detail($sformatf("      expected %s", descriptor_text(expected[142:0])));
    end
  endfunction

  // Register ring

  typedef struct {
    longint due;
    logic [63:0] frame;
  } forward_t;

  typedef struct {
    longint arrived;
    logic [63:0] frame;
  } request_t;

  forward_t forwards [$];
  request_t requests [$];
  int ring_high = 0;
  bit response_ready = 1'b0;
  logic [63:0] response_frame;
  int response_latency = 0;
  int response_count = 0;

  always @(posedge ring_clk) begin : ring_monitor
    forward_t forward;
    request_t request;
    bit matched;
    ring_edges++;
    if (ring_rst_n === 1'b1) ring_high++;
    else ring_high = 0;
    if (monitors_on) begin

      // Check the outgoing frame
      if (ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0) fail("ring_out_valid high while ring_rst_n is low");
      matched = 1'b0;
      while (forwards.size() > 0 && forwards[0].due < ring_edges) begin
        fail($sformatf("frame %h not forwarded two cycles after it arrived", forwards[0].frame));
        void'(forwards.pop_front());
      end
      if (forwards.size() > 0 && forwards[0].due == ring_edges) begin
        forward = forwards.pop_front();
        if (ring_out_valid !== 1'b1 || ring_out_frame !== forward.frame)
          fail($sformatf("forwarded frame %h expected, ring_out %b %h", forward.frame, ring_out_valid,
                         ring_out_frame));
        matched = 1'b1;
      end
      if (ring_out_valid === 1'b1 && !matched) begin
        for (int i = 0; i < requests.size(); i++) begin
          if (ring_out_frame[55:32] == requests[i].frame[55:32]
              && ring_out_frame[63:62] == {1'b1, requests[i].frame[62]}) begin
            response_frame = ring_out_frame;
            response_latency = int'(ring_edges - requests[i].arrived);
            response_ready = 1'b1;
            response_count++;
            requests.delete(i);
            matched = 1'b1;
            break;
          end
        end
        if (!matched) fail($sformatf("unexpected ring frame %h", ring_out_frame));
      end

      // Record the incoming frame that the node takes at this edge
      if (ring_in_valid === 1'b1 && ring_high >= 3) begin
        if (ring_in_frame[63] || ring_in_frame[59:56] != 0) begin
          forward.due = ring_edges + 2;
          forward.frame = ring_in_frame;
          if (!ring_in_frame[63]) forward.frame[59:56] = ring_in_frame[59:56] - 1;
          forwards.push_back(forward);
        end else begin
          request.arrived = ring_edges;
          request.frame = ring_in_frame;
          requests.push_back(request);
        end
      end
    end
    if (ring_rst_n !== 1'b1) begin
      forwards.delete();
      requests.delete();
    end
  end

  // Present a frame for one cycle; the node samples it at the edge when this returns
  task automatic ring_drive(input logic [63:0] frame);
    ring_step();
    ring_in_valid = 1'b1;
    ring_in_frame = frame;
    ring_step();
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  function automatic logic [63:0] ring_frame(bit write, logic [23:0] address, logic [31:0] data,
                                             logic [3:0] hops = 0);
    return {1'b0, write, 2'b00, hops, address, data};
  endfunction

  // One access through the ring; latency counts ring edges from arrival to the response
  task automatic ring_access(input bit write, input logic [23:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data, output int latency,
                             input bit now = 1'b0);
    int waited;
    response_ready = 1'b0;
    if (now) begin
      ring_in_valid = 1'b1;
      ring_in_frame = ring_frame(write, address, data);
      ring_step();
      ring_in_valid = 1'b0;
    end else begin
      ring_drive(ring_frame(write, address, data));
    end
    waited = 0;
    while (!response_ready && waited < 24) begin
      @(posedge ring_clk);
      #0.01;
      waited++;
    end
    status = 2'bxx;
    read_data = 'x;
    latency = 0;
    if (!response_ready) begin
      fail($sformatf("no ring response to %s of %h", write ? "write" : "read", address));
      return;
    end
    response_ready = 1'b0;
    status = response_frame[61:60];
    read_data = response_frame[31:0];
    latency = response_latency;
    if (response_frame[59:56] != 0) fail($sformatf("response to %h has hops %0d", address, response_frame[59:56]));
    if (write && response_frame[31:0] !== data)
      fail($sformatf("write response to %h carries %h, not the written %h", address, response_frame[31:0], data));
    if (status == 2'd0 && (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_LANES)) begin
      if (latency != 2) fail($sformatf("ring register %h answered after %0d cycles, not 2", address, latency));
    end else if (latency < 2 || latency > 8) begin
      fail($sformatf("access to %h answered after %0d ring cycles, outside 2 to 8", address, latency));
    end
  endtask

  task automatic ring_write(input logic [23:0] address, input logic [31:0] data, input logic [1:0] expect_status);
    logic [1:0] status;
    logic [31:0] read_data;
    int latency;
    ring_access(1'b1, address, data, status, read_data, latency);
    if (status !== expect_status)
      fail($sformatf("write %h := %h answered status %0d, expected %0d", address, data, status, expect_status));
  endtask

  task automatic ring_read(input logic [23:0] address, output logic [31:0] value, output logic [1:0] status);
    int latency;
    ring_access(1'b0, address, 32'h0, status, value, latency);
  endtask

  task automatic ring_check(input logic [23:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expect_status);
    logic [31:0] value;
    logic [1:0] status;
    ring_read(address, value, status);
    if (status !== expect_status)
      fail($sformatf("read %h answered status %0d, expected %0d", address, status, expect_status));
    else if (((value ^ expected) & mask) != 0)
      fail($sformatf("read %h gave %0d (%h), expected %0d (%h) under mask %h", address, value, value, expected,
                     expected, mask));
  endtask

  task automatic ring_value(input logic [23:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_read(address, value, status);
    if (status !== 2'd0) fail($sformatf("read %h answered status %0d", address, status));
  endtask

  // Waiting

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_tcp_idle();
    while (!tcp_idle_now() || tcp_idle > 0 || tcp_valid === 1'b1) @(posedge tcp_clk);
  endtask

  task automatic sync(input int quiet, input int records, input int descriptors, input bit counted);
    if (reactive) begin
      while (plan_queue.size() > 0 || resend_queue.size() > 0 || sender_busy || reactive_pending > 0
             || resend_requests.size() > 0 || !tcp_idle_now())
        @(posedge core_clk);
    end
    wait_tcp_idle();
    if (counted) begin
      while ((records_seen < records || descriptors_seen < descriptors)
             && (core_edges - last_output_edge < 20000 || core_edges - last_accept_edge < 20000))
        @(posedge core_clk);
    end
    while (core_edges - last_output_edge < quiet || core_edges - last_accept_edge < quiet || !tcp_idle_now())
      @(posedge core_clk);
    if (reactive && (resend_requests.size() > 0 || reactive_pending > 0)) sync(quiet, 0, 0, 1'b0);
    if (counted && (records_seen != records || descriptors_seen != descriptors)) begin
      fail($sformatf("after sync %0d records and %0d descriptors, expected %0d and %0d", records_seen,
                     descriptors_seen, records, descriptors));

      // Realign with the case so that a miss is reported where it happens, not in every later step
      ordered_descriptors += descriptors - descriptors_seen;
      descriptors_seen = descriptors;
      records_seen = records;
      desc_swapped = 1'b0;
    end
  endtask

  // Resets

  // Align a reset edge a fraction of a period after a clock edge
  task automatic after_edge_of(input int domain, input real fraction);
    case (domain)
      0: begin @(posedge core_clk); #(fraction * core_period); end
      1: begin @(posedge tcp_clk); #(fraction * TCP_PERIOD); end
      default: begin @(posedge ring_clk); #(fraction * RING_PERIOD); end
    endcase
  endtask

  // First tcp edge, counted from the reset's end, after which tcp_ready is high
  task automatic measure_tcp_rise(input int limit, output int edge_number);
    edge_number = 0;
    while (tcp_ready !== 1'b1 && edge_number < limit) begin
      @(posedge tcp_clk);
      edge_number++;
      #0.01;
    end
    if (tcp_ready !== 1'b1) edge_number = -1;
  endtask

  task automatic check_core_release_window(input string label);
    real cycles;
    while (tcp_ready !== 1'b1 && $realtime - core_release < 400 * core_period) @(posedge core_clk);
    if (tcp_ready !== 1'b1) begin
      fail($sformatf("%s: tcp_ready still low 400 core cycles after core_rst_n rose", label));
      return;
    end
    cycles = (tcp_ready_rise - core_release) / core_period;
    say($sformatf("  %s: tcp_ready rose %0.1f core cycles after core_rst_n rose", label, cycles));
    if (cycles < 256.0 || cycles > 270.0)
      fail($sformatf("%s: tcp_ready rose %0.1f core cycles after core_rst_n, outside 256 to 270", label, cycles));
  endtask

  // Hooks

  task automatic hook_workload_end(input int model_switches);
    logic [31:0] beats;
    logic [31:0] waits;
    logic [31:0] switches;
    logic [31:0] lanes;
    longint sent_beats;
    longint sent_switches;
    longint extra;
    string text;
    int figure;
    watch_ready_fall = 1'b0;
    if (ready_falls > 0) say($sformatf("  tcp_ready was low at %0d tcp edges", ready_falls));
    ring_value(ADDR_BEATS, beats);
    ring_value(ADDR_WAIT_CYCLES, waits);
    ring_value(ADDR_SWITCHES, switches);
    sent_beats = beats_accepted;
    sent_switches = switches_sent;
    say($sformatf("  BEATS %0d WAIT_CYCLES %0d SWITCHES %0d; sent %0d beats with %0d switches", beats,
             waits, switches, sent_beats, sent_switches));
    if (sent_switches != model_switches)
      fail($sformatf("%0d switches taken, the case holds %0d", sent_switches, model_switches));
    if (beats != sent_beats) fail($sformatf("BEATS %0d, but %0d beats were taken", beats, sent_beats));
    if (switches != sent_switches && switches != sent_switches + 1)
      fail($sformatf("SWITCHES %0d, but the beats taken hold %0d switches", switches, sent_switches));
    if (longint'(waits) <= 2 * longint'(switches)) begin
      fail("WAIT_CYCLES not above twice SWITCHES");
      return;
    end
    figure = int'((100 * longint'(beats)) / (longint'(waits) - 2 * longint'(switches)));
    if (!finished) $display("FIGURE beat_rate_pct %0d", figure);

    // Allow one cycle for each further group of lanes that a beat's numeric values need
    ring_value(ADDR_LANES, lanes);
    extra = 0;
    text = "";
    foreach (numeric_beats[count]) begin
      if (count > 0) extra += numeric_beats[count] * longint'((count - 1) / int'(lanes));
      text = $sformatf("%s %0d:%0d", text, count, numeric_beats[count]);
    end
    say($sformatf("  beats by numeric values:%s", text));
    say($sformatf("  LANES %0d allows %0d extra cycles", lanes, extra));
    if (longint'(waits) > longint'(beats) + 2 * longint'(switches) + extra + 16)
      fail($sformatf("WAIT_CYCLES %0d exceeds beats plus two per switch plus the lane allowance (%0d)", waits,
                     longint'(beats) + 2 * longint'(switches) + extra));
  endtask

  // Watch tcp_ready while beats are offered in every tcp_clk cycle
  task automatic hook_full_rate_start(input int fewest_lanes);
    logic [31:0] lanes;
    ring_value(ADDR_LANES, lanes);
    rate_lanes = int'(lanes);
    rate_required = rate_lanes >= fewest_lanes;
    rate_offered = 0;
    rate_low = 0;
    rate_beats = 0;
    rate_watch = 1'b1;
    if (rate_required) say($sformatf("  full-rate beats, tcp_ready required high at LANES %0d", rate_lanes));
    else say($sformatf("  full-rate beats, tcp_ready free to fall at LANES %0d", rate_lanes));
  endtask

  task automatic hook_full_rate_end();
    real per_us;
    wait_tcp_idle();
    rate_watch = 1'b0;
    per_us = rate_beats > 1 ? 1000.0 * real'(rate_beats - 1) / (rate_last - rate_first) : 0.0;
    say($sformatf("  %0d beats, %0.0f a microsecond; tcp_ready low at %0d of %0d tcp edges with a beat offered",
                  rate_beats, per_us, rate_low, rate_offered));
    if (rate_required && rate_low > 0)
      fail($sformatf("tcp_ready low at %0d of %0d tcp edges at the full beat rate, %0.0f beats a microsecond",
                     rate_low, rate_offered, per_us));
  endtask

  // Check the core cycles of the beats read since the counters were cleared
  // WAIT_CYCLES shows the extra cycles of a beat only while the next beat already waits, so the case must offer
  // these beats in every tcp_clk cycle.
  task automatic hook_beat_cost(input int sent, input int extra);
    logic [31:0] beats;
    logic [31:0] waits;
    logic [31:0] switches;
    longint allowed;
    real per_beat;
    ring_value(ADDR_BEATS, beats);
    ring_value(ADDR_WAIT_CYCLES, waits);
    ring_value(ADDR_SWITCHES, switches);
    allowed = longint'(beats) + extra + 2 * longint'(switches) + 2;
    per_beat = beats > 0 ? real'(waits) / real'(beats) : 0.0;
    say($sformatf("  BEATS %0d WAIT_CYCLES %0d SWITCHES %0d: %0.2f core cycles a beat, %0d allowed in all", beats,
                  waits, switches, per_beat, allowed));
    if (beats != sent) fail($sformatf("BEATS %0d, but the case sent %0d beats", beats, sent));
    if (longint'(waits) > allowed)
      fail($sformatf("WAIT_CYCLES %0d over %0d (BEATS, %0d extra, two a switch, two spare): %0.2f core cycles a beat",
                     waits, allowed, extra, per_beat));
  endtask

  // Pulse tcp_rst_n while no beat is offered or in flight
  task automatic hook_tcp_pulse(input int cycles);
    int edge_number;
    wait_tcp_idle();
    wait_core(100);
    after_edge_of(1, 0.3);
    say($sformatf("  tcp_rst_n low for %0d tcp cycles at idle", cycles));
    tcp_rst_n = 1'b0;
    repeat (cycles) @(posedge tcp_clk);
    #(0.1 * TCP_PERIOD);
    tcp_rst_n = 1'b1;
    measure_tcp_rise(40, edge_number);
    say($sformatf("  tcp_ready rose at tcp edge %0d after tcp_rst_n rose", edge_number));
    if (edge_number < 5 || edge_number > 8)
      fail($sformatf("tcp_ready rose at edge %0d after an idle tcp_rst_n pulse, outside 5 to 8", edge_number));
  endtask

  // Reset the ingress domain while the descriptor queue holds the pipeline with every sent beat read
  // BEATS shows that no beat is left in the FIFO, so the reset must cost none of them. The descriptor port opens
  // only after the reset has had time to reach the core.
  task automatic hook_held_tcp_reset(input int beats_read);
    logic [31:0] beats;
    int edge_number;
    wait_tcp_idle();
    wait_core(60);
    ring_value(ADDR_BEATS, beats);
    say($sformatf("  pipeline held with BEATS %0d, desc_valid %b", beats, desc_valid));
    if (beats != 32'(beats_read))
      fail($sformatf("BEATS %0d before the reset, expected all %0d beats read", beats, beats_read));
    if (desc_valid !== 1'b1) fail("no descriptor waiting, so the pipeline is not held");
    after_edge_of(1, 0.3);
    tcp_rst_n = 1'b0;
    repeat (5) @(posedge tcp_clk);
    desc_mode = READY_HIGH;
    #(0.1 * TCP_PERIOD);
    tcp_rst_n = 1'b1;
    measure_tcp_rise(40, edge_number);
    say($sformatf("  tcp_ready rose at tcp edge %0d after tcp_rst_n rose", edge_number));
    if (edge_number < 5 || edge_number > 8)
      fail($sformatf("tcp_ready rose at edge %0d after tcp_rst_n, outside 5 to 8", edge_number));
  endtask

  task automatic hook_switch_cost();
    logic [31:0] beats;
    logic [31:0] waits;
    logic [31:0] switches;
    ring_value(ADDR_BEATS, beats);
    ring_value(ADDR_WAIT_CYCLES, waits);
    ring_value(ADDR_SWITCHES, switches);
    say($sformatf("  empty-FIFO traffic: BEATS %0d WAIT_CYCLES %0d SWITCHES %0d", beats, waits, switches));
    if (waits > beats + 2 * switches)
      fail($sformatf("WAIT_CYCLES %0d above BEATS + 2 x SWITCHES = %0d", waits, beats + 2 * switches));
  endtask

  // Check that every restarted segment cost exactly one cycle
  // Each beat here waited in an empty FIFO, so WAIT_CYCLES holds one cycle for each beat and one for each restart.
  task automatic hook_restart_cost(input int restarts);
    logic [31:0] beats;
    logic [31:0] waits;
    logic [31:0] switches;
    ring_value(ADDR_BEATS, beats);
    ring_value(ADDR_WAIT_CYCLES, waits);
    ring_value(ADDR_SWITCHES, switches);
    say($sformatf("  restarted segments: BEATS %0d WAIT_CYCLES %0d SWITCHES %0d, %0d restarts", beats, waits,
                  switches, restarts));
    if (switches != 0) fail($sformatf("SWITCHES %0d in traffic of one session", switches));
    if (waits != beats + restarts)
      fail($sformatf("WAIT_CYCLES %0d, expected BEATS + one cycle per restart = %0d", waits, beats + restarts));
  endtask

  // Check that each session command held the FIFO head for no more than its own slot and the segment close
  task automatic hook_command_cost(input int commands);
    logic [31:0] beats;
    logic [31:0] waits;
    logic [31:0] switches;
    ring_value(ADDR_BEATS, beats);
    ring_value(ADDR_WAIT_CYCLES, waits);
    ring_value(ADDR_SWITCHES, switches);
    say($sformatf("  session commands: BEATS %0d WAIT_CYCLES %0d SWITCHES %0d, %0d commands", beats, waits,
                  switches, commands));
    if (switches != 0) fail($sformatf("SWITCHES %0d in traffic of one session", switches));
    if (waits > beats + 2 * commands)
      fail($sformatf("WAIT_CYCLES %0d above BEATS + two cycles per command = %0d", waits, beats + 2 * commands));
  endtask

  // Wait until the FIFO is full behind the stalled core, then reset the ingress domain alone
  task automatic hook_tcp_reset(input int after_beats);
    int edge_number;
    int full_edges;
    while (beats_accepted < after_beats) @(posedge tcp_clk);
    full_edges = 0;
    for (int i = 0; i < 20000 && full_edges < 8; i++) begin
      @(posedge tcp_clk);
      full_edges = tcp_ready === 1'b0 ? full_edges + 1 : 0;
    end
    if (full_edges < 8) fail("FIFO did not fill while the descriptor queue was held full");
    after_edge_of(1, 0.3);
    say($sformatf("  tcp_rst_n asserted with %0d beats taken", beats_accepted));
    tcp_rst_n = 1'b0;
    abandon = 1'b1;
    tcp_flush();
    repeat (3) @(posedge tcp_clk);
    desc_mode = READY_HIGH;
    repeat (9) @(posedge tcp_clk);
    if (tcp_valid !== 1'b1) fail("no beat offered while tcp_rst_n was low");
    #(0.4 * TCP_PERIOD);
    tcp_rst_n = 1'b1;
    measure_tcp_rise(40, edge_number);
    say($sformatf("  tcp_ready rose at tcp edge %0d after tcp_rst_n rose", edge_number));
    if (edge_number < 5 || edge_number > 8)
      fail($sformatf("tcp_ready rose at edge %0d after tcp_rst_n, outside 5 to 8", edge_number));
    check_first_beat_taken();
  endtask

  // The beat held since the reset's end must go at the first edge with tcp_ready high
  task automatic check_first_beat_taken();
    longint taken_before;
    taken_before = beats_accepted;
    if (tcp_valid !== 1'b1) fail("no beat offered when tcp_ready rose");
    @(posedge tcp_clk);
    #0.01;
    if (beats_accepted != taken_before + 1) fail("beat offered since the reset's end not taken when tcp_ready rose");
  endtask

  task automatic hook_core_reset(input int after_beats);
    realtime release_time;
    int fall_edge;
    int session;
    int expected;
    while (beats_accepted < after_beats) @(posedge tcp_clk);
    rec_mode = READY_LOW;
    wait_core(24);
    if (tcp_ready !== 1'b1) fail("tcp_ready low before the core reset; its fall cannot be timed");

    // Reset the core alone and watch tcp_ready fall from the ingress side
    fork
      begin
        fall_edge = 0;
        @(negedge core_rst_n);
        while (tcp_ready === 1'b1 && fall_edge < 10) begin
          @(posedge tcp_clk);
          fall_edge++;
          #0.01;
        end
      end
    join_none
    after_edge_of(0, 0.4);
    say($sformatf("  core_rst_n asserted with %0d beats taken, %0d records", beats_accepted, records_seen));
    core_rst_n = 1'b0;
    rec_offered = 1'b0;
    desc_offered = 1'b0;
    tcp_stop_after_accept = 1'b0;
    repeat (30) @(posedge core_clk);
    if (fall_edge < 2 || fall_edge > 3)
      fail($sformatf("tcp_ready fell at tcp edge %0d after core_rst_n fell, not the second or third", fall_edge));
    rec_mode = READY_HIGH;

    // Drop the message in flight and hold the next beat from the reset's end
    abandon = 1'b1;
    tcp_flush();
    records_since_reset = 0;
    descriptors_since_reset = 0;
    while (abandon) @(posedge tcp_clk);
    tcp_stop_after_accept = 1'b1;
    #(0.3 * core_period);
    core_rst_n = 1'b1;
    release_time = $realtime;
    core_release = release_time;
    check_core_release_window("after core reset");
    check_first_beat_taken();
    while (!sender_pause) @(posedge tcp_clk);
    wait_core(40);

    // Reopen every session at the number after its last order taken
    ring_check(ADDR_CLOSED_BEATS, 1, 32'hFFFFFFFF, 2'd0);
    for (int entry = 0; entry < table_entries; entry++) begin
      if (entry_poss_dup(entry)) continue;
      session = entry_session(entry);
      if (find_entry(session, entry_seq(entry) - 1, 1'b0) >= 0) continue;
      expected = entry_seq(entry);
      while (delivered.exists(key(session, expected))) expected++;
      ring_check(ADDR_SESSION_CLOSE + 24'(session), 0, 32'h1, 2'd0);
      ring_write(ADDR_SESSION_OPEN + 24'(session), expected, 2'd0);
      ring_check(ADDR_SESSION_OPEN + 24'(session), expected, 32'hFFFFFFFF, 2'd0);
      ring_check(ADDR_SESSION_CLOSE + 24'(session), 1, 32'h7, 2'd0);
      say($sformatf("  session %0d reopened at %0d", session, expected));
    end
    sender_pause = 1'b0;
  endtask

  task automatic hook_reactive_check(input int phase);
    logic [31:0] value;
    logic [31:0] reassigned;
    logic [31:0] dropped;
    int missing;
    int orders;
    int session;
    int last;
    missing = 0;
    orders = 0;
    for (int entry = 0; entry < table_entries; entry++) begin
      if (entry_poss_dup(entry) || !entry_order(entry)) continue;
      if (!entry_started.exists(entry) && find_entry(entry_session(entry), entry_seq(entry), 1'b1) < 0) continue;
      orders++;
      if (!delivered.exists(key(entry_session(entry), entry_seq(entry)))) begin
        missing++;
        if (missing <= 5) fail($sformatf("order of session %0d seq %0d never released", entry_session(entry),
                                        entry_seq(entry)));
      end
    end
    say($sformatf("  %0d orders released once each, %0d missing", orders - missing, missing));
    ring_value(ADDR_REASSIGNED, reassigned);
    ring_value(ADDR_DROPPED, dropped);
    say($sformatf("  REASSIGNED %0d DROPPED %0d", reassigned, dropped));
    case (phase)
      1: begin
        if (reassigned + dropped != 1) fail($sformatf("REASSIGNED + DROPPED is %0d, expected 1",
                                                      reassigned + dropped));
        ring_check(ADDR_RECORDS, orders, 32'hFFFFFFFF, 2'd0);
        ring_check(ADDR_DESCRIPTORS, descriptors_seen, 32'hFFFFFFFF, 2'd0);
      end
      2: begin
        if (reassigned + dropped < 2) fail("no slot reassigned or order dropped for the trading sessions");
        ring_check(ADDR_RECORDS, orders, 32'hFFFFFFFF, 2'd0);
      end
      default: begin
        if (reassigned != 0 || dropped != 0) fail("slots reassigned or orders dropped in light traffic");
        ring_check(ADDR_RECORDS, records_since_reset, 32'hFFFFFFFF, 2'd0);
        ring_check(ADDR_DESCRIPTORS, descriptors_since_reset, 32'hFFFFFFFF, 2'd0);
        ring_check(ADDR_DUPLICATES, 0, 32'hFFFFFFFF, 2'd0);
        ring_check(ADDR_SEQ_TOO_LOW, 0, 32'hFFFFFFFF, 2'd0);
        ring_value(ADDR_GARBLED, value);
        if (value > 8) fail($sformatf("GARBLED %0d, more than the sessions cut by the reset", value));

        // Every session open, no gap, no message, at the number after its last message
        for (int entry = 0; entry < table_entries; entry++) begin
          if (entry_poss_dup(entry) || entry_order(entry)) continue;
          session = entry_session(entry);
          last = entry_seq(entry);
          ring_check(ADDR_SESSION_CLOSE + 24'(session), 1, 32'h7, 2'd0);
          ring_check(ADDR_SESSION_OPEN + 24'(session), last + 1, 32'hFFFFFFFF, 2'd0);
        end
      end
    endcase
  endtask

  // Reset the ring node alone while it holds a core access and payload flows
  task automatic hook_ring_reset(input int expected_seven);
    logic [31:0] value;
    logic [1:0] status;
    int records_before;
    records_before = records_seen;
    ring_drive(ring_frame(1'b0, ADDR_STATUS, 0, 4'd3));
    ring_drive(ring_frame(1'b1, ADDR_SESSION_OPEN + 24'd11, 500));
    after_edge_of(2, 0.3);
    say("  ring_rst_n asserted while a write of session 11 is held");
    ring_rst_n = 1'b0;
    ring_drive(ring_frame(1'b0, ADDR_ID, 32'h1111));
    repeat (3) @(posedge ring_clk);
    #(0.2 * RING_PERIOD);
    ring_rst_n = 1'b1;
    response_count = 0;

    // Offer a frame at the first three edges; only the third is taken
    ring_in_valid = 1'b1;
    ring_in_frame = ring_frame(1'b0, ADDR_STATUS, 32'h2222, 4'd2);
    ring_step();
    ring_in_frame = ring_frame(1'b0, ADDR_ID, 32'h3333);
    ring_step();
    ring_in_frame = ring_frame(1'b0, ADDR_SESSION_OPEN + 24'd7, 32'h4444);
    response_ready = 1'b0;
    ring_step();
    ring_in_valid = 1'b0;
    repeat (12) @(posedge ring_clk);
    #0.01;
    if (response_count != 1) fail($sformatf("%0d responses after the ring reset, expected 1", response_count));
    else if (response_frame[55:32] != ADDR_SESSION_OPEN + 24'd7 || response_frame[61:60] != 0)
      fail($sformatf("first frame after the ring reset answered %h", response_frame));
    else if (response_frame[31:0] != expected_seven)
      fail($sformatf("session 7 reads %0d after the ring reset, not %0d: an access was repeated",
                     response_frame[31:0], expected_seven));
    response_ready = 1'b0;

    // A held write either took effect or was lost
    ring_read(ADDR_SESSION_CLOSE + 24'd11, value, status);
    if (value[0]) ring_check(ADDR_SESSION_OPEN + 24'd11, 500, 32'hFFFFFFFF, 2'd0);
    if (value[0]) say("  held write of session 11 took effect");
    else say("  held write of session 11 was lost");
    if (records_seen == records_before) fail("no records while the ring was in reset");
  endtask

  // Reset the core alone while the ring holds an access and forwards frames
  task automatic hook_ring_core_reset();
    logic [31:0] value;
    logic [1:0] status;
    int latency;
    realtime release_time;
    realtime ready_time;
    response_ready = 1'b0;
    ring_drive(ring_frame(1'b1, ADDR_SESSION_OPEN + 24'd11, 900));
    after_edge_of(2, 0.1);
    say("  core_rst_n asserted while a write of session 11 is held");
    core_rst_n = 1'b0;
    rec_offered = 1'b0;
    desc_offered = 1'b0;
    repeat (10) @(posedge ring_clk);
    #0.01;
    if (!response_ready) fail("held access not answered across the core reset");
    else if (response_frame[61:60] != 2'd1)
      fail($sformatf("held access answered status %0d across the core reset, not 1", response_frame[61:60]));
    else if (response_latency > 8) fail($sformatf("held access answered after %0d ring cycles", response_latency));
    response_ready = 1'b0;

    // Ring registers answer and core registers are not ready during the reset
    ring_drive(ring_frame(1'b0, ADDR_ID, 0, 4'd5));
    ring_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, 2'd0);
    ring_check(ADDR_STATUS, 0, 32'h3, 2'd0);
    ring_check(ADDR_BEATS, 0, 0, 2'd1);
    ring_drive({2'd2, 2'd0, 4'd0, 24'h000123, 32'h5555});
    ring_check(ADDR_SESSION_OPEN + 24'd7, 0, 0, 2'd1);
    after_edge_of(2, 0.6);
    core_rst_n = 1'b1;
    release_time = $realtime;
    core_release = release_time;

    // A core access in the first ring cycle after the reset ends is not ready
    ring_access(1'b0, ADDR_BEATS, 0, status, value, latency, 1'b1);
    if (status != 2'd1) fail($sformatf("core register answered status %0d during the clear", status));

    // Poll until the clear is done; never earlier than 256 core cycles
    ready_time = 0;
    for (int attempt = 0; attempt < 40 && ready_time == 0; attempt++) begin
      ring_access(1'b0, ADDR_BEATS, 0, status, value, latency);
      if (status == 2'd0) ready_time = $realtime;
      else if (status != 2'd1) fail($sformatf("core register answered status %0d during the clear", status));
    end
    if (ready_time == 0) fail("core registers still not ready 40 accesses after the core reset");
    else if (ready_time - release_time < 256 * core_period)
      fail("core register answered before the 256-cycle clear could finish");
    say($sformatf("  core registers ready %0.0f core cycles after core_rst_n rose", (ready_time - release_time) / core_period));
    check_core_release_window("after core reset");
    ring_check(ADDR_STATUS, 3, 32'h3, 2'd0);
    ring_check(ADDR_SESSION_CLOSE + 24'd11, 0, 32'h1, 2'd0);
  endtask

  // Forwarding, busy answers and the slot rule on the ring output
  task automatic hook_ring_protocol();
    logic [63:0] frame;
    int busy_latency;
    int held_latency;

    // Forward requests with hops and pass responses
    say("  forwarding");
    for (int i = 0; i < 8; i++) begin
      frame = {1'b0, i[0], 2'b00, 4'(i + 1), 24'(i * 4099), 32'(i * 77)};
      ring_step();
      ring_in_valid = 1'b1;
      ring_in_frame = frame;
    end
    for (int i = 0; i < 4; i++) begin
      ring_step();
      ring_in_frame = {1'b1, i[0], 2'(i), 4'(i * 5), 24'h000000, 32'hA5A5A5A5};
    end
    ring_step();
    ring_in_valid = 1'b0;
    repeat (6) ring_step();

    // A second request while a core access is held is busy
    say("  busy answers");
    for (int round = 0; round < 2; round++) begin
      response_ready = 1'b0;
      response_count = 0;
      ring_step();
      ring_in_valid = 1'b1;
      ring_in_frame = ring_frame(1'b0, ADDR_MESSAGES, 0);
      ring_step();
      ring_in_frame = round == 0 ? ring_frame(1'b0, ADDR_RECORDS, 0) : ring_frame(1'b0, ADDR_ID, 0);
      ring_step();
      ring_in_valid = 1'b0;
      busy_latency = -1;
      held_latency = -1;
      for (int i = 0; i < 14; i++) begin
        ring_step();
        #0.01;
        if (response_ready) begin
          response_ready = 1'b0;
          if (response_frame[61:60] == 2'd3) begin
            busy_latency = response_latency;
            if (response_frame[55:32] != (round == 0 ? ADDR_RECORDS : ADDR_ID))
              fail($sformatf("busy answer for the wrong address %h", response_frame[55:32]));
          end else if (response_frame[55:32] == ADDR_MESSAGES && response_frame[61:60] == 2'd0) begin
            held_latency = response_latency;
          end else begin
            fail($sformatf("unexpected answer %h while busy", response_frame));
          end
        end
      end
      say($sformatf("  busy answer after %0d, held answer after %0d ring cycles", busy_latency,
               held_latency));
      if (busy_latency < 1 || busy_latency > 2) fail("second request not answered at once with status 3");
      if (held_latency < 2 || held_latency > 8) fail("held request not answered within 8 ring cycles");
    end

    // A forwarded frame due with the held response goes first
    say("  forwarded frames around a held response");
    for (int phase = 0; phase < 8; phase++) begin
      response_ready = 1'b0;
      response_count = 0;
      ring_step();
      ring_in_valid = 1'b1;
      ring_in_frame = ring_frame(1'b0, ADDR_DESCRIPTORS, 0);
      for (int i = 1; i < 14; i++) begin
        ring_step();
        if ((i + phase) % 2 == 0) begin
          ring_in_valid = 1'b1;
          ring_in_frame = {1'b1, 1'b0, 2'b00, 4'd3, 24'(phase * 16 + i), 32'(i)};
        end else begin
          ring_in_valid = 1'b0;
        end
      end
      ring_step();
      ring_in_valid = 1'b0;
      repeat (4) ring_step();
      #0.01;
      if (response_count != 1) fail($sformatf("%0d answers to one request among forwarded frames", response_count));
      else if (response_latency > 9) fail($sformatf("held answer after %0d ring cycles", response_latency));
    end
    response_ready = 1'b0;
  endtask

  // Write a counter while it counts a stream of closed-session beats
  task automatic hook_collision();
    logic [31:0] beats_before;
    logic [31:0] closed_before;
    logic [31:0] beats_after;
    logic [31:0] closed_after;
    logic [319:0] word;
    longint start;
    ring_value(ADDR_BEATS, beats_before);
    ring_value(ADDR_CLOSED_BEATS, closed_before);
    for (int i = 0; i < 300; i++) begin
      word = '0;
      word[255:0] = {8{32'hDEADBEEF}};
      word[261:256] = 6'd32;
      word[272:262] = 11'd0;
      word[273] = i == 0;
      word[274] = i == 299;
      word[295:280] = 16'hFFFF;
      word[319:312] = OP_BEAT;
      tcp_queue.push_back(word);
    end
    start = beats_accepted;
    while (beats_accepted < start + 100) @(posedge tcp_clk);
    ring_write(ADDR_BEATS, 32'h00010000, 2'd0);
    ring_write(ADDR_CLOSED_BEATS, 32'h00020000, 2'd0);
    sync(100, 0, 0, 1'b0);
    ring_value(ADDR_BEATS, beats_after);
    ring_value(ADDR_CLOSED_BEATS, closed_after);
    say($sformatf("  counters written while counting: BEATS %h, CLOSED_BEATS %h", beats_after, closed_after));
    if (beats_after < 32'h00010000 || beats_after > 32'h00010000 + 300)
      fail("BEATS lost its written value or counted beats twice");
    if (closed_after < 32'h00020000 || closed_after > 32'h00020000 + 300)
      fail("CLOSED_BEATS lost its written value or counted beats twice");
    if (closed_after - 32'h00020000 > beats_after - 32'h00010000)
      fail("CLOSED_BEATS, written later, counted more beats than BEATS");
  endtask

  // Reset the idle ring node alone a set time before a rising ring_clk edge
  task automatic hook_ring_reset_before_edge(input int picoseconds);
    @(posedge ring_clk);
    #(RING_PERIOD - picoseconds / 1000.0);
    say($sformatf("  ring_rst_n asserted %0d ps before a ring_clk edge", picoseconds));
    ring_rst_n = 1'b0;
    #(2.0 * RING_PERIOD);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic hook(input int number, input int argument);
    case (number)
      HOOK_WORKLOAD_START: begin
        logic [31:0] lanes;

        // Let tcp_ready fall where the build has fewer lanes than the most crowded beat
        ring_value(ADDR_LANES, lanes);
        ready_fall_allowed = int'(lanes) < argument;
        watch_ready_fall = 1'b1;
        if (ready_fall_allowed) say($sformatf("  watching tcp_ready from here, free to fall at LANES %0d", lanes));
        else say($sformatf("  watching tcp_ready from here, required high at LANES %0d", lanes));
      end
      HOOK_NUMERIC_BEATS: numeric_beats[argument & 8'hFF] = longint'(argument >> 8);
      HOOK_FULL_RATE_START: hook_full_rate_start(argument);
      HOOK_FULL_RATE_END: hook_full_rate_end();
      HOOK_TCP_PULSE: hook_tcp_pulse(argument);
      HOOK_HELD_TCP_RESET: hook_held_tcp_reset(argument);

      // Compare the descriptors that follow from this entry of the case's list
      // An ingress reset with the FIFO full loses a varying number of the descriptors before it.
      HOOK_DESCRIPTOR_INDEX: begin
        ordered_descriptors = argument;
        desc_swapped = 1'b0;
      end
      HOOK_WORKLOAD_END: hook_workload_end(argument);
      HOOK_SWITCH_COST: hook_switch_cost();
      HOOK_RESTART_COST: hook_restart_cost(argument);
      HOOK_COMMAND_COST: hook_command_cost(argument);
      HOOK_TCP_RESET: hook_tcp_reset(argument);
      HOOK_CORE_RESET: hook_core_reset(argument);
      HOOK_REACTIVE_CHECK: hook_reactive_check(argument);
      HOOK_RING_RESET: hook_ring_reset(argument);
      HOOK_RING_CORE_RESET: hook_ring_core_reset();
      HOOK_RING_PROTOCOL: hook_ring_protocol();
      HOOK_COLLISION: hook_collision();
      HOOK_STARTUP: begin
        real cycles;
        cycles = (startup_rise - core_release) / core_period;
        say($sformatf("  start-up: tcp_ready rose %0.1f core cycles after core_rst_n rose", cycles));
        if (startup_rise < 0 || cycles < 256.0 || cycles > 270.0)
          fail($sformatf("start-up: tcp_ready rose %0.1f core cycles after core_rst_n, outside 256 to 270", cycles));
      end
      HOOK_DECOYS: decoys = argument != 0;
      HOOK_REQUIRE_STALL: begin
        if (argument != 0) begin
          count_stalls = 1'b1;
          stall_edges = 0;
        end else begin
          count_stalls = 1'b0;
          say($sformatf("  tcp_ready low for %0d tcp edges", stall_edges));
          if (stall_edges == 0) fail("the FIFO never filled: tcp_ready never fell");
        end
      end
      HOOK_RING_RESET_BEFORE_EDGE: hook_ring_reset_before_edge(argument);
      HOOK_BEAT_COST: hook_beat_cost(argument & 16'hFFFF, argument >> 16);
      default: fail($sformatf("unknown hook %0d", number));
    endcase
  endtask

  // Script

  task automatic run_script();
    logic [319:0] word;
    logic [255:0] data;
    string text;
    for (int pc = 0; pc < SCRIPT_WORDS; pc++) begin
      word = script_mem[pc];
      data = word[255:0];
      case (int'(word[319:312]))
        OP_END: return;
        OP_BEAT: begin
          word[318] = 1'b0;
          tcp_queue.push_back(word);
        end
        OP_RING_WRITE: ring_write(data[23:0], data[63:32], data[97:96]);
        OP_RING_READ: ring_check(data[23:0], data[63:32], data[95:64], data[97:96]);
        OP_RING_RANGE: begin
          logic [31:0] value;
          ring_value(data[23:0], value);
          say($sformatf("  register %h reads %0d", data[23:0], value));
          if (value < data[63:32] || value > data[95:64])
            fail($sformatf("register %h reads %0d, outside %0d to %0d", data[23:0], value, data[63:32],
                           data[95:64]));
        end
        OP_SYNC: sync(int'(data[15:0]), int'(data[47:16]), int'(data[79:48]), data[80]);
        OP_MARK: begin
          text = "";
          for (int i = 0; i < 32 && data[8 * i +: 8] != 0; i++) text = $sformatf("%s%c", text, data[8 * i +: 8]);
          scenario = text;
          say($sformatf("%s: %s (%0d beats, %0d records, %0d descriptors so far)", test_name, text,
                   beats_accepted, records_seen, descriptors_seen));
        end
        OP_READY: begin
          rec_mode = int'(data[3:0]);
          desc_mode = int'(data[7:4]);
          rec_percent = int'(data[15:8]);
          desc_percent = int'(data[23:16]);
        end
        OP_HOOK: hook(int'(data[31:0]), int'(data[63:32]));
        OP_WAIT: wait_core(int'(data[31:0]));
        OP_QUEUE: plan_queue.push_back(int'(data[15:0]));
        default: fail($sformatf("bad script word %0d: %h", pc, word));
      endcase
    end
  endtask

  // Main sequence

  initial begin : main
    string folder;
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("scenario_shown=%d", scenario_shown));
    folder = {"tests/cases/", test_name, "/"};
    reactive = test_name == "tcp_reset" || test_name == "core_reset" || test_name == "slots";
    limit_us = test_name == "slots" ? 600.0 : 300.0;

    // Load the generated case
    for (int i = 0; i < SCRIPT_WORDS; i++) script_mem[i] = '0;
    for (int i = 0; i < RECORD_WORDS; i++) record_mem[i] = '0;
    for (int i = 0; i < DESCRIPTOR_WORDS; i++) descriptor_mem[i] = '0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      index_mem[i] = '0;
      table_record_mem[i] = '0;
    end
    $readmemh({folder, "script.hex"}, script_mem);
    $readmemh({folder, "records.hex"}, record_mem);
    $readmemh({folder, "descriptors.hex"}, descriptor_mem);
    $readmemh({folder, "table_index.hex"}, index_mem);
    $readmemh({folder, "table_beats.hex"}, table_mem);
    $readmemh({folder, "table_records.hex"}, table_record_mem);
    for (int i = 0; i < TABLE_ENTRIES; i++) if (index_mem[i] != 0) table_entries = i + 1;
    if (script_mem[0] == '0) begin
      fail({"no script in ", folder});
      finish_run();
    end
    say($sformatf("%s: core_clk period %0.4f ns, %0d table entries", test_name, core_period, table_entries));

    // Watchdog
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run exceeded %0.0f us", limit_us));
        finish_run();
      end
    join_none

    // Reset every domain, then release the ring, ingress and core in turn
    #1;
    monitors_on = 1'b1;
    #20.3;
    ring_rst_n = 1'b1;
    #3.1;
    tcp_rst_n = 1'b1;
    #4.45;
    core_rst_n = 1'b1;
    core_release = $realtime;
    while (tcp_ready !== 1'b1 && $realtime - core_release < 1000.0) @(posedge core_clk);
    if (tcp_ready !== 1'b1) fail("tcp_ready never rose after reset");
    repeat (4) @(posedge ring_clk);

    run_script();
    sync(100, 0, 0, 1'b0);
    if (twin_pending) fail("plain twin measured without a compared order");
    finish_run();
  end

endmodule
