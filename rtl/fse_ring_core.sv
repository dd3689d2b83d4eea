// Ring bridge and core registers

module fse_ring_core (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_rst_in_core,
  input  logic        core_ready,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [23:0] req_address,
  input  logic [31:0] req_data,
  output logic        ack_toggle,
  output logic [31:0] rsp_data,

  output logic [15:0] max_body,
  input  logic [11:0] count_event,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        cmd_take,
  input  logic        cmd_done,
  input  logic [31:0] cmd_done_data
);

  localparam logic [15:0] MAX_BODY_RESET = 16'd4096;

  logic        core_rst_q;
  logic        ring_rst_q;
  logic        idle_q;
  logic        req_in_core;
  logic        req_seen;
  logic        new_request;
  logic        access_valid;
  logic        access_write;
  logic [23:0] access_address;
  logic [31:0] access_data;
  logic        access_session;
  logic        access_register;
  logic        command_waiting;
  logic        command_in_pipe;
  logic        command_finish;
  logic [11:0] event_q;
  logic [15:0] count_low [12];
  logic [15:0] count_high [12];
  logic [11:0] count_full;
  logic [11:0] counter_write;
  logic [31:0] register_read;
  logic [31:0] access_data_plus_one;

  // Register the resets once
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
    ring_rst_q <= ring_rst_in_core;
    idle_q     <= core_rst | ring_rst_in_core | ~core_ready;
  end

  fse_sync u_sync_req (
    .clk      (core_clk),
    .data_in  (req_toggle),
    .data_out (req_in_core)
  );

  assign new_request = ~idle_q & (req_in_core != req_seen);

  // Follow the request toggle, so that a flip while idle is absorbed
  always_ff @(posedge core_clk) begin
    req_seen <= req_in_core;
  end

  // Take a new request from the held frame
  always_ff @(posedge core_clk) begin
    if (idle_q) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= new_request | (access_valid & ~access_register & ~command_finish);
    end
  end

  always_ff @(posedge core_clk) begin
    if (new_request) begin
      access_write         <= req_write;
      access_address       <= req_address;
      access_data          <= req_data;
    end
  end

  // Keep a copy of the address for the pipeline
  // The lookahead compares the command's session in its issue logic, far from the register reads here.
  always_ff @(posedge core_clk) begin
    if (new_request) begin
      cmd_addr <= req_address;
    end
  end

  // Add the event after the capture, so that the held frame feeds no adder across the crossing
  assign access_data_plus_one = access_data + 32'd1;

  assign access_session  = |access_address[21:20];
  assign access_register = access_valid & ~access_session;

  // Pass a session command to the pipeline, one at a time, in the cycle the request is taken where possible
  always_ff @(posedge core_clk) begin
    if (idle_q) begin
      cmd_valid       <= 1'b0;
      command_waiting <= 1'b0;
    end else if (cmd_valid) begin
      cmd_valid       <= ~cmd_take;
      command_waiting <= cmd_take;
    end else if (new_request && (|req_address[21:20]) && !command_in_pipe) begin
      cmd_valid <= 1'b1;
    end else if (access_valid && access_session && !command_waiting && !command_in_pipe) begin
      cmd_valid <= 1'b1;
    end else if (command_finish) begin
      command_waiting <= 1'b0;
    end
  end

  // Track a taken command until the pipeline reports it done, even across a ring reset
  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      command_in_pipe <= 1'b0;
    end else if (cmd_valid && cmd_take) begin
      command_in_pipe <= 1'b1;
    end else if (cmd_done) begin
      command_in_pipe <= 1'b0;
    end
  end

  assign command_finish = command_waiting & cmd_done;
  assign cmd_write      = access_write;
  assign cmd_data       = access_data;

  // Register the count events once
  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      event_q <= '0;
    end else begin
      event_q <= count_event;
    end
  end

  // Load a written counter with the value plus the event of that cycle
  // Each counter counts in two halves. A flag kept with the low half tells that it is full, so the high half
  // steps in the same cycle as the low half wraps without a carry through all 32 bits.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 12; i++) begin
      if (core_rst_q) begin
        count_low[i] <= '0;
        count_high[i] <= '0;
        count_full[i] <= 1'b0;
      end else if (counter_write[i]) begin
        {count_high[i], count_low[i]} <= event_q[i] ? access_data_plus_one : access_data;
        count_full[i] <= event_q[i] ? (access_data[15:0] == 16'hfffe) : (access_data[15:0] == 16'hffff);
      end else if (event_q[i]) begin
        count_low[i] <= count_low[i] + 16'd1;
        count_full[i] <= (count_low[i] == 16'hfffe);
        if (count_full[i]) begin
          count_high[i] <= count_high[i] + 16'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      counter_write[i] = access_register & access_write & access_address[4] & (access_address[3:0] == 4'(i));
    end
  end

  // Keep MAX_BODY through a core reset, and return it to its default on a ring reset
  always_ff @(posedge core_clk) begin
    if (ring_rst_q) begin
      max_body <= MAX_BODY_RESET;
    end else if (access_register && access_write && !access_address[4]) begin
      max_body <= access_data[15:0];
    end
  end

  // Read a core register
  always_comb begin
    if (!access_address[4]) begin
      register_read = {16'd0, max_body};
    end else begin
      register_read = '0;
      for (int i = 0; i < 12; i++) begin
        if (access_address[3:0] == 4'(i)) begin
          register_read = {count_high[i], count_low[i]};
        end
      end
    end
  end

  // Answer through the held response and the acknowledge toggle
  always_ff @(posedge core_clk) begin
    if (access_register) begin
      rsp_data <= access_write ? access_data : register_read;
    end else if (command_finish) begin
      rsp_data <= access_write ? access_data : cmd_done_data;
    end
  end

  // Reset the acknowledge toggle only with the ring, because a flip during a core reset would look like an answer
  always_ff @(posedge core_clk) begin
    if (ring_rst_q) begin
      ack_toggle <= 1'b0;
    end else if (access_register || command_finish) begin
      ack_toggle <= ~ack_toggle;
    end
  end

endmodule
