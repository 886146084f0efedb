// ============================================================================
// hme_event_counter.v   Wrapping 32-bit event counter with split carry
// ============================================================================

module hme_event_counter (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [3:0]  increment,
    output wire [31:0] count
);

    reg  [15:0] low;
    reg  [15:0] high;
    reg         carry;

    wire [16:0] low_sum = {1'b0, low} + {13'd0, increment};

    // The carry out of the low half reaches the high half a cycle later.
    always @(posedge clk) begin
        if (!reset_n) begin
            low   <= 16'd0;
            high  <= 16'd0;
            carry <= 1'b0;
        end else begin
            low   <= low_sum[15:0];
            carry <= low_sum[16];
            high  <= high + {15'd0, carry};
        end
    end

    assign count = {high + {15'd0, carry}, low};

endmodule
