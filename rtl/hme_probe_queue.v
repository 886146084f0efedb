// ============================================================================
// hme_probe_queue.v   Eight-entry probe queue of one bank
// ============================================================================

module hme_probe_queue #(
    parameter TAG_BITS = 14
) (
    input  wire                       clk,
    input  wire                       reset_n,
    input  wire                       test_mode,

    input  wire [7:0]                 write_enable,
    input  wire [23:0]                write_source,
    input  wire [3:0]                 write_count,
    input  wire [8*(25+TAG_BITS)-1:0] write_lane,
    input  wire [53:0]                write_bundle,

    output wire                       prb_valid,
    input  wire                       prb_ready,
    output wire [6:0]                 prb_bucket,
    output wire [TAG_BITS-1:0]        prb_tag,
    output wire [8:0]                 prb_x,
    output wire [8:0]                 prb_y,
    output wire [8:0]                 prb_cu_x,
    output wire [8:0]                 prb_cu_y,
    output wire [3:0]                 prb_cu_w,
    output wire [3:0]                 prb_cu_h,
    output wire [9:0]                 prb_pred_x,
    output wire [9:0]                 prb_pred_y,
    output wire [7:0]                 prb_id,
    output wire [2:0]                 prb_lane,

    output wire                       credit_return
);

    localparam DEPTH      = 8;
    localparam LANE_BITS  = 25 + TAG_BITS;
    localparam ENTRY_BITS = LANE_BITS + 3 + 54;
    localparam COPIES     = 4;

    reg  [COPIES*DEPTH-1:0] read_select;
    reg  [3:0]              fill;
    reg                     nonempty;
    reg                     ready_delay1;
    reg                     ready_delay2;
    wire [DEPTH*ENTRY_BITS-1:0] entries;

    // Each copy of the read pointer moves on by one entry
    function [COPIES*DEPTH-1:0] rotate_copies;
        input [COPIES*DEPTH-1:0] selects;
        integer                  copy;
        begin
            for (copy = 0; copy < COPIES; copy = copy + 1)
                rotate_copies[copy*DEPTH +: DEPTH] = {selects[copy*DEPTH +: DEPTH-1], selects[copy*DEPTH + DEPTH-1]};
        end
    endfunction

    // ========================================================================
    // Entries, each written by the lane decoded onto it
    // ========================================================================

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
            wire [2:0]            lane_index = write_source[3*entry +: 3];
            reg  [LANE_BITS-1:0]  lane_data;
            reg  [ENTRY_BITS-1:0] data;
            wire                  gated_clk;
            integer               lane;

            always @* begin
                lane_data = {LANE_BITS{1'b0}};
                for (lane = 0; lane < 8; lane = lane + 1)
                    lane_data = lane_data | ({LANE_BITS{lane_index == lane[2:0]}} & write_lane[lane*LANE_BITS +: LANE_BITS]);
            end

            hme_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (write_enable[entry]),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= {write_bundle, lane_index, lane_data};
            end

            assign entries[entry*ENTRY_BITS +: ENTRY_BITS] = data;
        end
    endgenerate

    // ========================================================================
    // Pointers
    // ========================================================================

    // The bank's ready has a latency of two cycles.
    assign prb_valid     = nonempty & ready_delay2;
    assign credit_return = prb_valid;

    wire [3:0] fill_next = fill + write_count - {3'd0, prb_valid};

    always @(posedge clk) begin
        if (!reset_n) begin
            read_select   <= {COPIES{{{DEPTH-1{1'b0}}, 1'b1}}};
            fill          <= 4'd0;
            nonempty      <= 1'b0;
            ready_delay1  <= 1'b0;
            ready_delay2  <= 1'b0;
        end else begin
            read_select   <= prb_valid ? rotate_copies(read_select) : read_select;
            fill          <= fill_next;
            nonempty      <= fill_next != 4'd0;
            ready_delay1  <= prb_ready;
            ready_delay2  <= ready_delay1;
        end
    end

    // ========================================================================
    // Head to the bank
    // ========================================================================

    // The one-hot read pointer is held in four equal copies, each selecting
    // a quarter of the head bits, to keep their load small on the way to
    // the bank's pins. The entries are ORed in kept pairs, which holds the
    // multiplexer at two gates.
    reg  [4*ENTRY_BITS-1:0] pairs;
    reg  [DEPTH-1:0]        head_select;
    integer                 head_bit;
    integer                 pair;

    always @* begin
        for (head_bit = 0; head_bit < ENTRY_BITS; head_bit = head_bit + 1) begin
            head_select = read_select[(head_bit*COPIES/ENTRY_BITS)*DEPTH +: DEPTH];
            for (pair = 0; pair < 4; pair = pair + 1)
                pairs[pair*ENTRY_BITS + head_bit] = (head_select[2*pair] & entries[2*pair*ENTRY_BITS + head_bit])
                                                  | (head_select[2*pair+1] & entries[(2*pair+1)*ENTRY_BITS + head_bit]);
        end
    end

    (* keep *) wire [4*ENTRY_BITS-1:0] head_pairs = pairs;

    wire [ENTRY_BITS-1:0] head = head_pairs[0 +: ENTRY_BITS] | head_pairs[ENTRY_BITS +: ENTRY_BITS]
                               | head_pairs[2*ENTRY_BITS +: ENTRY_BITS] | head_pairs[3*ENTRY_BITS +: ENTRY_BITS];

    assign {prb_id, prb_pred_y, prb_pred_x, prb_cu_h, prb_cu_w, prb_cu_y, prb_cu_x,
            prb_lane, prb_y, prb_x, prb_tag, prb_bucket} = head;

endmodule
