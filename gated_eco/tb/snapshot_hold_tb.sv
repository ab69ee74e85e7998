// ----------------------------------------------------------------------
// snapshot_hold_tb.sv
// Snapshot crossings held through a reset of one side
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module snapshot_hold_tb;

    localparam real CLK_HALF    = 4.1665;
    localparam real HCLK_HALF   = 10.0;
    localparam real CLK_PERIOD  = 2.0 * CLK_HALF;
    localparam real HCLK_PERIOD = 2.0 * HCLK_HALF;
    localparam int  POLL_LIMIT  = 400;
    localparam real WATCHDOG_NS = 1500000.0;

    // A request sampled before a reset is captured within two cycles of
    // the capture clock. After the release of a core reset on the pin the
    // first reload comes at the fifth clk edge up to 2.1 and at the seventh
    // in 2.2, whose settle chain holds the request back; its capture comes
    // two hclk edges after its sample. Reads stop at the earlier bound.
    localparam real STATUS_CAPTURE_NS = 2.0 * HCLK_PERIOD;
    localparam real STATUS_RELOAD_NS  = 4.0 * CLK_PERIOD + 2.0 * HCLK_PERIOD;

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
    // frame, so only WINDOWS moves
    localparam logic [31:0] CONFIG_CH_ENABLE = 32'h0000_000F;
    localparam logic [31:0] CONFIG_TH_PRE    = 32'h0000_03FF;
    localparam logic [31:0] CONFIG_TH_SFD    = 32'h0000_03FE;
    localparam logic [31:0] CONFIG_LOOP      = 32'h000E_050C;
    localparam int          STREAM_CHANNELS  = 4;
    localparam int          HALF_BEATS       = 64;
    localparam int          VISIT_WINDOWS    = 64;
    localparam real         VISIT_LIMIT_NS   = 20000.0;
    localparam int          QUIET_CYCLES     = 50;

    // 1.0 resets FREQ_GAIN to 12
    localparam logic [31:0] ID_DEFAULT     = 32'h4253_0102;
    localparam logic [31:0] ID_1_0         = 32'h4253_0100;
    localparam logic [31:0] LOOP_RESET_1_0 = 32'h000F_040C;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------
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

    // ------------------------------------------------------------------
    // Sample stream
    // ------------------------------------------------------------------
    function automatic logic [31:0] next_random(input logic [31:0] value);
        logic [31:0] next = value;
        next ^= next << 13;
        next ^= next >> 17;
        next ^= next << 5;
        return next;
    endfunction

    // Free running, each channel takes 64 beats in turn at half rate, so
    // the halves complete one at a time and no visit overruns. Otherwise
    // beats are sent at full rate as asked per channel, so the bench
    // places every half completion itself.
    bit          stream_free = 1'b0;
    int          free_beats = 0;
    logic [31:0] stream_random = 32'h1234_5678;
    int          beats_asked [STREAM_CHANNELS];
    int          beats_taken [STREAM_CHANNELS];
    int          core_resets = 0;
    int          core_resets_seen = 0;

    initial begin
        for (int channel = 0; channel < STREAM_CHANNELS; channel++) begin
            beats_asked[channel] = 0;
            beats_taken[channel] = 0;
        end
    end

    always @(negedge rst_n) core_resets++;

    // The core counts each channel's samples from its last release, so the
    // counts go back to a half boundary at the first edge after a core
    // reset, before which no beat can be taken
    always @(posedge clk) begin
        bit accepted;
        int beat_channel;
        int next_channel;
        accepted     = s_axis_tvalid && s_axis_tready;
        beat_channel = int'(s_axis_tdest);
        if (core_resets != core_resets_seen) begin
            core_resets_seen = core_resets;
            for (int channel = 0; channel < STREAM_CHANNELS; channel++) begin
                beats_asked[channel] -= beats_taken[channel] % HALF_BEATS;
                beats_taken[channel] -= beats_taken[channel] % HALF_BEATS;
            end
        end
        if (accepted) begin
            beats_taken[beat_channel]++;
        end

        if (stream_free) begin
            if (accepted) begin
                beats_asked[beat_channel]++;
                s_axis_tvalid <= 1'b0;
                free_beats++;
                if (free_beats % HALF_BEATS == 0) begin
                    s_axis_tdest <= (s_axis_tdest == 5'(STREAM_CHANNELS - 1)) ? 5'd0 : s_axis_tdest + 5'd1;
                end
            end else if (!s_axis_tvalid) begin
                s_axis_tvalid <= 1'b1;
                s_axis_tdata  <= stream_random[15:0];
                stream_random <= next_random(stream_random);
            end
        end else if (!s_axis_tvalid || accepted) begin
            next_channel = -1;
            for (int channel = STREAM_CHANNELS - 1; channel >= 0; channel--) begin
                if (beats_asked[channel] > beats_taken[channel]) begin
                    next_channel = channel;
                end
            end
            if (next_channel >= 0) begin
                s_axis_tvalid <= 1'b1;
                s_axis_tdest  <= 5'(next_channel);
                s_axis_tdata  <= stream_random[15:0];
                stream_random <= next_random(stream_random);
            end else begin
                s_axis_tvalid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------
    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("SNAPSHOT HOLD FAIL at %0t: %s", $time, message);
        $error("%s", message);
    endtask

    // Bus protocol
    always @(posedge hclk) begin
        if (hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
            fail($sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end
    end

    // ------------------------------------------------------------------
    // AHB transfers
    // ------------------------------------------------------------------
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

    // ------------------------------------------------------------------
    // Register sets
    // ------------------------------------------------------------------
    localparam int STATUS_WINDOWS = 1;

    logic [11:0] status_address [6] = '{ADDRESS_STATUS, ADDRESS_WINDOWS, ADDRESS_OVERRUNS,
                                        ADDRESS_FRAMES, ADDRESS_ABORTS, ADDRESS_OVERRUN_MAP};
    string       status_name [6]    = '{"STATUS", "WINDOWS", "OVERRUNS", "FRAMES", "ABORTS", "OVERRUN_MAP"};
    logic [11:0] config_address [4] = '{ADDRESS_CH_ENABLE, ADDRESS_TH_PRE, ADDRESS_TH_SFD, ADDRESS_LOOP};
    logic [31:0] config_value [4]   = '{CONFIG_CH_ENABLE, CONFIG_TH_PRE, CONFIG_TH_SFD, CONFIG_LOOP};
    logic [31:0] config_reset [4]   = '{32'h0000_0000, 32'h0000_0060, 32'h0000_0080, 32'h000F_040D};
    string       config_name [4]    = '{"CH_ENABLE", "TH_PRE", "TH_SFD", "LOOP"};

    // Reads in a core reset, WINDOWS every other cycle and the other
    // counters in turn
    localparam int WATCH_STEPS = 8;
    int watch_order [WATCH_STEPS] = '{1, 4, 1, 2, 1, 3, 1, 5};

    task automatic write_config();
        for (int index = 0; index < 4; index++) begin
            write_register(config_address[index], config_value[index]);
        end
    endtask

    task automatic check_config(input string when, input bit reset_values);
        logic [31:0] value;
        logic [31:0] expected;
        for (int index = 0; index < 4; index++) begin
            read_register(config_address[index], value);
            expected = reset_values ? config_reset[index] : config_value[index];
            if (value !== expected) begin
                fail($sformatf("%s %s reads %08h, %08h expected", config_name[index], when, value, expected));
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

    // ------------------------------------------------------------------
    // Core resets
    // ------------------------------------------------------------------
    logic [31:0] point_random = 32'h0BAD_CAFE;
    realtime     core_release_at;

    task automatic pulse_core_reset(input realtime at, input real width);
        core_release_at = 0.0;
        fork
            begin
                #(at - $realtime);
                rst_n = 1'b0;
                #(width);
                rst_n = 1'b1;
                core_release_at = $realtime;
            end
        join_none
    endtask

    // Placements of a core reset: after a capture, ahead of a predicted
    // capture edge, or ending just before a clk edge early enough for the
    // snapshot to reload ahead of the capture
    localparam int PLACE_AFTER = 0;
    localparam int PLACE_AHEAD = 1;
    localparam int PLACE_SHORT = 2;
    localparam int PLACE_SLIP  = 3;

    // A slip trial needs the clk edge that samples the acknowledge ahead of
    // the capture within this much of the capture edge
    localparam real SLIP_PHASE_NS = 4.0;

    // The spacing of the last two captures predicts the next only to
    // within an hclk cycle, since the handshake's length follows the
    // phase of the two clocks; a slip trial aims at the predicted edge or
    // at the one before it
    real slip_shift = 0.0;

    realtime clk_rise;

    always @(posedge clk) clk_rise = $realtime;

    // Time from the last clk edge to a given time
    function automatic real clk_phase(input realtime at);
        realtime rise = clk_rise;
        while (rise > at) begin
            rise -= CLK_PERIOD;
        end
        while (rise + CLK_PERIOD <= at) begin
            rise += CLK_PERIOD;
        end
        return at - rise;
    endfunction

    function automatic realtime next_clk_rise(input realtime from);
        realtime rise = clk_rise;
        while (rise <= from) begin
            rise += CLK_PERIOD;
        end
        return rise;
    endfunction

    // A core reset and the status registers read through it until the
    // earliest capture of a snapshot taken after the release. Only a
    // capture that is already due may change a register, and then only
    // WINDOWS and only upward. Returns whether a capture was seen within
    // two hclk cycles of the reset and whether every read held.
    task automatic core_reset_trial(input string label, input int placement, input real offset, input real width,
                                    output bit captured, output bit held_all);
        logic [31:0] held [6];
        logic [31:0] value;
        logic [31:0] previous;
        logic [31:0] current;
        logic [31:0] last_windows;
        bit          found;
        bit          config_checked;
        int          settle;
        int          step;
        int          failures_before;
        int          read_failures;
        int          index;
        realtime     first_seen;
        realtime     spacing;
        realtime     predicted;
        realtime     rise;
        realtime     at;
        realtime     sample_edge;
        realtime     last_edge;
        real         pulse_width;
        string       note;
        string       verdict;

        failures_before = failures;
        read_failures   = 0;
        captured        = 1'b0;
        config_checked  = 1'b0;

        // Counting resumed, at a point that moves each round
        wait_ready($sformatf("before %s", label));
        settle = 40 + int'(point_random % 50);
        point_random = next_random(point_random);
        repeat (settle) @(posedge hclk);
        for (int register = 0; register < 6; register++) begin
            read_register(status_address[register], held[register]);
        end

        // Placement
        wait_capture(previous, current, found);
        if (found && placement != PLACE_AFTER) begin
            // The next capture edge comes one spacing after the last;
            // consecutive changes of WINDOWS give the spacing
            for (int attempt = 0; attempt < 8; attempt++) begin
                first_seen = $realtime;
                wait_capture(previous, current, found);
                spacing   = $realtime - first_seen;
                predicted = $realtime - HCLK_HALF + spacing;
                rise      = next_clk_rise(predicted - STATUS_CAPTURE_NS + 1.5);
                if (!found || (spacing < 8.0 * HCLK_PERIOD &&
                               (placement == PLACE_AHEAD ||
                                (placement == PLACE_SLIP && clk_phase(predicted - slip_shift) < SLIP_PHASE_NS) ||
                                (placement == PLACE_SHORT && rise + 4.0 * CLK_PERIOD < predicted - 0.3)))) begin
                    break;
                end
            end
        end
        if (!found) begin
            fail($sformatf("WINDOWS stuck at %08h before %s", previous, label));
            held_all = 1'b0;
            return;
        end
        if (current === 32'd0) begin
            fail($sformatf("WINDOWS zero before %s", label));
        end
        held[STATUS_WINDOWS] = current;
        last_windows         = current;
        last_edge            = $realtime - HCLK_HALF;
        // A slip trial asserts the reset offset ns after the first-stage
        // sample and releases the pin 0.5 ns ahead of the clk edge that
        // makes the synchronizer's release come two clk edges before the
        // capture edge
        pulse_width = width;
        case (placement)
            PLACE_AFTER: at = $realtime + offset;
            PLACE_AHEAD: at = predicted - offset;
            PLACE_SLIP: begin
                predicted   = predicted - slip_shift;
                at          = predicted - STATUS_CAPTURE_NS + offset;
                pulse_width = predicted - clk_phase(predicted) - 2.0 * CLK_PERIOD - 0.5 - at;
            end
            default:     at = rise - width - 0.2;
        endcase
        pulse_core_reset(at, pulse_width);

        // Reads until the earliest capture of a new snapshot; WINDOWS
        // every cycle over the first two capture edges
        index = STATUS_WINDOWS;
        step  = 0;
        @(negedge hclk);
        bus_address(status_address[index], 1'b0);
        forever begin
            @(negedge hclk);
            value       = ahb_hrdata;
            sample_edge = $realtime - HCLK_HALF;
            if (core_release_at > 0.0 && sample_edge >= core_release_at + STATUS_RELOAD_NS - 0.1) begin
                break;
            end
            if (index == STATUS_WINDOWS) begin
                if (sample_edge > at && value !== last_windows) begin
                    if (sample_edge - last_edge < HCLK_PERIOD + 0.1 && sample_edge - at <= STATUS_CAPTURE_NS + 0.1) begin
                        captured = 1'b1;
                    end
                end
                if (value === 32'd0 || value < last_windows || (placement == PLACE_AFTER && value !== held[STATUS_WINDOWS])) begin
                    if (read_failures++ == 0) begin
                        fail($sformatf("WINDOWS reads %08h at %0t in %s at %0t, %08h read before", value,
                                       sample_edge, label, at, last_windows));
                    end
                end
                last_windows = value;
                last_edge    = sample_edge;
            end else if (value !== held[index]) begin
                if (read_failures++ == 0) begin
                    fail($sformatf("%s reads %08h at %0t in %s at %0t, %08h held before", status_name[index], value,
                                   sample_edge, label, at, held[index]));
                end
            end

            // Configuration, STATUS and the core's outputs once deep in reset
            if (!config_checked && rst_n === 1'b0 && $realtime - at > 20.0 * CLK_PERIOD) begin
                config_checked = 1'b1;
                bus_idle();
                if (s_axis_tready !== 1'b0 || m_sym_valid !== 1'b0) begin
                    fail($sformatf("tready %b, m_sym_valid %b in %s", s_axis_tready, m_sym_valid, label));
                end
                read_register(ADDRESS_STATUS, value);
                if (value !== 32'd0) begin
                    fail($sformatf("STATUS reads %08h in %s, zero expected", value, label));
                end
                check_config($sformatf("in %s", label), 1'b0);
            end

            if ($realtime - at < STATUS_CAPTURE_NS + HCLK_PERIOD) begin
                index = STATUS_WINDOWS;
            end else begin
                index = watch_order[step];
                step  = (step + 1) % WATCH_STEPS;
            end
            bus_address(status_address[index], 1'b0);
        end
        bus_idle();
        if (read_failures > 1) begin
            $display("SNAPSHOT HOLD FAIL at %0t: %0d more reads did not hold in %s", $time, read_failures - 1, label);
        end
        held_all = failures == failures_before;
        note     = captured ? ", capture within 40 ns" : "";
        verdict  = held_all ? "held" : "not held";
        if (placement == PLACE_SLIP) begin
            note = $sformatf("%s, %0.1f ns wide, clk edge %0.1f ns ahead of the capture edge", note, pulse_width,
                             clk_phase(predicted));
        end
        $display("%s at %0t%s: %s", label, at, note, verdict);
    endtask

    // ------------------------------------------------------------------
    // Bus resets
    // ------------------------------------------------------------------
    localparam int TRIAL_CHANNELS = 2;

    task automatic wait_stream();
        for (int channel = 0; channel < STREAM_CHANNELS; channel++) begin
            wait (beats_taken[channel] >= beats_asked[channel]);
        end
    endtask

    // Each channel one beat short of a half
    task automatic prime_halves(input int first, input int channels);
        wait_stream();
        for (int channel = first; channel < first + channels; channel++) begin
            beats_asked[channel] += HALF_BEATS - 1 - beats_taken[channel] % HALF_BEATS;
        end
        wait_stream();
    endtask

    task automatic complete_half(input int channel);
        beats_asked[channel] += HALF_BEATS - beats_taken[channel] % HALF_BEATS;
    endtask

    // WINDOWS read until two reads a visit apart agree
    task automatic wait_quiet(output logic [31:0] value);
        logic [31:0] previous;
        realtime     start = $realtime;
        read_register(ADDRESS_WINDOWS, value);
        do begin
            previous = value;
            repeat (QUIET_CYCLES) @(posedge hclk);
            read_register(ADDRESS_WINDOWS, value);
        end while (value !== previous && $realtime - start < VISIT_LIMIT_NS);
    endtask

    // A write of CH_ENABLE with its own value and a bus reset placed after
    // its address phase or ahead of its predicted capture edge. The
    // request rises three hclk edges after the address phase, clk samples
    // it on the next edge and captures it two edges later. A bus reset
    // between that sample and the capture is in the capture window.
    realtime write_address_edge;
    realtime write_request_edge;
    realtime write_capture_edge;
    realtime bus_reset_at;

    task automatic write_with_bus_reset(input bit ahead, input real position, output bit in_window);
        realtime at;
        write_capture_edge = 0.0;
        @(negedge hclk);
        bus_address(ADDRESS_CH_ENABLE, 1'b1);
        write_address_edge = $realtime + HCLK_HALF;
        write_request_edge = write_address_edge + 3.0 * HCLK_PERIOD;
        fork
            begin
                @(negedge hclk);
                bus_idle();
                ahb_hwdata = CONFIG_CH_ENABLE;
                @(negedge hclk);
                ahb_hwdata = 32'd0;
            end
            begin
                #(write_request_edge - $realtime);
                @(posedge clk);
                write_capture_edge = $realtime + 2.0 * CLK_PERIOD;
            end
            begin
                if (ahead) begin
                    wait (write_capture_edge > 0.0);
                    at = write_capture_edge - position;
                end else begin
                    at = write_address_edge + position;
                end
                #(at - $realtime);
                hresetn = 1'b0;
                bus_reset_at = $realtime;
            end
        join
        in_window = bus_reset_at > write_capture_edge - 2.0 * CLK_PERIOD && bus_reset_at < write_capture_edge;
    endtask

    task automatic release_bus_reset(input real width);
        if (bus_reset_at + width > $realtime) begin
            #(bus_reset_at + width - $realtime);
        end
        @(negedge hclk);
        hresetn = 1'b1;
    endtask

    // Halves complete after the capture edge. The core searches 64 windows
    // in each half of an enabled channel and none in a channel that the
    // reset configuration disables, so the growth of WINDOWS shows whether
    // it kept its configuration. CH_ENABLE is written again in the first
    // cycle after the release, so the snapshot that follows keeps every
    // channel enabled.
    task automatic bus_reset_trial(input string label, input bit ahead, input real position, input real width,
                                   output bit in_window, output bit kept);
        logic [31:0] windows_start;
        logic [31:0] windows_end;
        logic [31:0] expected;
        string       note;

        prime_halves(0, TRIAL_CHANNELS);
        wait_quiet(windows_start);
        wait_ready($sformatf("before %s", label));
        expected = windows_start + VISIT_WINDOWS * TRIAL_CHANNELS;

        write_with_bus_reset(ahead, position, in_window);
        if (write_capture_edge > $realtime) begin
            #(write_capture_edge - $realtime);
        end
        @(negedge clk);
        for (int channel = 0; channel < TRIAL_CHANNELS; channel++) begin
            complete_half(channel);
        end
        if (s_axis_tready !== 1'b1) begin
            fail($sformatf("tready %b in %s", s_axis_tready, label));
        end

        release_bus_reset(width);
        bus_address(ADDRESS_CH_ENABLE, 1'b1);
        @(negedge hclk);
        bus_idle();
        ahb_hwdata = CONFIG_CH_ENABLE;
        @(negedge hclk);
        ahb_hwdata = 32'd0;
        for (int index = 1; index < 4; index++) begin
            write_register(config_address[index], config_value[index]);
        end
        wait_stream();
        wait_quiet(windows_end);
        kept = windows_end == expected;
        if (!kept) begin
            fail($sformatf("WINDOWS grew by %0d through %s at %0t, %0.1f ns after the address phase and %0.1f ns ahead of the predicted capture edge, %0d expected",
                           windows_end - windows_start, label, bus_reset_at, bus_reset_at - write_address_edge,
                           write_capture_edge - bus_reset_at, expected - windows_start));
        end
        check_config($sformatf("after %s", label), 1'b0);
        note = in_window ? ", in the window" : "";
        $display("%s at %0t, %0.1f ns after the address phase and %0.1f ns ahead of the predicted capture edge%s: WINDOWS grew by %0d",
                 label, bus_reset_at, bus_reset_at - write_address_edge, write_capture_edge - bus_reset_at, note,
                 windows_end - windows_start);
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------
    string summary = "";

    task automatic case_after();
        int held = 0;
        int trials = 12;
        bit captured;
        bit held_all;
        real offset;
        for (int trial = 0; trial < trials; trial++) begin
            offset = 1.0 + real'(trial % 8) * 2.0;
            core_reset_trial($sformatf("core reset %0d, %0.1f ns after a capture", trial, offset), PLACE_AFTER, offset,
                             60.0 * CLK_PERIOD, captured, held_all);
            held += held_all;
        end
        summary = $sformatf("after: %0d core resets 1 to 15 ns after a capture; status and configuration held in %0d of %0d",
                            trials, held, trials);
    endtask

    task automatic case_window();
        int held = 0;
        int seen = 0;
        int trials = 24;
        bit captured;
        bit held_all;
        real offset;
        for (int trial = 0; trial < trials; trial++) begin
            offset = 1.0 + real'(trial) * 2.0;
            core_reset_trial($sformatf("core reset %0d, %0.1f ns ahead", trial, offset), PLACE_AHEAD, offset,
                             60.0 * CLK_PERIOD, captured, held_all);
            held += held_all;
            seen += captured;
        end
        summary = $sformatf("window: %0d core resets 1 to 47 ns ahead of a predicted capture edge, %0d with a capture within 40 ns; WINDOWS held or rose in %0d of %0d",
                            trials, seen, held, trials);
    endtask

    task automatic case_width(input bit short_pulse);
        real core_widths [4] = '{2.0 * CLK_PERIOD, 2.5 * CLK_PERIOD, 4.0 * CLK_PERIOD, 12.0 * CLK_PERIOD};
        real bus_widths [4]  = '{2.0 * HCLK_PERIOD, 2.5 * HCLK_PERIOD, 4.0 * HCLK_PERIOD, 20.0 * HCLK_PERIOD};
        int  core_trials = 0;
        int  core_held = 0;
        int  core_seen = 0;
        int  bus_trials = 0;
        int  bus_kept = 0;
        int  bus_seen = 0;
        bit  captured;
        bit  held_all;
        bit  in_window;
        bit  kept;
        real offset;

        // A pulse below the minimum just after the first-stage sample lets
        // the snapshot reload ahead of the capture. The core may miss such
        // a pulse on the ready synchronizer and keep its reset
        // configuration, so CH_ENABLE is written again after each.
        if (short_pulse) begin
            for (int trial = 0; trial < 12; trial++) begin
                core_reset_trial($sformatf("1 ns core reset %0d", trial), PLACE_SHORT, 0.0, 1.0, captured, held_all);
                write_register(ADDRESS_CH_ENABLE, CONFIG_CH_ENABLE);
                core_trials++;
                core_held += held_all;
                core_seen += captured;
            end
            summary = $sformatf("width: %0d core resets of 1.0 ns, %0d with a capture within 40 ns; status held in %0d of %0d",
                                core_trials, core_seen, core_held, core_trials);
            return;
        end

        for (int width = 0; width < 4; width++) begin
            for (int position = 0; position < 10; position++) begin
                offset = 2.0 + real'(position) * 4.0;
                core_reset_trial($sformatf("core reset of %0.1f ns, %0.1f ns ahead", core_widths[width], offset),
                                 PLACE_AHEAD, offset, core_widths[width], captured, held_all);
                core_trials++;
                core_held += held_all;
                core_seen += captured;
            end
        end

        stream_free = 1'b0;
        for (int width = 0; width < 4; width++) begin
            for (int position = 0; position < 4; position++) begin
                offset = 1.3 + real'(position) * 2.0;
                bus_reset_trial($sformatf("bus reset of %0.1f ns", bus_widths[width]),
                                1'b1, offset, bus_widths[width], in_window, kept);
                bus_trials++;
                bus_kept += kept;
                bus_seen += in_window;
            end
        end
        summary = {$sformatf("width: %0d core resets of %0.1f to %0.1f ns, %0d with a capture within 40 ns; status held in %0d of %0d; ",
                             core_trials, core_widths[0], core_widths[3], core_seen, core_held, core_trials),
                   $sformatf("%0d bus resets of %0.1f to %0.1f ns, %0d in the capture window; core kept its configuration in %0d of %0d",
                             bus_trials, bus_widths[0], bus_widths[3], bus_seen, bus_kept, bus_trials)};
    endtask

    // Core resets asserted 0.2 to 2.0 ns after the hclk edge that samples
    // a status request, each released on the pin so that the core leaves
    // its reset two clk edges before the capture edge, where that edge is
    // less than 4 ns ahead of the capture: 17 to 22 ns, above the minimum.
    // Released so soon, the core can read the low acknowledge of before the
    // capture and raise its next request ahead of the acknowledge of the
    // sampled one, which ends the new request early; the snapshot then
    // reloads while hclk still sees that request (specification section
    // 16.4), which snapshot_held reports.
    task automatic case_slip();
        int  trials = 40;
        int  held = 0;
        int  seen = 0;
        bit  captured;
        bit  held_all;
        real offset;
        for (int trial = 0; trial < trials; trial++) begin
            offset     = 0.2 + real'(trial / 2 % 10) * 0.2;
            slip_shift = (trial % 2) * HCLK_PERIOD;
            core_reset_trial($sformatf("slip trial %0d, %0.1f ns after the sample", trial, offset),
                             PLACE_SLIP, offset, 0.0, captured, held_all);
            held += held_all;
            seen += captured;
        end
        slip_shift = 0.0;
        summary = $sformatf("slip: %0d core resets just after a request's sample, released two clk edges before its capture, %0d with a capture within 40 ns; status held in %0d of %0d",
                            trials, seen, held, trials);
    endtask

    task automatic case_long();
        int  trials = 3;
        int  held = 0;
        int  seen = 0;
        bit  captured;
        bit  held_all;
        bit  in_window;
        bit  kept;
        real offset;
        logic [31:0] windows_start;
        logic [31:0] value;
        logic [31:0] expected;
        string       place;
        string       verdict;

        // Core resets of 100 hclk cycles with a capture due
        for (int trial = 0; trial < trials; trial++) begin
            offset = 5.0 + real'(trial) * 15.0;
            core_reset_trial($sformatf("long core reset %0d, %0.1f ns ahead", trial, offset), PLACE_AHEAD, offset,
                             100.0 * HCLK_PERIOD, captured, held_all);
            held += held_all;
            seen += captured;
        end

        // Bus reset of 240 clk cycles from the capture window of a write,
        // with a half completed at its start, middle and end
        stream_free = 1'b0;
        prime_halves(0, 3);
        wait_quiet(windows_start);
        wait_ready("before the long bus reset");
        write_with_bus_reset(1'b1, 4.0, in_window);
        if (write_capture_edge > $realtime) begin
            #(write_capture_edge - $realtime);
        end
        for (int channel = 0; channel < 3; channel++) begin
            @(negedge clk);
            complete_half(channel);
            if (s_axis_tready !== 1'b1) begin
                fail($sformatf("tready %b in the long bus reset", s_axis_tready));
            end
            repeat (100) @(posedge clk);
        end
        release_bus_reset(240.0 * CLK_PERIOD);

        // The snapshot of the reset values follows the release
        wait_ready("after the long bus reset");
        wait_quiet(value);
        expected = windows_start + 3 * VISIT_WINDOWS;
        kept     = value === expected;
        if (!kept) begin
            fail($sformatf("WINDOWS grew by %0d through the long bus reset, %0d expected", value - windows_start,
                           expected - windows_start));
        end
        check_config("after the long bus reset", 1'b1);
        windows_start = value;
        prime_halves(3, 1);
        complete_half(3);
        wait_stream();
        wait_quiet(value);
        if (value !== windows_start) begin
            fail($sformatf("WINDOWS grew by %0d after the snapshot of the reset values", value - windows_start));
        end

        // Configuration again
        write_config();
        wait_ready("after the configuration");
        windows_start = value;
        prime_halves(3, 1);
        complete_half(3);
        wait_stream();
        wait_quiet(value);
        if (value !== windows_start + VISIT_WINDOWS) begin
            fail($sformatf("WINDOWS grew by %0d after the configuration, %0d expected", value - windows_start,
                           VISIT_WINDOWS));
        end
        place   = in_window ? "in" : "outside";
        verdict = kept ? "yes" : "no";
        summary = {$sformatf("long: %0d core resets of %0.1f ns ahead of a capture, %0d with a capture within 40 ns; status held in %0d of %0d; ",
                             trials, 100.0 * HCLK_PERIOD, seen, held, trials),
                   $sformatf("bus reset of %0.1f ns %s the capture window; core kept its configuration through it: %s",
                             240.0 * CLK_PERIOD, place, verdict)};
    endtask

    task automatic case_config();
        int  trials = 36;
        int  kept_count = 0;
        int  seen = 0;
        bit  in_window;
        bit  kept;
        real position;
        stream_free = 1'b0;
        for (int trial = 0; trial < trials; trial++) begin
            position = 31.0 + real'(trial) * 2.0;
            bus_reset_trial($sformatf("bus reset %0d", trial),
                            1'b0, position, 3.0 * HCLK_PERIOD, in_window, kept);
            kept_count += kept;
            seen += in_window;
        end
        summary = $sformatf("config: %0d of %0d bus resets landed in the capture window; core kept its configuration in %0d of %0d",
                            seen, trials, kept_count, trials);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    string       test_name;
    logic [31:0] expected_id;

    initial begin
        logic [31:0] value;

        $timeformat(-9, 1, " ns", 1);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "after";
        end
        if (!$value$plusargs("id=%h", expected_id)) begin
            expected_id = ID_DEFAULT;
        end
        if (expected_id == ID_1_0) begin
            config_reset[3] = LOOP_RESET_1_0;
        end
        stream_free = test_name != "config";

        // Both resets, then the configuration
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_ready("after the first release");
        read_register(ADDRESS_ID, value);
        if (value !== expected_id) begin
            fail($sformatf("ID reads %08h, %08h expected", value, expected_id));
        end
        write_config();
        check_config("after the writes", 1'b0);

        case (test_name)
            "after":  case_after();
            "window": case_window();
            "width":  case_width($test$plusargs("short"));
            "long":   case_long();
            "slip":   case_slip();
            "config": case_config();
            default:  begin
                summary = $sformatf("%s: no such case", test_name);
                fail(summary);
            end
        endcase

        $display("%s; simulation time %0t", summary, $time);
        if (failures != 0) begin
            $display("SNAPSHOT HOLD FAIL: %0d failures in %s", failures, test_name);
            $fatal(1, "snapshot hold bench failed");
        end
        $display("BENCH PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("SNAPSHOT HOLD FAIL: watchdog at %0t in %s", $time, test_name);
        $fatal(1, "watchdog");
    end

endmodule
