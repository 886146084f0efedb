// ============================================================================
// hme_sequencer.v   Probe input, front, release and frame barrier
// ============================================================================

module hme_sequencer #(
    parameter TAG_BITS    = 14,
    parameter QUEUE_DEPTH = 8
) (
    input  wire                      clk,
    input  wire                      reset_n,
    input  wire                      test_mode,

    input  wire                      probe_valid,
    output wire                      probe_ready,
    input  wire [7:0]                probe_lane_valid,
    input  wire [255:0]              probe_hash,
    input  wire [71:0]               probe_x,
    input  wire [71:0]               probe_y,
    input  wire [7:0]                probe_cu,
    input  wire [8:0]                probe_cu_x,
    input  wire [8:0]                probe_cu_y,
    input  wire [3:0]                probe_cu_w,
    input  wire [3:0]                probe_cu_h,
    input  wire [9:0]                probe_pred_x,
    input  wire [9:0]                probe_pred_y,
    input  wire                      probe_start,
    input  wire [7:0]                probe_tag,

    input  wire                      enable_applied,
    input  wire                      enable_rise,
    input  wire                      bist_running,
    input  wire [9:0]                shadow_tile_x0,
    input  wire [9:0]                shadow_tile_x1,
    input  wire [9:0]                shadow_tile_y0,
    input  wire [9:0]                shadow_tile_y1,
    input  wire                      shadow_sb128,
    output wire                      recon_open,
    output wire                      busy,
    output reg  [3:0]                accepted_lane_count,
    output reg  [3:0]                delivered_count,

    input  wire                      dispatch_last,
    input  wire [7:0]                dispatch_cu,
    output reg                       clear_request,
    output reg                       released_valid,
    output reg  [7:0]                released_cu,

    output wire                      release_bundle,
    output wire [7:0]                stage_lane_valid,
    output wire [8*(10+TAG_BITS)-1:0] stage_lane_hash,
    output wire [71:0]               stage_lane_x,
    output wire [71:0]               stage_lane_y,
    output wire [8:0]                stage_cu_x,
    output wire [8:0]                stage_cu_y,
    output wire [3:0]                stage_cu_w,
    output wire [3:0]                stage_cu_h,
    output wire [9:0]                stage_pred_x,
    output wire [9:0]                stage_pred_y,
    output wire [7:0]                stage_tag,
    output reg  [31:0]               stage_bank_count,
    output reg  [23:0]               stage_lane_rank,
    input  wire [7:0]                queue_pop,
    input  wire [7:0]                result_delivered,

    output reg  [9:0]                cfg_tile_x0,
    output reg  [9:0]                cfg_tile_x1,
    output reg  [9:0]                cfg_tile_y0,
    output reg  [9:0]                cfg_tile_y1,
    output reg                       cfg_sb128
);

    localparam       HASH_BITS   = 10 + TAG_BITS;
    localparam       BUNDLE_BITS = 215 + 8 * HASH_BITS;
    localparam [3:0] FREE_RESET  = QUEUE_DEPTH;

    function [3:0] popcount8;
        input [7:0] bits;
        integer     index;
        begin
            popcount8 = 4'd0;
            for (index = 0; index < 8; index = index + 1)
                popcount8 = popcount8 + {3'd0, bits[index]};
        end
    endfunction

    function [31:0] bank_count;
        input [7:0]             lane_valid;
        input [8*HASH_BITS-1:0] lane_hash;
        integer                 counted_bank;
        integer                 counted_lane;
        begin
            for (counted_bank = 0; counted_bank < 8; counted_bank = counted_bank + 1) begin
                bank_count[4*counted_bank +: 4] = 4'd0;
                for (counted_lane = 0; counted_lane < 8; counted_lane = counted_lane + 1)
                    if (lane_valid[counted_lane] && lane_hash[counted_lane*HASH_BITS +: 3] == counted_bank[2:0])
                        bank_count[4*counted_bank +: 4] = bank_count[4*counted_bank +: 4] + 4'd1;
            end
        end
    endfunction

    // ========================================================================
    // Probe input register with skid
    // ========================================================================

    wire [8*HASH_BITS-1:0] port_hash;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_port_hash
            assign port_hash[lane*HASH_BITS +: HASH_BITS] = probe_hash[32*lane +: HASH_BITS];
        end
    endgenerate

    wire [BUNDLE_BITS-1:0] port_bundle = {probe_tag, probe_start, probe_pred_y, probe_pred_x,
                                          probe_cu_h, probe_cu_w, probe_cu_y, probe_cu_x, probe_cu,
                                          probe_y, probe_x, port_hash, probe_lane_valid};

    reg                    skid_valid;
    reg  [BUNDLE_BITS-1:0] skid_bundle;
    reg                    input_valid;
    reg  [BUNDLE_BITS-1:0] input_bundle;
    reg                    stage_valid;
    reg  [BUNDLE_BITS-1:0] stage_bundle;

    wire probe_allowed = enable_applied & ~bist_running & ~skid_valid;

    assign probe_ready = reset_n & probe_allowed;

    // The clock gates load data registers only, so they leave the reset out.
    wire accept        = probe_valid & probe_ready;
    wire offered       = probe_valid & probe_allowed;
    wire stage_take    = ~stage_valid | release_bundle;
    wire input_advance = input_valid & stage_take;
    wire input_take    = ~input_valid | input_advance;
    wire skid_load     = offered & ~input_take;
    wire input_load    = input_take & (skid_valid | offered);

    always @(posedge clk) begin
        if (!reset_n)
            skid_valid <= 1'b0;
        else if (input_take)
            skid_valid <= 1'b0;
        else if (accept)
            skid_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (!reset_n)
            input_valid <= 1'b0;
        else if (input_take)
            input_valid <= skid_valid | accept;
    end

    wire skid_clk;
    wire input_clk;

    hme_clock_gate u_skid_clock_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_mode),
        .gated_clk   (skid_clk)
    );

    hme_clock_gate u_input_clock_gate (
        .clk         (clk),
        .enable      (input_load),
        .test_enable (test_mode),
        .gated_clk   (input_clk)
    );

    always @(posedge skid_clk) begin
        skid_bundle <= port_bundle;
    end


    // Lanes per bank are counted as a bundle enters, because the credit test
    // of the next cycle needs them straight from flops.
    reg  [31:0] skid_bank_count;
    reg  [31:0] input_bank_count;

    always @(posedge skid_clk) begin
        skid_bank_count <= bank_count(probe_lane_valid, port_hash);
    end

    always @(posedge input_clk) begin
        input_bundle     <= skid_valid ? skid_bundle : port_bundle;
        input_bank_count <= skid_valid ? skid_bank_count : bank_count(probe_lane_valid, port_hash);
    end

    integer bank;
    integer index;
    integer earlier;

    // ========================================================================
    // Rank of each lane among the lanes of its bank
    // ========================================================================

    wire [7:0]             input_lane_valid = input_bundle[7:0];
    wire [8*HASH_BITS-1:0] input_lane_hash  = input_bundle[8 +: 8*HASH_BITS];

    reg  [23:0] input_lane_rank;
    reg  [3:0]  input_lane_count;

    always @* begin
        for (index = 0; index < 8; index = index + 1) begin
            input_lane_rank[3*index +: 3] = 3'd0;
            for (earlier = 0; earlier < index; earlier = earlier + 1)
                if (input_lane_valid[earlier] && input_lane_hash[earlier*HASH_BITS +: 3] == input_lane_hash[index*HASH_BITS +: 3])
                    input_lane_rank[3*index +: 3] = input_lane_rank[3*index +: 3] + 3'd1;
        end
        input_lane_count = popcount8(input_lane_valid);
    end

    // ========================================================================
    // Sequencer stage
    // ========================================================================

    reg  [3:0] stage_lane_count;

    always @(posedge clk) begin
        if (!reset_n)
            stage_valid <= 1'b0;
        else if (stage_take)
            stage_valid <= input_valid;
    end

    wire stage_clk;

    hme_clock_gate u_stage_clock_gate (
        .clk         (clk),
        .enable      (input_advance),
        .test_enable (test_mode),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_bundle     <= input_bundle;
        stage_bank_count <= input_bank_count;
        stage_lane_rank  <= input_lane_rank;
        stage_lane_count <= input_lane_count;
    end

    wire [7:0] stage_cu;
    wire       stage_start;

    assign {stage_tag, stage_start, stage_pred_y, stage_pred_x, stage_cu_h, stage_cu_w,
            stage_cu_y, stage_cu_x, stage_cu, stage_lane_y, stage_lane_x, stage_lane_hash,
            stage_lane_valid} = stage_bundle;

    // ========================================================================
    // Release
    // ========================================================================

    reg         front_known;
    reg  [7:0]  front;
    reg         front_reached;
    reg         credit_ok;
    reg         barrier_go;
    reg  [9:0]  outstanding;
    reg  [31:0] free;
    reg  [31:0] free_reserved;
    reg  [31:0] free_next;

    wire new_front = stage_start | ~front_known;

    // The front test and the queue credits are registered for the bundle
    // that the stage will hold next, so the release is an AND of flops and
    // reaches the clock gates of the input, stage and decode registers in time.
    assign release_bundle = stage_valid & credit_ok & (stage_start ? barrier_go : front_reached);

    wire [7:0]  input_cu         = input_bundle[152 + 8*HASH_BITS +: 8];
    wire        front_known_next = ~enable_rise & (front_known | (release_bundle & new_front));
    reg  [7:0]  fits_released;
    reg  [7:0]  fits_held;
    reg  [7:0]  fits_loaded;
    reg  [7:0]  front_next;
    reg  [7:0]  front_ahead_next;

    // A last block dispatched at the same edge is newer than the bundle's own
    // load. The front plus one is selected first and the distance to either
    // candidate CU is formed beside it, to keep the subtraction off the release.
    always @* begin
        if (dispatch_last) begin
            front_next       = dispatch_cu;
            front_ahead_next = dispatch_cu + 8'd1;
        end else if (release_bundle & new_front) begin
            front_next       = stage_cu - 8'd1;
            front_ahead_next = stage_cu;
        end else begin
            front_next       = front;
            front_ahead_next = front + 8'd1;
        end
        for (bank = 0; bank < 8; bank = bank + 1) begin
            free_reserved[4*bank +: 4] = free[4*bank +: 4] - stage_bank_count[4*bank +: 4];
            free_next[4*bank +: 4]     = (release_bundle ? free_reserved[4*bank +: 4] : free[4*bank +: 4])
                                       + {3'd0, queue_pop[bank]};
            // A pop from a distant queue arrives late, so it only selects between two compares.
            if (queue_pop[bank]) begin
                fits_released[bank] = input_bank_count[4*bank +: 4] <= free_reserved[4*bank +: 4] + 4'd1;
                fits_held[bank]     = stage_bank_count[4*bank +: 4] <= free[4*bank +: 4] + 4'd1;
                fits_loaded[bank]   = input_bank_count[4*bank +: 4] <= free[4*bank +: 4] + 4'd1;
            end else begin
                fits_released[bank] = input_bank_count[4*bank +: 4] <= free_reserved[4*bank +: 4];
                fits_held[bank]     = stage_bank_count[4*bank +: 4] <= free[4*bank +: 4];
                fits_loaded[bank]   = input_bank_count[4*bank +: 4] <= free[4*bank +: 4];
            end
        end
    end

    wire [7:0] distance_to_input = front_ahead_next - input_cu;
    wire [7:0] distance_to_stage = front_ahead_next - stage_cu;
    wire [7:0] front_distance_next = input_advance ? distance_to_input : distance_to_stage;

    // Credits of the bundle that the stage holds next
    wire credit_ok_next = release_bundle ? &fits_released : (stage_valid ? &fits_held : &fits_loaded);

    always @(posedge clk) begin
        if (!reset_n) begin
            front_known   <= 1'b0;
            front         <= 8'd0;
            front_reached <= 1'b1;
            free          <= {8{FREE_RESET}};
            credit_ok     <= 1'b1;
        end else begin
            front_known   <= front_known_next;
            front         <= front_next;
            front_reached <= ~front_known_next | ~front_distance_next[7];
            free          <= free_next;
            credit_ok     <= credit_ok_next;
        end
    end

    // ========================================================================
    // Frame barrier
    // ========================================================================

    // The clear leaves one cycle ahead of the start bundle, so it reaches the
    // banks one edge before the bundle's first probe can.
    wire barrier_begin = stage_valid & stage_start & ~clear_request & ~barrier_go
                       & front_reached & (outstanding == 10'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            clear_request <= 1'b0;
            barrier_go    <= 1'b0;
        end else begin
            clear_request <= barrier_begin;
            barrier_go    <= clear_request | (barrier_go & ~release_bundle);
        end
    end

    // ========================================================================
    // Released CU
    // ========================================================================

    always @(posedge clk) begin
        if (!reset_n)
            released_valid <= 1'b0;
        else if (enable_rise)
            released_valid <= 1'b0;
        else if (release_bundle)
            released_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (!reset_n)
            released_cu <= 8'd0;
        else if (release_bundle)
            released_cu <= stage_cu;
    end

    // ========================================================================
    // Settings shadow
    // ========================================================================

    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_tile_x0 <= 10'd0;
            cfg_tile_x1 <= 10'd512;
            cfg_tile_y0 <= 10'd0;
            cfg_tile_y1 <= 10'd512;
            cfg_sb128   <= 1'b0;
        end else if (release_bundle & new_front) begin
            cfg_tile_x0 <= shadow_tile_x0;
            cfg_tile_x1 <= shadow_tile_x1;
            cfg_tile_y0 <= shadow_tile_y0;
            cfg_tile_y1 <= shadow_tile_y1;
            cfg_sb128   <= shadow_sb128;
        end
    end

    // ========================================================================
    // Results outstanding
    // ========================================================================

    // Both outcomes are summed ahead, so the release only selects.
    wire [9:0] outstanding_held  = outstanding - {6'd0, delivered_count};
    wire [9:0] outstanding_taken = outstanding_held + {6'd0, stage_lane_count};

    always @(posedge clk) begin
        if (!reset_n)
            outstanding <= 10'd0;
        else if (release_bundle)
            outstanding <= outstanding_taken;
        else
            outstanding <= outstanding_held;
    end

    // ========================================================================
    // Counts and status
    // ========================================================================

    reg [7:0] accepted_lanes;

    always @(posedge clk) begin
        if (!reset_n) begin
            accepted_lanes      <= 8'd0;
            accepted_lane_count <= 4'd0;
            delivered_count     <= 4'd0;
        end else begin
            accepted_lanes      <= accept ? probe_lane_valid : 8'd0;
            accepted_lane_count <= popcount8(accepted_lanes);
            delivered_count     <= popcount8(result_delivered);
        end
    end

    assign recon_open = ~bist_running & (enable_applied | skid_valid | input_valid | stage_valid);

    assign busy = skid_valid | input_valid | stage_valid | (outstanding != 10'd0) | clear_request | barrier_go;

endmodule
