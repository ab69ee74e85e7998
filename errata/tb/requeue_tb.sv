// ----------------------------------------------------------------------
// requeue_tb.sv
// Queued visits cancelled and revived under a held pipe
// ----------------------------------------------------------------------
// Pipe 1's loads are held for one half period, so its queue stays full
// while four of its channels are disabled and enabled again, and their
// next halves complete while their old entries still wait. Each of them
// must then be visited once the hold ends, without an overrun, and no
// queue may hold more than 16 entries. The hold forces the pipe's busy
// flag inside the block, so the bench runs on the RTL only.
`timescale 1ns/1ps
module requeue_tb;

    localparam real CLK_PERIOD  = 8.333;
    localparam real HCLK_PERIOD = 20.0;
    localparam int  CHANNELS    = 32;
    localparam int  PERIOD      = 2048;

    localparam logic [11:0] REG_CH_ENABLE   = 12'h004;
    localparam logic [11:0] REG_STATUS      = 12'h014;
    localparam logic [11:0] REG_OVERRUNS    = 12'h01C;
    localparam logic [11:0] REG_OVERRUN_MAP = 12'h028;

    localparam logic [31:0] TOGGLED = 32'hAA00_0000;

    logic        clk        = 1'b0;
    logic        hclk       = 1'b0;
    logic        rst_n      = 1'b0;
    logic        hresetn    = 1'b0;
    logic        ahb_hsel   = 1'b0;
    logic [11:0] ahb_haddr  = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic [4:0]  s_axis_tdest  = '0;
    wire         s_axis_tready;
    wire         m_sym_valid;
    wire  [3:0]  m_sym_symbol;
    wire  [4:0]  m_sym_channel;
    wire  [9:0]  m_sym_metric;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [31:0] ahb_hrdata;
    wire  [7:0]  scan_out;

    int errors = 0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.7;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    bintan dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (16'd0),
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
        .ahb_hsize     (3'd2),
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

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0.1f ns requeue_tb: %s", $realtime, message);
    endfunction

    // ------------------------------------------------------------------
    // Stream of zeros, 8 beats in every 15 cycles, channels in turn
    // ------------------------------------------------------------------
    int unsigned beats_accepted = 0;
    int unsigned stream_cycle   = 0;

    always @(posedge clk) begin
        if (s_axis_tvalid && s_axis_tready) begin
            beats_accepted <= beats_accepted + 1;
            s_axis_tdest   <= 5'(beats_accepted + 1);
        end
        stream_cycle <= stream_cycle + 1;
        s_axis_tvalid <= rst_n && ((stream_cycle + 1) % 15) % 2 == 0;
    end

    // ------------------------------------------------------------------
    // Queue depth and the visits of the toggled channels
    // ------------------------------------------------------------------
    bit          held     = 1'b0;
    logic [31:0] visited  = '0;

    always @(posedge clk) begin
        if (dut.u_context_scheduler.g_queue[0].queue_count > 16 ||
                dut.u_context_scheduler.g_queue[1].queue_count > 16)
            fail("a visit queue holds more than 16 entries");
        for (int pipe = 0; pipe < 2; pipe++)
            if (!held && dut.pipe_start[pipe])
                visited[dut.pipe_start_channel[5*pipe +: 5]] = 1'b1;
    end

    // ------------------------------------------------------------------
    // AHB transfers, one at a time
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
        ahb_hwdata = data;
        @(posedge hclk);
        #1;
        ahb_hwdata = '0;
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        @(posedge hclk);
        data = ahb_hrdata;
    endtask

    task automatic write_and_settle(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] status;
        int          polls;
        ahb_write(address, data);
        polls = 0;
        do begin
            ahb_read(REG_STATUS, status);
            polls++;
        end while (status[1] && polls < 200);
        if (status[1])
            fail($sformatf("STATUS stays %08h after a write of %03h", status, address));
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    initial begin : main
        logic [31:0] value;
        logic [31:0] visited_before;

        repeat (4) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        write_and_settle(REG_CH_ENABLE, 32'hFFFF_FFFF);

        // hold pipe 1 once channel 31 has completed the half of period 2
        wait (beats_accepted >= 2 * PERIOD);
        force dut.pipe_busy[1] = 1'b1;
        held = 1'b1;
        write_and_settle(REG_CH_ENABLE, ~TOGGLED);
        write_and_settle(REG_CH_ENABLE, 32'hFFFF_FFFF);

        // every toggled channel completes its next half under the hold
        wait (beats_accepted >= 3 * PERIOD + CHANNELS);
        repeat (20) @(posedge clk);
        release dut.pipe_busy[1];
        held = 1'b0;
        visited = '0;
        repeat (3000) @(posedge clk);
        visited_before = visited;

        ahb_read(REG_OVERRUN_MAP, value);
        if ((value & TOGGLED) != 0)
            fail($sformatf("OVERRUN_MAP %08h: a cancelled channel overran", value));
        if ((value & ~32'hAAAA_AAAA) != 0)
            fail($sformatf("OVERRUN_MAP %08h: a channel of pipe 0 overran", value));
        if ((visited_before & TOGGLED) != TOGGLED)
            fail($sformatf("toggled channels visited after the hold: %08h of %08h",
                           visited_before & TOGGLED, TOGGLED));
        ahb_read(REG_OVERRUNS, value);
        $display("requeue_tb: %0d overruns, OVERRUN_MAP read, channels visited after the hold %08h",
                 value, visited_before);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin : watchdog
        #(6 * PERIOD * 15.0 / 8.0 * CLK_PERIOD);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
