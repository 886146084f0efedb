// ============================================================================
// probe_mask.sv   Probe pipeline pair with the way 13 cost mask
// ============================================================================

module probe_mask (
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
    input wire [511:0] read_data
);

    localparam MASK_BIT = 13 * 11 + 6;

    // ========================================================================
    // Plain and mutated pipelines
    // ========================================================================

    wire         plain_valid;
    wire [7:0]   plain_id;
    wire [2:0]   plain_lane;
    wire [15:0]  plain_keep;
    wire [175:0] plain_cost;
    wire [63:0]  plain_age;
    wire [159:0] plain_mv_x;
    wire [159:0] plain_mv_y;

    wire         mutant_valid;
    wire [7:0]   mutant_id;
    wire [2:0]   mutant_lane;
    wire [15:0]  mutant_keep;
    wire [175:0] mutant_cost;
    wire [63:0]  mutant_age;
    wire [159:0] mutant_mv_x;
    wire [159:0] mutant_mv_y;

    hme_probe_pipe #(
        .WAYS (16), .TAG_BITS (14), .ENTRY_BITS (32), .POINTER_BITS (4)
    ) u_plain (
        .clk (clk), .reset (reset), .test_mode (1'b0),
        .probe_valid (probe_valid), .probe_bucket (probe_bucket), .probe_tag (probe_tag),
        .probe_x (probe_x), .probe_y (probe_y),
        .probe_cu_x (probe_cu_x), .probe_cu_y (probe_cu_y),
        .probe_cu_w (probe_cu_w), .probe_cu_h (probe_cu_h),
        .probe_pred_x (probe_pred_x), .probe_pred_y (probe_pred_y),
        .probe_id (probe_id), .probe_lane (probe_lane),
        .tile_x0 (tile_x0), .tile_x1 (tile_x1), .tile_y0 (tile_y0), .tile_y1 (tile_y1),
        .sb128 (sb128), .fill_pointer (fill_pointer), .fill_full (fill_full),
        .write_valid (write_valid), .write_address (write_address),
        .write_entry (write_entry), .write_way (write_way), .read_data (read_data),
        .candidate_valid (plain_valid), .candidate_id (plain_id), .candidate_lane (plain_lane),
        .candidate_keep (plain_keep), .candidate_cost (plain_cost), .candidate_age (plain_age),
        .candidate_mv_x (plain_mv_x), .candidate_mv_y (plain_mv_y)
    );

    hme_probe_pipe_mutant #(
        .WAYS (16), .TAG_BITS (14), .ENTRY_BITS (32), .POINTER_BITS (4)
    ) u_mutant (
        .clk (clk), .reset (reset), .test_mode (1'b0),
        .probe_valid (probe_valid), .probe_bucket (probe_bucket), .probe_tag (probe_tag),
        .probe_x (probe_x), .probe_y (probe_y),
        .probe_cu_x (probe_cu_x), .probe_cu_y (probe_cu_y),
        .probe_cu_w (probe_cu_w), .probe_cu_h (probe_cu_h),
        .probe_pred_x (probe_pred_x), .probe_pred_y (probe_pred_y),
        .probe_id (probe_id), .probe_lane (probe_lane),
        .tile_x0 (tile_x0), .tile_x1 (tile_x1), .tile_y0 (tile_y0), .tile_y1 (tile_y1),
        .sb128 (sb128), .fill_pointer (fill_pointer), .fill_full (fill_full),
        .write_valid (write_valid), .write_address (write_address),
        .write_entry (write_entry), .write_way (write_way), .read_data (read_data),
        .candidate_valid (mutant_valid), .candidate_id (mutant_id), .candidate_lane (mutant_lane),
        .candidate_keep (mutant_keep), .candidate_cost (mutant_cost), .candidate_age (mutant_age),
        .candidate_mv_x (mutant_mv_x), .candidate_mv_y (mutant_mv_y)
    );

    input_drive #(
        .WIDTH (712)
    ) u_drive (
        .clk    (clk),
        .inputs ({reset, probe_valid, probe_bucket, probe_tag, probe_x, probe_y,
                  probe_cu_x, probe_cu_y, probe_cu_w, probe_cu_h, probe_pred_x, probe_pred_y,
                  probe_id, probe_lane, tile_x0, tile_x1, tile_y0, tile_y1, sb128,
                  fill_pointer, fill_full, write_valid, write_address, write_entry,
                  write_way, read_data})
    );

    // Reset in the first cycle, every input free after it
    reg initial_cycle = 1'b1;

    always @(posedge clk)
        initial_cycle <= 1'b0;

    always @(*)
        if (initial_cycle)
            assume (reset);

    // ========================================================================
    // Candidates handed to the sorter
    // ========================================================================

    // Every field agrees wherever candidate_valid is set, except bit 6 of
    // way 13's cost in a dropped way
    wire [175:0] allowed = {175'd0, ~plain_keep[13]} << MASK_BIT;

    always @(*)
        if (!initial_cycle) begin
            assert (plain_valid == mutant_valid);
            if (plain_valid) begin
                assert (plain_id == mutant_id && plain_lane == mutant_lane);
                assert (plain_keep == mutant_keep && plain_age == mutant_age);
                assert (plain_mv_x == mutant_mv_x && plain_mv_y == mutant_mv_y);
                assert (((plain_cost ^ mutant_cost) & ~allowed) == 176'd0);
            end
        end

    // ========================================================================
    // Stage registers
    // ========================================================================

    // The negative run leaves these out, so that its trace ends at the
    // candidate bus
`ifndef PORTS_ONLY

    // Registers without reset power up apart on the two sides. Each stage
    // loads them at the edge that sets its valid, so they agree wherever
    // that valid is set.
`define SAME(name) (u_plain.name == u_mutant.name)

    always @(*)
        if (!initial_cycle) begin
            assert (`SAME(lookup_valid) && `SAME(read_valid) && `SAME(compare_valid) && `SAME(filter_valid));
            if (u_plain.lookup_valid) begin
                assert (`SAME(lookup_pointer) && `SAME(lookup_full) && `SAME(lookup_forward_way));
                assert (`SAME(lookup_forward_entry) && `SAME(lookup_tag) && `SAME(lookup_x) && `SAME(lookup_y));
                assert (`SAME(lookup_target_x) && `SAME(lookup_target_y));
                assert (`SAME(lookup_x_low) && `SAME(lookup_x_end) && `SAME(lookup_y_low) && `SAME(lookup_y_end));
                assert (`SAME(lookup_corner_offset_x) && `SAME(lookup_corner_offset_y));
                assert (`SAME(lookup_slope) && `SAME(lookup_active_row) && `SAME(lookup_active_column));
                assert (`SAME(lookup_sb128) && `SAME(lookup_id) && `SAME(lookup_lane));
            end
            if (u_plain.read_valid) begin
                assert (`SAME(read_entries) && `SAME(read_way_valid) && `SAME(read_pointer) && `SAME(read_tag));
                assert (`SAME(read_x) && `SAME(read_y) && `SAME(read_target_x) && `SAME(read_target_y));
                assert (`SAME(read_x_low) && `SAME(read_x_end) && `SAME(read_y_low) && `SAME(read_y_end));
                assert (`SAME(read_corner_offset_x) && `SAME(read_corner_offset_y));
                assert (`SAME(read_slope) && `SAME(read_active_row) && `SAME(read_threshold));
                assert (`SAME(read_sb128) && `SAME(read_id) && `SAME(read_lane));
            end
            if (u_plain.compare_valid) begin
                assert (`SAME(compare_pointer) && `SAME(compare_slope) && `SAME(compare_active_row));
                assert (`SAME(compare_threshold) && `SAME(compare_id) && `SAME(compare_lane));
            end
            if (u_plain.filter_valid) begin
                assert (`SAME(filter_pointer) && `SAME(filter_threshold) && `SAME(filter_id) && `SAME(filter_lane));
            end
        end

    genvar way;
    generate
        for (way = 0; way < 16; way = way + 1) begin : ways
            always @(*)
                if (!initial_cycle) begin
                    if (u_plain.compare_valid) begin
                        assert (`SAME(ways[way].u_way.compare_match) && `SAME(ways[way].u_way.compare_column));
                        assert (`SAME(ways[way].u_way.compare_row));
                        assert (`SAME(ways[way].u_way.compare_offset_x) && `SAME(ways[way].u_way.compare_offset_y));
                        assert (`SAME(ways[way].u_way.compare_mv_x) && `SAME(ways[way].u_way.compare_mv_y));
                    end
                    if (u_plain.filter_valid) begin
                        assert (`SAME(ways[way].u_way.filter_match) && `SAME(ways[way].u_way.filter_reach));
                        assert (`SAME(ways[way].u_way.filter_distance_x) && `SAME(ways[way].u_way.filter_distance_y));
                        assert (`SAME(ways[way].u_way.filter_negative_x) && `SAME(ways[way].u_way.filter_negative_y));
                        assert (`SAME(ways[way].u_way.filter_mv_x) && `SAME(ways[way].u_way.filter_mv_y));
                    end
                end
        end
    endgenerate
`undef SAME
`endif

endmodule
