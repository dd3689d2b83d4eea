// Field capture after the parser

module fse_capture
  import fse_parse_pkg::*;
  import fse_pkg::*;
(
  input  logic                          clk,
  input  logic                          advance,
  input  field_slot_t [FIELD_SLOTS-1:0] slots,
  output fields_t                       fields,
  output continuation_t                 continuation
);

  typedef logic [FIELD_SLOTS-1:0] slot_mask_t;

  fields_t       fields_next;
  continuation_t continuation_next;

  slot_mask_t    numeric_start;
  slot_mask_t    text_start;
  slot_mask_t    after;

  // Keep only the last slot of a mask
  function automatic slot_mask_t last_of(input slot_mask_t mask);
    slot_mask_t last;
    logic       later;
    last = '0;
    later = 1'b0;
    for (int i = FIELD_SLOTS - 1; i >= 0; i--) begin
      last[i] = mask[i] && !later;
      later = later || mask[i];
    end
    return last;
  endfunction

  // Tell which message the last slot of a mask belongs to
  function automatic part_t part_of(input slot_mask_t last, input slot_mask_t after_start);
    part_t part;
    part.new_part = |(last & after_start);
    part.old_part = |(last & ~after_start);
    return part;
  endfunction

  // Zero the text bytes past the given count
  function automatic logic [119:0] given(input logic [119:0] text, input logic [4:0] count);
    logic [119:0] bytes;
    for (int j = 0; j < TEXT_BYTES; j++) begin
      bytes[8 * j +: 8] = (5'(j) < count) ? text[8 * j +: 8] : 8'd0;
    end
    return bytes;
  endfunction

  // Select the value of the last slot of a mask
  function automatic logic [63:0] pick_number(input slot_mask_t last, input field_slot_t [FIELD_SLOTS-1:0] from);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < FIELD_SLOTS; i++) begin
      value = value | ({64{last[i]}} & from[i].number);
    end
    return value;
  endfunction

  function automatic logic [119:0] pick_text(input slot_mask_t last, input field_slot_t [FIELD_SLOTS-1:0] from);
    logic [119:0] value;
    value = '0;
    for (int i = 0; i < FIELD_SLOTS; i++) begin
      value = value | ({120{last[i]}} & from[i].text);
    end
    return value;
  endfunction

  function automatic logic [4:0] pick_count(input slot_mask_t last, input field_slot_t [FIELD_SLOTS-1:0] from);
    logic [4:0] value;
    value = '0;
    for (int i = 0; i < FIELD_SLOTS; i++) begin
      value = value | ({5{last[i]}} & from[i].text_count);
    end
    return value;
  endfunction

  // Mark finished numbers and text starts
  always_comb begin
    for (int i = 0; i < FIELD_SLOTS; i++) begin
      numeric_start[i] = slots[i].valid && slots[i].is_final;
      text_start[i] = slots[i].valid && (slots[i].text_offset == 4'd0);
      after[i] = slots[i].after_start;
    end
  end

  // Select one value per group of tags
  always_comb begin
    slot_mask_t  seq_last;
    slot_mask_t  first_last;
    slot_mask_t  second_last;
    slot_mask_t  type_last;
    slot_mask_t  poss_dup_last;
    slot_mask_t  gap_fill_last;
    slot_mask_t  reset_last;
    slot_mask_t  side_last;
    slot_mask_t  ord_type_last;
    slot_mask_t  time_in_force_last;
    slot_mask_t  symbol_last;
    slot_mask_t  cl_ord_id_last;
    slot_mask_t  match [12];
    logic [119:0] text;

    for (int i = 0; i < FIELD_SLOTS; i++) begin
      match[0][i] = numeric_start[i] && (slots[i].tag == TAG_MSG_SEQ_NUM);
      match[1][i] = numeric_start[i] && ((slots[i].tag == TAG_PRICE) || (slots[i].tag == TAG_BEGIN_SEQ_NO)
                                         || (slots[i].tag == TAG_NEW_SEQ_NO));
      match[2][i] = numeric_start[i] && ((slots[i].tag == TAG_ORDER_QTY) || (slots[i].tag == TAG_END_SEQ_NO));
      match[3][i] = text_start[i] && (slots[i].tag == TAG_MSG_TYPE);
      match[4][i] = text_start[i] && (slots[i].tag == TAG_POSS_DUP_FLAG);
      match[5][i] = text_start[i] && (slots[i].tag == TAG_GAP_FILL_FLAG);
      match[6][i] = text_start[i] && (slots[i].tag == TAG_RESET_SEQ_NUM_FLAG);
      match[7][i] = text_start[i] && (slots[i].tag == TAG_SIDE);
      match[8][i] = text_start[i] && (slots[i].tag == TAG_ORD_TYPE);
      match[9][i] = text_start[i] && (slots[i].tag == TAG_TIME_IN_FORCE);
      match[10][i] = text_start[i] && ((slots[i].tag == TAG_SYMBOL) || (slots[i].tag == TAG_TEST_REQ_ID));
      match[11][i] = text_start[i] && (slots[i].tag == TAG_CL_ORD_ID);
    end

    seq_last = last_of(match[0]);
    first_last = last_of(match[1]);
    second_last = last_of(match[2]);
    type_last = last_of(match[3]);
    poss_dup_last = last_of(match[4]);
    gap_fill_last = last_of(match[5]);
    reset_last = last_of(match[6]);
    side_last = last_of(match[7]);
    ord_type_last = last_of(match[8]);
    time_in_force_last = last_of(match[9]);
    symbol_last = last_of(match[10]);
    cl_ord_id_last = last_of(match[11]);

    fields_next = '0;

    // Numbers
    fields_next.seq_part = part_of(seq_last, after);
    fields_next.seq = pick_number(seq_last, slots)[31:0];
    fields_next.first_part = part_of(first_last, after);
    fields_next.first_value = pick_number(first_last, slots);
    fields_next.first_tag = FIRST_PRICE;
    for (int i = 0; i < FIELD_SLOTS; i++) begin
      if (first_last[i] && (slots[i].tag == TAG_BEGIN_SEQ_NO)) begin
        fields_next.first_tag = FIRST_BEGIN;
      end
      if (first_last[i] && (slots[i].tag == TAG_NEW_SEQ_NO)) begin
        fields_next.first_tag = FIRST_NEW_SEQ;
      end
    end
    fields_next.second_part = part_of(second_last, after);
    fields_next.second_value = pick_number(second_last, slots);

    // One-byte values
    fields_next.type_part = part_of(type_last, after);
    text = given(pick_text(type_last, slots), pick_count(type_last, slots));
    fields_next.type_byte = text[7:0];
    fields_next.type_long = pick_count(type_last, slots) > 5'd1;
    fields_next.poss_dup_part = part_of(poss_dup_last, after);
    text = given(pick_text(poss_dup_last, slots), pick_count(poss_dup_last, slots));
    fields_next.poss_dup = text[7:0] == "Y";
    fields_next.gap_fill_part = part_of(gap_fill_last, after);
    text = given(pick_text(gap_fill_last, slots), pick_count(gap_fill_last, slots));
    fields_next.gap_fill = text[7:0] == "Y";
    fields_next.reset_part = part_of(reset_last, after);
    text = given(pick_text(reset_last, slots), pick_count(reset_last, slots));
    fields_next.reset = text[7:0] == "Y";
    fields_next.side_part = part_of(side_last, after);
    text = given(pick_text(side_last, slots), pick_count(side_last, slots));
    fields_next.side = text[7:0];
    fields_next.ord_type_part = part_of(ord_type_last, after);
    text = given(pick_text(ord_type_last, slots), pick_count(ord_type_last, slots));
    fields_next.ord_type = text[7:0];
    fields_next.time_in_force_part = part_of(time_in_force_last, after);
    text = given(pick_text(time_in_force_last, slots), pick_count(time_in_force_last, slots));
    fields_next.time_in_force = text[7:0];

    // Longer text
    fields_next.symbol_part = part_of(symbol_last, after);
    text = given(pick_text(symbol_last, slots), pick_count(symbol_last, slots));
    fields_next.symbol = text[63:0];
    fields_next.cl_ord_id_part = part_of(cl_ord_id_last, after);
    fields_next.cl_ord_id = given(pick_text(cl_ord_id_last, slots), pick_count(cl_ord_id_last, slots));
  end

  // Place the bytes of a text field cut by the beat start
  // Only the first field of a beat can continue a value, so the first long slot and the first short slot never
  // both continue one. A cut two-byte MsgType continues in the short slot and gives only its mask, because the
  // sequence check reads none of its bytes.
  always_comb begin
    logic [119:0] bytes;
    logic [3:0]   offset;
    logic         long_cut;
    logic         short_cut;
    logic [3:0]   short_offset;
    continuation_next = '0;

    // Shift the long slot
    bytes = given(slots[0].text, slots[0].text_count);
    offset = slots[0].text_offset;
    long_cut = slots[0].valid && !slots[0].after_start && (offset != 4'd0);
    for (int j = 0; j < TEXT_BYTES; j++) begin
      continuation_next.mask[j] = long_cut && (5'(j) >= {1'b0, offset})
                                && (5'(j) < 5'(offset) + slots[0].text_count);
    end
    continuation_next.bytes = bytes << (8 * offset);

    // Mark the bytes of the short slot
    short_offset = slots[LONG_SLOTS].text_offset;
    short_cut = slots[LONG_SLOTS].valid && !slots[LONG_SLOTS].after_start && (short_offset != 4'd0);
    for (int j = 0; j < SHORT_TEXT_BYTES; j++) begin
      if (short_cut && (5'(j) >= {1'b0, short_offset})
          && (5'(j) < 5'(short_offset) + slots[LONG_SLOTS].text_count)) begin
        continuation_next.mask[j] = 1'b1;
      end
    end

    continuation_next.valid = long_cut || short_cut;
    continuation_next.tag = short_cut ? slots[LONG_SLOTS].tag : slots[0].tag;
  end

  // Register toward the sequence check
  always_ff @(posedge clk) begin
    if (advance) begin
      fields <= fields_next;
      continuation <= continuation_next;
    end
  end

endmodule
