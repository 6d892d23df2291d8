// ==========================================================================
// sg13g2_slgcp_1.v
// Behavioural clock gate for own four-state and shift simulations
// ==========================================================================

// Behavioural model of the kit cell for the project's own four-state and
// scan shift simulations. Icarus cannot read the kit's model, and the
// cell's Liberty view has no function. The enable is latched while CLK is low.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
