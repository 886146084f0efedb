// ============================================================================
// formal_clock.v   Proof clock, with inputs that change at its edge
// ============================================================================

// The clock toggles at every step of the proof, and the watched inputs
// change only at its rising edge, as from registers.
module formal_clock #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] inputs,
    output reg              clk
);

    always @($global_clock)
        clk <= !clk;

    always @($global_clock)
        if (!$rose(clk))
            assume ($stable(inputs));

endmodule
