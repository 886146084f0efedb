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

endmodule
