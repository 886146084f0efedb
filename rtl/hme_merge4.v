// ============================================================================
// hme_merge4.v   Best four of two sorted lists of four
// ============================================================================

module hme_merge4 #(
  parameter KEY_BITS  = 16,
  parameter DATA_BITS = 20
) (
  input  [4*KEY_BITS-1:0]  first_key,
  input  [4*DATA_BITS-1:0] first_data,
  input  [4*KEY_BITS-1:0]  second_key,
  input  [4*DATA_BITS-1:0] second_data,
  output [4*KEY_BITS-1:0]  key_out,
  output [4*DATA_BITS-1:0] data_out
);

  localparam ITEM_BITS = KEY_BITS + DATA_BITS;

  wire [4*ITEM_BITS-1:0] first_items;
  wire [4*ITEM_BITS-1:0] second_items;

  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : pack
      assign first_items[index*ITEM_BITS +: ITEM_BITS]  = {first_key[index*KEY_BITS +: KEY_BITS], first_data[index*DATA_BITS +: DATA_BITS]};
      assign second_items[index*ITEM_BITS +: ITEM_BITS] = {second_key[index*KEY_BITS +: KEY_BITS], second_data[index*DATA_BITS +: DATA_BITS]};
    end
  endgenerate

  // Bit 4*i+j is set when second[j] is below first[i]. Only pairs with
  // i + j <= 3 can decide one of the four places.
  wire [15:0] second_below;

  genvar first;
  genvar second;

  generate
    for (first = 0; first < 4; first = first + 1) begin : compare_first
      for (second = 0; second < 4; second = second + 1) begin : compare_second
        if (first + second <= 3) begin : needed
          assign second_below[4*first+second] = second_key[second*KEY_BITS +: KEY_BITS] < first_key[first*KEY_BITS +: KEY_BITS];
        end else begin : unneeded
          assign second_below[4*first+second] = 1'b1;
        end
      end
    end
  endgenerate

  // An item of one list lands in place k when exactly k minus its own
  // index items of the other list are below it. Both lists are sorted, so
  // each count is read off two neighbouring compares.
  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : places
      wire [3:0] take_first;
      wire [3:0] take_second;

      for (index = 0; index < 4; index = index + 1) begin : candidates
        if (index > slot) begin : late
          assign take_first[index]  = 1'b0;
          assign take_second[index] = 1'b0;
        end else if (index == slot) begin : early
          assign take_first[index]  = ~second_below[4*index+0];
          assign take_second[index] = second_below[4*0+index];
        end else begin : middle
          assign take_first[index]  = second_below[4*index+(slot-index-1)] & ~second_below[4*index+(slot-index)];
          assign take_second[index] = ~second_below[4*(slot-index-1)+index] & second_below[4*(slot-index)+index];
        end
      end

      wire [ITEM_BITS-1:0] chosen = ({ITEM_BITS{take_first[0]}}  & first_items[0*ITEM_BITS +: ITEM_BITS])  |
                                    ({ITEM_BITS{take_first[1]}}  & first_items[1*ITEM_BITS +: ITEM_BITS])  |
                                    ({ITEM_BITS{take_first[2]}}  & first_items[2*ITEM_BITS +: ITEM_BITS])  |
                                    ({ITEM_BITS{take_first[3]}}  & first_items[3*ITEM_BITS +: ITEM_BITS])  |
                                    ({ITEM_BITS{take_second[0]}} & second_items[0*ITEM_BITS +: ITEM_BITS]) |
                                    ({ITEM_BITS{take_second[1]}} & second_items[1*ITEM_BITS +: ITEM_BITS]) |
                                    ({ITEM_BITS{take_second[2]}} & second_items[2*ITEM_BITS +: ITEM_BITS]) |
                                    ({ITEM_BITS{take_second[3]}} & second_items[3*ITEM_BITS +: ITEM_BITS]);

      assign key_out[slot*KEY_BITS +: KEY_BITS]    = chosen[DATA_BITS +: KEY_BITS];
      assign data_out[slot*DATA_BITS +: DATA_BITS] = chosen[DATA_BITS-1:0];
    end
  endgenerate

endmodule
