// ============================================================================
// hme_reset_sync.v   Reset synchronizer for both edges
// ============================================================================

module hme_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // In test mode the pin drives the reset directly, so scan controls it.
    assign rst_out_n = test_mode ? rst_in_n : stage2;

    // The last stage alone, without the bypass
    assign rst_sync_n = stage2;

endmodule
