// ----------------------------------------------------------------------
// clock_gate_cell.v
// Latch and AND model of the gate cell
// ----------------------------------------------------------------------
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    // Transparent while CLK is low
    always @(*) begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
