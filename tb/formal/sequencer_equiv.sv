// ============================================================================
// sequencer_equiv.sv   Miter of the sequencer with and without the BIST term
// ============================================================================

module sequencer_equiv (
    input  wire           reset_n,
    input  wire           ring_reset_n,
    input  wire           gate_reset_n,
    input  wire           test_mode,
    input  wire           probe_valid,
    input  wire [7:0]     probe_lane_valid,
    input  wire [255:0]   probe_hash,
    input  wire [71:0]    probe_x,
    input  wire [71:0]    probe_y,
    input  wire [7:0]     probe_cu,
    input  wire [8:0]     probe_cu_x,
    input  wire [8:0]     probe_cu_y,
    input  wire [3:0]     probe_cu_w,
    input  wire [3:0]     probe_cu_h,
    input  wire [9:0]     probe_pred_x,
    input  wire [9:0]     probe_pred_y,
    input  wire           probe_start,
    input  wire [7:0]     probe_tag,
    input  wire           settings_request,
    input  wire           settings_enable,
    input  wire [9:0]     settings_tile_x0,
    input  wire [9:0]     settings_tile_x1,
    input  wire [9:0]     settings_tile_y0,
    input  wire [9:0]     settings_tile_y1,
    input  wire           settings_sb128,
    input  wire           bist_request,
    input  wire           snapshot_request,
    input  wire           hash_busy,
    input  wire           recon_accepted,
    input  wire [7:0]     bist_done,
    input  wire [7:0]     bist_fail,
    input  wire           dispatch_last,
    input  wire [7:0]     dispatch_cu_plus_one,
    input  wire [7:0]     queue_pop,
    input  wire [7:0]     result_delivered
);

    wire clk;

    // Inputs change only at the rising clock edge. The configuration sets
    // the width of formal_clock to that of the concatenation.
    wire [563:0] watched = {reset_n, ring_reset_n, gate_reset_n, test_mode, probe_valid,
                           probe_lane_valid, probe_hash, probe_x, probe_y, probe_cu,
                           probe_cu_x, probe_cu_y, probe_cu_w, probe_cu_h, probe_pred_x,
                           probe_pred_y, probe_start, probe_tag, settings_request,
                           settings_enable, settings_tile_x0, settings_tile_x1,
                           settings_tile_y0, settings_tile_y1, settings_sb128,
                           bist_request, snapshot_request, hash_busy, recon_accepted,
                           bist_done, bist_fail, dispatch_last, dispatch_cu_plus_one,
                           queue_pop, result_delivered};

    formal_clock u_clock (
        .inputs (watched),
        .clk    (clk)
    );

    wire           original_probe_ready;
    wire           original_settings_ack;
    wire           original_snapshot_ack;
    wire [31:0]    original_snapshot_probes;
    wire [31:0]    original_snapshot_inserts;
    wire [31:0]    original_snapshot_results;
    wire           original_status_idle;
    wire           original_status_enabled;
    wire           original_status_bist_running;
    wire           original_status_bist_done;
    wire           original_status_bist_pass;
    wire           original_status_bist_refused;
    wire           original_recon_open;
    wire           original_bist_start;
    wire           original_clear_request;
    wire           original_start_allowed_valid;
    wire [7:0]     original_start_allowed_cu;
    wire           original_start_unlimited;
    wire           original_clear_front_unknown;
    wire [7:0]     original_clear_cu;
    wire           original_release_bundle;
    wire [7:0]     original_stage_lane_valid;
    wire [191:0]   original_stage_lane_hash;
    wire [71:0]    original_stage_lane_x;
    wire [71:0]    original_stage_lane_y;
    wire [8:0]     original_stage_cu_x;
    wire [8:0]     original_stage_cu_y;
    wire [3:0]     original_stage_cu_w;
    wire [3:0]     original_stage_cu_h;
    wire [9:0]     original_stage_pred_x;
    wire [9:0]     original_stage_pred_y;
    wire [7:0]     original_stage_tag;
    wire [31:0]    original_stage_bank_count;
    wire [23:0]    original_stage_lane_rank;
    wire [63:0]    original_stage_lane_pointer;
    wire [63:0]    original_write_pointer;
    wire [9:0]     original_cfg_tile_x0;
    wire [9:0]     original_cfg_tile_x1;
    wire [9:0]     original_cfg_tile_y0;
    wire [9:0]     original_cfg_tile_y1;
    wire           original_cfg_sb128;

    wire           mutant_probe_ready;
    wire           mutant_settings_ack;
    wire           mutant_snapshot_ack;
    wire [31:0]    mutant_snapshot_probes;
    wire [31:0]    mutant_snapshot_inserts;
    wire [31:0]    mutant_snapshot_results;
    wire           mutant_status_idle;
    wire           mutant_status_enabled;
    wire           mutant_status_bist_running;
    wire           mutant_status_bist_done;
    wire           mutant_status_bist_pass;
    wire           mutant_status_bist_refused;
    wire           mutant_recon_open;
    wire           mutant_bist_start;
    wire           mutant_clear_request;
    wire           mutant_start_allowed_valid;
    wire [7:0]     mutant_start_allowed_cu;
    wire           mutant_start_unlimited;
    wire           mutant_clear_front_unknown;
    wire [7:0]     mutant_clear_cu;
    wire           mutant_release_bundle;
    wire [7:0]     mutant_stage_lane_valid;
    wire [191:0]   mutant_stage_lane_hash;
    wire [71:0]    mutant_stage_lane_x;
    wire [71:0]    mutant_stage_lane_y;
    wire [8:0]     mutant_stage_cu_x;
    wire [8:0]     mutant_stage_cu_y;
    wire [3:0]     mutant_stage_cu_w;
    wire [3:0]     mutant_stage_cu_h;
    wire [9:0]     mutant_stage_pred_x;
    wire [9:0]     mutant_stage_pred_y;
    wire [7:0]     mutant_stage_tag;
    wire [31:0]    mutant_stage_bank_count;
    wire [23:0]    mutant_stage_lane_rank;
    wire [63:0]    mutant_stage_lane_pointer;
    wire [63:0]    mutant_write_pointer;
    wire [9:0]     mutant_cfg_tile_x0;
    wire [9:0]     mutant_cfg_tile_x1;
    wire [9:0]     mutant_cfg_tile_y0;
    wire [9:0]     mutant_cfg_tile_y1;
    wire           mutant_cfg_sb128;

    sequencer_control u_original (
        .*,
        .probe_ready         (original_probe_ready),
        .settings_ack        (original_settings_ack),
        .snapshot_ack        (original_snapshot_ack),
        .snapshot_probes     (original_snapshot_probes),
        .snapshot_inserts    (original_snapshot_inserts),
        .snapshot_results    (original_snapshot_results),
        .status_idle         (original_status_idle),
        .status_enabled      (original_status_enabled),
        .status_bist_running (original_status_bist_running),
        .status_bist_done    (original_status_bist_done),
        .status_bist_pass    (original_status_bist_pass),
        .status_bist_refused (original_status_bist_refused),
        .recon_open          (original_recon_open),
        .bist_start          (original_bist_start),
        .clear_request       (original_clear_request),
        .start_allowed_valid (original_start_allowed_valid),
        .start_allowed_cu    (original_start_allowed_cu),
        .start_unlimited     (original_start_unlimited),
        .clear_front_unknown (original_clear_front_unknown),
        .clear_cu            (original_clear_cu),
        .release_bundle      (original_release_bundle),
        .stage_lane_valid    (original_stage_lane_valid),
        .stage_lane_hash     (original_stage_lane_hash),
        .stage_lane_x        (original_stage_lane_x),
        .stage_lane_y        (original_stage_lane_y),
        .stage_cu_x          (original_stage_cu_x),
        .stage_cu_y          (original_stage_cu_y),
        .stage_cu_w          (original_stage_cu_w),
        .stage_cu_h          (original_stage_cu_h),
        .stage_pred_x        (original_stage_pred_x),
        .stage_pred_y        (original_stage_pred_y),
        .stage_tag           (original_stage_tag),
        .stage_bank_count    (original_stage_bank_count),
        .stage_lane_rank     (original_stage_lane_rank),
        .stage_lane_pointer  (original_stage_lane_pointer),
        .write_pointer       (original_write_pointer),
        .cfg_tile_x0         (original_cfg_tile_x0),
        .cfg_tile_x1         (original_cfg_tile_x1),
        .cfg_tile_y0         (original_cfg_tile_y0),
        .cfg_tile_y1         (original_cfg_tile_y1),
        .cfg_sb128           (original_cfg_sb128)
    );

    sequencer_control_mutant u_mutant (
        .*,
        .probe_ready         (mutant_probe_ready),
        .settings_ack        (mutant_settings_ack),
        .snapshot_ack        (mutant_snapshot_ack),
        .snapshot_probes     (mutant_snapshot_probes),
        .snapshot_inserts    (mutant_snapshot_inserts),
        .snapshot_results    (mutant_snapshot_results),
        .status_idle         (mutant_status_idle),
        .status_enabled      (mutant_status_enabled),
        .status_bist_running (mutant_status_bist_running),
        .status_bist_done    (mutant_status_bist_done),
        .status_bist_pass    (mutant_status_bist_pass),
        .status_bist_refused (mutant_status_bist_refused),
        .recon_open          (mutant_recon_open),
        .bist_start          (mutant_bist_start),
        .clear_request       (mutant_clear_request),
        .start_allowed_valid (mutant_start_allowed_valid),
        .start_allowed_cu    (mutant_start_allowed_cu),
        .start_unlimited     (mutant_start_unlimited),
        .clear_front_unknown (mutant_clear_front_unknown),
        .clear_cu            (mutant_clear_cu),
        .release_bundle      (mutant_release_bundle),
        .stage_lane_valid    (mutant_stage_lane_valid),
        .stage_lane_hash     (mutant_stage_lane_hash),
        .stage_lane_x        (mutant_stage_lane_x),
        .stage_lane_y        (mutant_stage_lane_y),
        .stage_cu_x          (mutant_stage_cu_x),
        .stage_cu_y          (mutant_stage_cu_y),
        .stage_cu_w          (mutant_stage_cu_w),
        .stage_cu_h          (mutant_stage_cu_h),
        .stage_pred_x        (mutant_stage_pred_x),
        .stage_pred_y        (mutant_stage_pred_y),
        .stage_tag           (mutant_stage_tag),
        .stage_bank_count    (mutant_stage_bank_count),
        .stage_lane_rank     (mutant_stage_lane_rank),
        .stage_lane_pointer  (mutant_stage_lane_pointer),
        .write_pointer       (mutant_write_pointer),
        .cfg_tile_x0         (mutant_cfg_tile_x0),
        .cfg_tile_x1         (mutant_cfg_tile_x1),
        .cfg_tile_y0         (mutant_cfg_tile_y0),
        .cfg_tile_y1         (mutant_cfg_tile_y1),
        .cfg_sb128           (mutant_cfg_sb128)
    );

    // ========================================================================
    // Reset and snapshot
    // ========================================================================

    // Reset for the first four cycles, every input free after them. The core
    // reset's minimum is far longer.
    reg  [2:0] start_cycle = 3'd0;
    wire       starting    = start_cycle < 3'd4;

    always @(posedge clk)
        if (starting)
            start_cycle <= start_cycle + 3'd1;

    always @(*)
        if (starting)
            assume (!reset_n);

    // Functional mode, as in the netlist's equivalence check. In test mode
    // every clock gate is open and the registers load whatever lies before
    // them, in both copies alike.
    always @(*)
        assume (!test_mode);

    // The snapshot registers have no reset and are defined from the first
    // snapshot on.
    reg snapshot_taken = 1'b0;

    always @(posedge clk)
        if (starting)
            snapshot_taken <= 1'b0;
        else if (u_original.u_core_control.snapshot_arrived)
            snapshot_taken <= 1'b1;

    // ========================================================================
    // Outputs
    // ========================================================================

    // The crossbar loads the stage's fields only with release_bundle, so they
    // are compared in those cycles. The stage registers have no reset.
    always @(*) begin
        if (!starting) begin
            assert (original_probe_ready         == mutant_probe_ready);
            assert (original_settings_ack        == mutant_settings_ack);
            assert (original_snapshot_ack        == mutant_snapshot_ack);
            assert (original_status_idle         == mutant_status_idle);
            assert (original_status_enabled      == mutant_status_enabled);
            assert (original_status_bist_running == mutant_status_bist_running);
            assert (original_status_bist_done    == mutant_status_bist_done);
            assert (original_status_bist_pass    == mutant_status_bist_pass);
            assert (original_status_bist_refused == mutant_status_bist_refused);
            assert (original_recon_open          == mutant_recon_open);
            assert (original_bist_start          == mutant_bist_start);
            assert (original_clear_request       == mutant_clear_request);
            assert (original_start_allowed_valid == mutant_start_allowed_valid);
            assert (original_start_allowed_cu    == mutant_start_allowed_cu);
            assert (original_start_unlimited     == mutant_start_unlimited);
            assert (original_clear_front_unknown == mutant_clear_front_unknown);
            assert (original_clear_cu            == mutant_clear_cu);
            assert (original_release_bundle      == mutant_release_bundle);
            assert (original_write_pointer       == mutant_write_pointer);
            assert (original_cfg_tile_x0         == mutant_cfg_tile_x0);
            assert (original_cfg_tile_x1         == mutant_cfg_tile_x1);
            assert (original_cfg_tile_y0         == mutant_cfg_tile_y0);
            assert (original_cfg_tile_y1         == mutant_cfg_tile_y1);
            assert (original_cfg_sb128           == mutant_cfg_sb128);
            if (snapshot_taken) begin
                assert (original_snapshot_probes  == mutant_snapshot_probes);
                assert (original_snapshot_inserts == mutant_snapshot_inserts);
                assert (original_snapshot_results == mutant_snapshot_results);
            end
            if (original_release_bundle) begin
                assert (original_stage_lane_valid   == mutant_stage_lane_valid);
                assert (original_stage_lane_hash    == mutant_stage_lane_hash);
                assert (original_stage_lane_x       == mutant_stage_lane_x);
                assert (original_stage_lane_y       == mutant_stage_lane_y);
                assert (original_stage_cu_x         == mutant_stage_cu_x);
                assert (original_stage_cu_y         == mutant_stage_cu_y);
                assert (original_stage_cu_w         == mutant_stage_cu_w);
                assert (original_stage_cu_h         == mutant_stage_cu_h);
                assert (original_stage_pred_x       == mutant_stage_pred_x);
                assert (original_stage_pred_y       == mutant_stage_pred_y);
                assert (original_stage_tag          == mutant_stage_tag);
                assert (original_stage_bank_count   == mutant_stage_bank_count);
                assert (original_stage_lane_rank    == mutant_stage_lane_rank);
                assert (original_stage_lane_pointer == mutant_stage_lane_pointer);
            end
        end
    end

    // The negative run leaves the lemmas out, so that its trace ends at a
    // difference of the outputs.
`ifndef OUTPUTS_ONLY

    // ========================================================================
    // Induction lemmas
    // ========================================================================

    // These hold in every state reached from the reset, and close the
    // induction, which could otherwise start from states in which the copies
    // disagree on registers that no output shows yet. Registers without reset
    // agree from the reset edge that flushes them, counted by start_cycle.
    localparam DEPTH = 6;

    wire [DEPTH-1:0] hold_valid = u_original.u_sequencer.hold_valid;
    wire [DEPTH-1:0] read_slot  = u_original.u_sequencer.read_slot;
    wire [DEPTH-1:0] write_slot = u_original.u_sequencer.write_slot;
    wire [DEPTH:0]   hold_count = {1'b0, hold_valid} ^ {hold_valid, 1'b1};

    reg  [DEPTH-1:0] entry_live;
    reg  [DEPTH-1:0] write_expected;
    integer          entry;
    integer          count;

    always @(*) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            entry_live[entry]     = 1'b0;
            write_expected[entry] = 1'b0;
            for (count = 0; count < DEPTH; count = count + 1)
                entry_live[entry] = entry_live[entry]
                                  | (hold_valid[count] & read_slot[(entry - count + DEPTH) % DEPTH]);
            for (count = 0; count <= DEPTH; count = count + 1)
                write_expected[entry] = write_expected[entry]
                                      | (hold_count[count] & read_slot[(entry - count + 2 * DEPTH) % DEPTH]);
        end
    end

    // Hold queue shape and BIST exclusion, on the unmutated copy
    always @(*) begin
        if (start_cycle != 3'd0) begin
            assert (read_slot != 0 && (read_slot & (read_slot - 1)) == 0);
            assert ((hold_valid & (hold_valid + 1)) == 0);
            assert (write_slot == write_expected);
            assert (!(original_status_enabled && original_status_bist_running));
            assert (!(original_status_enabled && original_status_idle));
        end
    end

    // The reset keeps the toggle receivers quiet
    always @(*)
        if (starting && start_cycle != 3'd0)
            assert (u_original.u_core_control.receiver_hold);

    // Registers of both copies
    `define SAME(path) (u_original.path == u_mutant.path)

    // From the first reset edge
    always @(*) begin
        if (start_cycle != 3'd0) begin
            assert (`SAME(u_sequencer.input_valid));
            assert (`SAME(u_sequencer.hold_valid));
            assert (`SAME(u_sequencer.write_slot));
            assert (`SAME(u_sequencer.read_slot));
            assert (`SAME(u_sequencer.stage_valid));
            assert (`SAME(u_sequencer.write_pointer));
            assert (`SAME(u_sequencer.write_pointer_after));
            assert (`SAME(u_sequencer.front_known));
            assert (`SAME(u_sequencer.unknown_released));
            assert (`SAME(u_sequencer.bundle_seen));
            assert (`SAME(u_sequencer.first_cu_cleared));
            assert (`SAME(u_sequencer.first_cu));
            assert (`SAME(u_sequencer.clear_front_unknown));
            assert (`SAME(u_sequencer.clear_cu));
            assert (`SAME(u_sequencer.front_ahead));
            assert (`SAME(u_sequencer.free_at_least));
            assert (`SAME(u_sequencer.released_lanes));
            assert (`SAME(u_sequencer.delivered_results));
            assert (`SAME(u_sequencer.clear_request));
            assert (`SAME(u_sequencer.barrier_go));
            assert (`SAME(u_sequencer.start_allowed_valid));
            assert (`SAME(u_sequencer.start_allowed_cu));
            assert (`SAME(u_sequencer.cfg_tile_x0));
            assert (`SAME(u_sequencer.cfg_tile_x1));
            assert (`SAME(u_sequencer.cfg_tile_y0));
            assert (`SAME(u_sequencer.cfg_tile_y1));
            assert (`SAME(u_sequencer.cfg_sb128));
            assert (`SAME(u_sequencer.accepted_lanes));
            assert (`SAME(u_sequencer.accepted_lane_count));
            assert (`SAME(u_sequencer.delivered_count));

            if (u_original.u_sequencer.stage_valid) begin
                assert (`SAME(u_sequencer.credit_ok));
                assert (`SAME(u_sequencer.front_reached));
                assert (`SAME(u_sequencer.stage_bundle));
                assert (`SAME(u_sequencer.stage_bank_count));
                assert (`SAME(u_sequencer.stage_at_least));
                assert (`SAME(u_sequencer.stage_lane_rank));
                assert (`SAME(u_sequencer.stage_lane_pointer));
                assert (`SAME(u_sequencer.stage_lane_count));
            end

            if (u_original.u_sequencer.input_valid) begin
                assert (`SAME(u_sequencer.input_bundle));
                assert (`SAME(u_sequencer.input_lane_banks));
                assert (`SAME(u_sequencer.input_count_banks));
                assert (`SAME(u_sequencer.input_lane_pairs));
            end

            assert (`SAME(u_core_control.receiver_hold));
            assert (`SAME(u_core_control.u_settings_request_sync.stage1));
            assert (`SAME(u_core_control.u_bist_request_sync.stage1));
            assert (`SAME(u_core_control.u_snapshot_request_sync.stage1));
            assert (`SAME(u_core_control.enable_request));
            assert (`SAME(u_core_control.shadow_tile_x0));
            assert (`SAME(u_core_control.shadow_tile_x1));
            assert (`SAME(u_core_control.shadow_tile_y0));
            assert (`SAME(u_core_control.shadow_tile_y1));
            assert (`SAME(u_core_control.shadow_sb128));
            assert (`SAME(u_core_control.bank_done));
            assert (`SAME(u_core_control.bank_fail));
            assert (`SAME(u_core_control.bank_started));
            assert (`SAME(u_core_control.bist_start));
            assert (`SAME(u_core_control.bist_ending));
            assert (`SAME(u_core_control.status_idle));
            assert (`SAME(u_core_control.status_enabled));
            assert (`SAME(u_core_control.status_bist_running));
            assert (`SAME(u_core_control.status_bist_done));
            assert (`SAME(u_core_control.status_bist_pass));
            assert (`SAME(u_core_control.status_bist_refused));
            assert (`SAME(u_core_control.busy_history));
            assert (`SAME(u_core_control.u_probes_counter.low));
            assert (`SAME(u_core_control.u_probes_counter.high));
            assert (`SAME(u_core_control.u_probes_counter.carry));
            assert (`SAME(u_core_control.u_inserts_counter.low));
            assert (`SAME(u_core_control.u_inserts_counter.high));
            assert (`SAME(u_core_control.u_inserts_counter.carry));
            assert (`SAME(u_core_control.u_results_counter.low));
            assert (`SAME(u_core_control.u_results_counter.high));
            assert (`SAME(u_core_control.u_results_counter.carry));
        end
    end

    // From the second reset edge, when the latches of the clock gates have
    // followed one low phase of the clock
    always @(*) begin
        if (start_cycle > 3'd1) begin
            assert (`SAME(u_sequencer.u_input_clock_gate.enable_latched));
            assert (`SAME(u_sequencer.u_stage_clock_gate.enable_latched));
            assert (`SAME(u_core_control.u_snapshot_clock_gate.enable_latched));
            assert (`SAME(u_core_control.u_settings_request_sync.stage2));
            assert (`SAME(u_core_control.u_bist_request_sync.stage2));
            assert (`SAME(u_core_control.u_snapshot_request_sync.stage2));
        end
    end

    // From the third reset edge
    always @(*) begin
        if (start_cycle > 3'd2) begin
            assert (`SAME(u_core_control.settings_request_seen));
            assert (`SAME(u_core_control.bist_request_seen));
            assert (`SAME(u_core_control.snapshot_request_seen));
        end
    end

    always @(*)
        if (!starting && snapshot_taken) begin
            assert (`SAME(u_core_control.snapshot_probes));
            assert (`SAME(u_core_control.snapshot_inserts));
            assert (`SAME(u_core_control.snapshot_results));
        end

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_slot
            always @(*) begin
                if (start_cycle > 3'd1)
                    assert (`SAME(u_sequencer.gen_hold[slot].u_entry_clock_gate.enable_latched));
                if (start_cycle != 3'd0 && entry_live[slot])
                    assert (`SAME(u_sequencer.gen_hold[slot].bundle));
            end
        end
    endgenerate

    `undef SAME

`endif

endmodule
