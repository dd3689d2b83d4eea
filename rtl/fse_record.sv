// Record assembly

module fse_record
  import fse_parse_pkg::*;
  import fse_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  logic              take,

  // Parser output, for the reload
  input  logic              in_valid,
  input  logic [10:0]       in_session,
  input  logic              in_first,
  input  slot_piece_t       fetched_slot,

  // Orders coming to the sequence check
  input  logic              order_coming,

  // Sequence check
  input  logic              record_step,
  input  logic [10:0]       record_session,
  input  logic              record_last,
  input  logic              record_apply,
  input  logic              record_was_held,
  input  logic              record_release,
  input  logic              record_discard,
  input  logic              record_allocate,
  input  logic              record_start,
  input  logic              record_start_held,
  input  logic              record_reset,
  output logic              slot_lost,
  output logic [31:0]       held_begin,
  output logic [31:0]       held_end,
  output logic [63:0]       held_text,

  // Captured fields
  input  fields_t           fields,
  input  continuation_t     continuation,

  output slot_piece_t       merge_slot,

  // Records
  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [383:0]      rec_data,

  output logic              stall,
  output logic              count_record,
  output logic              count_reassigned
);

  typedef struct packed {
    logic [10:0] session;
    logic [3:0]  age;
    slot_piece_t piece;
  } bypass_t;

  logic            rst_q;

  // Reload and stage registers
  logic [BYPASS_ENTRIES-1:0] table_valid;
  bypass_t         table_entry [BYPASS_ENTRIES];
  slot_piece_t     table_piece;
  logic [2:0]      table_slot;
  logic            table_slot_found;
  logic            reload;
  logic            step_reload;
  logic            step_resume;
  slot_piece_t     step_base;
  logic            read_row;

  logic            current_valid;
  logic [10:0]     current_session;
  slot_piece_t     current_slot;
  record_t         current_record;

  logic            resume;
  slot_piece_t     slot_in;
  slot_piece_t     slot_out;
  record_t         reloaded;
  record_t         record_in;
  record_t         record_old;
  record_t         record_new;
  record_t         record_out;
  logic            owner_lost;

  // Held-record store
  logic            store_read;
  logic [8:0]      store_read_slot;
  logic            store_write;
  logic            row_enable [2];
  logic            row_write [2];
  logic [7:0]      row_address [2];
  logic [383:0]    row_data [2];

  // Slots
  logic [SLOTS-1:0] busy;
  logic [9:0]      free_count;
  logic [9:0]      free_count_next;
  logic [4:0]      scan_group;
  logic [15:0]     group_busy;
  logic            group_found;
  logic [3:0]      group_index;
  logic            spare_valid;
  logic            spare_valid_next;
  logic [8:0]      spare_slot;
  logic            spare_fill;
  logic            spare_take;
  logic [8:0]      reassign_next;
  logic            need_slot;
  logic            take_reuse;
  logic            take_reassign;
  logic [8:0]      taken_slot;
  logic            free_old;
  logic            step_order;

  // Output buffer
  logic            push;
  logic            port_free;
  logic            buffer_valid;
  logic            buffer_valid_next;
  record_t         buffer;

  // Register the reset once
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Look up the newest released slot piece of the arriving session
  always_comb begin
    table_piece = fetched_slot;
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      if (table_valid[i] && (table_entry[i].session == in_session)) begin
        table_piece = table_entry[i].piece;
      end
    end
  end

  // Reload the held record when a segment of another session arrives
  assign reload = in_valid && in_first && !(current_valid && (current_session == in_session)) && table_piece.held;
  assign store_read = reload;
  assign store_read_slot = table_piece.slot;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      step_reload <= 1'b0;
      step_order <= 1'b0;
      step_resume <= 1'b0;
    end else if (advance) begin
      step_reload <= reload;
      step_order <= order_coming;
      step_resume <= !in_first || (record_step ? (record_session == in_session)
                                               : (current_valid && (current_session == in_session)));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      step_base <= table_piece;
      read_row <= table_piece.slot[8];
    end
  end

  // Resume the working record or start from the fetched piece
  assign resume = step_resume;
  assign reloaded = record_t'(row_data[read_row]);
  assign owner_lost = step_reload && (reloaded.session != record_session);

  always_comb begin
    slot_in = resume ? current_slot : step_base;
    record_in = '0;
    if (resume) begin
      record_in = current_record;
    end else if (step_reload) begin
      record_in = reloaded;
    end
    if (owner_lost) begin
      slot_in.held = 1'b0;
    end
  end

  assign slot_lost = record_was_held && !slot_in.held;

  // Merge the fields of the message open at the beat start
  always_comb begin
    record_old = record_in;
    record_old.session = record_session;
    if (fields.type_part.old_part) begin
      record_old.kind = {2'd0, order_kind(fields.type_byte)};
    end
    if (fields.seq_part.old_part) begin
      record_old.seq = fields.seq;
    end
    if (fields.poss_dup_part.old_part) begin
      record_old.poss_dup = fields.poss_dup;
    end
    if (fields.side_part.old_part) begin
      record_old.side = fields.side;
    end
    if (fields.ord_type_part.old_part) begin
      record_old.ord_type = fields.ord_type;
    end
    if (fields.time_in_force_part.old_part) begin
      record_old.time_in_force = fields.time_in_force;
    end
    if (fields.first_part.old_part && (fields.first_tag != FIRST_NEW_SEQ)) begin
      record_old.price = fields.first_value;
    end
    if (fields.second_part.old_part) begin
      record_old.quantity = fields.second_value;
    end
    if (continuation.valid && ((continuation.tag == TAG_SYMBOL) || (continuation.tag == TAG_TEST_REQ_ID))) begin
      for (int j = 0; j < 8; j++) begin
        if (continuation.mask[j]) begin
          record_old.symbol[8 * j +: 8] = continuation.bytes[8 * j +: 8];
        end
      end
    end
    if (fields.symbol_part.old_part) begin
      record_old.symbol = fields.symbol;
    end
    if (continuation.valid && (continuation.tag == TAG_CL_ORD_ID)) begin
      for (int j = 0; j < TEXT_BYTES; j++) begin
        if (continuation.mask[j]) begin
          record_old.cl_ord_id[8 * j +: 8] = continuation.bytes[8 * j +: 8];
        end
      end
    end
    if (fields.cl_ord_id_part.old_part) begin
      record_old.cl_ord_id = fields.cl_ord_id;
    end
  end

  // Start the record of a message that begins in the slot
  always_comb begin
    record_new = '0;
    record_new.session = record_session;
    record_new.kind = {2'd0, order_kind(fields.type_byte)};
    if (fields.seq_part.new_part) begin
      record_new.seq = fields.seq;
    end
    record_new.poss_dup = fields.poss_dup_part.new_part && fields.poss_dup;
    if (fields.side_part.new_part) begin
      record_new.side = fields.side;
    end
    if (fields.ord_type_part.new_part) begin
      record_new.ord_type = fields.ord_type;
    end
    if (fields.time_in_force_part.new_part) begin
      record_new.time_in_force = fields.time_in_force;
    end
    if (fields.first_part.new_part && (fields.first_tag != FIRST_NEW_SEQ)) begin
      record_new.price = fields.first_value;
    end
    if (fields.second_part.new_part) begin
      record_new.quantity = fields.second_value;
    end
    if (fields.symbol_part.new_part) begin
      record_new.symbol = fields.symbol;
    end
    if (fields.cl_ord_id_part.new_part) begin
      record_new.cl_ord_id = fields.cl_ord_id;
    end
  end

  assign record_out = record_start ? record_new : (record_apply ? record_old : record_in);

  // Give the sequence check the fields that a held slot keeps for it
  assign held_begin = record_old.price[31:0];
  assign held_end = record_old.quantity[31:0];
  assign held_text = record_old.symbol;

  // Allocate a slot: one freed in this slot, the spare, or the next in rotation
  assign need_slot = record_allocate || record_start_held;
  assign take_reuse = need_slot && (record_discard || record_release) && slot_in.held;
  assign spare_take = record_step && need_slot && !take_reuse && spare_valid;
  assign take_reassign = record_step && need_slot && !take_reuse && !spare_valid;
  assign taken_slot = take_reuse ? slot_in.slot : (spare_valid ? spare_slot : reassign_next);

  always_comb begin
    slot_out = slot_in;
    free_old = 1'b0;
    if (record_reset || record_discard || record_release) begin
      slot_out.held = 1'b0;
      free_old = record_step && slot_in.held && !take_reuse;
    end
    if (need_slot) begin
      slot_out.held = 1'b1;
      slot_out.slot = taken_slot;
    end
  end

  // Update the working record and slot
  always_ff @(posedge clk) begin
    if (rst_q) begin
      current_valid <= 1'b0;
      current_session <= '0;
    end else if (record_step) begin
      current_valid <= 1'b1;
      current_session <= record_session;
    end
  end

  always_ff @(posedge clk) begin
    if (record_step) begin
      current_slot <= slot_out;
      current_record <= record_out;
    end
  end

  assign merge_slot = slot_out;

  // Spill the record at a segment end, and claim a reassigned slot at once
  // The write takes the working record in the next cycle, which still holds it even if the pipeline moves on.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      store_write <= 1'b0;
    end else begin
      store_write <= record_step && slot_out.held && (record_last || take_reassign);
    end
  end

  // Drive the two rows of the store
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_enable[r] = 1'b0;
      row_write[r] = 1'b0;
      row_address[r] = store_read_slot[7:0];
      if (store_write && (current_slot.slot[8] == 1'(r))) begin
        row_enable[r] = 1'b1;
        row_write[r] = 1'b1;
        row_address[r] = current_slot.slot[7:0];
      end else if (store_read && (store_read_slot[8] == 1'(r))) begin
        row_enable[r] = 1'b1;
      end
    end
  end

  fse_sram_256x128 u_hold_row0_col0 (
    .clk        (clk),
    .enable     (row_enable[0]),
    .write      (row_write[0]),
    .address    (row_address[0]),
    .write_data (current_record[127:0]),
    .read_data  (row_data[0][127:0])
  );

  fse_sram_256x128 u_hold_row0_col1 (
    .clk        (clk),
    .enable     (row_enable[0]),
    .write      (row_write[0]),
    .address    (row_address[0]),
    .write_data (current_record[255:128]),
    .read_data  (row_data[0][255:128])
  );

  fse_sram_256x128 u_hold_row0_col2 (
    .clk        (clk),
    .enable     (row_enable[0]),
    .write      (row_write[0]),
    .address    (row_address[0]),
    .write_data (current_record[383:256]),
    .read_data  (row_data[0][383:256])
  );

  fse_sram_256x128 u_hold_row1_col0 (
    .clk        (clk),
    .enable     (row_enable[1]),
    .write      (row_write[1]),
    .address    (row_address[1]),
    .write_data (current_record[127:0]),
    .read_data  (row_data[1][127:0])
  );

  fse_sram_256x128 u_hold_row1_col1 (
    .clk        (clk),
    .enable     (row_enable[1]),
    .write      (row_write[1]),
    .address    (row_address[1]),
    .write_data (current_record[255:128]),
    .read_data  (row_data[1][255:128])
  );

  fse_sram_256x128 u_hold_row1_col2 (
    .clk        (clk),
    .enable     (row_enable[1]),
    .write      (row_write[1]),
    .address    (row_address[1]),
    .write_data (current_record[383:256]),
    .read_data  (row_data[1][383:256])
  );

  // Check that a reload and a spill never meet in one row
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(store_write && store_read && (current_slot.slot[8] == store_read_slot[8])));
    end
  end

  // Keep released slot pieces for the bypass
  always_comb begin
    table_slot = '0;
    table_slot_found = 1'b0;
    for (int i = BYPASS_ENTRIES - 1; i >= 0; i--) begin
      if (!table_valid[i] || (take && (table_entry[i].age == 4'(BYPASS_ADVANCES - 1)))) begin
        table_slot = 3'(i);
        table_slot_found = 1'b1;
      end
    end
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      if (table_valid[i] && (table_entry[i].session == record_session)) begin
        table_slot = 3'(i);
        table_slot_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_valid <= '0;
    end else if (advance) begin
      for (int i = 0; i < BYPASS_ENTRIES; i++) begin
        if (table_valid[i] && take && (table_entry[i].age == 4'(BYPASS_ADVANCES - 1))) begin
          table_valid[i] <= 1'b0;
        end
      end
      if (record_step && record_last) begin
        table_valid[table_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < BYPASS_ENTRIES; i++) begin
        if (table_valid[i] && take) begin
          table_entry[i].age <= table_entry[i].age + 4'd1;
        end
      end
      if (record_step && record_last) begin
        table_entry[table_slot].session <= record_session;
        table_entry[table_slot].age <= '0;
        table_entry[table_slot].piece <= slot_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q && record_step && record_last) begin
      assert (table_slot_found);
    end
  end

  // Scan one group of sixteen slots a cycle for the spare
  assign group_busy = busy[16 * scan_group +: 16];

  always_comb begin
    group_found = 1'b0;
    group_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!group_busy[i]) begin
        group_found = 1'b1;
        group_index = 4'(i);
      end
    end
  end

  assign spare_fill = (!spare_valid || spare_take) && group_found;
  assign spare_valid_next = spare_fill || (spare_valid && !spare_take);
  assign free_count_next = free_count + 10'(free_old) - 10'(spare_fill);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy <= '0;
      free_count <= 10'(SLOTS);
      scan_group <= '0;
      spare_valid <= 1'b0;
      reassign_next <= '0;
    end else begin
      if (spare_fill) begin
        busy[{scan_group, group_index}] <= 1'b1;
      end
      spare_valid <= spare_valid_next;
      if (!group_found) begin
        scan_group <= scan_group + 5'd1;
      end
      if (free_old) begin
        busy[slot_in.slot] <= 1'b0;
      end
      free_count <= free_count_next;
      if (take_reassign) begin
        reassign_next <= reassign_next + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_fill) begin
      spare_slot <= {scan_group, group_index};
    end
  end

  // Queue released records in message-end order, one in the buffer and one at the port
  assign push = record_step && record_release;
  assign port_free = !rec_valid || rec_ready;
  assign buffer_valid_next = (buffer_valid && !port_free) || (push && !port_free);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !port_free) begin
      buffer <= record_old;
    end
  end

  // Check that a record never meets a full buffer
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(push && buffer_valid));
    end
  end

  // Drive the record port from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (port_free) begin
      rec_valid <= buffer_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && buffer_valid) begin
      rec_data <= buffer;
    end else if (port_free && push) begin
      rec_data <= record_old;
    end
  end

  // Wait while a record is buffered, or while an order comes and the spare slot is still being found
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stall <= 1'b0;
    end else begin
      stall <= buffer_valid_next
            || ((advance ? order_coming : step_order) && !spare_valid_next && (free_count_next != 10'd0));
    end
  end

  assign count_record = push;
  assign count_reassigned = take_reassign;

endmodule
