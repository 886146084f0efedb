// ============================================================================
// hme_probe_xbar.v   Decode, per-bank probe queues and result slices
// ============================================================================

module hme_probe_xbar #(
    parameter TAG_BITS = 14
) (
    input  wire                       clk,
    input  wire                       reset_n,
    input  wire [7:0]                 gate_reset_n,
    input  wire                       test_mode,

    input  wire                       release_bundle,
    input  wire [7:0]                 stage_lane_valid,
    input  wire [8*(10+TAG_BITS)-1:0] stage_lane_hash,
    input  wire [71:0]                stage_lane_x,
    input  wire [71:0]                stage_lane_y,
    input  wire [8:0]                 stage_cu_x,
    input  wire [8:0]                 stage_cu_y,
    input  wire [3:0]                 stage_cu_w,
    input  wire [3:0]                 stage_cu_h,
    input  wire [9:0]                 stage_pred_x,
    input  wire [9:0]                 stage_pred_y,
    input  wire [7:0]                 stage_tag,
    input  wire [31:0]                stage_bank_count,
    input  wire [23:0]                stage_lane_rank,
    input  wire [63:0]                stage_lane_pointer,
    input  wire [63:0]                write_pointer,
    output wire [7:0]                 queue_pop,
    output wire [7:0]                 result_delivered,

    output wire [7:0]                 prb_valid,
    input  wire [7:0]                 prb_ready,
    output wire [55:0]                prb_bucket,
    output wire [8*TAG_BITS-1:0]      prb_tag,
    output wire [71:0]                prb_x,
    output wire [71:0]                prb_y,
    output wire [71:0]                prb_cu_x,
    output wire [71:0]                prb_cu_y,
    output wire [31:0]                prb_cu_w,
    output wire [31:0]                prb_cu_h,
    output wire [79:0]                prb_pred_x,
    output wire [79:0]                prb_pred_y,
    output wire [63:0]                prb_id,
    output wire [23:0]                prb_lane,

    input  wire [7:0]                 res_valid,
    output wire [7:0]                 res_ready,
    input  wire [63:0]                res_id,
    input  wire [23:0]                res_lane,
    input  wire [31:0]                res_cand_valid,
    input  wire [319:0]               res_mv_x,
    input  wire [319:0]               res_mv_y,
    input  wire [351:0]               res_cost,

    output wire [7:0]                 result_valid,
    input  wire [7:0]                 result_ready,
    output wire [63:0]                result_tag,
    output wire [23:0]                result_lane,
    output wire [31:0]                result_cand_valid,
    output wire [319:0]               result_mv_x,
    output wire [319:0]               result_mv_y,
    output wire [351:0]               result_cost
);

    localparam HASH_BITS = 10 + TAG_BITS;
    localparam LANE_BITS = 25 + TAG_BITS;

    // ========================================================================
    // Bank and queue entry of every lane
    // ========================================================================

    // Each entry's write enable and the lane that writes it are decoded
    // ahead of the decode register, so the queues' clock gates and data
    // multiplexers take them straight from flops.
    reg  [63:0]            lane_match;
    reg  [63:0]            lane_entry;
    reg  [7:0]             lane_rank;
    reg  [63:0]            entry_write;
    reg  [191:0]           entry_source;
    reg  [8*LANE_BITS-1:0] lane_data;

    integer bank;
    integer lane;
    integer entry;
    integer offset;

    always @* begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (bank = 0; bank < 8; bank = bank + 1)
                lane_match[8*bank+lane] = stage_lane_valid[lane] & (stage_lane_hash[lane*HASH_BITS +: 3] == bank[2:0]);
            // Entry of the lane, its rank past the pointer of its bank
            lane_rank = 8'd1 << stage_lane_rank[3*lane +: 3];
            for (entry = 0; entry < 8; entry = entry + 1) begin
                lane_entry[8*lane+entry] = 1'b0;
                for (offset = 0; offset < 8; offset = offset + 1)
                    lane_entry[8*lane+entry] = lane_entry[8*lane+entry]
                        | (stage_lane_pointer[8*lane + (entry - offset + 8) % 8] & lane_rank[offset]);
            end
            lane_data[lane*LANE_BITS +: LANE_BITS] = {stage_lane_y[9*lane +: 9],
                                                      stage_lane_x[9*lane +: 9],
                                                      stage_lane_hash[lane*HASH_BITS + 10 +: TAG_BITS],
                                                      stage_lane_hash[lane*HASH_BITS + 3 +: 7]};
        end
        // The lanes of one bank take consecutive entries from its pointer,
        // so the write enables follow from the pointer and the count alone.
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                entry_write[8*bank+entry] = 1'b0;
                for (offset = 0; offset < 8; offset = offset + 1)
                    entry_write[8*bank+entry] = entry_write[8*bank+entry]
                        | (write_pointer[8*bank + (entry - offset + 8) % 8] & (stage_bank_count[4*bank +: 4] > offset[3:0]));
                entry_source[3*(8*bank+entry) +: 3] = 3'd0;
                for (lane = 0; lane < 8; lane = lane + 1)
                    entry_source[3*(8*bank+entry) +: 3] = entry_source[3*(8*bank+entry) +: 3]
                        | ({3{lane_match[8*bank+lane] & lane_entry[8*lane+entry]}} & lane[2:0]);
            end
        end
    end

    // ========================================================================
    // Decode register
    // ========================================================================

    reg  [63:0]             decode_write;
    reg  [31:0]             decode_count;
    reg  [191:0]            decode_source;
    reg  [16*LANE_BITS-1:0] decode_lane;
    reg  [107:0]            decode_bundle;

    always @(posedge clk) begin
        if (!reset_n) begin
            decode_write <= 64'd0;
            decode_count <= 32'd0;
        end else begin
            decode_write <= release_bundle ? entry_write : 64'd0;
            decode_count <= release_bundle ? stage_bank_count : 32'd0;
        end
    end

    wire decode_clk;

    hme_clock_gate u_decode_clock_gate (
        .clk         (clk),
        .enable      (release_bundle),
        .test_enable (test_mode),
        .gated_clk   (decode_clk)
    );

    // Lane data and bundle fields are held twice, for the queues of the
    // west half of the spine (banks 0, 1, 4, 5) and of the east half, so
    // each copy drives 32 entries instead of 64.
    always @(posedge decode_clk) begin
        decode_source <= entry_source;
        decode_lane   <= {2{lane_data}};
        decode_bundle <= {2{stage_tag, stage_pred_y, stage_pred_x, stage_cu_h, stage_cu_w, stage_cu_y, stage_cu_x}};
    end

    // ========================================================================
    // Queue and result slice of every bank
    // ========================================================================

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : gen_bank
            hme_probe_queue #(
                .TAG_BITS (TAG_BITS)
            ) u_queue (
                .clk           (clk),
                .reset_n       (reset_n),
                .test_mode     (test_mode),
                .write_enable  (decode_write[8*index +: 8]),
                .write_source  (decode_source[24*index +: 24]),
                .write_count   (decode_count[4*index +: 4]),
                .write_lane    (decode_lane[((index % 4) / 2)*8*LANE_BITS +: 8*LANE_BITS]),
                .write_bundle  (decode_bundle[((index % 4) / 2)*54 +: 54]),
                .prb_valid     (prb_valid[index]),
                .prb_ready     (prb_ready[index]),
                .prb_bucket    (prb_bucket[7*index +: 7]),
                .prb_tag       (prb_tag[TAG_BITS*index +: TAG_BITS]),
                .prb_x         (prb_x[9*index +: 9]),
                .prb_y         (prb_y[9*index +: 9]),
                .prb_cu_x      (prb_cu_x[9*index +: 9]),
                .prb_cu_y      (prb_cu_y[9*index +: 9]),
                .prb_cu_w      (prb_cu_w[4*index +: 4]),
                .prb_cu_h      (prb_cu_h[4*index +: 4]),
                .prb_pred_x    (prb_pred_x[10*index +: 10]),
                .prb_pred_y    (prb_pred_y[10*index +: 10]),
                .prb_id        (prb_id[8*index +: 8]),
                .prb_lane      (prb_lane[3*index +: 3]),
                .credit_return (queue_pop[index])
            );

            wire [138:0] result_beat;

            hme_result_slice u_result_slice (
                .clk          (clk),
                .reset_n      (reset_n),
                .gate_reset_n (gate_reset_n[index]),
                .test_mode    (test_mode),
                .res_valid    (res_valid[index]),
                .res_ready    (res_ready[index]),
                .res_beat     ({res_id[8*index +: 8], res_lane[3*index +: 3], res_cand_valid[4*index +: 4],
                                res_mv_x[40*index +: 40], res_mv_y[40*index +: 40], res_cost[44*index +: 44]}),
                .result_valid (result_valid[index]),
                .result_ready (result_ready[index]),
                .result_beat  (result_beat),
                .delivered    (result_delivered[index])
            );

            assign {result_tag[8*index +: 8], result_lane[3*index +: 3], result_cand_valid[4*index +: 4],
                    result_mv_x[40*index +: 40], result_mv_y[40*index +: 40], result_cost[44*index +: 44]} = result_beat;
        end
    endgenerate

endmodule
