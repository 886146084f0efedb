// ============================================================================
// hme_result_slice.v   Result FIFO between a bank and its lane
// ============================================================================

module hme_result_slice (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         gate_reset_n,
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
    localparam STATE_BITS   = 16;

    reg                            out_valid;
    reg  [2:0]                     occupancy;
    reg                            ready_previous;
    reg  [1:0]                     buffer_fill;
    reg  [1:0]                     buffer_write_pointer;
    reg  [1:0]                     buffer_read_pointer;
    reg  [BUFFER_DEPTH:0]          out_select;
    wire [BUFFER_DEPTH*BEAT_BITS-1:0] buffer;

    assign result_valid = out_valid & gate_reset_n;

    // Clock gate enables, selected by result_ready last
    wire buffer_nonempty = buffer_fill != 2'd0;
    wire out_load        = result_ready ? (buffer_nonempty | res_valid) : (~out_valid & (buffer_nonempty | res_valid));
    wire buffer_write    = result_ready ? (res_valid & buffer_nonempty) : (res_valid & (out_valid | buffer_nonempty));

    // ========================================================================
    // Next state
    // ========================================================================

    // The output multiplexer takes one-hot selects from flops of its own,
    // which hold the head of the buffer, or the bank's beat while the buffer
    // is empty, so the read pointer stays off the 139-bit data path.
    function [BUFFER_DEPTH:0] head_select;
        input [1:0] fill;
        input [1:0] read_pointer;
        begin
            if (fill == 2'd0)
                head_select = 4'b0001;
            else
                head_select = {read_pointer == 2'd2, read_pointer == 2'd1, read_pointer == 2'd0, 1'b0};
        end
    endfunction

    function [1:0] pointer_step;
        input [1:0] pointer;
        begin
            pointer_step = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
        end
    endfunction

    // Next {out_valid, buffer_fill, read pointer, write pointer, out_select,
    // occupancy, res_ready, delivered} for one value of res_valid and of
    // result_ready. Four entries cover the output register and the two
    // beats that earlier readies can still bring, so a lane taken every
    // cycle never drops ready.
    function [STATE_BITS-1:0] next_state;
        input       beat;
        input       taken;
        reg         popped;
        reg         free;
        reg         nonempty;
        reg         read;
        reg         write;
        reg   [1:0] fill;
        reg   [1:0] read_pointer;
        reg   [2:0] ready_base;
        begin
            popped       = out_valid & taken;
            free         = ~out_valid | popped;
            nonempty     = buffer_fill != 2'd0;
            read         = free & nonempty;
            write        = beat & ~(free & ~nonempty);
            fill         = buffer_fill + {1'b0, write} - {1'b0, read};
            read_pointer = read ? pointer_step(buffer_read_pointer) : buffer_read_pointer;
            ready_base   = occupancy + {2'd0, beat} + {2'd0, res_ready} + {2'd0, ready_previous};
            next_state   = {(free & (nonempty | beat)) | (out_valid & ~popped),
                            fill,
                            read_pointer,
                            write ? pointer_step(buffer_write_pointer) : buffer_write_pointer,
                            head_select(fill, read_pointer),
                            occupancy + {2'd0, beat} - {2'd0, popped},
                            popped ? (ready_base <= 3'd4) : (ready_base <= 3'd3),
                            popped};
        end
    endfunction

    // res_valid and result_ready both arrive late, from the bank and from
    // the lane, so the state is formed for all four of their values and
    // they select last, result_ready at the very end. The candidates and
    // the selected states are kept nets, or synthesis would merge the
    // selects back into them.
    (* keep *) wire [STATE_BITS-1:0] state_idle  = next_state(1'b0, 1'b0);
    (* keep *) wire [STATE_BITS-1:0] state_beat  = next_state(1'b1, 1'b0);
    (* keep *) wire [STATE_BITS-1:0] state_taken = next_state(1'b0, 1'b1);
    (* keep *) wire [STATE_BITS-1:0] state_both  = next_state(1'b1, 1'b1);

    (* keep *) wire [STATE_BITS-1:0] state_held_next  = res_valid ? state_beat : state_idle;
    (* keep *) wire [STATE_BITS-1:0] state_taken_next = res_valid ? state_both : state_taken;
    (* keep *) wire [STATE_BITS-1:0] state_next       = result_ready ? state_taken_next : state_held_next;

    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid            <= 1'b0;
            buffer_fill          <= 2'd0;
            buffer_read_pointer  <= 2'd0;
            buffer_write_pointer <= 2'd0;
            out_select           <= 4'b0001;
            occupancy            <= 3'd0;
            res_ready            <= 1'b0;
            delivered            <= 1'b0;
        end else begin
            {out_valid, buffer_fill, buffer_read_pointer, buffer_write_pointer,
             out_select, occupancy, res_ready, delivered} <= state_next;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            ready_previous <= 1'b0;
        else
            ready_previous <= res_ready;
    end

    // ========================================================================
    // Buffer behind the output register
    // ========================================================================

    genvar entry;
    generate
        for (entry = 0; entry < BUFFER_DEPTH; entry = entry + 1) begin : gen_entry
            reg  [BEAT_BITS-1:0] data;
            wire                 gated_clk;

            hme_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (buffer_write & (buffer_write_pointer == entry)),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= res_beat;
            end

            assign buffer[entry*BEAT_BITS +: BEAT_BITS] = data;
        end
    endgenerate

    // ========================================================================
    // Output register
    // ========================================================================

    reg     [BEAT_BITS-1:0] out_next;
    integer                 index;

    always @* begin
        out_next = {BEAT_BITS{out_select[0]}} & res_beat;
        for (index = 0; index < BUFFER_DEPTH; index = index + 1)
            out_next = out_next | ({BEAT_BITS{out_select[index+1]}} & buffer[index*BEAT_BITS +: BEAT_BITS]);
    end

    wire out_clk;

    hme_clock_gate u_out_clock_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        result_beat <= out_next;
    end

endmodule
