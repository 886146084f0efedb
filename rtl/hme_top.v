// ============================================================================
// hme_top.v   Spine of the hash match engine
// ============================================================================

module hme_top (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out,

    input  wire         recon_valid,
    output wire         recon_ready,
    input  wire [511:0] recon_data,
    input  wire [8:0]   recon_x,
    input  wire [8:0]   recon_y,
    input  wire [7:0]   recon_cu,
    input  wire         recon_last,
    input  wire         recon_start,

    input  wire         probe_valid,
    output wire         probe_ready,
    input  wire [7:0]   probe_lane_valid,
    input  wire [255:0] probe_hash,
    input  wire [71:0]  probe_x,
    input  wire [71:0]  probe_y,
    input  wire [7:0]   probe_cu,
    input  wire [8:0]   probe_cu_x,
    input  wire [8:0]   probe_cu_y,
    input  wire [3:0]   probe_cu_w,
    input  wire [3:0]   probe_cu_h,
    input  wire [9:0]   probe_pred_x,
    input  wire [9:0]   probe_pred_y,
    input  wire         probe_start,
    input  wire [7:0]   probe_tag,

    output wire [7:0]   result_valid,
    input  wire [7:0]   result_ready,
    output wire [63:0]  result_tag,
    output wire [23:0]  result_lane,
    output wire [31:0]  result_cand_valid,
    output wire [319:0] result_mv_x,
    output wire [319:0] result_mv_y,
    output wire [351:0] result_cost,

    input  wire         ref_in_valid,
    input  wire [511:0] ref_in_data,
    output wire         ref_out_valid,
    output wire [511:0] ref_out_data,

    input  wire         ring_in_valid,
    output wire         ring_in_ready,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    input  wire         ring_out_ready,
    output wire [47:0]  ring_out_data
);

    localparam WAYS     = 16;
    localparam TAG_BITS = (512 / WAYS - 18 < 22) ? 512 / WAYS - 18 : 22;

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_reset_n;
    wire ring_reset_core_n;
    wire ring_reset_n;
    wire ring_gate_reset_n;
    wire core_reset_ring_n;

    // The ready and valid outputs of each domain are gated by the last stage
    // of its reset, not by the test-mode bypass behind it, so that the reset
    // pins have no path to an output in functional mode. The gate and the
    // domain's logic change at the same edge there. The core adds a third
    // stage with a copy for each output group (recon, probe, ref_out and the
    // eight result lanes), since one register could not reach every pin
    // group through the core's reset tree within the output budget.

    wire        core_sync_n;
    wire [10:0] core_gates_n;

    hme_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_in_n   (core_rst_n),
        .test_mode  (test_mode),
        .rst_out_n  (),
        .rst_sync_n (core_sync_n)
    );

    hme_reset_fanout #(
        .GATES      (11)
    ) u_core_reset_fanout (
        .clk        (core_clk),
        .rst_in_n   (core_rst_n),
        .rst_sync_n (core_sync_n),
        .test_mode  (test_mode),
        .rst_out_n  (core_reset_n),
        .gate_n     (core_gates_n)
    );

    hme_reset_sync u_ring_reset_core_sync (
        .clk        (core_clk),
        .rst_in_n   (ring_rst_n),
        .test_mode  (test_mode),
        .rst_out_n  (ring_reset_core_n),
        .rst_sync_n ()
    );

    hme_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_in_n   (ring_rst_n),
        .test_mode  (test_mode),
        .rst_out_n  (ring_reset_n),
        .rst_sync_n (ring_gate_reset_n)
    );

    hme_reset_sync u_core_reset_ring_sync (
        .clk        (ring_clk),
        .rst_in_n   (core_rst_n),
        .test_mode  (test_mode),
        .rst_out_n  (core_reset_ring_n),
        .rst_sync_n ()
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // Chains are stitched after placement, so every scan output is 0 here.
    wire [15:0] bank_scan_out;

    assign scan_out = 17'd0;

    // ========================================================================
    // Hash generator
    // ========================================================================

    wire                recon_open;
    wire                clear_request;
    wire                start_allowed_valid;
    wire [7:0]          start_allowed_cu;
    wire                start_unlimited;
    wire                clear_front_unknown;
    wire [7:0]          clear_cu;
    wire                recon_accepted;
    wire                dispatch_last;
    wire [7:0]          dispatch_cu_plus_one;
    wire                hash_busy;
    wire [7:0]          ins_valid;
    wire                ins_clear;
    wire [6:0]          ins_bucket;
    wire [TAG_BITS-1:0] ins_tag;
    wire [8:0]          ins_x;
    wire [8:0]          ins_y;

    hme_hash_gen #(
        .TAG_BITS (TAG_BITS)
    ) u_hash_gen (
        .clk                  (core_clk),
        .reset_n              (core_reset_n),
        .gate_reset_n         (core_gates_n[0]),
        .test_mode            (test_mode),
        .recon_valid          (recon_valid),
        .recon_ready          (recon_ready),
        .recon_data           (recon_data),
        .recon_x              (recon_x),
        .recon_y              (recon_y),
        .recon_cu             (recon_cu),
        .recon_last           (recon_last),
        .recon_start          (recon_start),
        .recon_open           (recon_open),
        .clear_request        (clear_request),
        .start_allowed_valid  (start_allowed_valid),
        .start_allowed_cu     (start_allowed_cu),
        .start_unlimited      (start_unlimited),
        .clear_front_unknown  (clear_front_unknown),
        .clear_cu             (clear_cu),
        .recon_accepted       (recon_accepted),
        .dispatch_last        (dispatch_last),
        .dispatch_cu_plus_one (dispatch_cu_plus_one),
        .busy                 (hash_busy),
        .ins_valid            (ins_valid),
        .ins_clear            (ins_clear),
        .ins_bucket           (ins_bucket),
        .ins_tag              (ins_tag),
        .ins_x                (ins_x),
        .ins_y                (ins_y)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    wire                     status_enabled;
    wire                     status_bist_running;
    wire [9:0]               shadow_tile_x0;
    wire [9:0]               shadow_tile_x1;
    wire [9:0]               shadow_tile_y0;
    wire [9:0]               shadow_tile_y1;
    wire                     shadow_sb128;
    wire                     sequencer_busy;
    wire [3:0]               accepted_lane_count;
    wire [3:0]               delivered_count;
    wire                     release_bundle;
    wire [7:0]               stage_lane_valid;
    wire [8*(10+TAG_BITS)-1:0] stage_lane_hash;
    wire [71:0]              stage_lane_x;
    wire [71:0]              stage_lane_y;
    wire [8:0]               stage_cu_x;
    wire [8:0]               stage_cu_y;
    wire [3:0]               stage_cu_w;
    wire [3:0]               stage_cu_h;
    wire [9:0]               stage_pred_x;
    wire [9:0]               stage_pred_y;
    wire [7:0]               stage_tag;
    wire [31:0]              stage_bank_count;
    wire [23:0]              stage_lane_rank;
    wire [63:0]              stage_lane_pointer;
    wire [63:0]              write_pointer;
    wire [7:0]               queue_pop;
    wire [7:0]               result_delivered;
    wire [9:0]               cfg_tile_x0;
    wire [9:0]               cfg_tile_x1;
    wire [9:0]               cfg_tile_y0;
    wire [9:0]               cfg_tile_y1;
    wire                     cfg_sb128;

    hme_sequencer #(
        .TAG_BITS (TAG_BITS)
    ) u_sequencer (
        .clk                  (core_clk),
        .reset_n              (core_reset_n),
        .gate_reset_n         (core_gates_n[1]),
        .test_mode            (test_mode),
        .probe_valid          (probe_valid),
        .probe_ready          (probe_ready),
        .probe_lane_valid     (probe_lane_valid),
        .probe_hash           (probe_hash),
        .probe_x              (probe_x),
        .probe_y              (probe_y),
        .probe_cu             (probe_cu),
        .probe_cu_x           (probe_cu_x),
        .probe_cu_y           (probe_cu_y),
        .probe_cu_w           (probe_cu_w),
        .probe_cu_h           (probe_cu_h),
        .probe_pred_x         (probe_pred_x),
        .probe_pred_y         (probe_pred_y),
        .probe_start          (probe_start),
        .probe_tag            (probe_tag),
        .enable_applied       (status_enabled),
        .bist_running         (status_bist_running),
        .shadow_tile_x0       (shadow_tile_x0),
        .shadow_tile_x1       (shadow_tile_x1),
        .shadow_tile_y0       (shadow_tile_y0),
        .shadow_tile_y1       (shadow_tile_y1),
        .shadow_sb128         (shadow_sb128),
        .recon_open           (recon_open),
        .busy                 (sequencer_busy),
        .accepted_lane_count  (accepted_lane_count),
        .delivered_count      (delivered_count),
        .dispatch_last        (dispatch_last),
        .dispatch_cu_plus_one (dispatch_cu_plus_one),
        .clear_request        (clear_request),
        .start_allowed_valid  (start_allowed_valid),
        .start_allowed_cu     (start_allowed_cu),
        .start_unlimited      (start_unlimited),
        .clear_front_unknown  (clear_front_unknown),
        .clear_cu             (clear_cu),
        .release_bundle       (release_bundle),
        .stage_lane_valid     (stage_lane_valid),
        .stage_lane_hash      (stage_lane_hash),
        .stage_lane_x         (stage_lane_x),
        .stage_lane_y         (stage_lane_y),
        .stage_cu_x           (stage_cu_x),
        .stage_cu_y           (stage_cu_y),
        .stage_cu_w           (stage_cu_w),
        .stage_cu_h           (stage_cu_h),
        .stage_pred_x         (stage_pred_x),
        .stage_pred_y         (stage_pred_y),
        .stage_tag            (stage_tag),
        .stage_bank_count     (stage_bank_count),
        .stage_lane_rank      (stage_lane_rank),
        .stage_lane_pointer   (stage_lane_pointer),
        .write_pointer        (write_pointer),
        .queue_pop            (queue_pop),
        .result_delivered     (result_delivered),
        .cfg_tile_x0          (cfg_tile_x0),
        .cfg_tile_x1          (cfg_tile_x1),
        .cfg_tile_y0          (cfg_tile_y0),
        .cfg_tile_y1          (cfg_tile_y1),
        .cfg_sb128            (cfg_sb128)
    );

    // ========================================================================
    // Probe crossbar
    // ========================================================================

    wire [7:0]          prb_valid;
    wire [7:0]          prb_ready;
    wire [55:0]         prb_bucket;
    wire [8*TAG_BITS-1:0] prb_tag;
    wire [71:0]         prb_x;
    wire [71:0]         prb_y;
    wire [71:0]         prb_cu_x;
    wire [71:0]         prb_cu_y;
    wire [31:0]         prb_cu_w;
    wire [31:0]         prb_cu_h;
    wire [79:0]         prb_pred_x;
    wire [79:0]         prb_pred_y;
    wire [63:0]         prb_id;
    wire [23:0]         prb_lane;
    wire [7:0]          res_valid;
    wire [7:0]          res_ready;
    wire [63:0]         res_id;
    wire [23:0]         res_lane;
    wire [31:0]         res_cand_valid;
    wire [319:0]        res_mv_x;
    wire [319:0]        res_mv_y;
    wire [351:0]        res_cost;

    hme_probe_xbar #(
        .TAG_BITS (TAG_BITS)
    ) u_probe_xbar (
        .clk                (core_clk),
        .reset_n            (core_reset_n),
        .gate_reset_n       (core_gates_n[10:3]),
        .test_mode          (test_mode),
        .release_bundle     (release_bundle),
        .stage_lane_valid   (stage_lane_valid),
        .stage_lane_hash    (stage_lane_hash),
        .stage_lane_x       (stage_lane_x),
        .stage_lane_y       (stage_lane_y),
        .stage_cu_x         (stage_cu_x),
        .stage_cu_y         (stage_cu_y),
        .stage_cu_w         (stage_cu_w),
        .stage_cu_h         (stage_cu_h),
        .stage_pred_x       (stage_pred_x),
        .stage_pred_y       (stage_pred_y),
        .stage_tag          (stage_tag),
        .stage_bank_count   (stage_bank_count),
        .stage_lane_rank    (stage_lane_rank),
        .stage_lane_pointer (stage_lane_pointer),
        .write_pointer      (write_pointer),
        .queue_pop          (queue_pop),
        .result_delivered   (result_delivered),
        .prb_valid          (prb_valid),
        .prb_ready          (prb_ready),
        .prb_bucket         (prb_bucket),
        .prb_tag            (prb_tag),
        .prb_x              (prb_x),
        .prb_y              (prb_y),
        .prb_cu_x           (prb_cu_x),
        .prb_cu_y           (prb_cu_y),
        .prb_cu_w           (prb_cu_w),
        .prb_cu_h           (prb_cu_h),
        .prb_pred_x         (prb_pred_x),
        .prb_pred_y         (prb_pred_y),
        .prb_id             (prb_id),
        .prb_lane           (prb_lane),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_id             (res_id),
        .res_lane           (res_lane),
        .res_cand_valid     (res_cand_valid),
        .res_mv_x           (res_mv_x),
        .res_mv_y           (res_mv_y),
        .res_cost           (res_cost),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_tag         (result_tag),
        .result_lane        (result_lane),
        .result_cand_valid  (result_cand_valid),
        .result_mv_x        (result_mv_x),
        .result_mv_y        (result_mv_y),
        .result_cost        (result_cost)
    );

    // ========================================================================
    // Core control
    // ========================================================================

    wire        settings_request;
    wire        settings_enable;
    wire [9:0]  settings_tile_x0;
    wire [9:0]  settings_tile_x1;
    wire [9:0]  settings_tile_y0;
    wire [9:0]  settings_tile_y1;
    wire        settings_sb128;
    wire        settings_ack;
    wire        bist_request;
    wire        snapshot_request;
    wire        snapshot_ack;
    wire [31:0] snapshot_probes;
    wire [31:0] snapshot_inserts;
    wire [31:0] snapshot_results;
    wire        status_idle;
    wire        status_bist_done;
    wire        status_bist_pass;
    wire        status_bist_refused;
    wire        bist_start;
    wire [7:0]  bist_done;
    wire [7:0]  bist_fail;

    hme_core_control u_core_control (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .ring_reset_n        (ring_reset_core_n),
        .test_mode           (test_mode),
        .settings_request    (settings_request),
        .settings_enable     (settings_enable),
        .settings_tile_x0    (settings_tile_x0),
        .settings_tile_x1    (settings_tile_x1),
        .settings_tile_y0    (settings_tile_y0),
        .settings_tile_y1    (settings_tile_y1),
        .settings_sb128      (settings_sb128),
        .settings_ack        (settings_ack),
        .bist_request        (bist_request),
        .snapshot_request    (snapshot_request),
        .snapshot_ack        (snapshot_ack),
        .snapshot_probes     (snapshot_probes),
        .snapshot_inserts    (snapshot_inserts),
        .snapshot_results    (snapshot_results),
        .status_idle         (status_idle),
        .status_enabled      (status_enabled),
        .status_bist_running (status_bist_running),
        .status_bist_done    (status_bist_done),
        .status_bist_pass    (status_bist_pass),
        .status_bist_refused (status_bist_refused),
        .shadow_tile_x0      (shadow_tile_x0),
        .shadow_tile_x1      (shadow_tile_x1),
        .shadow_tile_y0      (shadow_tile_y0),
        .shadow_tile_y1      (shadow_tile_y1),
        .shadow_sb128        (shadow_sb128),
        .engine_busy         (sequencer_busy | hash_busy),
        .accepted_lane_count (accepted_lane_count),
        .recon_accepted      (recon_accepted),
        .delivered_count     (delivered_count),
        .bist_start          (bist_start),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail)
    );

    // ========================================================================
    // Ring node
    // ========================================================================

    hme_ring_node u_ring_node (
        .clk              (ring_clk),
        .reset_n          (ring_reset_n),
        .gate_reset_n     (ring_gate_reset_n),
        .core_reset_n     (core_reset_ring_n),
        .ring_in_valid    (ring_in_valid),
        .ring_in_ready    (ring_in_ready),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_ready   (ring_out_ready),
        .ring_out_data    (ring_out_data),
        .settings_request (settings_request),
        .settings_enable  (settings_enable),
        .settings_tile_x0 (settings_tile_x0),
        .settings_tile_x1 (settings_tile_x1),
        .settings_tile_y0 (settings_tile_y0),
        .settings_tile_y1 (settings_tile_y1),
        .settings_sb128   (settings_sb128),
        .settings_ack     (settings_ack),
        .bist_request     (bist_request),
        .snapshot_request (snapshot_request),
        .snapshot_ack     (snapshot_ack),
        .snapshot_probes  (snapshot_probes),
        .snapshot_inserts (snapshot_inserts),
        .snapshot_results (snapshot_results),
        .core_status      ({status_bist_refused, status_bist_pass, status_bist_done,
                            status_bist_running, status_enabled, status_idle})
    );

    // ========================================================================
    // Reference bus stages, one third and two thirds along the spine
    // ========================================================================

    wire         ref_stage1_valid;
    wire [511:0] ref_stage1_data;
    wire         ref_stage2_valid;

    hme_ref_pipe u_ref_stage1 (
        .clk       (core_clk),
        .reset_n   (core_reset_n),
        .test_mode (test_mode),
        .in_valid  (ref_in_valid),
        .in_data   (ref_in_data),
        .out_valid (ref_stage1_valid),
        .out_data  (ref_stage1_data)
    );

    hme_ref_pipe u_ref_stage2 (
        .clk       (core_clk),
        .reset_n   (core_reset_n),
        .test_mode (test_mode),
        .in_valid  (ref_stage1_valid),
        .in_data   (ref_stage1_data),
        .out_valid (ref_stage2_valid),
        .out_data  (ref_out_data)
    );

    assign ref_out_valid = ref_stage2_valid & core_gates_n[2];

    // ========================================================================
    // Banks
    // ========================================================================

    hme_bank u_bank0 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ins_valid      (ins_valid[0]),
        .ins_clear      (ins_clear),
        .ins_bucket     (ins_bucket),
        .ins_tag        (ins_tag),
        .ins_x          (ins_x),
        .ins_y          (ins_y),
        .prb_valid      (prb_valid[0]),
        .prb_ready      (prb_ready[0]),
        .prb_bucket     (prb_bucket[0 +: 7]),
        .prb_tag        (prb_tag[0*TAG_BITS +: TAG_BITS]),
        .prb_x          (prb_x[0 +: 9]),
        .prb_y          (prb_y[0 +: 9]),
        .prb_cu_x       (prb_cu_x[0 +: 9]),
        .prb_cu_y       (prb_cu_y[0 +: 9]),
        .prb_cu_w       (prb_cu_w[0 +: 4]),
        .prb_cu_h       (prb_cu_h[0 +: 4]),
        .prb_pred_x     (prb_pred_x[0 +: 10]),
        .prb_pred_y     (prb_pred_y[0 +: 10]),
        .prb_id         (prb_id[0 +: 8]),
        .prb_lane       (prb_lane[0 +: 3]),
        .res_valid      (res_valid[0]),
        .res_ready      (res_ready[0]),
        .res_id         (res_id[0 +: 8]),
        .res_lane       (res_lane[0 +: 3]),
        .res_cand_valid (res_cand_valid[0 +: 4]),
        .res_mv_x       (res_mv_x[0 +: 40]),
        .res_mv_y       (res_mv_y[0 +: 40]),
        .res_cost       (res_cost[0 +: 44]),
        .cfg_tile_x0    (cfg_tile_x0),
        .cfg_tile_x1    (cfg_tile_x1),
        .cfg_tile_y0    (cfg_tile_y0),
        .cfg_tile_y1    (cfg_tile_y1),
        .cfg_sb128      (cfg_sb128),
        .bist_start     (bist_start),
        .bist_done      (bist_done[0]),
        .bist_fail      (bist_fail[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[1:0]),
        .scan_out       (bank_scan_out[1:0])
    );

    hme_bank u_bank1 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ins_valid      (ins_valid[1]),
        .ins_clear      (ins_clear),
        .ins_bucket     (ins_bucket),
        .ins_tag        (ins_tag),
        .ins_x          (ins_x),
        .ins_y          (ins_y),
        .prb_valid      (prb_valid[1]),
        .prb_ready      (prb_ready[1]),
        .prb_bucket     (prb_bucket[7 +: 7]),
        .prb_tag        (prb_tag[1*TAG_BITS +: TAG_BITS]),
        .prb_x          (prb_x[9 +: 9]),
        .prb_y          (prb_y[9 +: 9]),
        .prb_cu_x       (prb_cu_x[9 +: 9]),
        .prb_cu_y       (prb_cu_y[9 +: 9]),
        .prb_cu_w       (prb_cu_w[4 +: 4]),
        .prb_cu_h       (prb_cu_h[4 +: 4]),
        .prb_pred_x     (prb_pred_x[10 +: 10]),
        .prb_pred_y     (prb_pred_y[10 +: 10]),
        .prb_id         (prb_id[8 +: 8]),
        .prb_lane       (prb_lane[3 +: 3]),
        .res_valid      (res_valid[1]),
        .res_ready      (res_ready[1]),
        .res_id         (res_id[8 +: 8]),
        .res_lane       (res_lane[3 +: 3]),
        .res_cand_valid (res_cand_valid[4 +: 4]),
        .res_mv_x       (res_mv_x[40 +: 40]),
        .res_mv_y       (res_mv_y[40 +: 40]),
        .res_cost       (res_cost[44 +: 44]),
        .cfg_tile_x0    (cfg_tile_x0),
        .cfg_tile_x1    (cfg_tile_x1),
        .cfg_tile_y0    (cfg_tile_y0),
        .cfg_tile_y1    (cfg_tile_y1),
        .cfg_sb128      (cfg_sb128),
        .bist_start     (bist_start),
        .bist_done      (bist_done[1]),
        .bist_fail      (bist_fail[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:2]),
        .scan_out       (bank_scan_out[3:2])
    );

    hme_bank u_bank2 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ins_valid      (ins_valid[2]),
        .ins_clear      (ins_clear),
        .ins_bucket     (ins_bucket),
        .ins_tag        (ins_tag),
        .ins_x          (ins_x),
        .ins_y          (ins_y),
        .prb_valid      (prb_valid[2]),
        .prb_ready      (prb_ready[2]),
        .prb_bucket     (prb_bucket[14 +: 7]),
        .prb_tag        (prb_tag[2*TAG_BITS +: TAG_BITS]),
        .prb_x          (prb_x[18 +: 9]),
        .prb_y          (prb_y[18 +: 9]),
        .prb_cu_x       (prb_cu_x[18 +: 9]),
        .prb_cu_y       (prb_cu_y[18 +: 9]),
        .prb_cu_w       (prb_cu_w[8 +: 4]),
        .prb_cu_h       (prb_cu_h[8 +: 4]),
        .prb_pred_x     (prb_pred_x[20 +: 10]),
        .prb_pred_y     (prb_pred_y[20 +: 10]),
        .prb_id         (prb_id[16 +: 8]),
        .prb_lane       (prb_lane[6 +: 3]),
        .res_valid      (res_valid[2]),
        .res_ready      (res_ready[2]),
        .res_id         (res_id[16 +: 8]),
        .res_lane       (res_lane[6 +: 3]),
        .res_cand_valid (res_cand_valid[8 +: 4]),
        .res_mv_x       (res_mv_x[80 +: 40]),
        .res_mv_y       (res_mv_y[80 +: 40]),
        .res_cost       (res_cost[88 +: 44]),
        .cfg_tile_x0    (cfg_tile_x0),
        .cfg_tile_x1    (cfg_tile_x1),
        .cfg_tile_y0    (cfg_tile_y0),
        .cfg_tile_y1    (cfg_tile_y1),
        .cfg_sb128      (cfg_sb128),
        .bist_start     (bist_start),
        .bist_done      (bist_done[2]),
        .bist_fail      (bist_fail[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[5:4]),
        .scan_out       (bank_scan_out[5:4])
    );

    hme_bank u_bank3 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ins_valid      (ins_valid[3]),
        .ins_clear      (ins_clear),
        .ins_bucket     (ins_bucket),
        .ins_tag        (ins_tag),
        .ins_x          (ins_x),
        .ins_y          (ins_y),
        .prb_valid      (prb_valid[3]),
        .prb_ready      (prb_ready[3]),
        .prb_bucket     (prb_bucket[21 +: 7]),
        .prb_tag        (prb_tag[3*TAG_BITS +: TAG_BITS]),
        .prb_x          (prb_x[27 +: 9]),
        .prb_y          (prb_y[27 +: 9]),
        .prb_cu_x       (prb_cu_x[27 +: 9]),
        .prb_cu_y       (prb_cu_y[27 +: 9]),
        .prb_cu_w       (prb_cu_w[12 +: 4]),
        .prb_cu_h       (prb_cu_h[12 +: 4]),
        .prb_pred_x     (prb_pred_x[30 +: 10]),
        .prb_pred_y     (prb_pred_y[30 +: 10]),
        .prb_id         (prb_id[24 +: 8]),
        .prb_lane       (prb_lane[9 +: 3]),
        .res_valid      (res_valid[3]),
        .res_ready      (res_ready[3]),
        .res_id         (res_id[24 +: 8]),
        .res_lane       (res_lane[9 +: 3]),
        .res_cand_valid (res_cand_valid[12 +: 4]),
        .res_mv_x       (res_mv_x[120 +: 40]),
        .res_mv_y       (res_mv_y[120 +: 40]),
        .res_cost       (res_cost[132 +: 44]),
        .cfg_tile_x0    (cfg_tile_x0),
        .cfg_tile_x1    (cfg_tile_x1),
        .cfg_tile_y0    (cfg_tile_y0),
        .cfg_tile_y1    (cfg_tile_y1),
        .cfg_sb128      (cfg_sb128),
        .bist_start     (bist_start),
        .bist_done      (bist_done[3]),
        .bist_fail      (bist_fail[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:6]),
        .scan_out       (bank_scan_out[7:6])
    );

    hme_bank u_bank4 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ins_valid      (ins_valid[4]),
        .ins_clear      (ins_clear),
        .ins_bucket     (ins_bucket),
        .ins_tag        (ins_tag),
        .ins_x          (ins_x),
        .ins_y          (ins_y),
        .prb_valid      (prb_valid[4]),
        .prb_ready      (prb_ready[4]),
        .prb_bucket     (prb_bucket[28 +: 7]),
        .prb_tag        (prb_tag[4*TAG_BITS +: TAG_BITS]),
        .prb_x          (prb_x[36 +: 9]),
        .prb_y          (prb_y[36 +: 9]),
        .prb_cu_x       (prb_cu_x[36 +: 9]),
        .prb_cu_y       (prb_cu_y[36 +: 9]),
        .prb_cu_w       (prb_cu_w[16 +: 4]),
        .prb_cu_h       (prb_cu_h[16 +: 4]),
        .prb_pred_x     (prb_pred_x[40 +: 10]),
        .prb_pred_y     (prb_pred_y[40 +: 10]),
        .prb_id         (prb_id[32 +: 8]),
        .prb_lane       (prb_lane[12 +: 3]),
        .res_valid      (res_valid[4]),
        .res_ready      (res_ready[4]),
        .res_id         (res_id[32 +: 8]),
        .res_lane       (res_lane[12 +: 3]),
        .res_cand_valid (res_cand_valid[16 +: 4]),
        .res_mv_x       (res_mv_x[160 +: 40]),
        .res_mv_y       (res_mv_y[160 +: 40]),
        .res_cost       (res_cost[176 +: 44]),
        .cfg_tile_x0    (cfg_tile_x0),
        .cfg_tile_x1    (cfg_tile_x1),
        .cfg_tile_y0    (cfg_tile_y0),
        .cfg_tile_y1    (cfg_tile_y1),
        .cfg_sb128      (cfg_sb128),
        .bist_start     (bist_start),
        .bist_done      (bist_done[4]),
        .bist_fail      (bist_fail[4]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[9:8]),
        .scan_out       (bank_scan_out[9:8])
    );

    hme_bank u_bank5 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ins_valid      (ins_valid[5]),
        .ins_clear      (ins_clear),
        .ins_bucket     (ins_bucket),
        .ins_tag        (ins_tag),
        .ins_x          (ins_x),
        .ins_y          (ins_y),
        .prb_valid      (prb_valid[5]),
        .prb_ready      (prb_ready[5]),
        .prb_bucket     (prb_bucket[35 +: 7]),
        .prb_tag        (prb_tag[5*TAG_BITS +: TAG_BITS]),
        .prb_x          (prb_x[45 +: 9]),
        .prb_y          (prb_y[45 +: 9]),
        .prb_cu_x       (prb_cu_x[45 +: 9]),
        .prb_cu_y       (prb_cu_y[45 +: 9]),
        .prb_cu_w       (prb_cu_w[20 +: 4]),
        .prb_cu_h       (prb_cu_h[20 +: 4]),
        .prb_pred_x     (prb_pred_x[50 +: 10]),
        .prb_pred_y     (prb_pred_y[50 +: 10]),
        .prb_id         (prb_id[40 +: 8]),
        .prb_lane       (prb_lane[15 +: 3]),
        .res_valid      (res_valid[5]),
        .res_ready      (res_ready[5]),
        .res_id         (res_id[40 +: 8]),
        .res_lane       (res_lane[15 +: 3]),
        .res_cand_valid (res_cand_valid[20 +: 4]),
        .res_mv_x       (res_mv_x[200 +: 40]),
        .res_mv_y       (res_mv_y[200 +: 40]),
        .res_cost       (res_cost[220 +: 44]),
        .cfg_tile_x0    (cfg_tile_x0),
        .cfg_tile_x1    (cfg_tile_x1),
        .cfg_tile_y0    (cfg_tile_y0),
        .cfg_tile_y1    (cfg_tile_y1),
        .cfg_sb128      (cfg_sb128),
        .bist_start     (bist_start),
        .bist_done      (bist_done[5]),
        .bist_fail      (bist_fail[5]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:10]),
        .scan_out       (bank_scan_out[11:10])
    );

    hme_bank u_bank6 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ins_valid      (ins_valid[6]),
        .ins_clear      (ins_clear),
        .ins_bucket     (ins_bucket),
        .ins_tag        (ins_tag),
        .ins_x          (ins_x),
        .ins_y          (ins_y),
        .prb_valid      (prb_valid[6]),
        .prb_ready      (prb_ready[6]),
        .prb_bucket     (prb_bucket[42 +: 7]),
        .prb_tag        (prb_tag[6*TAG_BITS +: TAG_BITS]),
        .prb_x          (prb_x[54 +: 9]),
        .prb_y          (prb_y[54 +: 9]),
        .prb_cu_x       (prb_cu_x[54 +: 9]),
        .prb_cu_y       (prb_cu_y[54 +: 9]),
        .prb_cu_w       (prb_cu_w[24 +: 4]),
        .prb_cu_h       (prb_cu_h[24 +: 4]),
        .prb_pred_x     (prb_pred_x[60 +: 10]),
        .prb_pred_y     (prb_pred_y[60 +: 10]),
        .prb_id         (prb_id[48 +: 8]),
        .prb_lane       (prb_lane[18 +: 3]),
        .res_valid      (res_valid[6]),
        .res_ready      (res_ready[6]),
        .res_id         (res_id[48 +: 8]),
        .res_lane       (res_lane[18 +: 3]),
        .res_cand_valid (res_cand_valid[24 +: 4]),
        .res_mv_x       (res_mv_x[240 +: 40]),
        .res_mv_y       (res_mv_y[240 +: 40]),
        .res_cost       (res_cost[264 +: 44]),
        .cfg_tile_x0    (cfg_tile_x0),
        .cfg_tile_x1    (cfg_tile_x1),
        .cfg_tile_y0    (cfg_tile_y0),
        .cfg_tile_y1    (cfg_tile_y1),
        .cfg_sb128      (cfg_sb128),
        .bist_start     (bist_start),
        .bist_done      (bist_done[6]),
        .bist_fail      (bist_fail[6]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[13:12]),
        .scan_out       (bank_scan_out[13:12])
    );

    hme_bank u_bank7 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .ins_valid      (ins_valid[7]),
        .ins_clear      (ins_clear),
        .ins_bucket     (ins_bucket),
        .ins_tag        (ins_tag),
        .ins_x          (ins_x),
        .ins_y          (ins_y),
        .prb_valid      (prb_valid[7]),
        .prb_ready      (prb_ready[7]),
        .prb_bucket     (prb_bucket[49 +: 7]),
        .prb_tag        (prb_tag[7*TAG_BITS +: TAG_BITS]),
        .prb_x          (prb_x[63 +: 9]),
        .prb_y          (prb_y[63 +: 9]),
        .prb_cu_x       (prb_cu_x[63 +: 9]),
        .prb_cu_y       (prb_cu_y[63 +: 9]),
        .prb_cu_w       (prb_cu_w[28 +: 4]),
        .prb_cu_h       (prb_cu_h[28 +: 4]),
        .prb_pred_x     (prb_pred_x[70 +: 10]),
        .prb_pred_y     (prb_pred_y[70 +: 10]),
        .prb_id         (prb_id[56 +: 8]),
        .prb_lane       (prb_lane[21 +: 3]),
        .res_valid      (res_valid[7]),
        .res_ready      (res_ready[7]),
        .res_id         (res_id[56 +: 8]),
        .res_lane       (res_lane[21 +: 3]),
        .res_cand_valid (res_cand_valid[28 +: 4]),
        .res_mv_x       (res_mv_x[280 +: 40]),
        .res_mv_y       (res_mv_y[280 +: 40]),
        .res_cost       (res_cost[308 +: 44]),
        .cfg_tile_x0    (cfg_tile_x0),
        .cfg_tile_x1    (cfg_tile_x1),
        .cfg_tile_y0    (cfg_tile_y0),
        .cfg_tile_y1    (cfg_tile_y1),
        .cfg_sb128      (cfg_sb128),
        .bist_start     (bist_start),
        .bist_done      (bist_done[7]),
        .bist_fail      (bist_fail[7]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:14]),
        .scan_out       (bank_scan_out[15:14])
    );

endmodule
