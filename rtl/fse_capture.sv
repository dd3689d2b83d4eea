// Field capture after the parser

module fse_capture
  import fse_parse_pkg::*;
  import fse_pkg::*;
(
  input  logic                              clk,
  input  logic                              advance,
  input  field_slot_t [FIELD_SLOTS-1:0]     fields,
  output message_fields_t                   old_fields,
  output message_fields_t                   new_fields,
  output continuation_t                     continuation
);

  message_fields_t old_next;
  message_fields_t new_next;
  continuation_t   continuation_next;

  // Keep the bytes below the count, zero the rest
  function automatic logic [119:0] given_bytes(input logic [119:0] text, input logic [4:0] count);
    logic [119:0] bytes;
    for (int j = 0; j < TEXT_BYTES; j++) begin
      bytes[8 * j +: 8] = (j < int'(count)) ? text[8 * j +: 8] : 8'd0;
    end
    return bytes;
  endfunction

  // Select the last field of each tag for one message
  function automatic message_fields_t select_fields(input field_slot_t [FIELD_SLOTS-1:0] slots,
                                                    input logic after_start);
    message_fields_t selected;
    logic [119:0]    bytes;
    logic            numeric;
    logic            text;
    selected = '0;
    for (int i = 0; i < FIELD_SLOTS; i++) begin
      numeric = slots[i].valid && (slots[i].after_start == after_start) && slots[i].is_final;
      text = slots[i].valid && (slots[i].after_start == after_start) && (slots[i].text_offset == 4'd0);
      bytes = given_bytes(slots[i].text, slots[i].text_count);
      if (numeric) begin
        case (slots[i].tag)
          TAG_MSG_SEQ_NUM: begin
            selected.seq_valid = 1'b1;
            selected.seq = slots[i].number[31:0];
          end
          TAG_NEW_SEQ_NO: begin
            selected.new_seq_valid = 1'b1;
            selected.new_seq = slots[i].number[31:0];
          end
          TAG_BEGIN_SEQ_NO: begin
            selected.begin_seq_valid = 1'b1;
            selected.begin_seq = slots[i].number[31:0];
          end
          TAG_END_SEQ_NO: begin
            selected.end_seq_valid = 1'b1;
            selected.end_seq = slots[i].number[31:0];
          end
          TAG_PRICE: begin
            selected.price_valid = 1'b1;
            selected.price = slots[i].number;
          end
          TAG_ORDER_QTY: begin
            selected.quantity_valid = 1'b1;
            selected.quantity = slots[i].number;
          end
          default: begin
          end
        endcase
      end
      if (text) begin
        case (slots[i].tag)
          TAG_MSG_TYPE: begin
            selected.type_valid = 1'b1;
            selected.type_final = slots[i].is_final;
            selected.type_byte = bytes[7:0];
            selected.type_long = (slots[i].text_count > 5'd1);
          end
          TAG_POSS_DUP_FLAG: begin
            selected.poss_dup_valid = 1'b1;
            selected.poss_dup = (bytes[7:0] == "Y");
          end
          TAG_GAP_FILL_FLAG: begin
            selected.gap_fill_valid = 1'b1;
            selected.gap_fill = (bytes[7:0] == "Y");
          end
          TAG_RESET_SEQ_NUM_FLAG: begin
            selected.reset_valid = 1'b1;
            selected.reset = (bytes[7:0] == "Y");
          end
          TAG_SIDE: begin
            selected.side_valid = 1'b1;
            selected.side = bytes[7:0];
          end
          TAG_ORD_TYPE: begin
            selected.ord_type_valid = 1'b1;
            selected.ord_type = bytes[7:0];
          end
          TAG_TIME_IN_FORCE: begin
            selected.time_in_force_valid = 1'b1;
            selected.time_in_force = bytes[7:0];
          end
          TAG_SYMBOL: begin
            selected.symbol_valid = 1'b1;
            selected.symbol = bytes[63:0];
          end
          TAG_CL_ORD_ID: begin
            selected.cl_ord_id_valid = 1'b1;
            selected.cl_ord_id = bytes;
          end
          TAG_TEST_REQ_ID: begin
            selected.test_id_valid = 1'b1;
            selected.test_id = bytes[63:0];
          end
          default: begin
          end
        endcase
      end
    end
    return selected;
  endfunction

  assign old_next = select_fields(fields, 1'b0);
  assign new_next = select_fields(fields, 1'b1);

  // Place the bytes of a text field cut by the beat start
  // Only the first field of a beat can continue a value, so one shifter serves every tag.
  always_comb begin
    field_slot_t  first;
    logic [119:0] bytes;
    int           offset;
    continuation_next = '0;
    first = '0;
    for (int i = FIELD_SLOTS - 1; i >= 0; i--) begin
      if (fields[i].valid && !fields[i].after_start && (fields[i].text_offset != 4'd0)) begin
        first = fields[i];
      end
    end
    bytes = given_bytes(first.text, first.text_count);
    offset = int'(first.text_offset);
    continuation_next.valid = first.valid;
    continuation_next.is_final = first.is_final;
    continuation_next.tag = first.tag;
    for (int j = 0; j < TEXT_BYTES; j++) begin
      if ((j >= offset) && (j < offset + int'(first.text_count))) begin
        continuation_next.mask[j] = 1'b1;
        continuation_next.bytes[8 * j +: 8] = bytes[8 * (j - offset) +: 8];
      end
    end
  end

  // Register toward the sequence check
  always_ff @(posedge clk) begin
    if (advance) begin
      old_fields <= old_next;
      new_fields <= new_next;
      continuation <= continuation_next;
    end
  end

endmodule
