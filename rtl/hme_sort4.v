// ============================================================================
// hme_sort4.v   Sorts four candidates by key
// ============================================================================

module hme_sort4 #(
  parameter KEY_BITS  = 16,
  parameter DATA_BITS = 20
) (
  input  [4*KEY_BITS-1:0]  key_in,
  input  [4*DATA_BITS-1:0] data_in,
  output [4*KEY_BITS-1:0]  key_out,
  output [4*DATA_BITS-1:0] data_out
);

  localparam ITEM_BITS = KEY_BITS + DATA_BITS;

  wire [4*ITEM_BITS-1:0] items;

  genvar item;

  generate
    for (item = 0; item < 4; item = item + 1) begin : pack
      assign items[item*ITEM_BITS +: ITEM_BITS] = {key_in[item*KEY_BITS +: KEY_BITS], data_in[item*DATA_BITS +: DATA_BITS]};
    end
  endgenerate

  // Bit 4*i+j is set when key j is below key i
  wire [15:0] below;

  genvar other;

  generate
    for (item = 0; item < 4; item = item + 1) begin : compare_items
      for (other = 0; other < 4; other = other + 1) begin : compare_others
        if (other < item) begin : mirrored
          assign below[4*item+other] = ~below[4*other+item];
        end else if (other == item) begin : itself
          assign below[4*item+other] = 1'b0;
        end else begin : compared
          assign below[4*item+other] = key_in[other*KEY_BITS +: KEY_BITS] < key_in[item*KEY_BITS +: KEY_BITS];
        end
      end
    end
  endgenerate

  // Keys are unique, so the ranks form a permutation and every slot takes
  // exactly one item.
  wire [7:0]  rank;
  wire [15:0] place;

  genvar slot;

  generate
    for (item = 0; item < 4; item = item + 1) begin : ranks
      assign rank[2*item +: 2] = {1'b0, below[4*item+0]} + {1'b0, below[4*item+1]} +
                                 {1'b0, below[4*item+2]} + {1'b0, below[4*item+3]};
      for (slot = 0; slot < 4; slot = slot + 1) begin : places
        assign place[4*slot+item] = (rank[2*item +: 2] == slot);
      end
    end

    for (slot = 0; slot < 4; slot = slot + 1) begin : outputs
      wire [ITEM_BITS-1:0] chosen = ({ITEM_BITS{place[4*slot+0]}} & items[0*ITEM_BITS +: ITEM_BITS]) |
                                    ({ITEM_BITS{place[4*slot+1]}} & items[1*ITEM_BITS +: ITEM_BITS]) |
                                    ({ITEM_BITS{place[4*slot+2]}} & items[2*ITEM_BITS +: ITEM_BITS]) |
                                    ({ITEM_BITS{place[4*slot+3]}} & items[3*ITEM_BITS +: ITEM_BITS]);
      assign key_out[slot*KEY_BITS +: KEY_BITS]    = chosen[DATA_BITS +: KEY_BITS];
      assign data_out[slot*DATA_BITS +: DATA_BITS] = chosen[DATA_BITS-1:0];
    end
  endgenerate

endmodule
