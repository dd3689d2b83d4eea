// Field capture after the parser

module fse_capture
  import fse_parse_pkg::*;
  import fse_pkg::*;
#(
  parameter int LANES = 8
)
(
  input  logic                          clk,
  input  logic                          advance,
  input  field_slot_t [FIELD_SLOTS-1:0] slots,
  input  field_lane_t [LANES-1:0]       lanes,
  output fields_t                       fields,
  output continuation_t                 continuation
);

  typedef logic [FIELD_SLOTS-1:0] slot_mask_t;
  typedef logic [FIELD_SLOTS-1:0][119:0] slot_values_t;
  typedef logic [LANES-1:0] lane_mask_t;
  typedef logic [LANES-1:0][63:0] lane_values_t;

  // The delimiter places long text tags (ClOrdID, Symbol, TestReqID) in the long slots and the other text tags in
  // the short slots, so each group of tags is looked for only in its own slots. Numbers come from the lanes.
  localparam slot_mask_t LONG_MASK = slot_mask_t'((1 << LONG_SLOTS) - 1);
  localparam slot_mask_t SHORT_MASK = ~LONG_MASK;

  fields_t       fields_next;
  continuation_t continuation_next;

  slot_mask_t    text_start;
  slot_mask_t    after;
  slot_values_t  text;
  slot_mask_t    yes;
  slot_mask_t    long_value;
  lane_mask_t    numeric_start;
  lane_mask_t    lane_after;
  lane_values_t  number;

  // Zero the text bytes past the given count
  function automatic logic [119:0] given(input logic [119:0] value, input logic [4:0] count);
    logic [119:0] bytes;
    for (int j = 0; j < TEXT_BYTES; j++) begin
      bytes[8 * j +: 8] = (5'(j) < count) ? value[8 * j +: 8] : 8'd0;
    end
    return bytes;
  endfunction

  // Select the value of the highest slot of a mask, zero if none
  // Pairs of slots are merged in a tree, so the select of each level is a plain OR of the mask and the wide
  // multiplexers never wait for a priority chain.
  function automatic logic [119:0] pick_value(input slot_mask_t mask, input slot_values_t from);
    slot_values_t picked;
    slot_mask_t   any;
    for (int i = 0; i < FIELD_SLOTS; i++) begin
      picked[i] = mask[i] ? from[i] : 120'd0;
    end
    any = mask;
    for (int step = 1; step < FIELD_SLOTS; step = 2 * step) begin
      for (int i = 0; i + step < FIELD_SLOTS; i = i + 2 * step) begin
        picked[i] = any[i + step] ? picked[i + step] : picked[i];
        any[i] = any[i] | any[i + step];
      end
    end
    return picked[0];
  endfunction

  function automatic logic pick_flag(input slot_mask_t mask, input slot_mask_t from);
    slot_mask_t picked;
    slot_mask_t any;
    picked = mask & from;
    any = mask;
    for (int step = 1; step < FIELD_SLOTS; step = 2 * step) begin
      for (int i = 0; i + step < FIELD_SLOTS; i = i + 2 * step) begin
        picked[i] = any[i + step] ? picked[i + step] : picked[i];
        any[i] = any[i] | any[i + step];
      end
    end
    return picked[0];
  endfunction

  // Select the number of the highest lane of a mask, zero if none
  function automatic logic [63:0] pick_number(input lane_mask_t mask, input lane_values_t from);
    lane_values_t picked;
    lane_mask_t   any;
    for (int i = 0; i < LANES; i++) begin
      picked[i] = mask[i] ? from[i] : 64'd0;
    end
    any = mask;
    for (int step = 1; step < LANES; step = 2 * step) begin
      for (int i = 0; i + step < LANES; i = i + 2 * step) begin
        picked[i] = any[i + step] ? picked[i + step] : picked[i];
        any[i] = any[i] | any[i + step];
      end
    end
    return picked[0];
  endfunction

  // Prepare each slot and lane
  always_comb begin
    for (int i = 0; i < FIELD_SLOTS; i++) begin
      text_start[i] = slots[i].valid && (slots[i].text_offset == 4'd0);
      after[i] = slots[i].after_start;
      text[i] = given(slots[i].text, slots[i].text_count);
      yes[i] = text[i][7:0] == "Y";
      long_value[i] = slots[i].text_count > 5'd1;
    end
    for (int i = 0; i < LANES; i++) begin
      numeric_start[i] = lanes[i].valid;
      lane_after[i] = lanes[i].after_start;
      number[i] = lanes[i].number;
    end
  end

  // Select one value per group of tags for each message of the pass
  // Part 0 is the message open at the beat start and part 1 the one that starts in the pass, so a message that
  // ends in the pass keeps its own fields even where the next message has the same tags.
  always_comb begin
    lane_mask_t      numeric [4];
    slot_mask_t      match [3:11];
    lane_mask_t      lane_part;
    slot_mask_t      slot_part;
    lane_mask_t      lane_mask [4];
    slot_mask_t      slot_mask [3:11];
    message_fields_t part [2];

    for (int i = 0; i < LANES; i++) begin
      numeric[0][i] = numeric_start[i] && (lanes[i].tag == TAG_MSG_SEQ_NUM);
      numeric[1][i] = numeric_start[i] && ((lanes[i].tag == TAG_PRICE) || (lanes[i].tag == TAG_BEGIN_SEQ_NO)
                                           || (lanes[i].tag == TAG_NEW_SEQ_NO));
      numeric[2][i] = numeric_start[i] && ((lanes[i].tag == TAG_ORDER_QTY) || (lanes[i].tag == TAG_END_SEQ_NO));
      numeric[3][i] = numeric_start[i] && (lanes[i].tag == TAG_NEW_SEQ_NO);
    end
    for (int i = 0; i < FIELD_SLOTS; i++) begin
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
    for (int g = 3; g < 10; g++) begin
      match[g] = match[g] & SHORT_MASK;
    end
    match[10] = match[10] & LONG_MASK;
    match[11] = match[11] & LONG_MASK;

    for (int p = 0; p < 2; p++) begin
      lane_part = (p == 1) ? lane_after : ~lane_after;
      slot_part = (p == 1) ? after : ~after;
      for (int g = 0; g < 4; g++) begin
        lane_mask[g] = numeric[g] & lane_part;
      end
      for (int g = 3; g < 12; g++) begin
        slot_mask[g] = match[g] & slot_part;
      end

      // Numbers
      part[p].seq = pick_number(lane_mask[0], number)[31:0];
      part[p].first_value = pick_number(lane_mask[1], number);
      part[p].second_value = pick_number(lane_mask[2], number);

      // Pick NewSeqNo on its own for the sequence check, because a later Price or BeginSeqNo takes the shared value
      part[p].new_seq = pick_number(lane_mask[3], number)[31:0];

      // One-byte values
      part[p].type_byte = pick_value(slot_mask[3], text)[7:0];
      part[p].type_long = pick_flag(slot_mask[3], long_value);
      part[p].poss_dup = pick_flag(slot_mask[4], yes);
      part[p].gap_fill = pick_flag(slot_mask[5], yes);
      part[p].reset = pick_flag(slot_mask[6], yes);
      part[p].side = pick_value(slot_mask[7], text)[7:0];
      part[p].ord_type = pick_value(slot_mask[8], text)[7:0];
      part[p].time_in_force = pick_value(slot_mask[9], text)[7:0];

      // Longer text
      part[p].symbol = pick_value(slot_mask[10], text)[63:0];
      part[p].cl_ord_id = pick_value(slot_mask[11], text);
    end

    // Mark the groups present in the message open at the beat start
    fields_next.old_found.seq = |(numeric[0] & ~lane_after);
    fields_next.old_found.first_value = |(numeric[1] & ~lane_after);
    fields_next.old_found.second_value = |(numeric[2] & ~lane_after);
    fields_next.old_found.new_seq = |(numeric[3] & ~lane_after);
    fields_next.old_found.type_byte = |(match[3] & ~after);
    fields_next.old_found.poss_dup = |(match[4] & ~after);
    fields_next.old_found.gap_fill = |(match[5] & ~after);
    fields_next.old_found.reset = |(match[6] & ~after);
    fields_next.old_found.side = |(match[7] & ~after);
    fields_next.old_found.ord_type = |(match[8] & ~after);
    fields_next.old_found.time_in_force = |(match[9] & ~after);
    fields_next.old_found.symbol = |(match[10] & ~after);
    fields_next.old_found.cl_ord_id = |(match[11] & ~after);
    fields_next.old_part = part[0];
    fields_next.new_part = part[1];
  end

  // Place the bytes of a text field cut by the beat start
  // Only the first field of a beat can continue a value, so the first long slot and the first short slot never
  // both continue one. A cut two-byte MsgType continues in the short slot and gives only its mask, because the
  // sequence check reads none of its bytes.
  always_comb begin
    logic [119:0] shifted;
    logic [3:0]   offset;
    logic         long_cut;
    logic         short_cut;
    logic [3:0]   short_offset;
    continuation_next = '0;

    // Shift the long slot, then zero the bytes past its count
    // The count is applied after the shift, beside the mask, so it waits for no shifter.
    offset = slots[0].text_offset;
    long_cut = slots[0].valid && !slots[0].after_start && (offset != 4'd0);
    shifted = slots[0].text << (8 * offset);
    for (int j = 0; j < TEXT_BYTES; j++) begin
      continuation_next.mask[j] = long_cut && (5'(j) >= {1'b0, offset})
                                && (5'(j) < 5'(offset) + slots[0].text_count);
      if ((5'(j) >= {1'b0, offset}) && ((5'(j) - {1'b0, offset}) < slots[0].text_count)) begin
        continuation_next.bytes[8 * j +: 8] = shifted[8 * j +: 8];
      end
    end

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
