// ----------------------------------------------------------------------
// gate_state_watch.sv
// Known clock gates after reset, beside the reset bench
// ----------------------------------------------------------------------
// Bound to every clock gate cell, in the RTL and in the netlist alike.
// Once both resets of the reset bench are released, the enable, the test
// enable and the gated clock must be known at each edge of the gate's
// own clock, since an unknown gated clock makes every register behind it
// unknown.
`timescale 1ns/1ps
module gate_state_watch (
    input wire CLK,
    input wire GATE,
    input wire SCE,
    input wire GCLK
);

    int checked  = 0;
    int unknown  = 0;
    bit reported = 1'b0;

    wire running = reset_state_tb.core_running && reset_state_tb.fabric_running;

    // Enables settle after the rising edge and are read at the falling one
    always @(negedge CLK) begin
        if (running) begin
            checked++;
            if ($isunknown({GATE, SCE, GCLK})) begin
                unknown++;
                if (!reported) begin
                    $display("GATED CLOCK unknown in %m at %0t: enable %b, test enable %b, gated clock %b",
                             $time, GATE, SCE, GCLK);
                    reported = 1'b1;
                end
            end
        end
    end

    final begin
        if (checked == 0) begin
            $display("RESET STATE FAIL: gate %m never checked");
            $error("gate watch did not run");
        end else if (unknown > 0) begin
            $display("RESET STATE FAIL: gate %m unknown in %0d of %0d edges", unknown, checked);
            $error("gated clock unknown after reset");
        end
    end

endmodule

bind sg13g2_slgcp_1 gate_state_watch u_state_watch (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE),
    .GCLK (GCLK)
);
