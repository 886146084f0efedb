// ============================================================================
// cost_mask.sv   Way 13 cost mask mutant against the plain bank pipeline
// ============================================================================

module cost_mask (
    input wire         clk,
    input wire         reset,
    input wire         probe_valid,
    input wire [6:0]   probe_bucket,
    input wire [13:0]  probe_tag,
    input wire [8:0]   probe_x,
    input wire [8:0]   probe_y,
    input wire [8:0]   probe_cu_x,
    input wire [8:0]   probe_cu_y,
    input wire [3:0]   probe_cu_w,
    input wire [3:0]   probe_cu_h,
    input wire [9:0]   probe_pred_x,
    input wire [9:0]   probe_pred_y,
    input wire [7:0]   probe_id,
    input wire [2:0]   probe_lane,
    input wire [9:0]   tile_x0,
    input wire [9:0]   tile_x1,
    input wire [9:0]   tile_y0,
    input wire [9:0]   tile_y1,
    input wire         sb128,
    input wire [3:0]   fill_pointer,
    input wire         fill_full,
    input wire         write_valid,
    input wire [6:0]   write_address,
    input wire [31:0]  write_entry,
    input wire [15:0]  write_way,
    input wire [511:0] read_data,
    input wire         result_ready
);

    localparam KEY_BITS  = 16;
    localparam DATA_BITS = 20;

    // ========================================================================
    // Plain and mutated copies
    // ========================================================================

    wire        plain_probe_ready;
    wire        plain_res_valid;
    wire [7:0]  plain_res_id;
    wire [2:0]  plain_res_lane;
    wire [3:0]  plain_res_cand_valid;
    wire [39:0] plain_res_mv_x;
    wire [39:0] plain_res_mv_y;
    wire [43:0] plain_res_cost;

    wire        mutant_probe_ready;
    wire        mutant_res_valid;
    wire [7:0]  mutant_res_id;
    wire [2:0]  mutant_res_lane;
    wire [3:0]  mutant_res_cand_valid;
    wire [39:0] mutant_res_mv_x;
    wire [39:0] mutant_res_mv_y;
    wire [43:0] mutant_res_cost;

    probe_sort u_plain (
        .clk (clk), .reset (reset), .test_mode (1'b0),
        .probe_valid (probe_valid), .probe_ready (plain_probe_ready),
        .probe_bucket (probe_bucket), .probe_tag (probe_tag),
        .probe_x (probe_x), .probe_y (probe_y),
        .probe_cu_x (probe_cu_x), .probe_cu_y (probe_cu_y),
        .probe_cu_w (probe_cu_w), .probe_cu_h (probe_cu_h),
        .probe_pred_x (probe_pred_x), .probe_pred_y (probe_pred_y),
        .probe_id (probe_id), .probe_lane (probe_lane),
        .tile_x0 (tile_x0), .tile_x1 (tile_x1), .tile_y0 (tile_y0), .tile_y1 (tile_y1),
        .sb128 (sb128), .fill_pointer (fill_pointer), .fill_full (fill_full),
        .write_valid (write_valid), .write_address (write_address),
        .write_entry (write_entry), .write_way (write_way), .read_data (read_data),
        .result_ready (result_ready), .res_valid (plain_res_valid),
        .res_id (plain_res_id), .res_lane (plain_res_lane),
        .res_cand_valid (plain_res_cand_valid),
        .res_mv_x (plain_res_mv_x), .res_mv_y (plain_res_mv_y), .res_cost (plain_res_cost)
    );

    probe_sort_mutant u_mutant (
        .clk (clk), .reset (reset), .test_mode (1'b0),
        .probe_valid (probe_valid), .probe_ready (mutant_probe_ready),
        .probe_bucket (probe_bucket), .probe_tag (probe_tag),
        .probe_x (probe_x), .probe_y (probe_y),
        .probe_cu_x (probe_cu_x), .probe_cu_y (probe_cu_y),
        .probe_cu_w (probe_cu_w), .probe_cu_h (probe_cu_h),
        .probe_pred_x (probe_pred_x), .probe_pred_y (probe_pred_y),
        .probe_id (probe_id), .probe_lane (probe_lane),
        .tile_x0 (tile_x0), .tile_x1 (tile_x1), .tile_y0 (tile_y0), .tile_y1 (tile_y1),
        .sb128 (sb128), .fill_pointer (fill_pointer), .fill_full (fill_full),
        .write_valid (write_valid), .write_address (write_address),
        .write_entry (write_entry), .write_way (write_way), .read_data (read_data),
        .result_ready (result_ready), .res_valid (mutant_res_valid),
        .res_id (mutant_res_id), .res_lane (mutant_res_lane),
        .res_cand_valid (mutant_res_cand_valid),
        .res_mv_x (mutant_res_mv_x), .res_mv_y (mutant_res_mv_y), .res_cost (mutant_res_cost)
    );

    input_drive #(
        .WIDTH (713)
    ) u_drive (
        .clk    (clk),
        .inputs ({reset, probe_valid, probe_bucket, probe_tag, probe_x, probe_y,
                  probe_cu_x, probe_cu_y, probe_cu_w, probe_cu_h, probe_pred_x, probe_pred_y,
                  probe_id, probe_lane, tile_x0, tile_x1, tile_y0, tile_y1, sb128,
                  fill_pointer, fill_full, write_valid, write_address, write_entry,
                  write_way, read_data, result_ready})
    );

    // ========================================================================
    // Sorter state
    // ========================================================================

    wire         candidate_valid = u_plain.candidate_valid;
    wire [63:0]  candidate_age   = u_plain.candidate_age;
    wire         keep            = u_plain.u_probe.ways[13].u_way.keep;
    wire [10:0]  plain_cost      = u_plain.u_probe.ways[13].u_way.cost;
    wire [10:0]  mutant_cost     = u_mutant.u_probe.ways[13].u_way.cost;

    wire         sort_valid      = u_plain.u_sorter.sort_valid;
    wire [255:0] plain_sort_key  = u_plain.u_sorter.sort_key;
    wire [319:0] plain_sort_data = u_plain.u_sorter.sort_data;
    wire [255:0] mutant_sort_key = u_mutant.u_sorter.sort_key;
    wire [319:0] mutant_sort_data = u_mutant.u_sorter.sort_data;

    wire         merge_valid      = u_plain.u_sorter.merge_valid;
    wire [127:0] plain_merge_key  = u_plain.u_sorter.merge_key;
    wire [159:0] plain_merge_data = u_plain.u_sorter.merge_data;
    wire [127:0] mutant_merge_key = u_mutant.u_sorter.merge_key;
    wire [159:0] mutant_merge_data = u_mutant.u_sorter.merge_data;

    wire [3:0]   read_pointer  = u_plain.u_sorter.read_pointer;
    wire [3:0]   write_pointer = u_plain.u_sorter.write_pointer;
    wire [4:0]   fifo_count    = u_plain.u_sorter.fifo_count;

    // Reset in the first cycle, every input free after it
    reg initial_cycle = 1'b1;

    always @(posedge clk)
        initial_cycle <= 1'b0;

    always @(*)
        if (initial_cycle)
            assume (reset);

    // ========================================================================
    // Ports
    // ========================================================================

    // Result data registers have no reset and load on a pop, so they are
    // compared only in the cycle that res_valid marks.
    always @(*)
        if (!initial_cycle) begin
            assert (plain_probe_ready == mutant_probe_ready);
            assert (plain_res_valid == mutant_res_valid);
            assert (plain_res_cand_valid == mutant_res_cand_valid);
            if (plain_res_valid) begin
                assert (plain_res_id == mutant_res_id);
                assert (plain_res_lane == mutant_res_lane);
                assert (plain_res_mv_x == mutant_res_mv_x);
                assert (plain_res_mv_y == mutant_res_mv_y);
                assert (plain_res_cost == mutant_res_cost);
            end
        end

    // ========================================================================
    // Invariants
    // ========================================================================

    // The negative run leaves these out, so that its trace ends at a port
`ifndef PORTS_ONLY

    // Ages of one probe, and the cost that the mutant can change
    genvar way;
    generate
        for (way = 1; way < 16; way = way + 1) begin : ages
            wire [3:0] expected = candidate_age[3:0] - way;

            always @(*)
                if (!initial_cycle && candidate_valid)
                    assert (candidate_age[way*4 +: 4] == expected);
        end
    endgenerate

    always @(*)
        if (!initial_cycle && candidate_valid) begin
            assert ((plain_cost & ~11'd64) == (mutant_cost & ~11'd64));
            if (keep)
                assert (plain_cost == mutant_cost);
        end

    // Sorted lists whose kept entries agree, and whose ages all differ
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : sorted
            wire [KEY_BITS-1:0]  plain_key   = plain_sort_key[slot*KEY_BITS +: KEY_BITS];
            wire [KEY_BITS-1:0]  mutant_key  = mutant_sort_key[slot*KEY_BITS +: KEY_BITS];
            wire [DATA_BITS-1:0] plain_data  = plain_sort_data[slot*DATA_BITS +: DATA_BITS];
            wire [DATA_BITS-1:0] mutant_data = mutant_sort_data[slot*DATA_BITS +: DATA_BITS];
            wire [15:0]          plain_ages;
            wire [15:0]          mutant_ages;

            for (way = 0; way < 16; way = way + 1) begin : age_set
                assign plain_ages[way]  = plain_sort_key[way*KEY_BITS +: 4] == slot;
                assign mutant_ages[way] = mutant_sort_key[way*KEY_BITS +: 4] == slot;
            end

            always @(*)
                if (!initial_cycle && sort_valid) begin
                    assert (plain_key[KEY_BITS-1] == mutant_key[KEY_BITS-1]);
                    if (!plain_key[KEY_BITS-1])
                        assert (plain_key == mutant_key && plain_data == mutant_data);
                    assert (plain_ages != 16'd0 && mutant_ages != 16'd0);
                    if (slot % 4 != 3)
                        assert (plain_key < plain_sort_key[(slot+1)*KEY_BITS +: KEY_BITS] &&
                                mutant_key < mutant_sort_key[(slot+1)*KEY_BITS +: KEY_BITS]);
                end
        end

        for (slot = 0; slot < 8; slot = slot + 1) begin : merged
            wire [KEY_BITS-1:0]  plain_key   = plain_merge_key[slot*KEY_BITS +: KEY_BITS];
            wire [KEY_BITS-1:0]  mutant_key  = mutant_merge_key[slot*KEY_BITS +: KEY_BITS];
            wire [DATA_BITS-1:0] plain_data  = plain_merge_data[slot*DATA_BITS +: DATA_BITS];
            wire [DATA_BITS-1:0] mutant_data = mutant_merge_data[slot*DATA_BITS +: DATA_BITS];

            for (way = slot + 1; way < 8; way = way + 1) begin : distinct
                always @(*)
                    if (!initial_cycle && merge_valid)
                        assert (plain_key[3:0] != plain_merge_key[way*KEY_BITS +: 4] &&
                                mutant_key[3:0] != mutant_merge_key[way*KEY_BITS +: 4]);
            end

            always @(*)
                if (!initial_cycle && merge_valid) begin
                    assert (plain_key[KEY_BITS-1] == mutant_key[KEY_BITS-1]);
                    if (!plain_key[KEY_BITS-1])
                        assert (plain_key == mutant_key && plain_data == mutant_data);
                    if (slot % 4 != 3)
                        assert (plain_key < plain_merge_key[(slot+1)*KEY_BITS +: KEY_BITS] &&
                                mutant_key < mutant_merge_key[(slot+1)*KEY_BITS +: KEY_BITS]);
                end
        end
    endgenerate

    // Counters and flags on a loop of their own, which the two copies
    // cannot share
    always @(*)
        if (!initial_cycle) begin
            assert (u_plain.u_sorter.occupancy == u_mutant.u_sorter.occupancy);
            assert (u_plain.u_sorter.ready_delay1 == u_mutant.u_sorter.ready_delay1);
            assert (u_plain.u_sorter.ready_delay2 == u_mutant.u_sorter.ready_delay2);
            assert (read_pointer == u_mutant.u_sorter.read_pointer);
            assert (write_pointer == u_mutant.u_sorter.write_pointer);
            assert (fifo_count == u_mutant.u_sorter.fifo_count);
        end

    // Result FIFO entries that hold a result agree
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : fifo
            wire [3:0] position = entry - read_pointer;

            always @(*)
                if (!initial_cycle) begin
                    assert (write_pointer == read_pointer + fifo_count[3:0]);
                    if ({1'b0, position} < fifo_count)
                        assert (u_plain.u_sorter.fifo[entry].payload == u_mutant.u_sorter.fifo[entry].payload);
                end
        end
    endgenerate
`endif

endmodule
