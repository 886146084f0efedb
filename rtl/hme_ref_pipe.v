// ============================================================================
// hme_ref_pipe.v   One core-clock stage of the reference bus
// ============================================================================

module hme_ref_pipe (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    output reg          out_valid,
    output wire [511:0] out_data
);

    localparam GROUPS     = 8;
    localparam GROUP_BITS = 512 / GROUPS;

    // Valid
    always @(posedge clk) begin
        if (!reset_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    // Data, gated by valid in groups along the bus
    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
            wire                  gated_clk;
            reg  [GROUP_BITS-1:0] data;

            hme_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (in_valid),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= in_data[group*GROUP_BITS +: GROUP_BITS];
            end

            assign out_data[group*GROUP_BITS +: GROUP_BITS] = data;
        end
    endgenerate

endmodule
