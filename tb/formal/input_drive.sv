// ============================================================================
// input_drive.sv   Clock toggling and inputs held between rising edges
// ============================================================================

module input_drive #(
    parameter WIDTH = 1
) (
    input wire             clk,
    input wire [WIDTH-1:0] inputs
);

    always @($global_clock) begin
        assume (clk != $past(clk));
        if (!$rose(clk))
            assume ($stable(inputs));
    end

endmodule
