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

  // Sequence pieces of fetched slots, in fetch order
  input  logic              side_pop,
  output sequence_piece_t   side_piece,

  // Parser pieces after the parser
  input  logic              done_valid,
  input  logic              done_last,
  input  logic              done_read,
  input  logic [10:0]       done_session,
  input  parser_pieces_t    done_pieces,

  // Pieces of the sequence check and record assembly, held for the write-back
  input  sequence_piece_t   merge_sequence,
  input  slot_piece_t       merge_slot
);

  localparam int CTX_BITS = CONTEXT_BITS - PEND_BITS;

  logic                    rst_q;
  logic                    clearing;
  logic [7:0]              clear_address;

  logic                    read_valid;
  logic [2:0]              read_bank;
  logic [7:0]              read_address;
  logic                    read_done;
  logic [2:0]              read_done_bank;
  logic                    piece_ready;
  logic                    bank_enable [BANKS];
  logic                    bank_write [BANKS];
  logic [7:0]              bank_address [BANKS];
  logic [319:0]            bank_data [BANKS];
  logic [319:0]            write_bank_word [2];
  context_t                low_half;
  context_t                high_half;
  logic                    high_select;
  context_t                fetched;
  parser_pieces_t          entry;

  logic                    late_valid;
  logic                    late_last;
  logic                    late_read;
  logic [10:0]             late_session;
  parser_pieces_t          late_pieces;

  logic                    write_pending;
  logic                    write_conflict;
  logic [10:0]             write_session;
  parser_pieces_t          write_pieces [2];
  context_t                merged [2];

  sequence_piece_t         side_store [SIDE_DEPTH];
  logic [1:0]              side_write;
  logic [1:0]              side_read;
  logic [2:0]              side_count;

  // Place the expected number and the gap end in the pending-range bank
  function automatic logic [319:0] pack_word(input context_t value);
    logic [319:0] word;
    word = '0;
    word[319:256] = value[CONTEXT_BITS-1 -: PEND_BITS];
    word[CTX_BITS-1:0] = value[CTX_BITS-1:0];
    return word;
  endfunction

  function automatic context_t unpack_word(input logic [319:0] word);
    return {word[319:256], word[CTX_BITS-1:0]};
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
      piece_ready <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      read_done <= read_valid;
      piece_ready <= read_done;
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

  // Take each half of the bank mux in the cycle after the read
  // The capture does not wait for advance, because a later write to the same bank would overwrite the macro output.
  always_ff @(posedge clk) begin
    if (read_done) begin
      low_half <= unpack_word(bank_data[3'(read_done_bank[1:0])]);
      high_half <= unpack_word(bank_data[3'd4 + 3'(read_done_bank[1:0])]);
      high_select <= read_done_bank[2];
    end
  end

  assign fetched = high_select ? high_half : low_half;

  // Register the parser pieces for the parser input
  // They are taken with every slot, so that a fetch issued with the slot ahead cannot reach them early. After a
  // stall a command can take the pieces fetched for the next slot of its session, which are never older.
  always_ff @(posedge clk) begin
    if (take) begin
      entry.parse <= fetched.parse;
      entry.convert <= fetched.convert;
      entry.checksum <= fetched.checksum;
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
      if (piece_ready) begin
        side_write <= side_write + 2'd1;
      end
      if (side_pop) begin
        side_read <= side_read + 2'd1;
      end
      side_count <= side_count + 3'(piece_ready) - 3'(side_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (piece_ready) begin
      side_store[side_write] <= fetched.sequence_piece;
    end
  end

  assign side_piece = side_store[side_read];

  // Check the side store bounds
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(piece_ready && !side_pop && (side_count == 3'(SIDE_DEPTH))));
      assert (!(side_pop && (side_count == 3'd0)));
    end
  end

  // Delay the parser pieces to the sequence check
  always_ff @(posedge clk) begin
    if (rst_q) begin
      late_valid <= 1'b0;
    end else if (advance) begin
      late_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      late_last <= done_last;
      late_read <= done_read;
      late_session <= done_session;
      late_pieces <= done_pieces;
    end
  end

  // Hold the write-back while a fetch reads its bank
  // Only a command and the next slot of its session fetch in consecutive cycles, and other fetches are three slots
  // apart, so a write-back waits at most two cycles and is written before the next session's write-back arrives.
  // A session read is never written back, because the parser gives it initial pieces that would erase an open message.
  assign write_conflict = read_valid && (write_session[2:0] == read_bank);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pending <= 1'b0;
      write_session <= '0;
      write_pieces[0] <= '0;
      write_pieces[1] <= '0;
    end else if (advance && late_valid && late_last && !late_read) begin
      write_pending <= 1'b1;
      write_session <= late_session;
      write_pieces[0] <= late_pieces;
      write_pieces[1] <= late_pieces;
    end else if (!write_conflict) begin
      write_pending <= 1'b0;
    end
  end

  // Check that a held write-back is never replaced by another session
  always_ff @(posedge clk) begin
    if (!rst_q && write_pending && write_conflict && advance && late_valid && late_last && !late_read) begin
      assert (late_session == write_session);
    end
  end

  // Merge the whole entry, with the slot piece inside the admin word of a held message
  // The session engine and record assembly hold their pieces on the same load as the parser pieces here. The
  // parser pieces are held twice, once for each half of the bank row, which is too long for one net.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      merged[h].sequence_piece = merge_sequence;
      if (state_held(merge_sequence.state)) begin
        merged[h].sequence_piece.admin[SLOT_PIECE_BITS-1:0] = merge_slot;
      end
      merged[h].parse = write_pieces[h].parse;
      merged[h].convert = write_pieces[h].convert;
      merged[h].checksum = write_pieces[h].checksum;
    end
  end

  // Drive each bank: clear, fetch read, then write-back
  // The write word is zero while the banks clear, because reset clears all three holding registers.
  assign write_bank_word[0] = pack_word(merged[0]);
  assign write_bank_word[1] = pack_word(merged[1]);

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_enable[k] = 1'b0;
      bank_write[k] = 1'b0;
      bank_address[k] = read_address;
      if (clearing) begin
        bank_enable[k] = 1'b1;
        bank_write[k] = 1'b1;
        bank_address[k] = clear_address;
      end else if (read_valid && (read_bank == 3'(k))) begin
        bank_enable[k] = 1'b1;
      end else if (write_pending && (write_session[2:0] == 3'(k))) begin
        bank_enable[k] = 1'b1;
        bank_write[k] = 1'b1;
        bank_address[k] = write_session[10:3];
      end
    end
  end

  // Banks of context and pending ranges
  fse_sram_256x128 u_ctx_bank0_lo (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_bank_word[0][127:0]),
    .read_data  (bank_data[0][127:0])
  );

  fse_sram_256x128 u_ctx_bank0_hi (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_bank_word[0][255:128]),
    .read_data  (bank_data[0][255:128])
  );

  fse_sram_256x64 u_pend_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_bank_word[0][319:256]),
    .read_data  (bank_data[0][319:256])
  );

  fse_sram_256x128 u_ctx_bank1_lo (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_bank_word[0][127:0]),
    .read_data  (bank_data[1][127:0])
  );

  fse_sram_256x128 u_ctx_bank1_hi (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_bank_word[0][255:128]),
    .read_data  (bank_data[1][255:128])
  );

  fse_sram_256x64 u_pend_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_bank_word[0][319:256]),
    .read_data  (bank_data[1][319:256])
  );

  fse_sram_256x128 u_ctx_bank2_lo (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_bank_word[0][127:0]),
    .read_data  (bank_data[2][127:0])
  );

  fse_sram_256x128 u_ctx_bank2_hi (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_bank_word[0][255:128]),
    .read_data  (bank_data[2][255:128])
  );

  fse_sram_256x64 u_pend_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_bank_word[0][319:256]),
    .read_data  (bank_data[2][319:256])
  );

  fse_sram_256x128 u_ctx_bank3_lo (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_bank_word[0][127:0]),
    .read_data  (bank_data[3][127:0])
  );

  fse_sram_256x128 u_ctx_bank3_hi (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_bank_word[0][255:128]),
    .read_data  (bank_data[3][255:128])
  );

  fse_sram_256x64 u_pend_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_bank_word[0][319:256]),
    .read_data  (bank_data[3][319:256])
  );

  fse_sram_256x128 u_ctx_bank4_lo (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_bank_word[1][127:0]),
    .read_data  (bank_data[4][127:0])
  );

  fse_sram_256x128 u_ctx_bank4_hi (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_bank_word[1][255:128]),
    .read_data  (bank_data[4][255:128])
  );

  fse_sram_256x64 u_pend_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_bank_word[1][319:256]),
    .read_data  (bank_data[4][319:256])
  );

  fse_sram_256x128 u_ctx_bank5_lo (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_bank_word[1][127:0]),
    .read_data  (bank_data[5][127:0])
  );

  fse_sram_256x128 u_ctx_bank5_hi (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_bank_word[1][255:128]),
    .read_data  (bank_data[5][255:128])
  );

  fse_sram_256x64 u_pend_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_bank_word[1][319:256]),
    .read_data  (bank_data[5][319:256])
  );

  fse_sram_256x128 u_ctx_bank6_lo (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (write_bank_word[1][127:0]),
    .read_data  (bank_data[6][127:0])
  );

  fse_sram_256x128 u_ctx_bank6_hi (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (write_bank_word[1][255:128]),
    .read_data  (bank_data[6][255:128])
  );

  fse_sram_256x64 u_pend_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (write_bank_word[1][319:256]),
    .read_data  (bank_data[6][319:256])
  );

  fse_sram_256x128 u_ctx_bank7_lo (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (write_bank_word[1][127:0]),
    .read_data  (bank_data[7][127:0])
  );

  fse_sram_256x128 u_ctx_bank7_hi (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (write_bank_word[1][255:128]),
    .read_data  (bank_data[7][255:128])
  );

  fse_sram_256x64 u_pend_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (write_bank_word[1][319:256]),
    .read_data  (bank_data[7][319:256])
  );

endmodule
