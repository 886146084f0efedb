// ============================================================================
// hme_mux.v   Binary multiplexer tree
// ============================================================================

module hme_mux #(
  parameter WIDTH       = 1,
  parameter SELECT_BITS = 1
) (
  input  [WIDTH*(1<<SELECT_BITS)-1:0] data,
  input  [SELECT_BITS-1:0]            select,
  output [WIDTH-1:0]                  out
);

  localparam INPUTS = 1 << SELECT_BITS;

  // Node n of the tree has children 2n and 2n+1. The leaves are nodes
  // INPUTS to 2*INPUTS-1 and the root is node 1.
  wire [2*INPUTS*WIDTH-1:WIDTH] node;

  genvar leaf;
  genvar level;
  genvar position;

  generate
    for (leaf = 0; leaf < INPUTS; leaf = leaf + 1) begin : leaves
      assign node[(INPUTS+leaf)*WIDTH +: WIDTH] = data[leaf*WIDTH +: WIDTH];
    end

    for (level = 0; level < SELECT_BITS; level = level + 1) begin : levels
      for (position = 0; position < (INPUTS >> (level + 1)); position = position + 1) begin : nodes
        localparam PARENT = (INPUTS >> (level + 1)) + position;
        assign node[PARENT*WIDTH +: WIDTH] = select[level] ? node[(2*PARENT+1)*WIDTH +: WIDTH]
                                                           : node[(2*PARENT)*WIDTH +: WIDTH];
      end
    end
  endgenerate

  assign out = node[WIDTH +: WIDTH];

endmodule
