// Register ring node

module fse_ring #(
  parameter int LANES = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_in_ring,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_rst_in_core,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_frame,

  output logic [15:0] max_body,
  input  logic [11:0] count_event,
  input  logic        core_ready,
  input  logic        ingress_ready,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        cmd_take,
  input  logic        cmd_done,
  input  logic [31:0] cmd_done_data
);

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_NO_REG    = 2'd2;
  localparam logic [1:0] STATUS_BUSY      = 2'd3;
  localparam logic [31:0] ID_VALUE        = 32'h4653_4501;

  logic        rst_q;
  logic        in_valid;
  logic [63:0] in_frame;
  logic [1:0]  in_op;
  logic [3:0]  in_hops;
  logic [23:0] in_address;
  logic [31:0] in_data;
  logic        for_node;
  logic        ring_register;
  logic        core_register;
  logic        session_register;
  logic        core_access;
  logic        core_down;
  logic        hold_request;
  logic [31:0] ring_read_data;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic [63:0] node_frame;
  logic        node_valid;

  logic        pending;
  logic        req_toggle;
  logic [56:0] req_frame;
  logic        ack_toggle;
  logic [31:0] rsp_data;
  logic        ack_in_ring;
  logic        ack_seen;
  logic        ack_event;
  logic        response_due;
  logic [1:0]  response_status;
  logic        response_ready;
  logic [1:0]  response_code;
  logic [63:0] response_frame;
  logic        response_sent;
  logic        core_ready_q;
  logic        ingress_ready_q;
  logic        core_ready_in_ring;
  logic        ingress_ready_in_ring;
  logic        out_valid;

  // Register the reset once
  always_ff @(posedge ring_clk) begin
    rst_q <= ring_rst;
  end

  // Input register, cleared by the raw reset so that frames are taken from the third edge after ring_rst_n rises
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_frame <= ring_in_frame;
  end

  assign in_op      = in_frame[63:62];
  assign in_hops    = in_frame[59:56];
  assign in_address = in_frame[55:32];
  assign in_data    = in_frame[31:0];

  // Decode requests for this node
  assign for_node         = ~in_op[1] & (in_hops == 4'd0);
  assign ring_register    = (in_address == 24'h000000) | (in_address == 24'h000001) | (in_address == 24'h000002);
  assign core_register    = (in_address == 24'h000004) | ((in_address[23:4] == 20'h00001) & (in_address[3:0] <= 4'hB));
  assign session_register = ((in_address[23:20] == 4'h1) | (in_address[23:20] == 4'h2)) & (in_address[19:11] == 9'd0);
  assign core_access      = core_register | session_register;

  // Treat the core as down while it is in reset or clearing its context
  assign core_down = core_rst_in_ring | ~core_ready_in_ring;

  assign hold_request = in_valid & for_node & core_access & ~core_down & ~pending;

  // Read ring-domain registers
  always_comb begin
    case (in_address[1:0])
      2'd0:    ring_read_data = ID_VALUE;
      2'd1:    ring_read_data = {30'd0, ingress_ready_in_ring, ~core_down};
      default: ring_read_data = 32'(LANES);
    endcase
  end

  // Answer at once or forward
  always_comb begin
    answer_status = STATUS_NO_REG;
    answer_data   = in_data;
    if (core_access && core_down) begin
      answer_status = STATUS_NOT_READY;
    end else if (pending) begin
      answer_status = STATUS_BUSY;
    end else if (ring_register && !in_op[0]) begin
      answer_status = STATUS_DONE;
      answer_data   = ring_read_data;
    end
  end

  always_comb begin
    if (for_node) begin
      node_frame = {1'b1, in_op[0], answer_status, 4'd0, in_address, answer_data};
    end else if (!in_op[1]) begin
      node_frame = {in_frame[63:60], in_hops - 4'd1, in_frame[55:0]};
    end else begin
      node_frame = in_frame;
    end
  end

  assign node_valid = in_valid & ~hold_request;

  // Bridge, ring half

  fse_sync u_sync_ack (
    .clk      (ring_clk),
    .data_in  (ack_toggle),
    .data_out (ack_in_ring)
  );

  fse_sync u_sync_core_ready (
    .clk      (ring_clk),
    .data_in  (core_ready_q),
    .data_out (core_ready_in_ring)
  );

  fse_sync u_sync_ingress_ready (
    .clk      (ring_clk),
    .data_in  (ingress_ready_q),
    .data_out (ingress_ready_in_ring)
  );

  // Flip the request toggle once per held request
  // The toggle is reset only with the core, because a flip from the ring reset can reach the core half before
  // its copy of that reset does and would repeat the held request. The core is idle from the first edge of its
  // reset to the end of its context clear, long after this reset has reached the ring.
  always_ff @(posedge ring_clk) begin
    if (core_rst_in_ring) begin
      req_toggle <= 1'b0;
    end else if (hold_request) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hold_request) begin
      req_frame <= {in_frame[62], in_frame[55:0]};
    end
  end

  // Follow the acknowledge toggle, so that a flip outside a held request is absorbed
  always_ff @(posedge ring_clk) begin
    ack_seen <= ack_in_ring;
  end

  assign ack_event = ack_in_ring ^ ack_seen;

  // Answer a held request with not ready when the core goes down first
  assign response_ready = pending & (response_due | ack_event | core_down);
  assign response_code  = response_due ? response_status : (ack_event ? STATUS_DONE : STATUS_NOT_READY);
  assign response_frame = {1'b1, req_frame[56], response_code, 4'd0, req_frame[55:32],
                           (response_code == STATUS_DONE) ? rsp_data : req_frame[31:0]};
  assign response_sent  = response_ready & ~node_valid;

  always_ff @(posedge ring_clk) begin
    if (rst_q) begin
      pending      <= 1'b0;
      response_due <= 1'b0;
    end else if (hold_request) begin
      pending      <= 1'b1;
      response_due <= 1'b0;
    end else if (response_sent) begin
      pending      <= 1'b0;
      response_due <= 1'b0;
    end else if (response_ready) begin
      response_due <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_ready && !response_due) begin
      response_status <= response_code;
    end
  end

  // Output register, forwarded frames first
  always_ff @(posedge ring_clk) begin
    if (rst_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= node_valid | response_ready;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (node_valid) begin
      ring_out_frame <= node_frame;
    end else if (response_ready) begin
      ring_out_frame <= response_frame;
    end
  end

  assign ring_out_valid = out_valid & ~ring_rst;

  // Core-domain status for the ring
  always_ff @(posedge core_clk) begin
    core_ready_q    <= core_ready & ~core_rst;
    ingress_ready_q <= ingress_ready;
  end

  // Bridge, core half and core registers
  fse_ring_core u_core (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .ring_rst_in_core (ring_rst_in_core),
    .core_ready       (core_ready),
    .req_toggle       (req_toggle),
    .req_write        (req_frame[56]),
    .req_address      (req_frame[55:32]),
    .req_data         (req_frame[31:0]),
    .ack_toggle       (ack_toggle),
    .rsp_data         (rsp_data),
    .max_body         (max_body),
    .count_event      (count_event),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cmd_take         (cmd_take),
    .cmd_done         (cmd_done),
    .cmd_done_data    (cmd_done_data)
  );

endmodule
