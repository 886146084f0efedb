// ============================================================================
// hme_reset_fanout.v   Third core reset stage, copied for each output group
// ============================================================================

module hme_reset_fanout #(
    parameter GATES = 11
) (
    input  wire             clk,
    input  wire             rst_in_n,
    input  wire             rst_sync_n,
    input  wire             test_mode,
    output wire             rst_out_n,
    output wire [GATES-1:0] gate_n
);

    // Every copy takes the synchronizer's last stage, so they all change at
    // the same edge. Each output group has a copy of its own beside its pins,
    // which keeps the domain's reset tree off the port paths. Synthesis must
    // not merge the copies.
    (* keep *) reg             domain_stage;
    (* keep *) reg [GATES-1:0] gate_stage;

    always @(posedge clk) begin
        domain_stage <= rst_sync_n;
        gate_stage   <= {GATES{rst_sync_n}};
    end

    // In test mode the pin drives the reset directly, so scan controls it.
    assign rst_out_n = test_mode ? rst_in_n : domain_stage;
    assign gate_n    = gate_stage;

endmodule
