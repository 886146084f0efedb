// ============================================================================
// hme_core_control.v   Core side of the ring crossings, BIST, counters
// ============================================================================

module hme_core_control (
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
    output wire        settings_ack,
    input  wire        bist_request,
    input  wire        snapshot_request,
    output wire        snapshot_ack,
    output reg  [31:0] snapshot_probes,
    output reg  [31:0] snapshot_inserts,
    output reg  [31:0] snapshot_results,

    output reg         status_idle,
    output reg         status_enabled,
    output reg         status_bist_running,
    output reg         status_bist_done,
    output reg         status_bist_pass,
    output reg         status_bist_refused,

    output reg  [9:0]  shadow_tile_x0,
    output reg  [9:0]  shadow_tile_x1,
    output reg  [9:0]  shadow_tile_y0,
    output reg  [9:0]  shadow_tile_y1,
    output reg         shadow_sb128,
    input  wire        engine_busy,
    input  wire [3:0]  accepted_lane_count,
    input  wire        recon_accepted,
    input  wire [3:0]  delivered_count,

    output reg         bist_start,
    input  wire [7:0]  bist_done,
    input  wire [7:0]  bist_fail
);

    // ========================================================================
    // Toggle receivers
    // ========================================================================

    // Each receiver follows its synchronizer while either side is in reset,
    // so a reset of one side alone never looks like a request. The hold is
    // registered to keep the reset tree off the enable and idle logic. The
    // cycle that it lags is safe because an event then only reaches registers
    // that the reset clears, and the ring sends nothing until it has seen
    // both resets end.
    reg receiver_hold;

    always @(posedge clk) begin
        receiver_hold <= ~reset_n | ~ring_reset_n;
    end

    wire settings_request_synced;
    wire bist_request_synced;
    wire snapshot_request_synced;

    hme_sync u_settings_request_sync (
        .clk (clk),
        .d   (settings_request),
        .q   (settings_request_synced)
    );

    hme_sync u_bist_request_sync (
        .clk (clk),
        .d   (bist_request),
        .q   (bist_request_synced)
    );

    hme_sync u_snapshot_request_sync (
        .clk (clk),
        .d   (snapshot_request),
        .q   (snapshot_request_synced)
    );

    reg settings_request_seen;
    reg bist_request_seen;
    reg snapshot_request_seen;

    always @(posedge clk) begin
        settings_request_seen <= settings_request_synced;
        bist_request_seen     <= bist_request_synced;
        snapshot_request_seen <= snapshot_request_synced;
    end

    wire settings_arrived = (settings_request_synced ^ settings_request_seen) & ~receiver_hold;
    wire bist_arrived     = (bist_request_synced ^ bist_request_seen) & ~receiver_hold;
    wire snapshot_arrived = (snapshot_request_synced ^ snapshot_request_seen) & ~receiver_hold;

    assign settings_ack = settings_request_seen;
    assign snapshot_ack = snapshot_request_seen;

    // ========================================================================
    // Settings and enable
    // ========================================================================

    reg enable_request;

    always @(posedge clk) begin
        if (!reset_n) begin
            enable_request <= 1'b0;
            shadow_tile_x0 <= 10'd0;
            shadow_tile_x1 <= 10'd512;
            shadow_tile_y0 <= 10'd0;
            shadow_tile_y1 <= 10'd512;
            shadow_sb128   <= 1'b0;
        end else if (settings_arrived) begin
            enable_request <= settings_enable;
            shadow_tile_x0 <= settings_tile_x0;
            shadow_tile_x1 <= settings_tile_x1;
            shadow_tile_y0 <= settings_tile_y0;
            shadow_tile_y1 <= settings_tile_y1;
            shadow_sb128   <= settings_sb128;
        end
    end

    // ========================================================================
    // BIST
    // ========================================================================

    reg  [7:0] bank_done;
    reg  [7:0] bank_fail;
    reg  [7:0] bank_started;
    reg        bist_ending;

    wire bist_accept = bist_arrived & status_idle;
    wire bist_refuse = bist_arrived & ~status_idle;

    // A bank's done stays high from its last run until it takes the new start.
    wire bist_finished = status_bist_running & ~bist_ending & (&bank_started) & (&bank_done);

    always @(posedge clk) begin
        if (!reset_n) begin
            bank_done <= 8'd0;
            bank_fail <= 8'd0;
        end else begin
            bank_done <= bist_done;
            bank_fail <= bist_fail;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            bank_started <= 8'd0;
        else if (bist_accept)
            bank_started <= 8'd0;
        else
            bank_started <= bank_started | ~bank_done;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            bist_start          <= 1'b0;
            bist_ending         <= 1'b0;
            status_bist_running <= 1'b0;
            status_bist_done    <= 1'b0;
            status_bist_pass    <= 1'b0;
            status_bist_refused <= 1'b0;
        end else begin
            bist_start  <= bist_accept;
            bist_ending <= bist_finished;
            if (bist_accept) begin
                status_bist_running <= 1'b1;
                status_bist_done    <= 1'b0;
                status_bist_pass    <= 1'b0;
                status_bist_refused <= 1'b0;
            end else begin
                if (bist_refuse)
                    status_bist_refused <= 1'b1;
                if (bist_finished)
                    status_bist_pass <= ~|bank_fail;
                // Done follows pass by a cycle, so the ring never sees done with a stale pass.
                if (bist_ending) begin
                    status_bist_running <= 1'b0;
                    status_bist_done    <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Enable and idle
    // ========================================================================

    wire enable_request_next = settings_arrived ? settings_enable : enable_request;
    wire bist_running_next   = bist_accept | (status_bist_running & ~bist_ending);
    wire enabled_next        = (bist_running_next | status_bist_running) ? status_enabled : enable_request_next;

    // The bank writes an insert two edges after taking it, so idle waits
    // for four quiet cycles before a BIST start can reach the macros. No new
    // work can arrive unseen, because both inputs are closed while disabled.
    reg  [3:0] busy_history;
    wire       quiet = ~|busy_history;

    always @(posedge clk) begin
        if (!reset_n) begin
            status_enabled <= 1'b0;
            busy_history   <= 4'hF;
            status_idle    <= 1'b0;
        end else begin
            status_enabled <= enabled_next;
            busy_history   <= {busy_history[2:0], engine_busy};
            status_idle    <= ~enabled_next & ~bist_running_next & quiet;
        end
    end

    // ========================================================================
    // Counters and snapshot
    // ========================================================================

    wire [31:0] probes_counter;
    wire [31:0] inserts_counter;
    wire [31:0] results_counter;

    hme_event_counter u_probes_counter (
        .clk       (clk),
        .reset_n   (reset_n),
        .increment (accepted_lane_count),
        .count     (probes_counter)
    );

    hme_event_counter u_inserts_counter (
        .clk       (clk),
        .reset_n   (reset_n),
        .increment ({3'd0, recon_accepted}),
        .count     (inserts_counter)
    );

    hme_event_counter u_results_counter (
        .clk       (clk),
        .reset_n   (reset_n),
        .increment (delivered_count),
        .count     (results_counter)
    );

    wire snapshot_clk;

    hme_clock_gate u_snapshot_clock_gate (
        .clk         (clk),
        .enable      (snapshot_arrived),
        .test_enable (test_mode),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot_probes  <= probes_counter;
        snapshot_inserts <= inserts_counter;
        snapshot_results <= results_counter;
    end

endmodule
