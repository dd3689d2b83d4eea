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
  input  logic              in_last,
  input  slot_piece_t       fetched_slot,

  // Orders coming to the sequence check
  input  logic              order_coming,

  // Sequence check
  input  logic              record_apply,
  input  logic              record_was_held,
  input  logic              record_release,
  input  logic              record_end_held,
  input  logic              record_closing,
  input  logic              record_allocate,
  input  logic              record_start,
  input  logic              record_start_held,
  input  logic              record_reset,
  input  logic              merge_load,
  output logic              slot_held,
  output logic              slot_taken,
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

  // Slot piece after the slot, with what it takes and frees
  typedef struct packed {
    slot_piece_t slot;
    logic        lost;
    logic        need;
    logic        reuse;
    logic        fresh;
    logic        free_old;
  } slot_step_t;

  logic            rst_q;

  // Copy of the sequence check stage
  logic            step_valid;
  logic [10:0]     step_session;
  logic            step_last;
  logic            record_step;

  // Reload and stage registers
  logic [BYPASS_ENTRIES-1:0] table_valid;
  logic [BYPASS_ENTRIES-1:0] table_hit;
  logic [BYPASS_ENTRIES-1:0] table_match;
  logic [BYPASS_ENTRIES-1:0] table_old;
  logic [BYPASS_ENTRIES-1:0] pick_take;
  logic [BYPASS_ENTRIES-1:0] pick_hold;
  logic [BYPASS_ENTRIES-1:0] table_pick;
  logic            table_write;
  logic            same_session;
  bypass_t         table_entry [BYPASS_ENTRIES];
  slot_piece_t     table_piece;
  logic            reload;
  logic            step_reload;
  logic            step_resume;
  logic            resume_next;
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
  logic            lost;
  slot_piece_t     slot_kept;
  slot_piece_t     slot_lost;
  slot_step_t      step_kept;
  slot_step_t      step_lost;
  slot_step_t      step_out;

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
  logic [15:0]     scan_view;
  logic [15:0]     next_busy;
  logic [SLOTS/16-1:0] next_select;
  logic [15:0]     scan_keep;
  logic [15:0]     fill_bit;
  logic [15:0]     free_bit;
  logic            fill_pending;
  logic            free_pending;
  logic            free_near;
  logic [8:0]      free_slot;
  logic [9:0]      free_count;
  logic [9:0]      free_count_now;
  logic            free_none;
  logic            order_now;
  logic [SLOTS/16-1:0] scan_select;
  logic [4:0]      scan_group;
  logic            group_found;
  logic [3:0]      group_index;
  logic            spare_valid;
  logic            spare_valid_next;
  logic [8:0]      spare_slot;
  logic            spare_fill;
  logic            spare_take;
  logic [8:0]      reassign_next;
  logic [8:0]      reassign_now;
  logic            reassign_pending;
  logic            need_slot;
  logic            take_reuse;
  logic            fresh_slot;
  logic            take_reassign;
  logic            free_old;
  logic            step_order;

  // Output buffer
  logic            push;
  logic            port_free;
  logic            buffer_valid;
  logic            buffer_valid_next;
  record_t         buffer;
  logic            stall_next;

  // Allocate a slot: one freed in this slot, the spare, or the next in rotation
  // A held slot cannot have been lost, so the need for a fresh slot is written out for a held and a free slot
  // apart. This keeps the verdicts two gates from the choice.
  function automatic slot_step_t step_slot(input slot_piece_t slot);
    slot_step_t result;
    result.lost = record_was_held && !slot.held;
    result.need = record_allocate || (record_start_held && !(record_closing && !result.lost));
    result.reuse = record_end_held && slot.held && (record_allocate || (record_start_held && !record_closing));
    if (slot.held) begin
      result.fresh = !record_end_held && (record_allocate || (record_start_held && !record_closing));
    end else begin
      result.fresh = record_allocate || (record_start_held && (!record_closing || record_was_held));
    end
    result.slot = slot;
    result.free_old = 1'b0;
    if (record_reset || record_end_held) begin
      result.slot.held = 1'b0;
      result.free_old = record_step && slot.held && !result.reuse;
    end
    if (result.need) begin
      result.slot.held = 1'b1;
    end
    if (result.fresh) begin
      result.slot.slot = spare_valid ? spare_slot : reassign_now;
    end
    return result;
  endfunction

  // Register the reset once
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Load the slot of the sequence check beside its own registers
  // The session engine loads the same slot on the same advance. A local copy keeps its long wire out of the
  // bypass table and the slot bookkeeping.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      step_valid <= 1'b0;
    end else if (advance) begin
      step_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      step_session <= in_session;
      step_last <= in_last;
    end
  end

  assign record_step = advance && step_valid;
  assign same_session = step_session == in_session;

  // Look up the newest released slot piece of the arriving session
  always_comb begin
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      table_hit[i] = table_valid[i] && (table_entry[i].session == in_session);
    end
  end

  // Combine the hits, because a session owns at most one entry
  always_comb begin
    table_piece = '0;
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      if (table_hit[i]) begin
        table_piece = table_piece | table_entry[i].piece;
      end
    end
    if (table_hit == '0) begin
      table_piece = fetched_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert ($onehot0(table_hit));
    end
  end

  // Reload the held record when a segment of another session arrives
  // A slot of the session at the sequence check resumes, a command included, since it need not have been fetched.
  assign resume_next = !in_first || (step_valid ? same_session : (current_valid && (current_session == in_session)));
  assign reload = in_valid && !resume_next && table_piece.held;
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
      step_resume <= resume_next;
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

  // Compare the owner in both rows and choose after, so the row select does not wait on the macro output
  // The session is the lowest field of the record.
  assign owner_lost = step_reload && (read_row ? (row_data[1][10:0] != step_session)
                                               : (row_data[0][10:0] != step_session));

  always_comb begin
    slot_kept = resume ? current_slot : step_base;
    record_in = '0;
    if (resume) begin
      record_in = current_record;
    end else if (step_reload) begin
      record_in = reloaded;
    end
  end

  // Work out the slot both with the held flag as stored and with the slot taken away, then choose by the
  // owner compare, which is the last input to arrive.
  always_comb begin
    slot_lost = slot_kept;
    slot_lost.held = 1'b0;
    step_kept = step_slot(slot_kept);
    step_lost = step_slot(slot_lost);
  end

  assign slot_in = owner_lost ? slot_lost : slot_kept;
  assign step_out = owner_lost ? step_lost : step_kept;

  // Cancel the verdicts of a message whose slot was reassigned
  assign slot_held = slot_kept.held;
  assign slot_taken = owner_lost;
  assign lost = step_out.lost;
  assign need_slot = step_out.need;
  assign take_reuse = step_out.reuse;
  assign fresh_slot = step_out.fresh;
  assign free_old = step_out.free_old;
  assign slot_out = step_out.slot;

  assign spare_take = record_step && fresh_slot && spare_valid;
  assign take_reassign = record_step && fresh_slot && !spare_valid;
  assign reassign_now = reassign_next + 9'(reassign_pending);

  // Merge the fields of the message open at the beat start
  always_comb begin
    record_old = record_in;
    record_old.session = step_session;
    if (fields.old_found.type_byte) begin
      record_old.kind = {2'd0, order_kind(fields.old_part.type_byte)};
    end
    if (fields.old_found.seq) begin
      record_old.seq = fields.old_part.seq;
    end
    if (fields.old_found.poss_dup) begin
      record_old.poss_dup = fields.old_part.poss_dup;
    end
    if (fields.old_found.side) begin
      record_old.side = fields.old_part.side;
    end
    if (fields.old_found.ord_type) begin
      record_old.ord_type = fields.old_part.ord_type;
    end
    if (fields.old_found.time_in_force) begin
      record_old.time_in_force = fields.old_part.time_in_force;
    end
    if (fields.old_found.first_value) begin
      record_old.price = fields.old_part.first_value;
    end
    if (fields.old_found.second_value) begin
      record_old.quantity = fields.old_part.second_value;
    end
    if (continuation.valid && ((continuation.tag == TAG_SYMBOL) || (continuation.tag == TAG_TEST_REQ_ID))) begin
      for (int j = 0; j < 8; j++) begin
        if (continuation.mask[j]) begin
          record_old.symbol[8 * j +: 8] = continuation.bytes[8 * j +: 8];
        end
      end
    end
    if (fields.old_found.symbol) begin
      record_old.symbol = fields.old_part.symbol;
    end
    if (continuation.valid && (continuation.tag == TAG_CL_ORD_ID)) begin
      for (int j = 0; j < TEXT_BYTES; j++) begin
        if (continuation.mask[j]) begin
          record_old.cl_ord_id[8 * j +: 8] = continuation.bytes[8 * j +: 8];
        end
      end
    end
    if (fields.old_found.cl_ord_id) begin
      record_old.cl_ord_id = fields.old_part.cl_ord_id;
    end
  end

  // Start the record of a message that begins in the slot
  always_comb begin
    record_new = '0;
    record_new.session = step_session;
    record_new.kind = {2'd0, order_kind(fields.new_part.type_byte)};
    record_new.seq = fields.new_part.seq;
    record_new.poss_dup = fields.new_part.poss_dup;
    record_new.side = fields.new_part.side;
    record_new.ord_type = fields.new_part.ord_type;
    record_new.time_in_force = fields.new_part.time_in_force;
    record_new.price = fields.new_part.first_value;
    record_new.quantity = fields.new_part.second_value;
    record_new.symbol = fields.new_part.symbol;
    record_new.cl_ord_id = fields.new_part.cl_ord_id;
  end

  // Take the new record even where the session closes in the same slot
  // The record of a closed session is never read before the next message start replaces it, and the select
  // then waits for no verdict.
  assign record_out = record_start ? record_new : (record_apply ? record_old : record_in);

  // Give the sequence check the fields that a held slot keeps for it
  assign held_begin = record_old.price[31:0];
  assign held_end = record_old.quantity[31:0];
  assign held_text = record_old.symbol;

  // Update the working record and slot
  always_ff @(posedge clk) begin
    if (rst_q) begin
      current_valid <= 1'b0;
      current_session <= '0;
    end else if (record_step) begin
      current_valid <= 1'b1;
      current_session <= step_session;
    end
  end

  always_ff @(posedge clk) begin
    if (record_step) begin
      current_slot <= slot_out;
      current_record <= record_out;
    end
  end

  // Hold the slot piece for the write-back, loaded with the sequence piece
  always_ff @(posedge clk) begin
    if (rst_q) begin
      merge_slot <= '0;
    end else if (merge_load) begin
      merge_slot <= slot_out;
    end
  end

  // Spill the record at a segment end, and claim a reassigned slot at once
  // The write takes the working record in the next cycle, which still holds it even if the pipeline moves on.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      store_write <= 1'b0;
    end else begin
      store_write <= record_step && slot_out.held && (step_last || take_reassign);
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
  // Each choice is made for both values of take, which comes late from the parser, and take picks one last.
  function automatic logic [BYPASS_ENTRIES-1:0] pick_entry(input logic taking);
    logic [BYPASS_ENTRIES-1:0] pick;
    pick = '0;
    for (int i = BYPASS_ENTRIES - 1; i >= 0; i--) begin
      if (!table_valid[i] || (taking && (table_entry[i].age == 4'(BYPASS_ADVANCES - 1)))) begin
        pick = BYPASS_ENTRIES'(1) << i;
      end
    end
    if (table_match != '0) begin
      pick = table_match;
    end
    return pick;
  endfunction

  always_comb begin
    for (int i = 0; i < BYPASS_ENTRIES; i++) begin
      table_old[i] = table_valid[i] && (table_entry[i].age == 4'(BYPASS_ADVANCES - 1));
    end
  end

  assign pick_take = pick_entry(1'b1);
  assign pick_hold = pick_entry(1'b0);
  assign table_pick = take ? pick_take : pick_hold;
  assign table_write = record_step && step_last;

  // Match the entries against the next slot's session as it loads, so the release finds its entry from a register
  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_valid <= '0;
      table_match <= '0;
    end else if (advance) begin
      for (int i = 0; i < BYPASS_ENTRIES; i++) begin
        if (table_write && table_pick[i]) begin
          table_valid[i] <= 1'b1;
          table_match[i] <= same_session;
        end else begin
          table_valid[i] <= table_valid[i] && !(take && table_old[i]);
          table_match[i] <= table_hit[i] && !(take && table_old[i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < BYPASS_ENTRIES; i++) begin
        if (table_write && table_pick[i]) begin
          table_entry[i].session <= step_session;
          table_entry[i].age <= '0;
          table_entry[i].piece <= slot_out;
        end else if (table_valid[i] && take) begin
          table_entry[i].age <= table_entry[i].age + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!table_write || (table_pick != '0));
      assert ($onehot0(table_match));
    end
  end

  // Scan one group of sixteen slots a cycle for the spare
  // The busy bits, the free count and the rotation take the slot changes of a verdict a cycle late, because
  // the verdict cannot reach all 512 bits or a carry chain in its own cycle. Their readers apply the pending
  // changes, so they see the slots as if they were written at once. A filled slot is always in the group
  // under the scan, because the scan stays on a group in which it found a slot.
  // The group under the scan is held in a register of its own with every change applied, and the next group is
  // read from the busy bits a cycle ahead, so that the wait on the spare starts from registers.
  assign next_select = {scan_select[SLOTS/16-2:0], scan_select[SLOTS/16-1]};

  always_comb begin
    next_busy = '0;
    for (int g = 0; g < SLOTS / 16; g++) begin
      if (next_select[g]) begin
        next_busy = next_busy | busy[16 * g +: 16];
      end
    end
    if (free_pending && next_select[free_slot[8:4]]) begin
      next_busy[free_slot[3:0]] = 1'b0;
    end
  end

  always_comb begin
    scan_group = '0;
    for (int g = 0; g < SLOTS / 16; g++) begin
      if (scan_select[g]) begin
        scan_group = scan_group | 5'(g);
      end
    end
  end

  always_comb begin
    group_found = 1'b0;
    group_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!scan_view[i]) begin
        group_found = 1'b1;
        group_index = 4'(i);
      end
    end
  end

  assign spare_fill = (!spare_valid || spare_take) && group_found;

  // Mask a freed slot in the group that the scan reads next
  // The slot number is known from registers, and only the fill and the release come late.
  assign free_near = group_found ? scan_select[slot_kept.slot[8:4]] : scan_select[slot_kept.slot[8:4] - 5'd1];
  assign scan_keep = group_found ? scan_view : next_busy;
  assign fill_bit = group_found ? (16'd1 << group_index) : 16'd0;
  assign free_bit = free_near ? (16'd1 << slot_kept.slot[3:0]) : 16'd0;
  assign spare_valid_next = spare_fill || (spare_valid && !spare_take);
  assign free_count_now = free_count + 10'(free_pending) - 10'(fill_pending);

  // Keep a flag of an empty count for the wait, with this cycle's release and fill applied
  always_ff @(posedge clk) begin
    if (rst_q) begin
      free_none <= 1'b0;
    end else begin
      free_none <= ((free_count_now == 10'd0) && (free_old == spare_fill))
                || ((free_count_now == 10'd1) && spare_fill && !free_old);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy <= '0;
      scan_view <= '0;
      fill_pending <= 1'b0;
      free_pending <= 1'b0;
      free_count <= 10'(SLOTS);
      scan_select <= (SLOTS / 16)'(1);
      spare_valid <= 1'b0;
      reassign_next <= '0;
      reassign_pending <= 1'b0;
    end else begin
      if (free_pending) begin
        busy[free_slot] <= 1'b0;
      end
      if (fill_pending) begin
        busy[spare_slot] <= 1'b1;
      end
      scan_view <= (scan_keep | (fill_bit & {16{!spare_valid || spare_take}})) & ~(free_bit & {16{free_old}});
      fill_pending <= spare_fill;
      free_pending <= free_old;
      spare_valid <= spare_valid_next;
      if (!group_found) begin
        scan_select <= next_select;
      end
      free_count <= free_count_now;
      reassign_next <= reassign_now;
      reassign_pending <= take_reassign;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_fill) begin
      spare_slot <= {scan_group, group_index};
    end
    free_slot <= slot_in.slot;
  end

  // Queue released records in message-end order, one in the buffer and one at the port
  assign push = record_step && record_release && !lost;
  assign port_free = !rec_valid || rec_ready;
  assign buffer_valid_next = (buffer_valid && !port_free) || (push && !port_free);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  // Load the buffer at every step that finds the port busy
  // The buffer counts only when a record was pushed, which keeps the verdict off its 384 enables.
  always_ff @(posedge clk) begin
    if (record_step && !port_free) begin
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

  // Give the wait of the next cycle
  // The pipeline waits while a record is buffered, or while an order comes and the spare slot is still being
  // found. The spare is missing next when this group shows no free slot and the spare is absent or taken now.
  // Nothing fills it then, so a slot is left only if the count is above zero or a slot is freed now. Written
  // this way, the push, the take and the freed slot join in the last gates.
  assign order_now = advance ? order_coming : step_order;
  assign stall_next = (!port_free && (buffer_valid || push))
                   || (order_now && !group_found && (!spare_valid || spare_take) && (!free_none || free_old));

  assign stall = !rst_q && stall_next;

  // Register the record events, which the counters take a cycle late
  always_ff @(posedge clk) begin
    if (rst_q) begin
      count_record <= 1'b0;
    end else begin
      count_record <= push;
    end
  end

  assign count_reassigned = reassign_pending;

endmodule
