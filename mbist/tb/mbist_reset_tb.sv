// ----------------------------------------------------------------------
// mbist_reset_tb.sv
// Self-test registers known after either reset
// ----------------------------------------------------------------------
// Four-state companion of the reset bench for 2.4. The block starts
// unknown, both resets are applied from the first nanosecond, then the
// core reset alone and the fabric reset alone. After each release every self-test register is
// read over AHB once the status snapshot has had time to arrive; each
// read must be known and hold its reset value.
`timescale 1ns/1ps
module mbist_reset_tb;

    localparam real CLK_PERIOD  = 8.333;
    localparam real HCLK_PERIOD = 20.0;

    localparam int          REGISTERS = 9;
    localparam logic [11:0] FIRST     = 12'h040;

    logic        clk        = 1'b0;
    logic        hclk       = 1'b0;
    logic        rst_n;
    logic        hresetn;
    logic        ahb_hsel   = 1'b0;
    logic [11:0] ahb_haddr  = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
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

    int failures = 0;

    // ------------------------------------------------------------------
    // Reads of the self-test registers
    // ------------------------------------------------------------------
    function automatic logic [31:0] reset_value(input int index);
        return index == 0 ? 32'h0000_3F00 : 32'h0000_0000;
    endfunction

    task automatic check_registers(input string after);
        logic [31:0] value;
        for (int index = 0; index < REGISTERS; index++) begin
            @(posedge hclk);
            #1;
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr  = FIRST + 12'(4 * index);
            @(posedge hclk);
            #1;
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            @(posedge hclk);
            value = ahb_hrdata;
            if ($isunknown(value)) begin
                failures++;
                $display("register %03h unknown after %s: %08h", FIRST + 12'(4 * index), after, value);
            end else if (value !== reset_value(index)) begin
                failures++;
                $display("register %03h reads %08h after %s, expected %08h", FIRST + 12'(4 * index), value,
                         after, reset_value(index));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------
    initial begin : main
        #1;
        rst_n   = 1'b0;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        hresetn = 1'b1;
        repeat (2) @(posedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge hclk);
        check_registers("both resets");

        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge hclk);
        check_registers("a core reset");

        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        repeat (40) @(posedge hclk);
        check_registers("a fabric reset");

        if (failures == 0)
            $display("RESET STATE PASS: self-test registers known and at their reset values after each reset");
        else
            $display("RESET STATE FAIL: %0d reads unknown or wrong", failures);
        $finish;
    end

endmodule
