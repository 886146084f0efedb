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

    // Each half is split at bit 8 and its upper part is incremented ahead,
    // so that no carry runs through a whole half in one cycle. The parts are
    // kept nets, or synthesis would join them into one chain again.
    (* keep *) wire [8:0]  low_lower_sum       = {1'b0, low[7:0]} + {5'd0, increment};
    (* keep *) wire [7:0]  low_upper_plus_one  = low[15:8] + 8'd1;
    wire [15:0]            low_next            = {low_lower_sum[8] ? low_upper_plus_one : low[15:8], low_lower_sum[7:0]};
    wire                   low_carry           = low_lower_sum[8] & (&low[15:8]);

    (* keep *) wire [7:0]  high_lower_plus_one = high[7:0] + 8'd1;
    (* keep *) wire [7:0]  high_upper_plus_one = high[15:8] + 8'd1;
    wire [15:0]            high_plus_one       = {(&high[7:0]) ? high_upper_plus_one : high[15:8], high_lower_plus_one};
    wire [15:0]            high_current        = carry ? high_plus_one : high;

    // The carry out of the low half reaches the high half a cycle later.
    always @(posedge clk) begin
        if (!reset_n) begin
            low   <= 16'd0;
            high  <= 16'd0;
            carry <= 1'b0;
        end else begin
            low   <= low_next;
            carry <= low_carry;
            high  <= high_current;
        end
    end

    assign count = {high_current, low};

endmodule
