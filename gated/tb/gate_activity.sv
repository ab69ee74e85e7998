// ----------------------------------------------------------------------
// gate_activity.sv
// Enable share of every clock gate on a bench run
// ----------------------------------------------------------------------
// Bound to the clock_gate wrapper beside the top-level bench; each gate
// prints its enabled and total clock cycles at the end of the run, for
// the gating table of the specification.
module gate_activity (
    input wire clk,
    input wire enable
);

    longint cycles = 0;
    longint loads  = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable) loads <= loads + 1;
    end

    final $display("GATE_ACTIVITY %m %0d %0d", loads, cycles);

endmodule

bind clock_gate gate_activity u_activity (
    .clk    (clk),
    .enable (enable)
);
