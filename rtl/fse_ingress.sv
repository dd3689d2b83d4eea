// Payload ingress

module fse_ingress (
  input  logic         tcp_clk,
  input  logic         tcp_rst,
  input  logic         core_rst_in_tcp,

  input  logic         tcp_valid,
  output logic         tcp_ready,
  input  logic [255:0] tcp_data,
  input  logic [5:0]   tcp_bytes,
  input  logic [10:0]  tcp_session,
  input  logic         tcp_first,
  input  logic         tcp_last,

  output logic         write_valid,
  output logic [255:0] write_data,
  output logic [10:0]  write_session,
  output logic         write_first,
  output logic         write_last,
  output logic [5:0]   write_bytes,
  output logic [31:0]  write_soh_mask,
  output logic [1:0]   write_pending,
  input  logic         write_room
);

  logic         rst_q;
  logic         ready_q;
  logic         in_valid;
  logic [255:0] in_data;
  logic [5:0]   in_bytes;
  logic [10:0]  in_session;
  logic         in_first;
  logic         in_last;
  logic         segment_start;
  logic [5:0]   bytes_limited;
  logic [31:0]  soh_mask;

  // Register the reset once
  always_ff @(posedge tcp_clk) begin
    rst_q <= tcp_rst | core_rst_in_tcp;
  end

  // Gate ready with both resets, so that it falls at once on tcp_rst and two or three edges after a core reset
  assign tcp_ready = ready_q & ~tcp_rst & ~core_rst_in_tcp;

  always_ff @(posedge tcp_clk) begin
    if (rst_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= write_room;
    end
  end

  // Input register
  always_ff @(posedge tcp_clk) begin
    in_valid   <= tcp_valid & tcp_ready;
    in_data    <= tcp_data;
    in_bytes   <= tcp_bytes;
    in_session <= tcp_session;
    in_first   <= tcp_first;
    in_last    <= tcp_last;
  end

  // Normalize the segment start against the previous beat
  assign segment_start = in_first | write_last | (in_session != write_session);

  // Limit the byte count to 32
  assign bytes_limited = (in_bytes > 6'd32) ? 6'd32 : in_bytes;

  // Mark SOH bytes below the byte count
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      soh_mask[k] = (in_data[8 * k +: 8] == 8'h01) && (k < int'(bytes_limited));
    end
  end

  // Write register toward the FIFO
  always_ff @(posedge tcp_clk) begin
    if (rst_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid;
    end
  end

  // Keep the last beat after reset as a segment end, so the first beat taken starts a segment
  always_ff @(posedge tcp_clk) begin
    if (rst_q) begin
      write_last <= 1'b1;
    end else if (in_valid) begin
      write_last <= in_last;
    end
  end

  always_ff @(posedge tcp_clk) begin
    if (in_valid) begin
      write_data     <= in_data;
      write_session  <= in_session;
      write_first    <= segment_start;
      write_bytes    <= bytes_limited;
      write_soh_mask <= soh_mask;
    end
  end

  // Count beats that may still reach the FIFO ahead of the next one
  assign write_pending = {1'b0, in_valid} + {1'b0, ready_q};

endmodule
