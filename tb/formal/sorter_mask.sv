// ============================================================================
// sorter_mask.sv   Sorter pair fed the way 13 cost mask difference
// ============================================================================

module sorter_mask (
    input wire         clk,
    input wire         reset,
    input wire         probe_enter,
    input wire         candidate_valid,
    input wire         result_ready,

    input wire [7:0]   plain_id,
    input wire [2:0]   plain_lane,
    input wire [15:0]  plain_keep,
    input wire [175:0] plain_cost,
    input wire [63:0]  plain_age,
    input wire [159:0] plain_mv_x,
    input wire [159:0] plain_mv_y,

    input wire [7:0]   mutant_id,
    input wire [2:0]   mutant_lane,
    input wire [15:0]  mutant_keep,
    input wire [175:0] mutant_cost,
    input wire [63:0]  mutant_age,
    input wire [159:0] mutant_mv_x,
    input wire [159:0] mutant_mv_y
);

    localparam KEY_BITS  = 16;
    localparam DATA_BITS = 20;
    localparam MASK_BIT  = 13 * 11 + 6;

    // ========================================================================
    // Plain and mutant sides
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

    hme_sorter #(
        .WAYS         (16),
        .POINTER_BITS (4)
    ) u_plain (
        .clk (clk), .reset (reset), .test_mode (1'b0),
        .probe_enter (probe_enter), .probe_ready (plain_probe_ready),
        .candidate_valid (candidate_valid), .candidate_id (plain_id),
        .candidate_lane (plain_lane), .candidate_keep (plain_keep),
        .candidate_cost (plain_cost), .candidate_age (plain_age),
        .candidate_mv_x (plain_mv_x), .candidate_mv_y (plain_mv_y),
        .result_ready (result_ready), .res_valid (plain_res_valid),
        .res_id (plain_res_id), .res_lane (plain_res_lane),
        .res_cand_valid (plain_res_cand_valid),
        .res_mv_x (plain_res_mv_x), .res_mv_y (plain_res_mv_y), .res_cost (plain_res_cost)
    );

    hme_sorter #(
        .WAYS         (16),
        .POINTER_BITS (4)
    ) u_mutant (
        .clk (clk), .reset (reset), .test_mode (1'b0),
        .probe_enter (probe_enter), .probe_ready (mutant_probe_ready),
        .candidate_valid (candidate_valid), .candidate_id (mutant_id),
        .candidate_lane (mutant_lane), .candidate_keep (mutant_keep),
        .candidate_cost (mutant_cost), .candidate_age (mutant_age),
        .candidate_mv_x (mutant_mv_x), .candidate_mv_y (mutant_mv_y),
        .result_ready (result_ready), .res_valid (mutant_res_valid),
        .res_id (mutant_res_id), .res_lane (mutant_res_lane),
        .res_cand_valid (mutant_res_cand_valid),
        .res_mv_x (mutant_res_mv_x), .res_mv_y (mutant_res_mv_y), .res_cost (mutant_res_cost)
    );

    input_drive #(
        .WIDTH (1206)
    ) u_drive (
        .clk    (clk),
        .inputs ({reset, probe_enter, candidate_valid, result_ready,
                  plain_id, plain_lane, plain_keep, plain_cost, plain_age, plain_mv_x, plain_mv_y,
                  mutant_id, mutant_lane, mutant_keep, mutant_cost, mutant_age, mutant_mv_x, mutant_mv_y})
    );

    // Reset in the first cycle, every input free after it
    reg initial_cycle = 1'b1;

    always @(posedge clk)
        initial_cycle <= 1'b0;

    always @(*)
        if (initial_cycle)
            assume (reset);

    // ========================================================================
    // Candidates that the probe pipeline delivers
    // ========================================================================

    // The pipeline proof gives this relation wherever candidate_valid is
    // set, and the two sides are independent in every other cycle. Bit 6
    // of way 13 may differ only where that way is dropped, and the negative
    // run lets it differ in a kept way too.
    wire [175:0] cost_difference = plain_cost ^ mutant_cost;
`ifdef KEPT_DIFFERENCE
    wire [175:0] allowed = 176'd1 << MASK_BIT;
`else
    wire [175:0] allowed = {175'd0, ~plain_keep[13]} << MASK_BIT;
`endif

    always @(*)
        if (candidate_valid) begin
            assume (plain_id == mutant_id && plain_lane == mutant_lane);
            assume (plain_keep == mutant_keep && plain_age == mutant_age);
            assume (plain_mv_x == mutant_mv_x && plain_mv_y == mutant_mv_y);
            assume ((cost_difference & ~allowed) == 176'd0);
        end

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

    // Stage valids, pointers and credit
    always @(*)
        if (!initial_cycle) begin
            assert (u_plain.sort_valid == u_mutant.sort_valid);
            assert (u_plain.merge_valid == u_mutant.merge_valid);
            assert (u_plain.occupancy == u_mutant.occupancy);
            assert (u_plain.ready_delay1 == u_mutant.ready_delay1);
            assert (u_plain.ready_delay2 == u_mutant.ready_delay2);
            assert (u_plain.read_pointer == u_mutant.read_pointer);
            assert (u_plain.write_pointer == u_mutant.write_pointer);
            assert (u_plain.fifo_count == u_mutant.fifo_count);
            assert (u_plain.write_pointer == u_plain.read_pointer + u_plain.fifo_count[3:0]);
        end

    // Sorted groups and merged pairs: each list is in order on both sides,
    // the keep bits agree slot by slot, and kept slots agree in full.
    // Equal keys are allowed, because the networks break ties by position.
    wire [255:0] plain_sort_key   = u_plain.sort_key;
    wire [319:0] plain_sort_data  = u_plain.sort_data;
    wire [255:0] mutant_sort_key  = u_mutant.sort_key;
    wire [319:0] mutant_sort_data = u_mutant.sort_data;

    wire [127:0] plain_merge_key   = u_plain.merge_key;
    wire [159:0] plain_merge_data  = u_plain.merge_data;
    wire [127:0] mutant_merge_key  = u_mutant.merge_key;
    wire [159:0] mutant_merge_data = u_mutant.merge_data;

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : sorted
            wire [KEY_BITS-1:0]  plain_key   = plain_sort_key[slot*KEY_BITS +: KEY_BITS];
            wire [KEY_BITS-1:0]  mutant_key  = mutant_sort_key[slot*KEY_BITS +: KEY_BITS];
            wire [DATA_BITS-1:0] plain_data  = plain_sort_data[slot*DATA_BITS +: DATA_BITS];
            wire [DATA_BITS-1:0] mutant_data = mutant_sort_data[slot*DATA_BITS +: DATA_BITS];

            always @(*)
                if (!initial_cycle && u_plain.sort_valid) begin
                    assert (plain_key[KEY_BITS-1] == mutant_key[KEY_BITS-1]);
                    if (!plain_key[KEY_BITS-1])
                        assert (plain_key == mutant_key && plain_data == mutant_data);
                    if (slot % 4 != 3)
                        assert (plain_key <= plain_sort_key[(slot+1)*KEY_BITS +: KEY_BITS] &&
                                mutant_key <= mutant_sort_key[(slot+1)*KEY_BITS +: KEY_BITS]);
                end
        end

        for (slot = 0; slot < 8; slot = slot + 1) begin : merged
            wire [KEY_BITS-1:0]  plain_key   = plain_merge_key[slot*KEY_BITS +: KEY_BITS];
            wire [KEY_BITS-1:0]  mutant_key  = mutant_merge_key[slot*KEY_BITS +: KEY_BITS];
            wire [DATA_BITS-1:0] plain_data  = plain_merge_data[slot*DATA_BITS +: DATA_BITS];
            wire [DATA_BITS-1:0] mutant_data = mutant_merge_data[slot*DATA_BITS +: DATA_BITS];

            always @(*)
                if (!initial_cycle && u_plain.merge_valid) begin
                    assert (plain_key[KEY_BITS-1] == mutant_key[KEY_BITS-1]);
                    if (!plain_key[KEY_BITS-1])
                        assert (plain_key == mutant_key && plain_data == mutant_data);
                    if (slot % 4 != 3)
                        assert (plain_key <= plain_merge_key[(slot+1)*KEY_BITS +: KEY_BITS] &&
                                mutant_key <= mutant_merge_key[(slot+1)*KEY_BITS +: KEY_BITS]);
                end
        end
    endgenerate

    always @(*)
        if (!initial_cycle) begin
            if (u_plain.sort_valid)
                assert (u_plain.sort_id == u_mutant.sort_id && u_plain.sort_lane == u_mutant.sort_lane);
            if (u_plain.merge_valid)
                assert (u_plain.merge_id == u_mutant.merge_id && u_plain.merge_lane == u_mutant.merge_lane);
        end

    // Result FIFO entries that hold a result agree
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : fifo
            wire [3:0] position = entry - u_plain.read_pointer;

            always @(*)
                if (!initial_cycle && {1'b0, position} < u_plain.fifo_count)
                    assert (u_plain.fifo[entry].payload == u_mutant.fifo[entry].payload);
        end
    endgenerate
`endif

endmodule
