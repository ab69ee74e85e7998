// ----------------------------------------------------------------------
// mbist_fault_tb.sv
// MBIST fail records against planted SRAM faults
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module mbist_fault_tb;

    import mbist_fault_table::*;

    localparam logic [11:0] REG_STATUS       = 12'h014;
    localparam logic [11:0] REG_MBIST_CTRL   = 12'h040;
    localparam logic [11:0] REG_MBIST_INJECT = 12'h044;
    localparam logic [11:0] REG_MBIST_STATUS = 12'h048;
    localparam logic [11:0] REG_MBIST_FAIL0  = 12'h04C;

    localparam logic [31:0] START_ALL   = 32'h0000_3F01;
    localparam logic [31:0] STATUS_PASS = 32'h0000_000A;
    localparam logic [31:0] STATUS_FAIL = 32'h0000_3F02;

    localparam real CLK_PERIOD  = 8.333;
    localparam real HCLK_PERIOD = 20.0;
    localparam real WATCHDOG_NS = 2.0e6;

    // ------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------
    logic clk     = 1'b0;
    logic hclk    = 1'b0;
    logic rst_n   = 1'b0;
    logic hresetn = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.7;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    logic        ahb_hsel   = 1'b0;
    logic [11:0] ahb_haddr  = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = '0;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire         s_axis_tready;
    wire         m_sym_valid;
    wire  [3:0]  m_sym_symbol;
    wire  [4:0]  m_sym_channel;
    wire  [9:0]  m_sym_metric;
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

    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("FAULT TABLE FAIL %s", message);
    endfunction

    // ------------------------------------------------------------------
    // AHB transfers, one at a time
    // ------------------------------------------------------------------
    task automatic ahb_transfer(input logic write, input logic [11:0] address,
                                input logic [31:0] data, output logic [31:0] read_data);
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr  = address;
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = write ? data : 32'h0;
        @(posedge hclk);
        read_data  = ahb_hrdata;
        #1;
        ahb_hwdata = 32'h0;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        ahb_transfer(1'b1, address, data, ignored);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        ahb_transfer(1'b0, address, 32'h0, data);
    endtask

    task automatic wait_status(input logic [11:0] address, input int bit_index,
                               input logic value, input int limit, input string what);
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            ahb_read(address, status);
            polls++;
        end while (status[bit_index] !== value && polls < limit);
        if (status[bit_index] !== value)
            fail($sformatf("%s: %03h stays %08h", what, address, status));
    endtask

    // ------------------------------------------------------------------
    // One run with a set of faults in place
    // ------------------------------------------------------------------
    task automatic run_set(input int set);
        logic [31:0] status;
        logic [31:0] record;
        logic [31:0] expected;
        string       name;

        name   = set < 0 ? "clean" : SET_NAME[set];
        active = set;
        ahb_write(REG_MBIST_INJECT, 32'h0);
        ahb_write(REG_MBIST_CTRL, START_ALL);
        wait_status(REG_MBIST_STATUS, 0, 1'b1, 100, {name, ": start"});
        wait_status(REG_MBIST_STATUS, 0, 1'b0, 4000, {name, ": end of run"});
        ahb_read(REG_MBIST_STATUS, status);
        expected = set < 0 ? STATUS_PASS : STATUS_FAIL;
        if (status !== expected)
            fail($sformatf("%s: MBIST_STATUS %08h, expected %08h", name, status, expected));

        for (int m = 0; m < MACROS; m++) begin
            ahb_read(REG_MBIST_FAIL0 + 12'(4 * m), record);
            expected = set < 0 ? 32'h0
                     : {1'b1, 10'd0, 5'(ELEMENT[set][m]), 7'd0, 9'(RECORD_ADDRESS[set][m])};
            if (record !== expected)
                fail($sformatf("%s %s: record %08h (element %0d, address %03h), the table expects element %0d address %03h",
                               name, INSTANCE[m], record, record[20:16], record[8:0],
                               expected[20:16], expected[8:0]));
            else
                $display("mbist_fault_tb: %s %s: record %08h as the table expects", name,
                         INSTANCE[m], record);
        end
        active = -1;
    endtask

    // ------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------
    initial begin : main
        logic [31:0] status;

        repeat (4) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        wait_status(REG_STATUS, 0, 1'b1, 50, "core_ready");
        wait_status(REG_STATUS, 1, 1'b0, 50, "configuration snapshot");
        repeat (100) @(posedge clk);

        run_set(-1);
        for (int set = 0; set < SETS; set++)
            run_set(set);

        $display("mbist_fault_tb: %0d sets of faults and a clean run, %0d errors", SETS, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin : watchdog
        #(WATCHDOG_NS);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
