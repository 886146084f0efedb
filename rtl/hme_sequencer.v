// ============================================================================
// hme_sequencer.v   Probe input, front, release and frame barrier
// ============================================================================

module hme_sequencer #(
    parameter TAG_BITS    = 14,
    parameter QUEUE_DEPTH = 8,
    parameter HOLD_DEPTH  = 6
) (
    input  wire                      clk,
    input  wire                      reset_n,
    input  wire                      gate_reset_n,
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
    input  wire [7:0]                dispatch_cu_plus_one,
    output reg                       clear_request,
    output reg                       start_allowed_valid,
    output reg  [7:0]                start_allowed_cu,
    output wire                      start_unlimited,
    output reg                       clear_front_unknown,
    output reg  [7:0]                clear_cu,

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
    output reg  [63:0]               stage_lane_pointer,
    output reg  [63:0]               write_pointer,
    input  wire [7:0]                queue_pop,
    input  wire [7:0]                result_delivered,

    output reg  [9:0]                cfg_tile_x0,
    output reg  [9:0]                cfg_tile_x1,
    output reg  [9:0]                cfg_tile_y0,
    output reg  [9:0]                cfg_tile_y1,
    output reg                       cfg_sb128
);

    localparam       HASH_BITS    = 10 + TAG_BITS;
    localparam       BUNDLE_BITS  = 215 + 8 * HASH_BITS;
    localparam [7:0] FREE_RESET   = {QUEUE_DEPTH{1'b1}};

    function automatic [3:0] popcount8;
        input [7:0] bits;
        integer     index;
        begin
            popcount8 = 4'd0;
            for (index = 0; index < 8; index = index + 1)
                popcount8 = popcount8 + {3'd0, bits[index]};
        end
    endfunction

    // Bank of each valid lane, one-hot at [8*lane + bank]
    function [63:0] lane_banks;
        input [7:0]             lane_valid;
        input [8*HASH_BITS-1:0] lane_hash;
        integer                 decoded_lane;
        integer                 decoded_bank;
        begin
            for (decoded_lane = 0; decoded_lane < 8; decoded_lane = decoded_lane + 1)
                for (decoded_bank = 0; decoded_bank < 8; decoded_bank = decoded_bank + 1)
                    lane_banks[8*decoded_lane + decoded_bank] = lane_valid[decoded_lane]
                        && lane_hash[decoded_lane*HASH_BITS +: 3] == decoded_bank[2:0];
        end
    endfunction

    // Lane j and a later lane l carry valid and share a bank, at bit
    // l*(l-1)/2 + j
    function [27:0] lane_pairs;
        input [7:0]             lane_valid;
        input [8*HASH_BITS-1:0] lane_hash;
        integer                 later;
        integer                 earlier;
        begin
            for (later = 1; later < 8; later = later + 1)
                for (earlier = 0; earlier < later; earlier = earlier + 1)
                    lane_pairs[later*(later-1)/2 + earlier] = lane_valid[earlier]
                        && lane_hash[earlier*HASH_BITS +: 3] == lane_hash[later*HASH_BITS +: 3];
        end
    endfunction

    // Bit k is set when at least k of the four bits are set
    function [4:0] at_least4;
        input [3:0] bits;
        begin
            at_least4[0] = 1'b1;
            at_least4[1] = |bits;
            at_least4[2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
                         | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
            at_least4[3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3])
                         | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
            at_least4[4] = &bits;
        end
    endfunction

    // Bit k is set when the two halves hold at least k between them
    function [8:1] at_least8;
        input [4:0] low;
        input [4:0] high;
        integer     total;
        integer     part;
        begin
            for (total = 1; total < 9; total = total + 1) begin
                at_least8[total] = 1'b0;
                for (part = 0; part < 5; part = part + 1)
                    if (total - part >= 0 && total - part < 5)
                        at_least8[total] = at_least8[total] | (low[part] & high[total-part]);
            end
        end
    endfunction

    function [3:0] thermometer_count;
        input [8:1] at_least;
        begin
            thermometer_count[3] = at_least[8];
            thermometer_count[2] = at_least[4] & ~at_least[8];
            thermometer_count[1] = (at_least[2] & ~at_least[4]) | (at_least[6] & ~at_least[8]);
            thermometer_count[0] = (at_least[1] & ~at_least[2]) | (at_least[3] & ~at_least[4])
                                 | (at_least[5] & ~at_least[6]) | (at_least[7] & ~at_least[8]);
        end
    endfunction

    // Bit k of a thermometer for any k, 1 below 1 and 0 above 8
    function at_least_bit;
        input [8:1] at_least;
        input integer total;
        begin
            if (total < 1)
                at_least_bit = 1'b1;
            else if (total > 8)
                at_least_bit = 1'b0;
            else
                at_least_bit = at_least[total];
        end
    endfunction

    function [2:0] count7;
        input [6:0] bits;
        begin
            count7 = ({2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]})
                   + ({2'd0, bits[3]} + {2'd0, bits[4]} + {2'd0, bits[5]})
                   + {2'd0, bits[6]};
        end
    endfunction

    // CU ahead of the front plus one, modulo 256
    function ahead;
        input [7:0] front_plus_one;
        input [7:0] cu;
        reg   [7:0] front_distance;
        begin
            front_distance = front_plus_one - cu;
            ahead          = front_distance[7];
        end
    endfunction

    // ========================================================================
    // Probe port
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

    reg                    input_valid;
    reg  [BUNDLE_BITS-1:0] input_bundle;
    reg                    stage_valid;
    reg  [BUNDLE_BITS-1:0] stage_bundle;

    integer index;

    // Bit k of the hold count is set while more than k bundles are held
    reg  [HOLD_DEPTH-1:0]  hold_valid;

    wire probe_allowed = enable_applied & ~bist_running & ~hold_valid[HOLD_DEPTH-1];

    assign probe_ready = gate_reset_n & probe_allowed;

    // The clock gates load data registers only, so they leave the reset out.
    wire accept        = probe_valid & probe_ready;
    wire stage_take    = ~stage_valid | release_bundle;
    wire input_advance = input_valid & stage_take;
    wire input_take    = ~input_valid | input_advance;
    wire hold_pop      = input_take & hold_valid[0];
    wire hold_open     = probe_allowed & (hold_valid[0] | ~input_take);
    wire hold_push     = accept & (hold_valid[0] | ~input_take);
    wire input_load    = input_take & (hold_valid[0] | probe_allowed);

    always @(posedge clk) begin
        if (!reset_n)
            input_valid <= 1'b0;
        else if (input_take)
            input_valid <= hold_valid[0] | accept;
    end

    // ========================================================================
    // Hold queue
    // ========================================================================

    // Bundles that the input register cannot take wait here, so that mode
    // decision can offer the bundles of the next CU while the blocks of
    // this one are inserted. The entry at the write slot loads the port
    // whenever the queue is open, whether or not a bundle is offered, which
    // keeps probe_valid off the clock gates.
    reg  [HOLD_DEPTH-1:0]  write_slot;
    reg  [HOLD_DEPTH-1:0]  read_slot;

    always @(posedge clk) begin
        if (!reset_n) begin
            hold_valid <= {HOLD_DEPTH{1'b0}};
            write_slot <= {{HOLD_DEPTH-1{1'b0}}, 1'b1};
            read_slot  <= {{HOLD_DEPTH-1{1'b0}}, 1'b1};
        end else begin
            if (hold_push & ~hold_pop)
                hold_valid <= {hold_valid[HOLD_DEPTH-2:0], 1'b1};
            else if (hold_pop & ~hold_push)
                hold_valid <= {1'b0, hold_valid[HOLD_DEPTH-1:1]};
            if (hold_push)
                write_slot <= {write_slot[HOLD_DEPTH-2:0], write_slot[HOLD_DEPTH-1]};
            if (hold_pop)
                read_slot <= {read_slot[HOLD_DEPTH-2:0], read_slot[HOLD_DEPTH-1]};
        end
    end

    wire [BUNDLE_BITS*HOLD_DEPTH-1:0] hold_bundles;

    genvar entry;
    generate
        for (entry = 0; entry < HOLD_DEPTH; entry = entry + 1) begin : gen_hold
            wire entry_clk;

            hme_clock_gate u_entry_clock_gate (
                .clk         (clk),
                .enable      (hold_open & write_slot[entry]),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            reg  [BUNDLE_BITS-1:0] bundle;

            always @(posedge entry_clk) begin
                bundle <= port_bundle;
            end

            assign hold_bundles[BUNDLE_BITS*entry +: BUNDLE_BITS] = bundle;
        end
    endgenerate

    // Head of the queue
    reg  [BUNDLE_BITS-1:0] head_bundle;

    always @* begin
        head_bundle = {BUNDLE_BITS{1'b0}};
        for (index = 0; index < HOLD_DEPTH; index = index + 1)
            head_bundle = head_bundle | ({BUNDLE_BITS{read_slot[index]}} & hold_bundles[BUNDLE_BITS*index +: BUNDLE_BITS]);
    end

    wire [7:0]             head_lane_valid = head_bundle[7:0];
    wire [8*HASH_BITS-1:0] head_hash       = head_bundle[8 +: 8*HASH_BITS];

    // ========================================================================
    // Input register
    // ========================================================================

    // Like the hold queue, the input register loads the port whenever it
    // can take a bundle, offered or not, to keep probe_valid off its clock
    // gate. Everything read from it behind the input is qualified by
    // input_valid or by the stage.
    wire input_clk;

    hme_clock_gate u_input_clock_gate (
        .clk         (clk),
        .enable      (input_load),
        .test_enable (test_mode),
        .gated_clk   (input_clk)
    );

    // Only the bank of each lane and the pairs of lanes that share a bank
    // are decoded ahead of the input register. It holds the banks twice, one
    // copy for the credit test and one for the pointers.
    reg  [63:0] input_lane_banks;
    reg  [63:0] input_count_banks;
    reg  [27:0] input_lane_pairs;

    always @(posedge input_clk) begin
        input_bundle      <= hold_valid[0] ? head_bundle : port_bundle;
        input_lane_banks  <= hold_valid[0] ? lane_banks(head_lane_valid, head_hash) : lane_banks(probe_lane_valid, port_hash);
        input_count_banks <= hold_valid[0] ? lane_banks(head_lane_valid, head_hash) : lane_banks(probe_lane_valid, port_hash);
        input_lane_pairs  <= hold_valid[0] ? lane_pairs(head_lane_valid, head_hash) : lane_pairs(probe_lane_valid, port_hash);
    end

    integer bank;
    integer earlier;
    integer total;

    // ========================================================================
    // Bank count and rank of each lane among the lanes of its bank
    // ========================================================================

    wire [7:0] input_lane_valid = input_bundle[7:0];

    reg  [63:0] input_at_least;
    reg  [31:0] input_bank_count;
    reg  [23:0] input_lane_rank;
    reg  [3:0]  input_lane_count;
    reg  [3:0]  low_lanes;
    reg  [3:0]  high_lanes;
    reg  [6:0]  earlier_pairs;

    // Counts as thermometers of two halves, two gates deep
    always @* begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (index = 0; index < 4; index = index + 1) begin
                low_lanes[index]  = input_count_banks[8*index + bank];
                high_lanes[index] = input_count_banks[8*(index+4) + bank];
            end
            input_at_least[8*bank +: 8]   = at_least8(at_least4(low_lanes), at_least4(high_lanes));
            input_bank_count[4*bank +: 4] = thermometer_count(input_at_least[8*bank +: 8]);
        end
        for (index = 0; index < 8; index = index + 1) begin
            earlier_pairs = 7'd0;
            for (earlier = 0; earlier < index; earlier = earlier + 1)
                earlier_pairs[earlier] = input_lane_pairs[index*(index-1)/2 + earlier];
            input_lane_rank[3*index +: 3] = count7(earlier_pairs);
        end
        input_lane_count = popcount8(input_lane_valid);
    end

    // ========================================================================
    // Queue write pointers
    // ========================================================================

    // The one-hot pointers after the release of the stage bundle are flops
    // of their own, loaded with the stage, so that the release only selects.
    // They are meaningful only while the stage holds a bundle. Each lane
    // takes the pointer of its bank as the bundle enters the stage.
    function [63:0] rotate_pointers;
        input [63:0] pointers;
        input [63:0] at_least;
        integer      rotated_bank;
        integer      position;
        integer      count;
        reg   [8:0]  one_hot;
        begin
            for (rotated_bank = 0; rotated_bank < 8; rotated_bank = rotated_bank + 1) begin
                one_hot[0] = ~at_least[8*rotated_bank];
                for (count = 1; count < 8; count = count + 1)
                    one_hot[count] = at_least[8*rotated_bank + count - 1] & ~at_least[8*rotated_bank + count];
                one_hot[8] = at_least[8*rotated_bank + 7];
                for (position = 0; position < 8; position = position + 1) begin
                    rotate_pointers[8*rotated_bank + position] = 1'b0;
                    for (count = 0; count < 9; count = count + 1)
                        rotate_pointers[8*rotated_bank + position] = rotate_pointers[8*rotated_bank + position]
                            | (one_hot[count] & pointers[8*rotated_bank + (position - count + 8) % 8]);
                end
            end
        end
    endfunction

    reg  [63:0] write_pointer_after;
    reg  [63:0] pointer_released;
    reg  [63:0] pointer_held;

    (* keep *) wire [63:0] after_released = rotate_pointers(write_pointer_after, input_at_least);
    (* keep *) wire [63:0] after_held     = rotate_pointers(write_pointer, input_at_least);

    always @* begin
        for (index = 0; index < 8; index = index + 1) begin
            pointer_released[8*index +: 8] = 8'd0;
            pointer_held[8*index +: 8]     = 8'd0;
            for (bank = 0; bank < 8; bank = bank + 1) begin
                pointer_released[8*index +: 8] = pointer_released[8*index +: 8]
                    | ({8{input_lane_banks[8*index + bank]}} & write_pointer_after[8*bank +: 8]);
                pointer_held[8*index +: 8]     = pointer_held[8*index +: 8]
                    | ({8{input_lane_banks[8*index + bank]}} & write_pointer[8*bank +: 8]);
            end
        end
    end

    (* keep *) wire [63:0] lane_pointer_released = pointer_released;
    (* keep *) wire [63:0] lane_pointer_held     = pointer_held;
    (* keep *) wire [63:0] input_lane_pointer    = release_bundle ? lane_pointer_released : lane_pointer_held;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer       <= {8{8'd1}};
            write_pointer_after <= {8{8'd1}};
        end else begin
            if (release_bundle)
                write_pointer <= write_pointer_after;
            if (input_advance)
                write_pointer_after <= release_bundle ? after_released : after_held;
        end
    end

    // ========================================================================
    // Sequencer stage
    // ========================================================================

    reg  [3:0]  stage_lane_count;
    reg  [63:0] stage_at_least;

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
        stage_bundle       <= input_bundle;
        stage_bank_count   <= input_bank_count;
        stage_at_least     <= input_at_least;
        stage_lane_rank    <= input_lane_rank;
        stage_lane_pointer <= input_lane_pointer;
        stage_lane_count   <= input_lane_count;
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
    reg         unknown_released;
    reg  [7:0]  front_ahead;
    reg         front_reached;
    reg         credit_ok;
    reg         barrier_go;
    reg  [63:0] free_at_least;

    // Only a start bundle reloads a known front. A bundle released with the
    // front unknown leaves it unknown, because the blocks of the CU before it
    // can still arrive after a core reset.
    wire new_front  = stage_start & front_known;
    wire front_open = ~front_known & ~unknown_released;

    // The front test and the queue credits are registered for the bundle
    // that the stage will hold next, so the release is an AND of flops and
    // reaches the clock gates of the input, stage and decode registers in time.
    assign release_bundle = stage_valid & credit_ok & (stage_start ? barrier_go : front_reached);

    wire [7:0]  input_cu         = input_bundle[152 + 8*HASH_BITS +: 8];
    wire        front_load       = release_bundle & new_front;
    wire        front_known_next = front_known | dispatch_last;
    reg  [7:0]  front_ahead_next;

    // The front is held plus one. A last block dispatched at the same edge
    // is newer than the bundle's own load.
    always @* begin
        if (dispatch_last)
            front_ahead_next = dispatch_cu_plus_one;
        else if (front_load)
            front_ahead_next = stage_cu;
        else
            front_ahead_next = front_ahead;
    end

    // ========================================================================
    // Bundles accepted since the core reset
    // ========================================================================

    reg        bundle_seen;
    reg  [7:0] first_cu;

    always @(posedge clk) begin
        if (!reset_n) begin
            bundle_seen <= 1'b0;
            first_cu    <= 8'd0;
        end else if (accept) begin
            bundle_seen <= 1'b1;
            if (!bundle_seen)
                first_cu <= probe_cu;
        end
    end

    assign start_unlimited = ~bundle_seen;

    // The bundles of the first CU after a core reset wait for no block while
    // the front is unknown, and after a clear sent against the unknown front
    // until that CU's own last block. Mode decision offers a CU's blocks only
    // after its results, and the CU before may have ended ahead of the reset.
    reg  first_cu_cleared;
    wire first_cu_free = first_cu_cleared | ~front_known_next;

    (* keep *) wire input_free = first_cu_free & (input_cu == first_cu);
    (* keep *) wire stage_free = first_cu_free & (stage_cu == first_cu);

    // The distances are kept nets formed from flops, so that synthesis
    // shares none of them under a late select. The front test is formed for
    // a release and for none, and the release selects.
    (* keep *) wire dispatch_to_input = ahead(dispatch_cu_plus_one, input_cu);
    (* keep *) wire dispatch_to_stage = ahead(dispatch_cu_plus_one, stage_cu);
    (* keep *) wire stage_to_input    = ahead(stage_cu, input_cu);
    (* keep *) wire front_to_input    = ahead(front_ahead, input_cu);
    (* keep *) wire front_to_stage    = ahead(front_ahead, stage_cu);

    wire input_ahead_released = dispatch_last ? dispatch_to_input : (new_front ? stage_to_input : front_to_input);
    wire stage_ahead_released = dispatch_last ? dispatch_to_stage : (~new_front & front_to_stage);
    wire input_ahead_held     = dispatch_last ? dispatch_to_input : front_to_input;
    wire stage_ahead_held     = dispatch_last ? dispatch_to_stage : front_to_stage;

    (* keep *) wire reached_released = input_valid ? input_free | (front_known_next & ~input_ahead_released)
                                                   : stage_free | (front_known_next & ~stage_ahead_released);
    (* keep *) wire reached_held     = (input_valid & ~stage_valid) ? input_free | (front_known_next & ~input_ahead_held)
                                                                    : stage_free | (front_known_next & ~stage_ahead_held);

    // Free entries and lane counts are thermometers (bit k set for at least
    // k), so compares and updates carry no chain. The room is the free
    // entries less the stage lanes, for k from -1 to 8. A pop from a
    // distant queue arrives late, so it only selects between two results.
    reg  [79:0] room_at_least;
    reg  [63:0] free_next;
    reg  [7:0]  released_fits;
    reg  [7:0]  released_fits_pop;
    reg  [7:0]  loaded_fits;
    reg  [7:0]  loaded_fits_pop;
    reg  [7:0]  held_fits;
    reg  [7:0]  held_fits_pop;
    reg         room;
    integer     lanes;

    always @* begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (total = -1; total < 9; total = total + 1) begin
                room = 1'b1;
                for (lanes = 1; lanes < 9; lanes = lanes + 1)
                    room = room & (~stage_at_least[8*bank + lanes - 1]
                                   | at_least_bit(free_at_least[8*bank +: 8], lanes + total));
                room = room & at_least_bit(free_at_least[8*bank +: 8], total);
                room_at_least[10*bank + total + 1] = room;
            end

            released_fits[bank]     = 1'b1;
            released_fits_pop[bank] = 1'b1;
            loaded_fits[bank]       = 1'b1;
            loaded_fits_pop[bank]   = 1'b1;
            for (total = 1; total < 9; total = total + 1) begin
                released_fits[bank]     = released_fits[bank] & (~input_at_least[8*bank + total - 1]
                                                                 | room_at_least[10*bank + total + 1]);
                released_fits_pop[bank] = released_fits_pop[bank] & (~input_at_least[8*bank + total - 1]
                                                                     | room_at_least[10*bank + total]);
                loaded_fits[bank]       = loaded_fits[bank] & (~input_at_least[8*bank + total - 1]
                                                             | at_least_bit(free_at_least[8*bank +: 8], total));
                loaded_fits_pop[bank]   = loaded_fits_pop[bank] & (~input_at_least[8*bank + total - 1]
                                                                 | at_least_bit(free_at_least[8*bank +: 8], total - 1));
                if (release_bundle)
                    free_next[8*bank + total - 1] = queue_pop[bank] ? room_at_least[10*bank + total]
                                                                    : room_at_least[10*bank + total + 1];
                else
                    free_next[8*bank + total - 1] = queue_pop[bank] ? at_least_bit(free_at_least[8*bank +: 8], total - 1)
                                                                    : free_at_least[8*bank + total - 1];
            end
            held_fits[bank]     = room_at_least[10*bank + 1];
            held_fits_pop[bank] = room_at_least[10*bank];
        end
    end

    // Kept nets, so that the release and the reset select last
    (* keep *) wire [63:0] free_at_least_next = free_next;
    (* keep *) wire [7:0]  fits_released      = (queue_pop & released_fits_pop) | (~queue_pop & released_fits);
    (* keep *) wire [7:0]  fits_held          = (queue_pop & held_fits_pop) | (~queue_pop & held_fits);
    (* keep *) wire [7:0]  fits_loaded        = (queue_pop & loaded_fits_pop) | (~queue_pop & loaded_fits);

    // Credits of the bundle that the stage holds next
    wire credit_ok_next = release_bundle ? &fits_released : (stage_valid ? &fits_held : &fits_loaded);

    always @(posedge clk) begin
        if (!reset_n) begin
            front_known      <= 1'b0;
            unknown_released <= 1'b0;
            front_ahead   <= 8'd1;
            front_reached <= 1'b1;
            free_at_least <= {8{FREE_RESET}};
            credit_ok     <= 1'b1;
        end else begin
            front_known      <= front_known_next;
            unknown_released <= unknown_released | (release_bundle & ~front_known);
            front_ahead   <= front_ahead_next;
            front_reached <= release_bundle ? reached_released : reached_held;
            free_at_least <= free_at_least_next;
            credit_ok     <= credit_ok_next;
        end
    end

    // ========================================================================
    // Results outstanding
    // ========================================================================

    // Lanes released and results delivered are counted apart, modulo 1024,
    // and compared, so that no sum of both lies behind the release.
    reg  [9:0] released_lanes;
    reg  [9:0] delivered_results;

    (* keep *) wire [9:0] released_lanes_taken = released_lanes + {6'd0, stage_lane_count};

    always @(posedge clk) begin
        if (!reset_n) begin
            released_lanes    <= 10'd0;
            delivered_results <= 10'd0;
        end else begin
            released_lanes    <= release_bundle ? released_lanes_taken : released_lanes;
            delivered_results <= delivered_results + {6'd0, delivered_count};
        end
    end

    wire results_outstanding = released_lanes != delivered_results;

    // ========================================================================
    // Frame barrier
    // ========================================================================

    // The clear leaves one cycle ahead of the start bundle, so it reaches the
    // banks one edge before the bundle's first probe can.
    wire barrier_begin = stage_valid & stage_start & ~clear_request & ~barrier_go
                       & front_reached & ~results_outstanding;

    always @(posedge clk) begin
        if (!reset_n) begin
            clear_request <= 1'b0;
            barrier_go    <= 1'b0;
        end else begin
            clear_request <= barrier_begin;
            barrier_go    <= clear_request | (barrier_go & ~release_bundle);
        end
    end

    // A clear sent against an unknown front can come ahead of the old
    // frame's last blocks, so the hash generator keeps them out of the table.
    always @(posedge clk) begin
        if (!reset_n) begin
            clear_front_unknown <= 1'b0;
            clear_cu            <= 8'd0;
        end else if (barrier_begin) begin
            clear_front_unknown <= ~front_known;
            clear_cu            <= stage_cu;
        end
    end

    // Only the first CU's start bundle can clear against an unknown front
    always @(posedge clk) begin
        if (!reset_n)
            first_cu_cleared <= 1'b0;
        else if (barrier_begin & ~front_known)
            first_cu_cleared <= 1'b1;
        else if (dispatch_last & (dispatch_cu_plus_one == first_cu + 8'd1))
            first_cu_cleared <= 1'b0;
    end

    // ========================================================================
    // Start block limit
    // ========================================================================

    // A start block may pass up to the CU of the newest bundle released or
    // held in the stage, and only below the CU of a held start bundle. The
    // held bundle lets traffic resume when a core reset has lost the start
    // bundle. The limit lags the stage by one cycle, which only delays a
    // start block.
    always @(posedge clk) begin
        if (!reset_n)
            start_allowed_valid <= 1'b0;
        else if (stage_valid)
            start_allowed_valid <= 1'b1;
    end

    // A kept net, so that the release selects last
    (* keep *) wire [7:0] held_limit = stage_start ? stage_cu - 8'd1 : stage_cu;

    always @(posedge clk) begin
        if (!reset_n)
            start_allowed_cu <= 8'd0;
        else if (stage_valid)
            start_allowed_cu <= release_bundle ? stage_cu : held_limit;
    end

    // ========================================================================
    // Settings shadow
    // ========================================================================

    // The shadow is applied at a frame start against a known front, and after
    // a core reset at the first bundle released or the first last block
    // dispatched, whichever comes first.
    wire settings_apply = (release_bundle & (new_front | front_open)) | (dispatch_last & front_open);

    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_tile_x0 <= 10'd0;
            cfg_tile_x1 <= 10'd512;
            cfg_tile_y0 <= 10'd0;
            cfg_tile_y1 <= 10'd512;
            cfg_sb128   <= 1'b0;
        end else if (settings_apply) begin
            cfg_tile_x0 <= shadow_tile_x0;
            cfg_tile_x1 <= shadow_tile_x1;
            cfg_tile_y0 <= shadow_tile_y0;
            cfg_tile_y1 <= shadow_tile_y1;
            cfg_sb128   <= shadow_sb128;
        end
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

    assign recon_open = ~bist_running & (enable_applied | hold_valid[0] | input_valid | stage_valid);

    assign busy = hold_valid[0] | input_valid | stage_valid | results_outstanding | clear_request | barrier_go;

endmodule
