// ----------------------------------------------------------------------
// reset_state_tb.sv
// Known outputs and abort beats after reset
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module reset_state_tb;

    localparam real CLK_PERIOD    = 8.333;
    localparam real HCLK_PERIOD   = 20.0;
    localparam int  RESET_CYCLES  = 8;
    localparam int  RUN_CYCLES    = 200;
    localparam int  CHANNELS      = 32;
    localparam int  ABORT_METRIC  = 1023;
    localparam int  OUTPUTS       = 9;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------
    logic clk  = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.7;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // ------------------------------------------------------------------
    // Device under test, idle inputs
    // ------------------------------------------------------------------
    logic        rst_n;
    logic        hresetn;

    wire         s_axis_tready;
    wire         m_sym_valid;
    wire  [3:0]  m_sym_symbol;
    wire  [4:0]  m_sym_channel;
    wire  [9:0]  m_sym_metric;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [31:0] ahb_hrdata;
    wire  [7:0]  scan_out;

    bintan dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (16'd0),
        .s_axis_tdest  (5'd0),
        .m_sym_valid   (m_sym_valid),
        .m_sym_ready   (1'b1),
        .m_sym_symbol  (m_sym_symbol),
        .m_sym_channel (m_sym_channel),
        .m_sym_metric  (m_sym_metric),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------
    // Unknown outputs after release
    // ------------------------------------------------------------------
    // Control outputs fail the run, data outputs are only listed
    string names   [OUTPUTS] = '{"s_axis_tready", "m_sym_valid", "ahb_hreadyout", "ahb_hresp",
                                 "m_sym_symbol", "m_sym_channel", "m_sym_metric", "ahb_hrdata",
                                 "scan_out"};
    bit    control [OUTPUTS] = '{1, 1, 1, 1, 0, 0, 0, 0, 0};
    int    unknown [OUTPUTS];
    int    first_unknown [OUTPUTS];

    bit core_running   = 1'b0;
    bit fabric_running = 1'b0;
    int core_cycle     = 0;

    function automatic void note(input int index, input bit known);
        if (!known) begin
            if (unknown[index] == 0)
                first_unknown[index] = core_cycle;
            unknown[index]++;
        end
    endfunction

    // Outputs settle after the rising edge and are read at the falling one
    always @(negedge clk) begin
        if (core_running) begin
            core_cycle++;
            note(0, !$isunknown(s_axis_tready));
            note(1, !$isunknown(m_sym_valid));
            note(4, !$isunknown(m_sym_symbol));
            note(5, !$isunknown(m_sym_channel));
            note(6, !$isunknown(m_sym_metric));
            note(8, !$isunknown(scan_out));
        end
    end

    always @(negedge hclk) begin
        if (fabric_running) begin
            note(2, !$isunknown(ahb_hreadyout));
            note(3, !$isunknown(ahb_hresp));
            note(7, !$isunknown(ahb_hrdata));
        end
    end

    // ------------------------------------------------------------------
    // Abort beats
    // ------------------------------------------------------------------
    // m_sym_ready is held high, so every cycle with m_sym_valid is a beat
    int beats      = 0;
    int bad_beats  = 0;

    always @(negedge clk) begin
        if (core_running && m_sym_valid === 1'b1) begin
            if (m_sym_channel !== 5'(beats) || m_sym_symbol !== 4'd0 || m_sym_metric !== 10'(ABORT_METRIC)) begin
                bad_beats++;
                if (bad_beats <= 8)
                    $display("beat %0d at cycle %0d: channel %b symbol %b metric %b, expected an abort beat for channel %0d",
                             beats, core_cycle, m_sym_channel, m_sym_symbol, m_sym_metric, beats);
            end
            beats++;
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    initial begin
        int failures;
        int ready_seen;

        // Resets come up unknown like the rest and are then asserted, with
        // both clocks running
        #1;
        rst_n   = 1'b0;
        hresetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_running = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        core_running = 1'b1;

        ready_seen = 0;
        repeat (RUN_CYCLES) begin
            @(negedge clk);
            if (s_axis_tready === 1'b1)
                ready_seen++;
        end
        @(negedge clk);

        // --------------------------------------------------------------
        // Verdict
        // --------------------------------------------------------------
        failures = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] != 0) begin
                $display("%s unknown in %0d samples, first at core cycle %0d (%s)",
                         names[index], unknown[index], first_unknown[index],
                         control[index] ? "control, fails" : "data, listed only");
                if (control[index])
                    failures++;
            end
        end
        if (ready_seen == 0) begin
            $display("s_axis_tready never rose after the core reset");
            failures++;
        end
        if (beats != CHANNELS || bad_beats != 0) begin
            $display("%0d beats, %0d of them wrong, expected exactly %0d abort beats",
                     beats, bad_beats, CHANNELS);
            failures++;
        end

        if (failures == 0) begin
            $display("RESET STATE PASS: control outputs known for %0d cycles after release, %0d abort beats, unknown data outputs: %0s",
                     RUN_CYCLES, beats, unknown_list());
            $finish;
        end
        $display("RESET STATE FAIL: %0d checks failed, %0d beats, unknown outputs: %0s",
                 failures, beats, unknown_list());
        $fatal(1);
    end

    function automatic string unknown_list();
        string list = "";
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] != 0)
                list = {list, list == "" ? "" : " ", names[index]};
        end
        return list == "" ? "none" : list;
    endfunction

endmodule
