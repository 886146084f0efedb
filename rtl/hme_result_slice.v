// ============================================================================
// hme_result_slice.v   Result FIFO between a bank and its lane
// ============================================================================

module hme_result_slice (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,

    input  wire         res_valid,
    output reg          res_ready,
    input  wire [138:0] res_beat,

    output wire         result_valid,
    input  wire         result_ready,
    output reg  [138:0] result_beat,

    output reg          delivered
);

    localparam BEAT_BITS    = 139;
    localparam BUFFER_DEPTH = 3;

    reg                            out_valid;
    reg  [2:0]                     occupancy;
    reg                            ready_previous;
    reg  [1:0]                     buffer_fill;
    reg  [1:0]                     buffer_write_pointer;
    reg  [1:0]                     buffer_read_pointer;
    wire [BUFFER_DEPTH*BEAT_BITS-1:0] buffer;

    assign result_valid = out_valid & reset_n;

    wire pop             = out_valid & result_ready;
    wire out_free        = ~out_valid | pop;
    wire buffer_nonempty = buffer_fill != 2'd0;
    wire out_load        = out_free & (buffer_nonempty | res_valid);
    wire buffer_read     = out_free & buffer_nonempty;
    wire buffer_write    = res_valid & ~(out_free & ~buffer_nonempty);

    // ========================================================================
    // Buffer behind the output register
    // ========================================================================

    genvar entry;
    generate
        for (entry = 0; entry < BUFFER_DEPTH; entry = entry + 1) begin : gen_entry
            localparam [1:0] INDEX = entry;

            reg  [BEAT_BITS-1:0] data;
            wire                 gated_clk;

            hme_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (buffer_write & (buffer_write_pointer == INDEX)),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= res_beat;
            end

            assign buffer[entry*BEAT_BITS +: BEAT_BITS] = data;
        end
    endgenerate

    wire [BEAT_BITS-1:0] buffer_head = buffer[buffer_read_pointer*BEAT_BITS +: BEAT_BITS];

    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_fill          <= 2'd0;
            buffer_write_pointer <= 2'd0;
            buffer_read_pointer  <= 2'd0;
        end else begin
            buffer_fill <= buffer_fill + {1'b0, buffer_write} - {1'b0, buffer_read};
            if (buffer_write)
                buffer_write_pointer <= (buffer_write_pointer == 2'd2) ? 2'd0 : buffer_write_pointer + 2'd1;
            if (buffer_read)
                buffer_read_pointer <= (buffer_read_pointer == 2'd2) ? 2'd0 : buffer_read_pointer + 2'd1;
        end
    end

    // ========================================================================
    // Output register
    // ========================================================================

    wire out_clk;

    hme_clock_gate u_out_clock_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        result_beat <= buffer_nonempty ? buffer_head : res_beat;
    end

    always @(posedge clk) begin
        if (!reset_n)
            out_valid <= 1'b0;
        else if (out_load)
            out_valid <= 1'b1;
        else if (pop)
            out_valid <= 1'b0;
    end

    // ========================================================================
    // Ready with a latency of two cycles
    // ========================================================================

    // Four entries cover the output register and the two beats that earlier
    // readies can still bring, so a lane taken every cycle never drops ready.
    wire [2:0] ready_base = occupancy + {2'd0, res_valid} + {2'd0, res_ready} + {2'd0, ready_previous};
    wire       ready_next = pop ? (ready_base <= 3'd4) : (ready_base <= 3'd3);

    always @(posedge clk) begin
        if (!reset_n) begin
            occupancy      <= 3'd0;
            res_ready      <= 1'b0;
            ready_previous <= 1'b0;
            delivered      <= 1'b0;
        end else begin
            occupancy      <= occupancy + {2'd0, res_valid} - {2'd0, pop};
            res_ready      <= ready_next;
            ready_previous <= res_ready;
            delivered      <= pop;
        end
    end

endmodule
