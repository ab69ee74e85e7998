// ----------------------------------------------------------------------
// clock_gate_cell.v
// Behavioural clock gate cell for two-state simulation
// ----------------------------------------------------------------------
// The kit's model of the gate cell is written for four-state simulators;
// this one stands in for it where the activity run compiles the block.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg open;

    always @(CLK or GATE or SCE) begin
        if (!CLK)
            open = GATE | SCE;
    end

    assign GCLK = CLK & open;

endmodule
