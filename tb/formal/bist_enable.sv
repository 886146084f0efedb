// ============================================================================
// bist_enable.sv   Engine enable and BIST never overlap
// ============================================================================

module bist_enable (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        ring_reset_n,
    input  wire        test_mode,
    input  wire        settings_request,
    input  wire        settings_enable,
    input  wire [9:0]  settings_tile_x0,
    input  wire [9:0]  settings_tile_x1,
    input  wire [9:0]  settings_tile_y0,
    input  wire [9:0]  settings_tile_y1,
    input  wire        settings_sb128,
    input  wire        bist_request,
    input  wire        snapshot_request,
    input  wire        engine_busy,
    input  wire [3:0]  accepted_lane_count,
    input  wire        recon_accepted,
    input  wire [3:0]  delivered_count,
    input  wire [7:0]  bist_done,
    input  wire [7:0]  bist_fail
);

    wire status_idle;
    wire status_enabled;
    wire status_bist_running;

    hme_core_control dut (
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
        .settings_ack        (),
        .bist_request        (bist_request),
        .snapshot_request    (snapshot_request),
        .snapshot_ack        (),
        .snapshot_probes     (),
        .snapshot_inserts    (),
        .snapshot_results    (),
        .status_idle         (status_idle),
        .status_enabled      (status_enabled),
        .status_bist_running (status_bist_running),
        .status_bist_done    (),
        .status_bist_pass    (),
        .status_bist_refused (),
        .shadow_tile_x0      (),
        .shadow_tile_x1      (),
        .shadow_tile_y0      (),
        .shadow_tile_y1      (),
        .shadow_sb128        (),
        .engine_busy         (engine_busy),
        .accepted_lane_count (accepted_lane_count),
        .recon_accepted      (recon_accepted),
        .delivered_count     (delivered_count),
        .bist_start          (),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail)
    );

    // Reset in the first cycle, every input free after it
    reg initial_cycle = 1'b1;

    always @(posedge clk)
        initial_cycle <= 1'b0;

    always @(*) begin
        if (initial_cycle)
            assume (!reset_n);
        else begin
            assert (!(status_enabled && status_bist_running));
            assert (!(status_enabled && status_idle));
        end
    end

endmodule
