// ============================================================================
// reference_equiv.sv   Miter of the reference stages with reversed groups
// ============================================================================

module reference_equiv (
    input  wire         reset_n,
    input  wire         test_mode,
    input  wire         in_valid,
    input  wire [511:0] in_data
);

    wire clk;

    // Inputs change only at the rising clock edge
    formal_clock u_clock (
        .inputs ({reset_n, test_mode, in_valid, in_data}),
        .clk    (clk)
    );

    wire         original_valid;
    wire [511:0] original_data;
    wire         mutant_valid;
    wire [511:0] mutant_data;

    reference_stages u_original (
        .*,
        .out_valid (original_valid),
        .out_data  (original_data)
    );

    reference_stages_mutant u_mutant (
        .*,
        .out_valid (mutant_valid),
        .out_data  (mutant_data)
    );

    // Reset in the first cycle, every input free after it
    reg initial_cycle = 1'b1;

    always @(posedge clk)
        initial_cycle <= 1'b0;

    always @(*)
        if (initial_cycle)
            assume (!reset_n);

    // The data registers have no reset, and the bus data is undefined
    // without valid, so data is compared only with valid.
    always @(*) begin
        if (!initial_cycle) begin
            assert (original_valid == mutant_valid);
            if (original_valid)
                assert (original_data == mutant_data);
        end
    end

    // Induction lemma: between the stages the mutant holds the groups in
    // reverse order.
    wire         middle_valid       = u_original.stage1_valid;
    wire [511:0] middle_data        = u_original.stage1_data;
    wire [511:0] middle_mutant_data = u_mutant.stage1_data;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : gen_group
            always @(*) begin
                if (!initial_cycle) begin
                    assert (middle_valid == u_mutant.stage1_valid);
                    if (middle_valid)
                        assert (middle_data[group*64 +: 64] == middle_mutant_data[(7-group)*64 +: 64]);
                end
            end
        end
    endgenerate

endmodule
