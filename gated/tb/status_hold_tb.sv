// ----------------------------------------------------------------------
// status_hold_tb.sv
// Registers held through a core reset alone
// ----------------------------------------------------------------------
// By default each core reset falls just after a status capture. With
// +window it falls 1 to 47 ns ahead of the next capture edge, predicted
// from the spacing of the two captures before it, and WINDOWS must read
// no less than before the reset.
`timescale 1ns/1ps

module status_hold_tb;

    localparam real CLK_HALF      = 4.1665;
    localparam real HCLK_HALF     = 10.0;
    localparam int  RESETS        = 12;
    localparam int  WINDOW_RESETS = 24;
    localparam int  HOLD_CYCLES   = 20;
    localparam int  POLL_LIMIT    = 400;
    localparam real WATCHDOG_NS   = 400000.0;

    localparam logic [11:0] ADDRESS_ID          = 12'h000;
    localparam logic [11:0] ADDRESS_CH_ENABLE   = 12'h004;
    localparam logic [11:0] ADDRESS_TH_PRE      = 12'h008;
    localparam logic [11:0] ADDRESS_TH_SFD      = 12'h00C;
    localparam logic [11:0] ADDRESS_LOOP        = 12'h010;
    localparam logic [11:0] ADDRESS_STATUS      = 12'h014;
    localparam logic [11:0] ADDRESS_WINDOWS     = 12'h018;
    localparam logic [11:0] ADDRESS_OVERRUNS    = 12'h01C;
    localparam logic [11:0] ADDRESS_FRAMES      = 12'h020;
    localparam logic [11:0] ADDRESS_ABORTS      = 12'h024;
    localparam logic [11:0] ADDRESS_OVERRUN_MAP = 12'h028;

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    // Thresholds above the largest metric keep random samples out of any
    // frame, so in the steady state only WINDOWS moves
    localparam logic [31:0] CONFIG_CH_ENABLE = 32'h0000_000F;
    localparam logic [31:0] CONFIG_TH_PRE    = 32'h0000_03FF;
    localparam logic [31:0] CONFIG_TH_SFD    = 32'h0000_03FE;
    localparam logic [31:0] CONFIG_LOOP      = 32'h000E_050C;
    localparam int          STREAM_CHANNELS  = 4;

    // Ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hclk = 1'b0;
    logic        hresetn = 1'b0;

    logic        s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    logic [15:0] s_axis_tdata = 16'd0;
    logic [4:0]  s_axis_tdest = 5'd0;

    wire         m_sym_valid;
    logic        m_sym_ready = 1'b1;
    wire  [3:0]  m_sym_symbol;
    wire  [4:0]  m_sym_channel;
    wire  [9:0]  m_sym_metric;

    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'd0;
    logic [1:0]  ahb_htrans = HTRANS_IDLE;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'b010;
    logic [31:0] ahb_hwdata = 32'd0;
    logic        ahb_hready = 1'b1;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [31:0] ahb_hrdata;

    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'd0;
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
        .m_sym_ready   (m_sym_ready),
        .m_sym_symbol  (m_sym_symbol),
        .m_sym_channel (m_sym_channel),
        .m_sym_metric  (m_sym_metric),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks
    always #(CLK_HALF) clk = ~clk;
    always #(HCLK_HALF) hclk = ~hclk;

    // Sample stream
    logic [31:0] stream_random = 32'h1234_5678;

    function automatic logic [31:0] next_random(input logic [31:0] value);
        logic [31:0] next = value;
        next ^= next << 13;
        next ^= next >> 17;
        next ^= next << 5;
        return next;
    endfunction

    // Each channel takes 64 beats in turn at half rate, so the halves of
    // the channels complete one at a time and no visit overruns
    int stream_beats = 0;

    always @(posedge clk) begin
        if (s_axis_tvalid && s_axis_tready) begin
            s_axis_tvalid <= 1'b0;
            stream_beats  <= stream_beats + 1;
            if (stream_beats % 64 == 63) begin
                s_axis_tdest <= (s_axis_tdest == 5'(STREAM_CHANNELS - 1)) ? 5'd0 : s_axis_tdest + 5'd1;
            end
        end else if (!s_axis_tvalid) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata  <= stream_random[15:0];
            stream_random <= next_random(stream_random);
        end
    end

    // Failures
    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("STATUS HOLD FAIL at %0t: %s", $time, message);
        $error("%s", message);
    endtask

    // Bus protocol
    always @(posedge hclk) begin
        if (hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
            fail($sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end
    end

    // AHB transfers
    // Driven and sampled at the falling edge of hclk, half a cycle clear
    // of the edge that samples the address and ends the data phase
    task automatic bus_idle();
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr  = 12'd0;
    endtask

    task automatic bus_address(input logic [11:0] address, input logic write);
        ahb_hsel   = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hwrite = write;
        ahb_haddr  = address;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        @(negedge hclk);
        bus_address(address, 1'b1);
        @(negedge hclk);
        bus_idle();
        ahb_hwdata = value;
        @(negedge hclk);
        ahb_hwdata = 32'd0;
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        @(negedge hclk);
        bus_address(address, 1'b0);
        @(negedge hclk);
        value = ahb_hrdata;
        bus_idle();
    endtask

    // Back-to-back reads of WINDOWS until one differs from the first; the
    // return comes half an hclk cycle after the capture edge
    task automatic wait_capture(output logic [31:0] previous, output logic [31:0] current, output bit found);
        found = 1'b0;
        @(negedge hclk);
        bus_address(ADDRESS_WINDOWS, 1'b0);
        @(negedge hclk);
        previous = ahb_hrdata;
        current  = previous;
        for (int poll = 0; poll < POLL_LIMIT && !found; poll++) begin
            @(negedge hclk);
            current = ahb_hrdata;
            found   = current !== previous;
        end
        bus_idle();
    endtask

    // Register sets
    logic [11:0] status_address [6] = '{ADDRESS_STATUS, ADDRESS_WINDOWS, ADDRESS_OVERRUNS,
                                        ADDRESS_FRAMES, ADDRESS_ABORTS, ADDRESS_OVERRUN_MAP};
    string       status_name [6]    = '{"STATUS", "WINDOWS", "OVERRUNS", "FRAMES", "ABORTS", "OVERRUN_MAP"};
    logic [11:0] config_address [4] = '{ADDRESS_CH_ENABLE, ADDRESS_TH_PRE, ADDRESS_TH_SFD, ADDRESS_LOOP};
    logic [31:0] config_value [4]   = '{CONFIG_CH_ENABLE, CONFIG_TH_PRE, CONFIG_TH_SFD, CONFIG_LOOP};
    string       config_name [4]    = '{"CH_ENABLE", "TH_PRE", "TH_SFD", "LOOP"};

    task automatic check_config(input string when);
        logic [31:0] value;
        for (int index = 0; index < 4; index++) begin
            read_register(config_address[index], value);
            if (value !== config_value[index]) begin
                fail($sformatf("%s %s reads %08h, written %08h", config_name[index], when, value,
                               config_value[index]));
            end
        end
    endtask

    task automatic wait_ready(input string when);
        logic [31:0] value;
        int          reads = 0;
        do begin
            read_register(ADDRESS_STATUS, value);
            reads++;
        end while (value !== 32'h1 && reads < POLL_LIMIT);
        if (value !== 32'h1) begin
            fail($sformatf("STATUS reads %08h %s, core_ready set and config_busy clear expected", value, when));
        end
    endtask

    // Sequence
    int checked = 0;
    int resets;
    int cleared = 0;
    bit window_mode;

    initial begin
        logic [31:0] value;
        logic [31:0] held [6];
        logic [31:0] previous;
        logic [31:0] current;
        bit          found;
        logic [31:0] point_random;
        int          settle;
        real         offset;
        realtime     asserted;

        $timeformat(-9, 1, " ns", 1);
        point_random = 32'h0BAD_CAFE;
        window_mode  = $test$plusargs("window");
        resets       = window_mode ? WINDOW_RESETS : RESETS;

        // Both resets, then the configuration
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_ready("after the first release");
        read_register(ADDRESS_ID, value);
        if (value !== 32'h4253_0101) begin
            fail($sformatf("ID reads %08h", value));
        end
        for (int index = 0; index < 4; index++) begin
            write_register(config_address[index], config_value[index]);
        end
        check_config("after the writes");

        for (int reset = 0; reset < resets; reset++) begin

            // Counting resumed, at a point that moves each round
            wait_ready($sformatf("before core reset %0d", reset));
            settle = 100 + int'(point_random % 100);
            point_random = next_random(point_random);
            repeat (settle) @(posedge hclk);
            for (int index = 0; index < 6; index++) begin
                read_register(status_address[index], held[index]);
            end

            if (window_mode) begin
                // Core reset ahead of the next capture edge, which comes
                // one spacing after the last; each read returns half an
                // hclk cycle after its capture edge
                realtime first_seen;
                realtime spacing;
                wait_capture(previous, current, found);
                first_seen = $realtime;
                if (found) begin
                    wait_capture(previous, current, found);
                end
                if (!found) begin
                    fail($sformatf("WINDOWS stuck at %08h before core reset %0d", previous, reset));
                    break;
                end
                spacing = $realtime - first_seen;
                offset  = 1.0 + real'(reset) * 2.0;
                if (spacing - HCLK_HALF - offset > 0.0) begin
                    #(spacing - HCLK_HALF - offset);
                end
            end else begin
                // Core reset just after a capture
                // The capture edge sets the crossing's acknowledge, which
                // stays high for some cycles, so no capture follows in
                // the RTL as written; a reset ahead of a capture edge is
                // the +window case, where that RTL loads the snapshot that
                // the reset has cleared.
                wait_capture(previous, current, found);
                if (!found) begin
                    fail($sformatf("WINDOWS stuck at %08h before core reset %0d", previous, reset));
                    break;
                end
                offset = 1.0 + real'(reset % 8) * 2.0;
                #1;
                repeat (reset % 8) #2;
            end
            rst_n = 1'b0;
            asserted = $realtime;
            held[1] = current;
            held[0][0] = 1'b0;
            if (current == 32'd0) begin
                fail($sformatf("WINDOWS zero before core reset %0d", reset));
            end

            // Held registers
            repeat (HOLD_CYCLES) @(posedge clk);
            if (window_mode) begin
                // A capture may still land ahead of the reset, so WINDOWS
                // holds the last read or a newer count
                read_register(ADDRESS_WINDOWS, value);
                if (value === 32'd0) begin
                    cleared++;
                end
                if (value < held[1]) begin
                    fail($sformatf("WINDOWS reads %08h in core reset %0d, %0.1f ns ahead of the predicted capture edge, %08h read before",
                                   value, reset, offset, held[1]));
                end
            end else begin
                for (int index = 0; index < 6; index++) begin
                    read_register(status_address[index], value);
                    if (value !== held[index]) begin
                        fail($sformatf("%s reads %08h in core reset %0d, %08h held before", status_name[index],
                                       value, reset, held[index]));
                    end
                end
            end
            check_config($sformatf("in core reset %0d", reset));
            if (s_axis_tready !== 1'b0 || m_sym_valid !== 1'b0) begin
                fail($sformatf("tready %b, m_sym_valid %b in core reset %0d", s_axis_tready, m_sym_valid, reset));
            end
            checked++;
            if (window_mode) begin
                $display("core reset %0d at %0t, %0.1f ns ahead of the predicted capture edge, WINDOWS %08h before: read %08h",
                         reset, asserted, offset, held[1], value);
            end else begin
                $display("core reset %0d at %0t, %0.1f ns after the read of WINDOWS %08h: held",
                         reset, asserted, offset, held[1]);
            end

            // Release
            @(negedge clk);
            rst_n = 1'b1;
        end

        check_config("at the end");
        if (checked != resets) begin
            fail($sformatf("%0d of %0d core resets checked", checked, resets));
        end
        if (window_mode) begin
            $display("%0d of %0d core resets ahead of a capture edge left WINDOWS at zero", cleared, checked);
        end
        if (failures != 0) begin
            $display("STATUS HOLD FAIL: %0d failures in %0d core resets", failures, checked);
            $fatal(1, "status hold bench failed");
        end
        $display("%0d core resets checked, simulation time %0t", checked, $time);
        $display("BENCH PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("STATUS HOLD FAIL: watchdog at %0t, %0d core resets checked", $time, checked);
        $fatal(1, "watchdog");
    end

endmodule
