// ============================================================================
// sequencer_control.v   Core control and sequencer, as the top joins them
// ============================================================================

module sequencer_control #(
    parameter TAG_BITS = 14
) (
    input  wire                        clk,
    input  wire                        reset_n,
    input  wire                        ring_reset_n,
    input  wire                        gate_reset_n,
    input  wire                        test_mode,

    // Probe port
    input  wire                        probe_valid,
    output wire                        probe_ready,
    input  wire [7:0]                  probe_lane_valid,
    input  wire [255:0]                probe_hash,
    input  wire [71:0]                 probe_x,
    input  wire [71:0]                 probe_y,
    input  wire [7:0]                  probe_cu,
    input  wire [8:0]                  probe_cu_x,
    input  wire [8:0]                  probe_cu_y,
    input  wire [3:0]                  probe_cu_w,
    input  wire [3:0]                  probe_cu_h,
    input  wire [9:0]                  probe_pred_x,
    input  wire [9:0]                  probe_pred_y,
    input  wire                        probe_start,
    input  wire [7:0]                  probe_tag,

    // Ring crossings
    input  wire                        settings_request,
    input  wire                        settings_enable,
    input  wire [9:0]                  settings_tile_x0,
    input  wire [9:0]                  settings_tile_x1,
    input  wire [9:0]                  settings_tile_y0,
    input  wire [9:0]                  settings_tile_y1,
    input  wire                        settings_sb128,
    output wire                        settings_ack,
    input  wire                        bist_request,
    input  wire                        snapshot_request,
    output wire                        snapshot_ack,
    output wire [31:0]                 snapshot_probes,
    output wire [31:0]                 snapshot_inserts,
    output wire [31:0]                 snapshot_results,
    output wire                        status_idle,
    output wire                        status_enabled,
    output wire                        status_bist_running,
    output wire                        status_bist_done,
    output wire                        status_bist_pass,
    output wire                        status_bist_refused,

    // Hash generator and banks
    input  wire                        hash_busy,
    input  wire                        recon_accepted,
    output wire                        recon_open,
    output wire                        bist_start,
    input  wire [7:0]                  bist_done,
    input  wire [7:0]                  bist_fail,

    // Dispatch and frame barrier
    input  wire                        dispatch_last,
    input  wire [7:0]                  dispatch_cu_plus_one,
    output wire                        clear_request,
    output wire                        start_allowed_valid,
    output wire [7:0]                  start_allowed_cu,
    output wire                        start_unlimited,
    output wire                        clear_front_unknown,
    output wire [7:0]                  clear_cu,

    // Crossbar
    output wire                        release_bundle,
    output wire [7:0]                  stage_lane_valid,
    output wire [8*(10+TAG_BITS)-1:0]  stage_lane_hash,
    output wire [71:0]                 stage_lane_x,
    output wire [71:0]                 stage_lane_y,
    output wire [8:0]                  stage_cu_x,
    output wire [8:0]                  stage_cu_y,
    output wire [3:0]                  stage_cu_w,
    output wire [3:0]                  stage_cu_h,
    output wire [9:0]                  stage_pred_x,
    output wire [9:0]                  stage_pred_y,
    output wire [7:0]                  stage_tag,
    output wire [31:0]                 stage_bank_count,
    output wire [23:0]                 stage_lane_rank,
    output wire [63:0]                 stage_lane_pointer,
    output wire [63:0]                 write_pointer,
    input  wire [7:0]                  queue_pop,
    input  wire [7:0]                  result_delivered,

    // Bank settings
    output wire [9:0]                  cfg_tile_x0,
    output wire [9:0]                  cfg_tile_x1,
    output wire [9:0]                  cfg_tile_y0,
    output wire [9:0]                  cfg_tile_y1,
    output wire                        cfg_sb128
);

    wire [9:0] shadow_tile_x0;
    wire [9:0] shadow_tile_x1;
    wire [9:0] shadow_tile_y0;
    wire [9:0] shadow_tile_y1;
    wire       shadow_sb128;
    wire       sequencer_busy;
    wire [3:0] accepted_lane_count;
    wire [3:0] delivered_count;

    hme_sequencer #(
        .TAG_BITS (TAG_BITS)
    ) u_sequencer (
        .clk                  (clk),
        .reset_n              (reset_n),
        .gate_reset_n         (gate_reset_n),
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

    hme_core_control u_core_control (
        .clk                 (clk),
        .reset_n             (reset_n),
        .ring_reset_n        (ring_reset_n),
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

endmodule
