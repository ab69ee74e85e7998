// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through all chains of the routed netlist
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    // Chain lengths and the chain_state wires come from the stitch listing
    `include "scan_chain_map.svh"

    localparam real PERIOD    = 50.0;
    localparam int  MARGIN    = 32;
    localparam int  SEGMENT   = MAX_LENGTH + MARGIN;
    localparam int  SEGMENTS  = 5;
    localparam int  CYCLES    = SEGMENT * SEGMENTS;
    localparam int  SNAPSHOTS = 16;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------
    // Both clocks at 20 MHz and in phase, as the shift constraints take them
    logic clk  = 1'b0;
    logic hclk = 1'b0;

    always begin
        #(PERIOD / 2.0);
        clk  = ~clk;
        hclk = ~hclk;
    end

    // ------------------------------------------------------------------
    // Device under test, in shift
    // ------------------------------------------------------------------
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    bintan dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tdata  (16'd0),
        .s_axis_tdest  (5'd0),
        .m_sym_valid   (),
        .m_sym_ready   (1'b1),
        .m_sym_symbol  (),
        .m_sym_channel (),
        .m_sym_metric  (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    (),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------
    // Segments of one chain length and a margin each: zeros, a walking one,
    // ones with a walking zero, alternating bits and a pseudo-random run.
    // The walking bits sit four cycles apart from chain to chain, so a
    // chain that reaches the wrong output is seen.
    logic shifted  [CHAINS][CYCLES];
    logic observed [CHAINS][CYCLES];

    function automatic logic pattern_bit(input int chain, input int cycle, inout logic [15:0] lfsr);
        int segment = cycle / SEGMENT;
        int offset  = cycle % SEGMENT;
        case (segment)
            0:       return 1'b0;
            1:       return offset == 4 * chain;
            2:       return offset != SEGMENT / 2 + 4 * chain;
            3:       return 1'((cycle + chain) % 2);
            default: begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                return lfsr[0];
            end
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------
    int measured     [CHAINS];
    int mismatches   [CHAINS];
    int order_errors [CHAINS];
    int failures = 0;

    initial begin
        logic [15:0] lfsr [CHAINS];
        int          expected;
        int          injected;
        string       lengths;

        if (CHAINS != $bits(scan_out)) begin
            $display("SCAN SHIFT FAIL: %0d chains listed, %0d scan outputs", CHAINS, $bits(scan_out));
            $fatal(1);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain]     = 16'hACE1 ^ 16'(chain * 16'h1357);
            measured[chain] = -1;
        end

        // Data are taken and driven at the falling edge, away from both
        // rising edges
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                shifted[chain][cycle]  = pattern_bit(chain, cycle, lfsr[chain]);
                scan_in[chain]         = shifted[chain][cycle];
            end

            // Flop i holds the bit shifted i + 1 cycles ago
            if (cycle >= CYCLES - SNAPSHOTS) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
                        if (chain_state[chain][position] !== shifted[chain][cycle - 1 - position])
                            order_errors[chain]++;
                    end
                end
            end
        end

        // --------------------------------------------------------------
        // Lengths and comparison
        // --------------------------------------------------------------
        for (int chain = 0; chain < CHAINS; chain++) begin
            injected = SEGMENT + 4 * chain;
            for (int cycle = injected; cycle < 2 * SEGMENT && measured[chain] < 0; cycle++) begin
                if (observed[chain][cycle] === 1'b1)
                    measured[chain] = cycle - injected;
            end

            expected = CHAIN_LENGTH[chain];
            for (int cycle = expected; cycle < CYCLES; cycle++) begin
                if (observed[chain][cycle] !== shifted[chain][cycle - expected])
                    mismatches[chain]++;
            end

            if (measured[chain] != expected || mismatches[chain] != 0 || order_errors[chain] != 0)
                failures++;
            $display("chain %0d  listed %4d  measured %4d  mismatches %0d  order errors %0d  %s",
                     chain, expected, measured[chain], mismatches[chain], order_errors[chain],
                     (measured[chain] == expected && mismatches[chain] == 0 && order_errors[chain] == 0)
                         ? "ok" : "FAILED");
        end

        lengths = "";
        for (int chain = 0; chain < CHAINS; chain++)
            lengths = {lengths, $sformatf(" %0d", measured[chain])};
        if (failures == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles, lengths%s", CHAINS, CYCLES, lengths);
            $finish;
        end
        $display("SCAN SHIFT FAIL: %0d of %0d chains, lengths%s", failures, CHAINS, lengths);
        $fatal(1);
    end

endmodule
