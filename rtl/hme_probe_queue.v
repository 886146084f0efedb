// ============================================================================
// hme_probe_queue.v   Eight-entry probe queue of one bank
// ============================================================================

module hme_probe_queue #(
    parameter TAG_BITS = 14
) (
    input  wire                       clk,
    input  wire                       reset_n,
    input  wire                       test_mode,

    input  wire [7:0]                 write_match,
    input  wire [7:0]                 write_enable,
    input  wire [63:0]                write_entry,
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

    reg  [2:0]              read_pointer;
    reg  [3:0]              fill;
    reg                     nonempty;
    reg                     ready_delay1;
    reg                     ready_delay2;
    wire [DEPTH*ENTRY_BITS-1:0] entries;

    // ========================================================================
    // Entries, each written by the lane decoded onto it
    // ========================================================================

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
            reg  [7:0]            select;
            reg  [LANE_BITS-1:0]  lane_data;
            reg  [2:0]            lane_index;
            reg  [ENTRY_BITS-1:0] data;
            wire                  gated_clk;
            integer               lane;

            always @* begin
                lane_data  = {LANE_BITS{1'b0}};
                lane_index = 3'd0;
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    select[lane] = write_match[lane] & write_entry[8*lane+entry];
                    lane_data    = lane_data | ({LANE_BITS{select[lane]}} & write_lane[lane*LANE_BITS +: LANE_BITS]);
                    lane_index   = lane_index | ({3{select[lane]}} & lane[2:0]);
                end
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
            read_pointer  <= 3'd0;
            fill          <= 4'd0;
            nonempty      <= 1'b0;
            ready_delay1  <= 1'b0;
            ready_delay2  <= 1'b0;
        end else begin
            read_pointer  <= read_pointer + {2'd0, prb_valid};
            fill          <= fill_next;
            nonempty      <= fill_next != 4'd0;
            ready_delay1  <= prb_ready;
            ready_delay2  <= ready_delay1;
        end
    end

    // ========================================================================
    // Head to the bank
    // ========================================================================

    wire [ENTRY_BITS-1:0] head = entries[read_pointer*ENTRY_BITS +: ENTRY_BITS];

    assign {prb_id, prb_pred_y, prb_pred_x, prb_cu_h, prb_cu_w, prb_cu_y, prb_cu_x,
            prb_lane, prb_y, prb_x, prb_tag, prb_bucket} = head;

endmodule
