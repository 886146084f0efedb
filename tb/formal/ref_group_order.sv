// ============================================================================
// ref_group_order.sv   Two reversed reference stages equal two plain ones
// ============================================================================

module ref_group_order (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         in_valid,
    input  wire [511:0] in_data
);

    wire         plain_stage1_valid;
    wire [511:0] plain_stage1_data;
    wire         plain_valid;
    wire [511:0] plain_data;
    wire         reversed_stage1_valid;
    wire [511:0] reversed_stage1_data;
    wire         reversed_valid;
    wire [511:0] reversed_data;

    hme_ref_pipe u_plain_stage1 (
        .clk (clk), .reset_n (reset_n), .test_mode (1'b0),
        .in_valid (in_valid), .in_data (in_data),
        .out_valid (plain_stage1_valid), .out_data (plain_stage1_data)
    );

    hme_ref_pipe u_plain_stage2 (
        .clk (clk), .reset_n (reset_n), .test_mode (1'b0),
        .in_valid (plain_stage1_valid), .in_data (plain_stage1_data),
        .out_valid (plain_valid), .out_data (plain_data)
    );

    hme_ref_pipe_reversed u_reversed_stage1 (
        .clk (clk), .reset_n (reset_n), .test_mode (1'b0),
        .in_valid (in_valid), .in_data (in_data),
        .out_valid (reversed_stage1_valid), .out_data (reversed_stage1_data)
    );

    hme_ref_pipe_reversed u_reversed_stage2 (
        .clk (clk), .reset_n (reset_n), .test_mode (1'b0),
        .in_valid (reversed_stage1_valid), .in_data (reversed_stage1_data),
        .out_valid (reversed_valid), .out_data (reversed_data)
    );

    // Reset in the first cycle, every input free after it
    reg initial_cycle = 1'b1;

    always @(posedge clk)
        initial_cycle <= 1'b0;

    // The clock toggles at every step, and inputs change only at its
    // rising edge, as from registers.
    always @($global_clock)
        assume (clk != $past(clk));

    always @($global_clock)
        if (!$rose(clk))
            assume ($stable(reset_n) && $stable(in_valid) && $stable(in_data));

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : gen_check
            always @(*) begin
                if (initial_cycle)
                    assume (!reset_n);
                else begin
                    assert (plain_valid == reversed_valid);
                    if (plain_stage1_valid)
                        assert (plain_stage1_data[group*64 +: 64] == reversed_stage1_data[(7-group)*64 +: 64]);
                    if (plain_valid)
                        assert (plain_data[group*64 +: 64] == reversed_data[group*64 +: 64]);
                end
            end
        end
    endgenerate

endmodule
