// ----------------------------------------------------------------------
// mbist_power_tb.sv
// Activity of one self-test run, for its power
// ----------------------------------------------------------------------
// The block is reset and one run of all six macros is started over AHB,
// with the sample stream idle and every channel disabled, as the test
// program runs it. +dump=FILE starts the activity file when the start
// is written and the bench ends when BUSY has fallen, so the file covers
// the run.
`timescale 1ns/1ps
module mbist_power_tb;

    localparam real CLK_PERIOD  = 8.333;
    localparam real HCLK_PERIOD = 20.0;

    localparam logic [11:0] MBIST_CTRL   = 12'h040;
    localparam logic [11:0] MBIST_STATUS = 12'h048;

    logic        clk           = 1'b0;
    logic        hclk          = 1'b0;
    logic        rst_n         = 1'b0;
    logic        hresetn       = 1'b0;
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

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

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

    // ------------------------------------------------------------------
    // AHB transfers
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

    // ------------------------------------------------------------------
    // One run
    // ------------------------------------------------------------------
    initial begin : main
        string       path;
        logic [31:0] status;
        int          polls;
        realtime     started;

        repeat (4) @(posedge hclk);
        hresetn = 1'b1;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (200) @(posedge hclk);

        if ($value$plusargs("dump=%s", path)) begin
            $dumpfile(path);
            $dumpvars(0, mbist_power_tb.dut);
        end
        started = $realtime;
        ahb_write(MBIST_CTRL, 32'h0000_3F01);

        polls = 0;
        do begin
            ahb_read(MBIST_STATUS, status);
            polls++;
        end while (!status[0] && !status[2] && polls < 100);
        if (!status[0]) begin
            $display("MBIST RUN FAIL: no run started, status %08h", status);
            $finish;
        end

        polls = 0;
        do begin
            ahb_read(MBIST_STATUS, status);
            polls++;
        end while (status[0] && polls < 20000);

        $display("mbist_power_tb: status %08h after %0.1f us", status, ($realtime - started) / 1000.0);
        if (status[3:0] == 4'b1010)
            $display("MBIST RUN PASS");
        else
            $display("MBIST RUN FAIL");
        $finish;
    end

endmodule
