// ----------------------------------------------------------------------
// bintan_tb.sv
// Self-checking top-level testbench of bintan
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module bintan_tb;

    // ------------------------------------------------------------------
    // Case file layout, as written by model/gen_cases.py
    // ------------------------------------------------------------------
    localparam int STREAM_WORDS  = 131072;
    localparam int CONTROL_WORDS = 16384;
    localparam int CHANNELS      = 32;
    localparam int HALF_CYCLES   = 3840;
    localparam int ABORT_METRIC  = 1023;

    localparam logic [31:0] MAGIC = 32'hB1D5_0001;

    localparam int EVENT_WRITE          = 1;
    localparam int EVENT_READ_CHECK     = 2;
    localparam int EVENT_WAIT_SNAPSHOT  = 3;
    localparam int EVENT_CORE_ASSERT    = 4;
    localparam int EVENT_CORE_RELEASE   = 5;
    localparam int EVENT_FABRIC_ASSERT  = 6;
    localparam int EVENT_FABRIC_RELEASE = 7;
    localparam int EVENT_READY_MODE     = 8;
    localparam int EVENT_WAIT_CYCLES    = 9;
    localparam int EVENT_COUNTERS       = 10;
    localparam int EVENT_FIGURE         = 11;
    localparam int EVENT_REGISTER_SUITE = 12;
    localparam int EVENT_WAIT_READY     = 13;
    localparam int EVENT_READ_AT_LEAST  = 14;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STOP   = 2;

    localparam logic [31:0] READY_SEED = 32'h1D5A_0F3B;

    localparam int ENTRY_BEAT       = 0;
    localparam int ENTRY_CUT_ENABLE = 1;
    localparam int ENTRY_CUT_RESET  = 2;

    // registers
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CH_ENABLE   = 12'h004;
    localparam logic [11:0] REG_TH_PRE      = 12'h008;
    localparam logic [11:0] REG_TH_SFD      = 12'h00C;
    localparam logic [11:0] REG_LOOP        = 12'h010;
    localparam logic [11:0] REG_STATUS      = 12'h014;
    localparam logic [11:0] REG_WINDOWS     = 12'h018;
    localparam logic [11:0] REG_OVERRUNS    = 12'h01C;
    localparam logic [11:0] REG_FRAMES      = 12'h020;
    localparam logic [11:0] REG_ABORTS      = 12'h024;
    localparam logic [11:0] REG_OVERRUN_MAP = 12'h028;

    localparam logic [31:0] ID_VALUE   = 32'h4253_0100;
    localparam logic [31:0] LOOP_RESET = 32'h000F_040C;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------
    real clk_period  = 8.333;
    real hclk_period = 20.0;
    real drive_delay = 1.0;

    logic clk  = 1'b0;
    logic hclk = 1'b0;

    initial begin
        if ($value$plusargs("period_ns=%f", clk_period))
            drive_delay = clk_period * 0.12;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // The fabric clock starts at an odd phase to keep the two clocks apart.
    // Every case of a run restarts it on a falling edge of clk, so that the
    // two clocks stand as they did at time 0 and the case keeps its timing.
    event hclk_restart;

    initial begin : hclk_driver
        forever begin
            hclk = 1'b0;
            fork
                begin
                    #3.7;
                    forever #(hclk_period / 2.0) hclk = ~hclk;
                end
                @(hclk_restart);
            join_any
            disable fork;
        end
    end

    // ------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------
    logic        rst_n   = 1'b1;
    logic        hresetn = 1'b1;

    logic        s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    logic [15:0] s_axis_tdata  = '0;
    logic [4:0]  s_axis_tdest  = '0;

    wire         m_sym_valid;
    logic        m_sym_ready = 1'b1;
    wire  [3:0]  m_sym_symbol;
    wire  [4:0]  m_sym_channel;
    wire  [9:0]  m_sym_metric;

    logic        ahb_hsel   = 1'b0;
    logic [11:0] ahb_haddr  = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize  = 3'b010;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready = 1'b1;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [31:0] ahb_hrdata;

    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [7:0]  scan_in   = '0;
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

    // ------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------
    logic [15:0] stream  [STREAM_WORDS];
    logic [31:0] control [CONTROL_WORDS];

    string test_name = "smoke";
    int    verbose   = 0;
    int    errors    = 0;

    int unsigned stream_total;
    int unsigned event_count;
    int unsigned event_base;
    int unsigned expect_base;
    int unsigned figure_halves;
    int unsigned watchdog_cycles;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR %0.1f ns %s: %s", $realtime, test_name, message);
        if (errors == 40)
            $display("ERROR %s: further errors not printed", test_name);
    endfunction

    function automatic string describe(input logic [31:0] entry);
        return $sformatf("symbol %0d metric %0d (half %0d, position %0d)",
                         entry[3:0], entry[13:4], entry[24:19], entry[30:25]);
    endfunction

    // ------------------------------------------------------------------
    // Sample stream: 8 beats in every 15 cycles, held while tready is low
    // ------------------------------------------------------------------
    int unsigned beats_presented = 0;
    int unsigned beats_accepted  = 0;
    int unsigned stream_gate     = 0;
    int unsigned stream_cycle    = 0;

    initial begin : stream_driver
        bit taken;
        forever begin
            @(posedge clk);
            taken = s_axis_tvalid && s_axis_tready;
            if (taken)
                beats_accepted++;
            stream_cycle++;
            #(drive_delay);
            if (taken || !s_axis_tvalid) begin
                if ((stream_cycle % 15) % 2 == 0 && beats_presented < stream_gate
                        && beats_presented < stream_total) begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tdata  = stream[beats_presented];
                    s_axis_tdest  = 5'(beats_presented % CHANNELS);
                    beats_presented++;
                end else begin
                    s_axis_tvalid = 1'b0;
                    s_axis_tdata  = '0;
                    s_axis_tdest  = '0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Symbol stream ready
    // ------------------------------------------------------------------
    int          ready_mode      = READY_ALWAYS;
    int          ready_after     = READY_ALWAYS;
    int          ready_chance    = 256;
    int          ready_hold      = 0;
    logic [31:0] ready_lfsr      = READY_SEED;

    initial begin : ready_driver
        forever begin
            @(posedge clk);
            #(drive_delay);
            ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1]
                          ^ ready_lfsr[0]};
            case (ready_mode)
                READY_RANDOM: m_sym_ready = int'(ready_lfsr[7:0]) < ready_chance;
                READY_STOP: begin
                    m_sym_ready = 1'b0;
                    if (ready_hold > 0)
                        ready_hold--;
                    else
                        ready_mode = ready_after;
                end
                default: m_sym_ready = 1'b1;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Expected beats, per channel
    // ------------------------------------------------------------------
    int unsigned pointer [CHANNELS];
    int unsigned limit   [CHANNELS];
    bit          in_frame[CHANNELS];
    int unsigned beats_received = 0;
    int unsigned frames_seen    = 0;
    int unsigned aborts_seen    = 0;
    int          reset_aborts   = CHANNELS;

    function automatic int kind_of(input logic [31:0] entry);
        return int'(entry[18:17]);
    endfunction

    function automatic bit optional_beat(input logic [31:0] entry);
        return kind_of(entry) == ENTRY_BEAT && entry[16];
    endfunction

    function automatic void check_beat(input int channel, input int symbol, input int metric);
        logic [31:0] entry;
        bit          done;

        beats_received++;
        if (verbose)
            $display("beat %0.1f ns channel %0d symbol %0d metric %0d", $realtime, channel, symbol,
                     metric);
        if (metric == ABORT_METRIC) begin
            aborts_seen++;
            if (symbol != 0)
                fail($sformatf("channel %0d abort beat with symbol %0d", channel, symbol));
        end else if (metric > 256) begin
            fail($sformatf("channel %0d metric %0d out of range", channel, metric));
        end
        if (reset_aborts < CHANNELS) begin
            if (metric != ABORT_METRIC || channel != reset_aborts)
                fail($sformatf("beat %0d after core reset is channel %0d metric %0d, expected the abort beat of channel %0d",
                               reset_aborts, channel, metric, reset_aborts));
            reset_aborts++;
        end

        done = 1'b0;
        while (!done) begin
            if (pointer[channel] >= limit[channel]) begin
                fail($sformatf("channel %0d unexpected beat symbol %0d metric %0d", channel,
                               symbol, metric));
                done = 1'b1;
            end else begin
                entry = control[pointer[channel]];
                case (kind_of(entry))
                    ENTRY_BEAT: begin
                        if (int'(entry[3:0]) == symbol && int'(entry[13:4]) == metric) begin
                            in_frame[channel] = entry[14];
                            frames_seen += int'(entry[15]);
                            pointer[channel]++;
                            done = 1'b1;
                        end else if (entry[16]) begin
                            // the tail of a visit cut short may be missing
                            while (pointer[channel] < limit[channel]
                                    && optional_beat(control[pointer[channel]]))
                                pointer[channel]++;
                        end else begin
                            fail($sformatf("channel %0d beat %0d: got symbol %0d metric %0d, expected %s",
                                           channel, pointer[channel], symbol, metric,
                                           describe(entry)));
                            pointer[channel]++;
                            done = 1'b1;
                        end
                    end
                    ENTRY_CUT_ENABLE: begin
                        pointer[channel]++;
                        if (entry[15] && entry[14] != in_frame[channel])
                            fail($sformatf("channel %0d in-frame state %0d at the cut after half %0d, the model has %0d",
                                           channel, in_frame[channel], entry[24:19], entry[14]));
                        if (in_frame[channel]) begin
                            in_frame[channel] = 1'b0;
                            if (metric != ABORT_METRIC)
                                fail($sformatf("channel %0d cut off in a frame: got symbol %0d metric %0d, expected an abort beat",
                                               channel, symbol, metric));
                            done = 1'b1;
                        end
                    end
                    default: begin
                        fail($sformatf("channel %0d beat symbol %0d metric %0d where a core reset was expected",
                                       channel, symbol, metric));
                        done = 1'b1;
                    end
                endcase
            end
        end
    endfunction

    // At a core reset every channel skips what the reset may have cut off
    function automatic void cut_at_reset();
        logic [31:0] entry;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            while (pointer[channel] < limit[channel]) begin
                entry = control[pointer[channel]];
                if (optional_beat(entry))
                    pointer[channel]++;
                else if (kind_of(entry) == ENTRY_CUT_ENABLE && !in_frame[channel])
                    pointer[channel]++;
                else
                    break;
            end
            if (pointer[channel] < limit[channel]
                    && kind_of(control[pointer[channel]]) == ENTRY_CUT_RESET) begin
                pointer[channel]++;
            end else begin
                if (pointer[channel] < limit[channel])
                    fail($sformatf("channel %0d reset with beats outstanding, next expected %s",
                                   channel, describe(control[pointer[channel]])));
                else
                    fail($sformatf("channel %0d reset not expected", channel));
                while (pointer[channel] < limit[channel]
                        && kind_of(control[pointer[channel]]) != ENTRY_CUT_RESET)
                    pointer[channel]++;
                if (pointer[channel] < limit[channel])
                    pointer[channel]++;
            end
            in_frame[channel] = 1'b0;
        end
        frames_seen = 0;
        aborts_seen = 0;
    endfunction

    function automatic void check_complete();
        logic [31:0] entry;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            while (pointer[channel] < limit[channel]) begin
                entry = control[pointer[channel]];
                if (optional_beat(entry)) begin
                    pointer[channel]++;
                end else if (kind_of(entry) == ENTRY_CUT_ENABLE && !in_frame[channel]) begin
                    pointer[channel]++;
                end else begin
                    if (kind_of(entry) == ENTRY_CUT_ENABLE)
                        fail($sformatf("channel %0d abort beat missing after a cut in a frame",
                                       channel));
                    else
                        fail($sformatf("channel %0d beat %0d missing: %s", channel,
                                       pointer[channel], describe(entry)));
                    break;
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Symbol stream monitor
    // ------------------------------------------------------------------
    bit          monitor_on    = 1'b0;
    bit          core_in_reset = 1'b1;
    bit          tready_armed  = 1'b0;
    logic        held_valid    = 1'b0;
    logic [18:0] held_beat     = '0;

    always @(posedge clk) begin
        if (monitor_on) begin
            if (!m_sym_valid && (m_sym_symbol != 0 || m_sym_channel != 0 || m_sym_metric != 0))
                fail($sformatf("m_sym data %0d/%0d/%0d while not valid", m_sym_symbol,
                               m_sym_channel, m_sym_metric));
            if (core_in_reset && m_sym_valid)
                fail("m_sym_valid during core reset");
            if (held_valid && !core_in_reset
                    && (!m_sym_valid || {m_sym_symbol, m_sym_channel, m_sym_metric} != held_beat))
                fail("symbol beat withdrawn or changed before it was taken");
            if (tready_armed && !s_axis_tready)
                fail("s_axis_tready low outside a core reset");
            if (m_sym_valid && m_sym_ready && !core_in_reset)
                check_beat(int'(m_sym_channel), int'(m_sym_symbol), int'(m_sym_metric));
        end
        held_valid = m_sym_valid && !m_sym_ready && !core_in_reset;
        held_beat  = {m_sym_symbol, m_sym_channel, m_sym_metric};
    end

    // ------------------------------------------------------------------
    // AHB monitor: no wait states, OKAY, read data only in a read data phase
    // ------------------------------------------------------------------
    bit ahb_monitor_on  = 1'b0;
    bit read_data_phase = 1'b0;

    always @(posedge hclk) begin
        if (ahb_monitor_on) begin
            if (ahb_hrdata != 0 && !read_data_phase)
                fail($sformatf("ahb_hrdata %08h outside a read data phase", ahb_hrdata));
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
                fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
        end
        read_data_phase = hresetn && ahb_hsel && ahb_htrans[1] && ahb_hready && !ahb_hwrite;
    end

    // ------------------------------------------------------------------
    // AHB master: a list of transfers run back to back
    // ------------------------------------------------------------------
    localparam int SEQUENCE_MAX = 64;

    logic        seq_select [SEQUENCE_MAX];
    logic [1:0]  seq_trans  [SEQUENCE_MAX];
    logic        seq_write  [SEQUENCE_MAX];
    logic        seq_ready  [SEQUENCE_MAX];
    logic [11:0] seq_address[SEQUENCE_MAX];
    logic [31:0] seq_data   [SEQUENCE_MAX];
    logic [31:0] seq_mask   [SEQUENCE_MAX];
    logic [31:0] seq_read   [SEQUENCE_MAX];
    int          seq_count = 0;

    function automatic void seq_add(input logic select, input logic [1:0] trans,
                                    input logic write, input logic [11:0] address,
                                    input logic [31:0] data, input logic [31:0] mask = '1,
                                    input logic ready = 1'b1);
        seq_select[seq_count]  = select;
        seq_trans[seq_count]   = trans;
        seq_write[seq_count]   = write;
        seq_ready[seq_count]   = ready;
        seq_address[seq_count] = address;
        seq_data[seq_count]    = data;
        seq_mask[seq_count]    = mask;
        seq_count++;
    endfunction

    function automatic void seq_write_word(input logic [11:0] address, input logic [31:0] data);
        seq_add(1'b1, 2'b10, 1'b1, address, data);
    endfunction

    // mask 0 reads without a check
    function automatic void seq_read_word(input logic [11:0] address, input logic [31:0] expected,
                                          input logic [31:0] mask = '1);
        seq_add(1'b1, 2'b10, 1'b0, address, expected, mask);
    endfunction

    function automatic bit seq_is_read(input int k);
        return seq_select[k] && seq_trans[k][1] && seq_ready[k] && !seq_write[k];
    endfunction

    task automatic seq_run(input bit release_fabric = 1'b0);
        for (int c = 0; c <= seq_count + 1; c++) begin
            @(posedge hclk);
            if (c >= 2 && seq_is_read(c - 2)) begin
                seq_read[c - 2] = ahb_hrdata;
                if ((ahb_hrdata & seq_mask[c - 2]) != (seq_data[c - 2] & seq_mask[c - 2]))
                    fail($sformatf("AHB read %03h: got %08h, expected %08h (mask %08h)",
                                   seq_address[c - 2], ahb_hrdata, seq_data[c - 2],
                                   seq_mask[c - 2]));
            end
            #1;
            if (c == 0 && release_fabric)
                hresetn = 1'b1;
            if (c < seq_count) begin
                ahb_hsel   = seq_select[c];
                ahb_htrans = seq_trans[c];
                ahb_hwrite = seq_write[c];
                ahb_haddr  = seq_address[c];
                ahb_hready = seq_ready[c];
            end else begin
                ahb_hsel   = 1'b0;
                ahb_htrans = 2'b00;
                ahb_hwrite = 1'b0;
                ahb_haddr  = '0;
                ahb_hready = 1'b1;
            end
            if (c >= 1 && c - 1 < seq_count && seq_write[c - 1])
                ahb_hwdata = seq_data[c - 1];
            else
                ahb_hwdata = '0;
        end
        seq_count = 0;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        seq_write_word(address, data);
        seq_run();
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        seq_read_word(address, '0, '0);
        seq_run();
        data = seq_read[0];
    endtask

    task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected);
        seq_read_word(address, expected);
        seq_run();
    endtask

    task automatic wait_status(input int bit_index, input logic value, input string what);
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            ahb_read(REG_STATUS, status);
            polls++;
        end while (status[bit_index] != value && polls < 500);
        if (status[bit_index] != value)
            fail($sformatf("%s: STATUS stays %08h", what, status));
    endtask

    task automatic wait_snapshot();
        repeat (3) @(posedge hclk);
        wait_status(1, 1'b0, "configuration snapshot");
        repeat (4) @(posedge hclk);
    endtask

    // ------------------------------------------------------------------
    // Register suite, from the reset values back to the reset values
    // ------------------------------------------------------------------
    logic [11:0] unmapped [7] = '{12'h02C, 12'h030, 12'h07C, 12'h100, 12'h404, 12'h804, 12'hFFC};

    task automatic register_suite();
        logic [31:0] status;
        bit          busy_seen;

        // reset values, once the first snapshot and the reset aborts are through
        wait_status(0, 1'b1, "core_ready");
        wait_snapshot();
        repeat (40) @(posedge hclk);
        seq_read_word(REG_ID,          ID_VALUE);
        seq_read_word(REG_CH_ENABLE,   32'h0);
        seq_read_word(REG_TH_PRE,      32'h60);
        seq_read_word(REG_TH_SFD,      32'h80);
        seq_read_word(REG_LOOP,        LOOP_RESET);
        seq_read_word(REG_STATUS,      32'h1);
        seq_read_word(REG_WINDOWS,     32'h0);
        seq_read_word(REG_OVERRUNS,    32'h0);
        seq_read_word(REG_FRAMES,      32'h0);
        seq_read_word(REG_ABORTS,      32'd32);
        seq_read_word(REG_OVERRUN_MAP, 32'h0);
        seq_run();

        // unmapped addresses
        foreach (unmapped[k])
            seq_read_word(unmapped[k], 32'h0);
        seq_run();

        // writable fields only
        seq_write_word(REG_TH_PRE, 32'hFFFF_FFFF);
        seq_write_word(REG_TH_SFD, 32'hFFFF_FFFF);
        seq_write_word(REG_LOOP,   32'hFFFF_FFFF);
        seq_read_word(REG_TH_PRE,  32'h3FF);
        seq_read_word(REG_TH_SFD,  32'h3FF);
        seq_read_word(REG_LOOP,    32'h000F_0F0F);
        seq_write_word(REG_TH_PRE, 32'h0000_0155);
        seq_read_word(REG_TH_PRE,  32'h155);
        seq_write_word(REG_TH_SFD, 32'hA5A5_A6AA);
        seq_write_word(REG_LOOP,   32'h5A5A_5A5A);
        seq_read_word(REG_TH_SFD,  32'h2AA);
        seq_read_word(REG_LOOP,    32'h000A_0A0A);
        seq_run();

        // read-only registers ignore writes
        seq_write_word(REG_ID,          32'hFFFF_FFFF);
        seq_write_word(REG_STATUS,      32'hFFFF_FFFF);
        seq_write_word(REG_WINDOWS,     32'hFFFF_FFFF);
        seq_write_word(REG_OVERRUNS,    32'hFFFF_FFFF);
        seq_write_word(REG_FRAMES,      32'hFFFF_FFFF);
        seq_write_word(REG_ABORTS,      32'hFFFF_FFFF);
        seq_write_word(REG_OVERRUN_MAP, 32'hFFFF_FFFF);
        seq_read_word(REG_ID,           ID_VALUE);
        seq_read_word(REG_WINDOWS,      32'h0);
        seq_read_word(REG_OVERRUNS,     32'h0);
        seq_read_word(REG_FRAMES,       32'h0);
        seq_read_word(REG_ABORTS,       32'd32);
        seq_read_word(REG_OVERRUN_MAP,  32'h0);
        seq_run();

        // unmapped writes do not alias onto the registers
        foreach (unmapped[k])
            seq_write_word(unmapped[k], 32'hFFFF_FFFF);
        seq_read_word(REG_CH_ENABLE, 32'h0);
        seq_read_word(REG_TH_PRE,    32'h155);
        seq_read_word(REG_TH_SFD,    32'h2AA);
        seq_read_word(REG_LOOP,      32'h000A_0A0A);
        seq_read_word(12'h02C,       32'h0);
        seq_run();

        // byte address bits [1:0] are ignored
        seq_read_word(12'h003,       ID_VALUE);
        seq_write_word(12'h00A,      32'h0000_0077);
        seq_read_word(REG_TH_PRE,    32'h77);
        seq_read_word(12'h009,       32'h77);
        seq_run();

        // not selected, idle and busy transfers do nothing
        seq_add(1'b0, 2'b10, 1'b1, REG_TH_PRE, 32'h0000_0011);
        seq_add(1'b1, 2'b00, 1'b1, REG_TH_PRE, 32'h0000_0022);
        seq_add(1'b1, 2'b01, 1'b1, REG_TH_PRE, 32'h0000_0033);
        seq_add(1'b0, 2'b10, 1'b0, REG_ID,     32'h0);
        seq_add(1'b1, 2'b00, 1'b0, REG_ID,     32'h0);
        seq_read_word(REG_TH_PRE, 32'h77);
        seq_run();

        // an address phase held by a wait state of another slave is taken once
        seq_add(1'b0, 2'b00, 1'b0, 12'h000, 32'h0);
        seq_add(1'b1, 2'b10, 1'b0, REG_ID, ID_VALUE, '1, 1'b0);
        seq_add(1'b1, 2'b10, 1'b0, REG_ID, ID_VALUE);
        seq_add(1'b0, 2'b00, 1'b0, 12'h000, 32'h0);
        seq_add(1'b1, 2'b10, 1'b1, REG_TH_SFD, 32'h0000_0123, '1, 1'b0);
        seq_add(1'b1, 2'b10, 1'b1, REG_TH_SFD, 32'h0000_0123);
        seq_read_word(REG_TH_SFD, 32'h123);
        seq_run();

        // back-to-back SEQ transfers, write then read of one register
        seq_add(1'b1, 2'b10, 1'b1, REG_CH_ENABLE, 32'h8000_0001);
        seq_add(1'b1, 2'b11, 1'b0, REG_CH_ENABLE, 32'h8000_0001);
        seq_add(1'b1, 2'b11, 1'b1, REG_CH_ENABLE, 32'h0000_0000);
        seq_add(1'b1, 2'b11, 1'b0, REG_CH_ENABLE, 32'h0000_0000);
        seq_add(1'b1, 2'b11, 1'b0, REG_ID,        ID_VALUE);
        seq_add(1'b1, 2'b11, 1'b1, REG_TH_PRE,    32'h0000_0060);
        seq_add(1'b1, 2'b11, 1'b1, REG_TH_SFD,    32'h0000_0080);
        seq_add(1'b1, 2'b11, 1'b1, REG_LOOP,      LOOP_RESET);
        seq_add(1'b1, 2'b11, 1'b0, REG_LOOP,      LOOP_RESET);
        seq_add(1'b1, 2'b11, 1'b0, REG_TH_SFD,    32'h0000_0080);
        seq_add(1'b1, 2'b11, 1'b0, REG_TH_PRE,    32'h0000_0060);
        seq_run();

        // a snapshot is in flight right after a write
        busy_seen = 1'b0;
        seq_write_word(REG_TH_PRE, 32'h0000_0060);
        seq_read_word(REG_STATUS, 32'h0, 32'h0);
        seq_read_word(REG_STATUS, 32'h0, 32'h0);
        seq_read_word(REG_STATUS, 32'h0, 32'h0);
        seq_run();
        for (int k = 1; k < 4; k++)
            busy_seen |= seq_read[k][1];
        if (!busy_seen)
            fail("STATUS.config_busy not seen after a write");
        wait_snapshot();
        ahb_read(REG_STATUS, status);
        if (status != 32'h1)
            fail($sformatf("STATUS %08h after the snapshot", status));
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------
    task automatic core_reset_assert();
        @(negedge clk);
        rst_n         = 1'b0;
        core_in_reset = 1'b1;
        tready_armed  = 1'b0;
        reset_aborts  = CHANNELS;
        cut_at_reset();
        stream_gate   = stream_total;
    endtask

    // tready must stay low through the two synchronizer cycles and rise by
    // the fourth edge; the interface allows either of the last two
    task automatic core_reset_release();
        int rise;
        repeat (16) @(posedge clk);
        #(drive_delay);
        rst_n = 1'b1;
        rise = 0;
        for (int edge_count = 1; edge_count <= 4 && rise == 0; edge_count++) begin
            @(posedge clk);
            if (s_axis_tready)
                rise = edge_count;
        end
        if (rise == 0 || rise < 3)
            fail($sformatf("s_axis_tready rose at edge %0d after the core reset release, expected 3 or 4",
                           rise));
        if (!s_axis_tvalid)
            fail("no beat waiting when s_axis_tready rose");
        if (verbose)
            $display("core reset released, s_axis_tready sampled high at edge %0d", rise);
        core_in_reset = 1'b0;
        reset_aborts  = 0;
        tready_armed  = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------
    task automatic run_events();
        int unsigned trigger;
        int          action;
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] value;
        real         microseconds;

        for (int k = 0; k < int'(event_count); k++) begin
            trigger = control[event_base + 4 * k];
            action  = int'(control[event_base + 4 * k + 1]);
            first   = control[event_base + 4 * k + 2];
            second  = control[event_base + 4 * k + 3];
            if (action == EVENT_CORE_ASSERT)
                stream_gate = trigger;
            wait (beats_accepted >= trigger);
            case (action)
                EVENT_WRITE:          ahb_write(first[11:0], second);
                EVENT_READ_CHECK:     ahb_check(first[11:0], second);
                EVENT_WAIT_SNAPSHOT:  wait_snapshot();
                EVENT_CORE_ASSERT:    core_reset_assert();
                EVENT_CORE_RELEASE:   core_reset_release();
                EVENT_FABRIC_ASSERT: begin
                    @(posedge hclk);
                    #1;
                    hresetn = 1'b0;
                end
                EVENT_FABRIC_RELEASE: begin
                    repeat (3) @(posedge hclk);
                    seq_read_word(first[11:0], second);
                    seq_run(1'b1);
                end
                EVENT_READY_MODE: begin
                    if (first == READY_STOP) begin
                        ready_after = ready_mode;
                        ready_hold  = int'(second);
                    end else begin
                        ready_chance = int'(second);
                    end
                    ready_mode = int'(first);
                end
                EVENT_WAIT_CYCLES:    repeat (first) @(posedge clk);
                EVENT_WAIT_READY:     wait_status(0, first[0], "core_ready");
                EVENT_READ_AT_LEAST: begin
                    ahb_read(first[11:0], value);
                    if (value < second)
                        fail($sformatf("AHB read %03h: got %0d, expected at least %0d",
                                       first[11:0], value, second));
                end
                EVENT_COUNTERS: begin
                    ahb_check(REG_FRAMES, frames_seen & 32'hFFFF);
                    ahb_check(REG_ABORTS, aborts_seen & 32'hFFFF);
                end
                EVENT_FIGURE: begin
                    ahb_read(REG_WINDOWS, value);
                    microseconds = real'(first) * HALF_CYCLES * clk_period / 1000.0;
                    $display("FIGURE windows_per_us %0.2f", real'(value) / microseconds);
                    ahb_read(REG_OVERRUNS, value);
                    $display("FIGURE overruns %0d", value);
                end
                EVENT_REGISTER_SUITE: register_suite();
                default: fail($sformatf("unknown event %0d", action));
            endcase
        end
    endtask

    // ------------------------------------------------------------------
    // Watchdog, renewed for every case
    // ------------------------------------------------------------------
    real watchdog_end = 0.0;

    initial begin : watchdog
        wait (watchdog_end > 0.0);
        while ($realtime < watchdog_end)
            #(watchdog_end - $realtime);
        fail($sformatf("watchdog: %0d of %0d beats accepted, %0d beats received",
                       beats_accepted, stream_total, beats_received));
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------
    task automatic read_case(input string name);
        string path;

        test_name = name;
        path = $sformatf("tests/cases/%s.hex", name);
        $readmemh(path, control);
        if (control[0] !== MAGIC) begin
            $display("ERROR cannot read %s", path);
            $display("BENCH FAIL");
            $finish;
        end
        stream_total    = control[2];
        event_count     = control[3];
        event_base      = control[4];
        expect_base     = control[5];
        figure_halves   = control[6];
        watchdog_cycles = control[7];
        $readmemh($sformatf("tests/cases/stream_%0d.hex", control[1]), stream);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            pointer[channel]  = control[expect_base + channel];
            limit[channel]    = pointer[channel] + control[expect_base + CHANNELS + channel];
            in_frame[channel] = 1'b0;
        end
        stream_gate = stream_total;
        $display("bintan_tb: test %s, %0d beats, %0d events, clk %0.3f ns", name,
                 stream_total, event_count, clk_period);
    endtask

    // The bench returns to its state at time 0, on a falling edge of clk
    task automatic restart_bench();
        @(negedge clk);
        -> hclk_restart;
        s_axis_tvalid   = 1'b0;
        s_axis_tdata    = '0;
        s_axis_tdest    = '0;
        beats_presented = 0;
        beats_accepted  = 0;
        beats_received  = 0;
        stream_cycle    = 0;
        m_sym_ready     = 1'b1;
        ready_mode      = READY_ALWAYS;
        ready_after     = READY_ALWAYS;
        ready_chance    = 256;
        ready_hold      = 0;
        ready_lfsr      = READY_SEED;
        monitor_on      = 1'b0;
        core_in_reset   = 1'b1;
        tready_armed    = 1'b0;
        held_valid      = 1'b0;
        held_beat       = '0;
        ahb_monitor_on  = 1'b0;
        read_data_phase = 1'b0;
    endtask

    task automatic run_case();
        // both resets from the start, fabric released first
        #1;
        rst_n   = 1'b0;
        hresetn = 1'b0;
        cut_at_reset();
        watchdog_end = $realtime + real'(watchdog_cycles) * clk_period;
        repeat (3) @(posedge clk);
        monitor_on = 1'b1;
        repeat (4) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        ahb_monitor_on = 1'b1;
        core_reset_release();

        run_events();
        check_complete();

        $display("bintan_tb: %s, %0d beats accepted, %0d beats received, %0d errors so far",
                 test_name, beats_accepted, beats_received, errors);
    endtask

    // ------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------
    // +test takes one case or a comma-separated list, run one after the
    // other from reset
    initial begin : main
        string tests = "smoke";
        string names[$];
        int    first = 0;

        void'($value$plusargs("test=%s", tests));
        void'($value$plusargs("verbose=%d", verbose));
        for (int k = 0; k <= tests.len(); k++) begin
            if (k == tests.len() || tests[k] == ",") begin
                names.push_back(tests.substr(first, k - 1));
                first = k + 1;
            end
        end

        foreach (names[k]) begin
            if (k > 0)
                restart_bench();
            read_case(names[k]);
            run_case();
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
