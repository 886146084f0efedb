// ============================================================================
// clock_gate_box.v   Free clock gate for property proofs
// ============================================================================

// Only the snapshot registers sit behind this gate, and neither property
// reads them, so a gated clock that the solver may choose loses nothing.
// The proof runs with multiclock on, because the gate's output is a clock.
module hme_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    (* anyseq *) wire chosen_clk;

    assign gated_clk = chosen_clk;

endmodule
