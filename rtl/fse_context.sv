// Session context banks

module fse_context
  import fse_parse_pkg::*;
  import fse_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  logic              take,
  output logic              core_ready,

  // Fetch at the FIFO read
  input  logic              fetch_valid,
  input  logic [10:0]       fetch_session,
  output parse_piece_t      entry_parse,
  output convert_piece_t    entry_convert,
  output checksum_piece_t   entry_checksum,

  // Sequence pieces between the parser input and the sequence check
  input  logic              side_push,
  input  logic              side_pop,
  output sequence_piece_t   side_piece,

  // Parser pieces after the parser
  input  logic              done_valid,
  input  logic              done_last,
  input  logic [10:0]       done_session,
  input  parse_piece_t      done_parse,
  input  convert_piece_t    done_convert,
  input  checksum_piece_t   done_checksum,

  // Pieces of the sequence check and record assembly
  input  sequence_piece_t   merge_sequence,
  input  slot_piece_t       merge_slot
);

  localparam int SIDE_DEPTH = 4;

  logic                    rst_q;
  logic                    clearing;
  logic [7:0]              clear_address;

  logic                    read_valid;
  logic [2:0]              read_bank;
  logic [7:0]              read_address;
  logic                    read_done;
  logic [2:0]              read_done_bank;
  logic                    bank_enable [BANKS];
  logic                    bank_write [BANKS];
  logic [7:0]              bank_address [BANKS];
  logic [319:0]            bank_word [BANKS];
  logic [319:0]            bank_data [BANKS];
  logic [319:0]            low_group;
  logic [319:0]            high_group;
  context_t                low_half;
  context_t                high_half;
  logic                    high_select;

  logic                    late_valid [2];
  logic                    late_last [2];
  logic [10:0]             late_session [2];
  parse_piece_t            late_parse [2];
  convert_piece_t          late_convert [2];
  checksum_piece_t         late_checksum [2];

  logic                    write_valid;
  logic [10:0]             write_session;
  context_t                entry;
  context_t                write_word;
  logic                    held_valid;
  logic [10:0]             held_session;
  context_t                held_word;
  logic                    write_now;
  logic [10:0]             write_now_session;
  context_t                write_now_word;
  context_t                merged;

  sequence_piece_t         side_store [SIDE_DEPTH];
  logic [1:0]              side_write;
  logic [1:0]              side_read;
  logic [2:0]              side_count;

  // Place the expected number and the gap end in the pending-range bank
  function automatic logic [319:0] pack_word(input context_t value);
    return {value[CONTEXT_BITS-1 -: PEND_BITS], {SPARE_BITS{1'b0}}, value[CONTEXT_BITS-PEND_BITS-1:0]};
  endfunction

  function automatic context_t unpack_word(input logic [319:0] word);
    return {word[319:256], word[CONTEXT_BITS-PEND_BITS-1:0]};
  endfunction

  // Register the reset once
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Clear every entry after reset, all banks at once
  always_ff @(posedge clk) begin
    if (rst_q) begin
      clearing <= 1'b1;
      clear_address <= '0;
      core_ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // Register the fetch address
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      read_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      read_bank <= fetch_session[2:0];
      read_address <= fetch_session[10:3];
    end
    if (read_valid) begin
      read_done_bank <= read_bank;
    end
  end

  // Delay the parser pieces to the merge
  always_ff @(posedge clk) begin
    if (rst_q) begin
      late_valid[0] <= 1'b0;
      late_valid[1] <= 1'b0;
    end else if (advance) begin
      late_valid[0] <= done_valid;
      late_valid[1] <= late_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      late_last[0] <= done_last;
      late_session[0] <= done_session;
      late_parse[0] <= done_parse;
      late_convert[0] <= done_convert;
      late_checksum[0] <= done_checksum;
      late_last[1] <= late_last[0];
      late_session[1] <= late_session[0];
      late_parse[1] <= late_parse[0];
      late_convert[1] <= late_convert[0];
      late_checksum[1] <= late_checksum[0];
    end
  end

  // Merge the whole entry, with the slot piece inside the admin word of a held message
  always_comb begin
    merged.sequence_piece = merge_sequence;
    if (state_held(merge_sequence.state)) begin
      merged.sequence_piece.admin[SLOT_PIECE_BITS-1:0] = merge_slot;
    end
    merged.parse = late_parse[1];
    merged.convert = late_convert[1];
    merged.checksum = late_checksum[1];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= advance && late_valid[1] && late_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_session <= late_session[1];
      write_word <= merged;
    end
  end

  // Hold a write for one cycle when the fetch reads its bank
  always_ff @(posedge clk) begin
    if (rst_q) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= write_valid && read_valid && (write_session[2:0] == read_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      held_session <= write_session;
      held_word <= write_word;
    end
  end

  // A newer write of the same session replaces the held one
  always_comb begin
    write_now = 1'b0;
    write_now_session = held_session;
    write_now_word = held_word;
    if (write_valid && !(read_valid && (write_session[2:0] == read_bank))) begin
      write_now = 1'b1;
      write_now_session = write_session;
      write_now_word = write_word;
    end else if (held_valid && !(write_valid && (write_session == held_session))) begin
      write_now = 1'b1;
    end
  end

  // Drive each bank: clear, fetch read, then write-back
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_enable[k] = 1'b0;
      bank_write[k] = 1'b0;
      bank_address[k] = read_address;
      bank_word[k] = '0;
      if (clearing) begin
        bank_enable[k] = 1'b1;
        bank_write[k] = 1'b1;
        bank_address[k] = clear_address;
      end else if (read_valid && (read_bank == 3'(k))) begin
        bank_enable[k] = 1'b1;
      end else if (write_now && (write_now_session[2:0] == 3'(k))) begin
        bank_enable[k] = 1'b1;
        bank_write[k] = 1'b1;
        bank_address[k] = write_now_session[10:3];
        bank_word[k] = pack_word(write_now_word);
      end
    end
  end

  // Banks of context and pending ranges
  fse_sram_256x128 u_ctx_bank0_lo (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_word[0][127:0]),
    .read_data  (bank_data[0][127:0])
  );

  fse_sram_256x128 u_ctx_bank0_hi (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_word[0][255:128]),
    .read_data  (bank_data[0][255:128])
  );

  fse_sram_256x64 u_pend_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_word[0][319:256]),
    .read_data  (bank_data[0][319:256])
  );

  fse_sram_256x128 u_ctx_bank1_lo (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_word[1][127:0]),
    .read_data  (bank_data[1][127:0])
  );

  fse_sram_256x128 u_ctx_bank1_hi (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_word[1][255:128]),
    .read_data  (bank_data[1][255:128])
  );

  fse_sram_256x64 u_pend_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_word[1][319:256]),
    .read_data  (bank_data[1][319:256])
  );

  fse_sram_256x128 u_ctx_bank2_lo (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_word[2][127:0]),
    .read_data  (bank_data[2][127:0])
  );

  fse_sram_256x128 u_ctx_bank2_hi (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_word[2][255:128]),
    .read_data  (bank_data[2][255:128])
  );

  fse_sram_256x64 u_pend_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_word[2][319:256]),
    .read_data  (bank_data[2][319:256])
  );

  fse_sram_256x128 u_ctx_bank3_lo (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_word[3][127:0]),
    .read_data  (bank_data[3][127:0])
  );

  fse_sram_256x128 u_ctx_bank3_hi (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_word[3][255:128]),
    .read_data  (bank_data[3][255:128])
  );

  fse_sram_256x64 u_pend_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_word[3][319:256]),
    .read_data  (bank_data[3][319:256])
  );

  fse_sram_256x128 u_ctx_bank4_lo (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_word[4][127:0]),
    .read_data  (bank_data[4][127:0])
  );

  fse_sram_256x128 u_ctx_bank4_hi (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_word[4][255:128]),
    .read_data  (bank_data[4][255:128])
  );

  fse_sram_256x64 u_pend_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_word[4][319:256]),
    .read_data  (bank_data[4][319:256])
  );

  fse_sram_256x128 u_ctx_bank5_lo (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_word[5][127:0]),
    .read_data  (bank_data[5][127:0])
  );

  fse_sram_256x128 u_ctx_bank5_hi (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_word[5][255:128]),
    .read_data  (bank_data[5][255:128])
  );

  fse_sram_256x64 u_pend_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_word[5][319:256]),
    .read_data  (bank_data[5][319:256])
  );

  fse_sram_256x128 u_ctx_bank6_lo (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_word[6][127:0]),
    .read_data  (bank_data[6][127:0])
  );

  fse_sram_256x128 u_ctx_bank6_hi (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_word[6][255:128]),
    .read_data  (bank_data[6][255:128])
  );

  fse_sram_256x64 u_pend_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_word[6][319:256]),
    .read_data  (bank_data[6][319:256])
  );

  fse_sram_256x128 u_ctx_bank7_lo (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_word[7][127:0]),
    .read_data  (bank_data[7][127:0])
  );

  fse_sram_256x128 u_ctx_bank7_hi (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_word[7][255:128]),
    .read_data  (bank_data[7][255:128])
  );

  fse_sram_256x64 u_pend_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_word[7][319:256]),
    .read_data  (bank_data[7][319:256])
  );

  // Take each half of the bank mux in the cycle after the read
  // The capture does not wait for advance, because a later write to the same bank would overwrite the macro output.
  always_comb begin
    low_group = bank_data[3'(read_done_bank[1:0])];
    high_group = bank_data[3'd4 + 3'(read_done_bank[1:0])];
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      low_half <= unpack_word(low_group);
      high_half <= unpack_word(high_group);
      high_select <= read_done_bank[2];
    end
  end

  // Register the entry for the parser input
  always_ff @(posedge clk) begin
    if (take) begin
      entry <= high_select ? high_half : low_half;
    end
  end

  assign entry_parse = entry.parse;
  assign entry_convert = entry.convert;
  assign entry_checksum = entry.checksum;

  // Keep the sequence pieces of fetched slots until the sequence check
  always_ff @(posedge clk) begin
    if (rst_q) begin
      side_write <= '0;
      side_read <= '0;
      side_count <= '0;
    end else begin
      if (side_push) begin
        side_write <= side_write + 2'd1;
      end
      if (side_pop) begin
        side_read <= side_read + 2'd1;
      end
      side_count <= side_count + 3'(side_push) - 3'(side_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (side_push) begin
      side_store[side_write] <= entry.sequence_piece;
    end
  end

  assign side_piece = side_store[side_read];

  // Check the side store bounds
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(side_push && !side_pop && (side_count == 3'(SIDE_DEPTH))));
      assert (!(side_pop && (side_count == 3'd0)));
    end
  end

endmodule
