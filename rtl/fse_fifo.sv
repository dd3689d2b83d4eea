// Ingress FIFO

module fse_fifo (
  input  logic         tcp_clk,
  input  logic         tcp_rst,
  input  logic         core_rst_in_tcp,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic [10:0]  write_session,
  input  logic         write_first,
  input  logic         write_last,
  input  logic [5:0]   write_bytes,
  input  logic [31:0]  write_soh_mask,
  input  logic [1:0]   write_pending,
  output logic         write_room,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         tcp_rst_in_core,
  input  logic         core_ready,
  output logic         ingress_ready,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [10:0]  beat_session,
  output logic         beat_first,
  output logic         beat_last,
  output logic [5:0]   beat_bytes,
  output logic [31:0]  beat_soh_mask,
  input  logic         beat_take
);

  function automatic logic [7:0] binary_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [2:0]             clear_delay;
  logic                   write_block;
  logic                   write_enable;
  logic [7:0]             wr_count;
  logic [7:0]             wr_gray;
  logic [7:0]             rd_gray_in_tcp;
  logic [7:0]             rd_seen;
  logic                   core_open_in_tcp;
  logic [7:0]             used;
  logic [8:0]             claimed;
  logic [319:0]           write_word;

  logic                   core_open;
  logic                   hold;
  logic [2:0]             release_count;
  logic                   released;
  logic [7:0]             wr_gray_in_core;
  logic [7:0]             rd_count;
  logic [7:0]             rd_gray;
  logic                   readable;
  logic                   read_free;
  logic                   macro_valid;
  logic                   head_full;
  logic                   fill_slot;
  logic                   show_slot;
  logic                   show_next;
  logic [12:0]            shown_next;
  logic                   read_issue;
  logic                   pop;
  logic [306:0]           read_word;
  logic [306:0]           head_word [2];
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]            sideband_word;
  // verilator lint_on UNUSEDSIGNAL

  // Write side

  // Delay the pointer clear by three tcp_clk edges, so that the read side is already held by tcp_rst_in_core when the jump of wr_gray reaches it
  always_ff @(posedge tcp_clk) begin
    clear_delay <= {clear_delay[1:0], tcp_rst | core_rst_in_tcp};
  end

  assign write_block = tcp_rst | core_rst_in_tcp | (|clear_delay);
  assign write_enable = write_valid & ~write_block;

  always_ff @(posedge tcp_clk) begin
    if (clear_delay[2]) begin
      wr_count <= '0;
      wr_gray  <= '0;
    end else if (write_enable) begin
      wr_count <= wr_count + 8'd1;
      wr_gray  <= binary_to_gray(wr_count + 8'd1);
    end
  end

  // Pack the beat into five macro words
  assign write_word = {13'd0, write_session, write_first, write_last, write_bytes, write_soh_mask, write_data};

  // Bring the read pointer and the core state across
  for (genvar i = 0; i < 8; i++) begin : rd_gray_bit
    fse_sync u_sync_rd_gray (
      .clk      (tcp_clk),
      .data_in  (rd_gray[i]),
      .data_out (rd_gray_in_tcp[i])
    );
  end

  fse_sync u_sync_core_open (
    .clk      (tcp_clk),
    .data_in  (core_open),
    .data_out (core_open_in_tcp)
  );

  always_ff @(posedge tcp_clk) begin
    rd_seen <= gray_to_binary(rd_gray_in_tcp);
  end

  // Offer room only if every beat already taken by the ingress, and one more, fits
  assign used = wr_count - rd_seen;
  assign claimed = {1'b0, used} + {8'd0, write_valid} + {7'd0, write_pending};
  assign write_room = core_open_in_tcp & ~write_block & (claimed < 9'd128);

  // Check that no write lands on an unread entry
  always_ff @(posedge tcp_clk) begin
    if (write_enable && core_open_in_tcp) begin
      assert (used < 8'd128);
    end
  end

  // Macros, with the sideband in the fifth word
  fse_regfile_128x64 u_ram0 (
    .write_clk     (tcp_clk),
    .write_enable  (write_enable),
    .write_address (wr_count[6:0]),
    .write_data    (write_word[63:0]),
    .read_clk      (core_clk),
    .read_enable   (read_issue),
    .read_address  (rd_count[6:0]),
    .read_data     (read_word[63:0])
  );

  fse_regfile_128x64 u_ram1 (
    .write_clk     (tcp_clk),
    .write_enable  (write_enable),
    .write_address (wr_count[6:0]),
    .write_data    (write_word[127:64]),
    .read_clk      (core_clk),
    .read_enable   (read_issue),
    .read_address  (rd_count[6:0]),
    .read_data     (read_word[127:64])
  );

  fse_regfile_128x64 u_ram2 (
    .write_clk     (tcp_clk),
    .write_enable  (write_enable),
    .write_address (wr_count[6:0]),
    .write_data    (write_word[191:128]),
    .read_clk      (core_clk),
    .read_enable   (read_issue),
    .read_address  (rd_count[6:0]),
    .read_data     (read_word[191:128])
  );

  fse_regfile_128x64 u_ram3 (
    .write_clk     (tcp_clk),
    .write_enable  (write_enable),
    .write_address (wr_count[6:0]),
    .write_data    (write_word[255:192]),
    .read_clk      (core_clk),
    .read_enable   (read_issue),
    .read_address  (rd_count[6:0]),
    .read_data     (read_word[255:192])
  );

  fse_regfile_128x64 u_ram4 (
    .write_clk     (tcp_clk),
    .write_enable  (write_enable),
    .write_address (wr_count[6:0]),
    .write_data    (write_word[319:256]),
    .read_clk      (core_clk),
    .read_enable   (read_issue),
    .read_address  (rd_count[6:0]),
    .read_data     (sideband_word)
  );

  // Read side

  // Tell the write side that the core can take beats
  always_ff @(posedge core_clk) begin
    core_open <= core_ready & ~core_rst;
  end

  // Hold the read side for eight cycles after every reset ends, so that a late wr_gray clear has settled before it is trusted
  assign hold = core_rst | tcp_rst_in_core | ~core_ready;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      release_count <= '0;
      released      <= 1'b0;
    end else if (!released) begin
      release_count <= release_count + 3'd1;
      released      <= &release_count;
    end
  end

  assign ingress_ready = released;

  for (genvar i = 0; i < 8; i++) begin : wr_gray_bit
    fse_sync u_sync_wr_gray (
      .clk      (core_clk),
      .data_in  (wr_gray[i]),
      .data_out (wr_gray_in_core[i])
    );
  end

  // Read the macros ahead of the head registers
  // A word read from the macros moves into a free head register the next cycle, so no more than two words are
  // ever held, as with one head register and the macro output. The read waits for beat_take only when both are
  // held, and the head registers load on registered state alone, so the pipeline stall reaches no wide enable.
  assign readable   = released & ~hold & (rd_gray != wr_gray_in_core);
  assign pop        = beat_valid & beat_take;
  assign read_free  = readable & ~head_full & ~(macro_valid & beat_valid);
  assign read_issue = read_free | (readable & beat_take);

  always_ff @(posedge core_clk) begin
    if (!released) begin
      rd_count    <= '0;
      rd_gray     <= '0;
      macro_valid <= 1'b0;
      beat_valid  <= 1'b0;
      head_full   <= 1'b0;
      fill_slot   <= 1'b0;
      show_slot   <= 1'b0;
    end else begin
      if (read_issue) begin
        rd_count <= rd_count + 8'd1;
        rd_gray  <= binary_to_gray(rd_count + 8'd1);
      end
      macro_valid <= read_issue;
      beat_valid  <= macro_valid | head_full | (beat_valid & ~pop);
      head_full   <= (head_full | (macro_valid & beat_valid)) & ~pop;
      if (macro_valid) begin
        fill_slot <= ~fill_slot;
      end
      show_slot <= show_next;
    end
  end

  assign read_word[306:256] = sideband_word[50:0];

  // Head registers
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (macro_valid && (fill_slot == 1'(i))) begin
        head_word[i] <= read_word;
      end
    end
  end

  // Show the older head register
  assign beat_data     = head_word[show_slot][255:0];
  assign beat_soh_mask = head_word[show_slot][287:256];
  assign beat_bytes    = head_word[show_slot][293:288];

  // Register the session and the segment flags of the next head on their own
  // The lookahead compares the session before it takes the head, and the FIFO read waits for that take, so these
  // bits come straight from registers and not through the head select. Only these 13 bits wait for the take.
  assign show_next = show_slot ^ pop;
  assign shown_next = (macro_valid && (fill_slot == show_next)) ? read_word[306:294] : head_word[show_next][306:294];

  always_ff @(posedge core_clk) begin
    {beat_session, beat_first, beat_last} <= shown_next;
  end

endmodule
