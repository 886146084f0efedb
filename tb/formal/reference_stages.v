// ============================================================================
// reference_stages.v   The two reference bus stages, as the top chains them
// ============================================================================

module reference_stages (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    output wire         out_valid,
    output wire [511:0] out_data
);

    wire         stage1_valid;
    wire [511:0] stage1_data;

    hme_ref_pipe u_stage1 (
        .clk       (clk),
        .reset_n   (reset_n),
        .test_mode (test_mode),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .out_valid (stage1_valid),
        .out_data  (stage1_data)
    );

    hme_ref_pipe u_stage2 (
        .clk       (clk),
        .reset_n   (reset_n),
        .test_mode (test_mode),
        .in_valid  (stage1_valid),
        .in_data   (stage1_data),
        .out_valid (out_valid),
        .out_data  (out_data)
    );

endmodule
