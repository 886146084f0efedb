// ============================================================================
// hme_sorter.v   Best four candidates, result FIFO and result port
// ============================================================================

module hme_sorter #(
  parameter WAYS         = 16,
  parameter POINTER_BITS = (WAYS > 8) ? 4 : 3
) (
  input                          clk,
  input                          reset,
  input                          test_mode,

  input                          probe_enter,
  output reg                     probe_ready,

  input                          candidate_valid,
  input  [7:0]                   candidate_id,
  input  [2:0]                   candidate_lane,
  input  [WAYS-1:0]              candidate_keep,
  input  [WAYS*11-1:0]           candidate_cost,
  input  [WAYS*POINTER_BITS-1:0] candidate_age,
  input  [WAYS*10-1:0]           candidate_mv_x,
  input  [WAYS*10-1:0]           candidate_mv_y,

  input                          result_ready,
  output reg                     res_valid,
  output reg [7:0]               res_id,
  output reg [2:0]               res_lane,
  output reg [3:0]               res_cand_valid,
  output reg [39:0]              res_mv_x,
  output reg [39:0]              res_mv_y,
  output reg [43:0]              res_cost
);

  localparam KEY_BITS     = 1 + 11 + POINTER_BITS;
  localparam DATA_BITS    = 20;
  localparam GROUPS       = WAYS / 4;
  localparam PAIRS        = WAYS / 8;
  localparam FIFO_DEPTH   = 16;
  localparam PAYLOAD_BITS = 8 + 3 + 4 + 40 + 40 + 44;

  // ==========================================================================
  // Stage valids and clock gates
  // ==========================================================================

  reg sort_valid;
  reg merge_valid;

  always @(posedge clk) begin
    if (reset) begin
      sort_valid  <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      sort_valid  <= candidate_valid;
      merge_valid <= sort_valid;
    end
  end

  wire sort_clk;
  wire merge_clk;

  hme_clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (candidate_valid),
    .test_enable (test_mode),
    .gated_clk   (sort_clk)
  );

  hme_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (sort_valid),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  // ==========================================================================
  // Sort within groups of four ways
  // ==========================================================================

  // The age is unique within a bucket, so no two keys are equal. Dropped
  // ways carry a cost of 0 and sort behind every kept one.
  wire [WAYS*KEY_BITS-1:0]  way_key;
  wire [WAYS*DATA_BITS-1:0] way_data;
  wire [WAYS*KEY_BITS-1:0]  group_key;
  wire [WAYS*DATA_BITS-1:0] group_data;

  genvar way;
  genvar group;

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : keys
      assign way_key[way*KEY_BITS +: KEY_BITS]     = {~candidate_keep[way],
                                                      candidate_cost[way*11 +: 11],
                                                      candidate_age[way*POINTER_BITS +: POINTER_BITS]};
      assign way_data[way*DATA_BITS +: DATA_BITS]  = {candidate_mv_y[way*10 +: 10], candidate_mv_x[way*10 +: 10]};
    end

    for (group = 0; group < GROUPS; group = group + 1) begin : sorts
      hme_sort4 #(
        .KEY_BITS  (KEY_BITS),
        .DATA_BITS (DATA_BITS)
      ) u_sort (
        .key_in   (way_key[group*4*KEY_BITS +: 4*KEY_BITS]),
        .data_in  (way_data[group*4*DATA_BITS +: 4*DATA_BITS]),
        .key_out  (group_key[group*4*KEY_BITS +: 4*KEY_BITS]),
        .data_out (group_data[group*4*DATA_BITS +: 4*DATA_BITS])
      );
    end
  endgenerate

  reg [WAYS*KEY_BITS-1:0]  sort_key;
  reg [WAYS*DATA_BITS-1:0] sort_data;
  reg [7:0]                sort_id;
  reg [2:0]                sort_lane;

  always @(posedge sort_clk) begin
    sort_key  <= group_key;
    sort_data <= group_data;
    sort_id   <= candidate_id;
    sort_lane <= candidate_lane;
  end

  // ==========================================================================
  // Merge of group pairs
  // ==========================================================================

  wire [PAIRS*4*KEY_BITS-1:0]  pair_key;
  wire [PAIRS*4*DATA_BITS-1:0] pair_data;

  genvar pair;

  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : merges
      hme_merge4 #(
        .KEY_BITS  (KEY_BITS),
        .DATA_BITS (DATA_BITS)
      ) u_merge (
        .first_key   (sort_key[(2*pair)*4*KEY_BITS +: 4*KEY_BITS]),
        .first_data  (sort_data[(2*pair)*4*DATA_BITS +: 4*DATA_BITS]),
        .second_key  (sort_key[(2*pair+1)*4*KEY_BITS +: 4*KEY_BITS]),
        .second_data (sort_data[(2*pair+1)*4*DATA_BITS +: 4*DATA_BITS]),
        .key_out     (pair_key[pair*4*KEY_BITS +: 4*KEY_BITS]),
        .data_out    (pair_data[pair*4*DATA_BITS +: 4*DATA_BITS])
      );
    end
  endgenerate

  reg [PAIRS*4*KEY_BITS-1:0]  merge_key;
  reg [PAIRS*4*DATA_BITS-1:0] merge_data;
  reg [7:0]                   merge_id;
  reg [2:0]                   merge_lane;

  always @(posedge merge_clk) begin
    merge_key  <= pair_key;
    merge_data <= pair_data;
    merge_id   <= sort_id;
    merge_lane <= sort_lane;
  end

  // ==========================================================================
  // Final merge into the FIFO
  // ==========================================================================

  wire [4*KEY_BITS-1:0]  best_key;
  wire [4*DATA_BITS-1:0] best_data;

  generate
    if (PAIRS == 2) begin : final_merge
      hme_merge4 #(
        .KEY_BITS  (KEY_BITS),
        .DATA_BITS (DATA_BITS)
      ) u_merge (
        .first_key   (merge_key[0 +: 4*KEY_BITS]),
        .first_data  (merge_data[0 +: 4*DATA_BITS]),
        .second_key  (merge_key[4*KEY_BITS +: 4*KEY_BITS]),
        .second_data (merge_data[4*DATA_BITS +: 4*DATA_BITS]),
        .key_out     (best_key),
        .data_out    (best_data)
      );
    end else begin : final_pass
      assign best_key  = merge_key;
      assign best_data = merge_data;
    end
  endgenerate

  // Kept candidates sort first, so the valid bits are packed from 0
  wire [3:0]  best_valid;
  wire [39:0] best_mv_x;
  wire [39:0] best_mv_y;
  wire [43:0] best_cost;

  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : results
      assign best_valid[slot]          = ~best_key[slot*KEY_BITS + KEY_BITS - 1];
      assign best_cost[slot*11 +: 11]  = best_key[slot*KEY_BITS + POINTER_BITS +: 11] & {11{best_valid[slot]}};
      assign best_mv_x[slot*10 +: 10]  = best_data[slot*DATA_BITS +: 10] & {10{best_valid[slot]}};
      assign best_mv_y[slot*10 +: 10]  = best_data[slot*DATA_BITS + 10 +: 10] & {10{best_valid[slot]}};
    end
  endgenerate

  wire [PAYLOAD_BITS-1:0] best_payload = {merge_id, merge_lane, best_valid, best_mv_x, best_mv_y, best_cost};

  // ==========================================================================
  // Result FIFO
  // ==========================================================================

  reg  [3:0] write_pointer;
  reg  [3:0] read_pointer;
  reg  [4:0] fifo_count;
  wire       pop = (fifo_count != 5'd0) & result_ready;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fifo_count    <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'b0, merge_valid};
      read_pointer  <= read_pointer + {3'b0, pop};
      fifo_count    <= fifo_count + {4'b0, merge_valid} - {4'b0, pop};
    end
  end

  wire [FIFO_DEPTH*PAYLOAD_BITS-1:0] fifo_entries;

  genvar entry;

  generate
    for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin : fifo
      reg [PAYLOAD_BITS-1:0] payload;
      wire                   entry_clk;

      hme_clock_gate u_gate (
        .clk         (clk),
        .enable      (merge_valid & (write_pointer == entry)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        payload <= best_payload;
      end

      assign fifo_entries[entry*PAYLOAD_BITS +: PAYLOAD_BITS] = payload;
    end
  endgenerate

  wire [PAYLOAD_BITS-1:0] head;

  hme_mux #(
    .WIDTH       (PAYLOAD_BITS),
    .SELECT_BITS (4)
  ) u_head (
    .data   (fifo_entries),
    .select (read_pointer),
    .out    (head)
  );

  // ==========================================================================
  // Result register
  // ==========================================================================

  wire result_clk;

  hme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      res_valid      <= 1'b0;
      res_cand_valid <= 4'd0;
    end else begin
      res_valid <= pop;
      if (pop) begin
        res_cand_valid <= head[124 +: 4];
      end
    end
  end

  always @(posedge result_clk) begin
    res_id   <= head[131 +: 8];
    res_lane <= head[128 +: 3];
    res_mv_x <= head[84 +: 40];
    res_mv_y <= head[44 +: 40];
    res_cost <= head[0 +: 44];
  end

  // ==========================================================================
  // Probe credit
  // ==========================================================================

  // Ready has a latency of two cycles and the bank input adds one, so a
  // beat granted in cycle t is in the input register in cycle t+3. Every
  // grant still able to arrive, the input register, the pipeline and the
  // FIFO are counted against the FIFO depth.
  reg        ready_delay1;
  reg        ready_delay2;
  reg  [5:0] occupancy;
  wire [5:0] committed = occupancy + {5'b0, probe_enter} + {5'b0, probe_ready} +
                         {5'b0, ready_delay1} + {5'b0, ready_delay2} - {5'b0, pop};

  always @(posedge clk) begin
    if (reset) begin
      probe_ready  <= 1'b0;
      ready_delay1 <= 1'b0;
      ready_delay2 <= 1'b0;
      occupancy    <= 6'd0;
    end else begin
      probe_ready  <= committed < FIFO_DEPTH;
      ready_delay1 <= probe_ready;
      ready_delay2 <= ready_delay1;
      occupancy    <= occupancy + {5'b0, probe_enter} - {5'b0, pop};
    end
  end

endmodule
