// ----------------------------------------------------------------------
// latency_tb.sv
// Decision latency from last chip written to state update
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module latency_tb;

    localparam real CLK_PERIOD   = 8.333;
    localparam real HCLK_PERIOD  = 20.0;
    localparam int  CHANNELS     = 32;
    localparam int  STREAM_WORDS = 131072;
    localparam int  BINS         = 64;
    localparam int  DRAIN_CYCLES = 4000;

    localparam logic [11:0] REG_CH_ENABLE = 12'h004;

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
    // Device under test
    // ------------------------------------------------------------------
    logic        rst_n         = 1'b0;
    logic        hresetn       = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic [15:0] s_axis_tdata  = '0;
    logic [4:0]  s_axis_tdest  = '0;
    logic        ahb_hsel      = 1'b0;
    logic [11:0] ahb_haddr     = '0;
    logic [1:0]  ahb_htrans    = 2'b00;
    logic        ahb_hwrite    = 1'b0;
    logic [31:0] ahb_hwdata    = '0;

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
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tdest  (s_axis_tdest),
        .m_sym_valid   (m_sym_valid),
        .m_sym_ready   (1'b1),
        .m_sym_symbol  (m_sym_symbol),
        .m_sym_channel (m_sym_channel),
        .m_sym_metric  (m_sym_metric),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (ahb_hwdata),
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
    // Stimulus file, one {Q, I} word per beat, channels in turn
    // ------------------------------------------------------------------
    logic [15:0] stream [STREAM_WORDS];
    int          stream_total = 0;

    task automatic load_stream(input string path);
        int    file;
        string line;
        logic [15:0] word;
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot read %s", path);
        while (!$feof(file) && stream_total < STREAM_WORDS) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() == 0 || line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%h", word) == 1) begin
                stream[stream_total] = word;
                stream_total++;
            end
        end
        $fclose(file);
    endtask

    // ------------------------------------------------------------------
    // AHB write, zero wait states
    // ------------------------------------------------------------------
    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr  = address;
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr  = '0;
        ahb_hwdata = data;
        @(posedge hclk);
        #1;
        ahb_hwdata = '0;
    endtask

    // ------------------------------------------------------------------
    // Sample stream, 8 beats in every 15 cycles
    // ------------------------------------------------------------------
    bit streaming    = 1'b0;
    int beats_sent   = 0;
    int stream_cycle = 0;

    initial begin : stream_driver
        bit taken;
        forever begin
            @(posedge clk);
            taken = s_axis_tvalid && s_axis_tready;
            if (taken)
                beats_sent++;
            stream_cycle++;
            #1;
            if (taken || !s_axis_tvalid) begin
                if (streaming && (stream_cycle % 15) % 2 == 0 && beats_sent < stream_total) begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tdata  = stream[beats_sent];
                    s_axis_tdest  = 5'(beats_sent % CHANNELS);
                end else begin
                    s_axis_tvalid = 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Window bookkeeping, sampled mid-cycle
    // ------------------------------------------------------------------
    // written[pipe][pp][i] holds the cycle in which sample i of the visit
    // on ping-pong slot pp was written to the register file, -1 if none.
    longint cycle = 0;
    longint written [2][2][64];
    bit     quiet   [2][2][64];

    bit     fresh       [2];
    bit     fresh_pp    [2];
    int     fresh_index [2];

    int     histogram [2][BINS + 1];
    int     count     [2];
    int     minimum   [2];
    int     maximum   [2];
    int     reasons   [5];
    int     unmatched   = 0;
    int     overwritten = 0;

    string  reason_name [5] = '{"search not started", "earlier window of the pipe waiting",
                                "window of the other pipe waiting", "no idle lane",
                                "output hold"};

    wire [1:0] searching       = {dut.u_window_dispatch.track[1].searching,
                                  dut.u_window_dispatch.track[0].searching};
    wire [1:0] search_visit_pp = {dut.u_window_dispatch.track[1].search_visit_pp,
                                  dut.u_window_dispatch.track[0].search_visit_pp};
    wire [6:0] next_position [2];
    wire [1:0] ready           = dut.u_window_dispatch.ready;
    wire [1:0] decided         = {dut.u_decision_unit.pipe_unit[1].window,
                                  dut.u_decision_unit.pipe_unit[0].window};
    wire [5:0] decided_index [2];
    wire [1:0] decided_pp      = {dut.u_decision_unit.pipe_unit[1].pp,
                                  dut.u_decision_unit.pipe_unit[0].pp};

    assign next_position[0] = dut.u_window_dispatch.track[0].position;
    assign next_position[1] = dut.u_window_dispatch.track[1].position;
    assign decided_index[0] = dut.u_decision_unit.pipe_unit[0].best_position;
    assign decided_index[1] = dut.u_decision_unit.pipe_unit[1].best_position;

    initial begin
        foreach (written[p, s, i])
            written[p][s][i] = -1;
        for (int k = 0; k < 2; k++) begin
            count[k]   = 0;
            minimum[k] = 1 << 30;
            maximum[k] = -1;
            foreach (histogram[k][b])
                histogram[k][b] = 0;
        end
        foreach (reasons[r])
            reasons[r] = 0;
    end

    // 0 is no contention; otherwise the index of the reason plus one
    function automatic int contention(input int pipe, input bit pp, input int index);
        if (!searching[pipe] || search_visit_pp[pipe] != pp)
            return 1;
        if (next_position[pipe] != 7'(index))
            return 2;
        if (ready[1 - pipe])
            return 3;
        if (dut.lane_idle == '0)
            return 4;
        if (dut.output_hold)
            return 5;
        return 0;
    endfunction

    function automatic void record(input int kind, input int latency);
        count[kind]++;
        histogram[kind][latency < BINS ? latency : BINS]++;
        if (latency < minimum[kind])
            minimum[kind] = latency;
        if (latency > maximum[kind])
            maximum[kind] = latency;
    endfunction

    always @(negedge clk) begin
        cycle++;
        for (int p = 0; p < 2; p++) begin
            int kind;
            bit pp;
            int index;

            // conditions in the first cycle the window could be dispatched
            if (fresh[p]) begin
                kind = contention(p, fresh_pp[p], fresh_index[p]);
                quiet[p][fresh_pp[p]][fresh_index[p]] = (kind == 0);
                if (kind != 0)
                    reasons[kind - 1]++;
                fresh[p] = 1'b0;
            end

            // chip write of sample i, the last chip of window i
            if (dut.chip_written[p]) begin
                pp    = dut.rf_write_slot[2 * p];
                index = int'(dut.chip_index[6 * p +: 6]);
                if (!dut.rf_write_enable[p] || dut.rf_write_word[p])
                    $error("pipe %0d: chip_written without a chip write", p);
                if (written[p][pp][index] >= 0)
                    overwritten++;
                written[p][pp][index] = cycle;
                fresh[p]       = 1'b1;
                fresh_pp[p]    = pp;
                fresh_index[p] = index;
            end

            // state update of the channel for window i
            if (decided[p]) begin
                pp    = decided_pp[p];
                index = int'(decided_index[p]);
                if (written[p][pp][index] < 0) begin
                    unmatched++;
                end else begin
                    record(1, int'(cycle - written[p][pp][index]));
                    if (quiet[p][pp][index])
                        record(0, int'(cycle - written[p][pp][index]));
                    written[p][pp][index] = -1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------
    function automatic void report(input int kind, input string title);
        string line;
        $display("%s: %0d windows, minimum %0d, maximum %0d cycles", title, count[kind],
                 minimum[kind], maximum[kind]);
        line = "";
        for (int b = 0; b < BINS; b++)
            if (histogram[kind][b] != 0)
                line = {line, $sformatf(" %0d:%0d", b, histogram[kind][b])};
        if (histogram[kind][BINS] != 0)
            line = {line, $sformatf(" %0d+:%0d", BINS, histogram[kind][BINS])};
        $display("  distribution (cycles:windows)%s", line);
    endfunction

    // ------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------
    initial begin : main
        string       path = "tests/cases/stream_0.hex";
        logic [31:0] enables = 32'hFFFF_FFFF;
        int          limit = 12;
        int          pending;

        void'($value$plusargs("stream=%s", path));
        void'($value$plusargs("enables=%h", enables));
        void'($value$plusargs("limit=%d", limit));
        load_stream(path);
        $display("latency_tb: %s, %0d beats, enables %08h, limit %0d cycles", path,
                 stream_total, enables, limit);

        repeat (4) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // enables reach the core through the configuration snapshot
        ahb_write(REG_CH_ENABLE, enables);
        wait (dut.config_c[31:0] == enables);
        streaming = 1'b1;

        wait (beats_sent == stream_total);
        repeat (DRAIN_CYCLES) @(posedge clk);

        pending = 0;
        foreach (written[p, s, i])
            if (written[p][s][i] >= 0)
                pending++;
        report(1, "all windows");
        report(0, "no contention");
        for (int r = 0; r < 5; r++)
            $display("  contention: %-36s %0d windows", reason_name[r], reasons[r]);
        $display("  written but not decided %0d, decided but not written %0d, rewritten before decision %0d",
                 pending, unmatched, overwritten);

        // every window must be matched, or the figures mean nothing
        if (count[0] > 0 && maximum[0] <= limit && pending == 0 && unmatched == 0 && overwritten == 0) begin
            $display("LATENCY PASS");
        end else begin
            $display("LATENCY FAIL");
            $fatal(1, "no-contention maximum %0d cycles over %0d windows, limit %0d",
                   maximum[0], count[0], limit);
        end
        $finish;
    end

endmodule
