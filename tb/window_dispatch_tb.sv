// ----------------------------------------------------------------------
// window_dispatch_tb.sv
// Unit testbench of the window dispatcher at the limit
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module window_dispatch_tb;

    localparam int NUM_LANES = 4;
    localparam int RING      = 4;
    localparam int NEVER     = 32'h3FFF_FFFF;
    localparam int PRINT_MAX = 20;

    // tracking read plans
    localparam int TRACK_NONE    = 0;
    localparam int TRACK_EARLY   = 1;
    localparam int TRACK_LATE    = 2;
    localparam int TRACK_CARRIED = 3;
    localparam int TRACK_RAISED  = 4;

    // ------------------------------------------------------------------
    // Clock, reset and random numbers
    // ------------------------------------------------------------------
    real         period_ns = 8.333;
    logic        clk       = 1'b0;
    logic        rst_n     = 1'b1;
    int unsigned seed      = 1;
    int          visits    = 40;
    int          early_search = 0;
    int          done_lag  = 0;
    logic [31:0] random_state;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    function automatic int random_range(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    // ------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------
    logic [1:0]             write_start;
    logic [1:0]             write_pp;
    wire  [1:0]             chip_written;
    logic [11:0]            chip_index;
    wire  [13:0]            write_limit;
    logic [1:0]             search_start;
    logic [1:0]             search_pp;
    wire  [1:0]             windows_done;
    logic [1:0]             tracking_busy;
    logic [13:0]            tracking_position;
    logic                   output_hold;
    logic [NUM_LANES-1:0]   lane_idle;
    wire  [NUM_LANES-1:0]   lane_start;
    wire  [3*NUM_LANES-1:0] lane_slot;
    wire  [6*NUM_LANES-1:0] lane_position;
    wire  [7*NUM_LANES-1:0] lane_tag;
    logic [NUM_LANES-1:0]   lane_read_done;
    wire  [1:0]             window_count;

    window_dispatch #(
        .NUM_LANES (NUM_LANES)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .write_start       (write_start),
        .write_pp          (write_pp),
        .chip_written      (chip_written),
        .chip_index        (chip_index),
        .write_limit       (write_limit),
        .search_start      (search_start),
        .search_pp         (search_pp),
        .windows_done      (windows_done),
        .tracking_busy     (tracking_busy),
        .tracking_position (tracking_position),
        .output_hold       (output_hold),
        .lane_idle         (lane_idle),
        .lane_start        (lane_start),
        .lane_slot         (lane_slot),
        .lane_position     (lane_position),
        .lane_tag          (lane_tag),
        .lane_read_done    (lane_read_done),
        .window_count      (window_count)
    );

    // pipes write in the cycle that their index is within the limit
    logic [1:0] pipe_want;
    for (genvar p = 0; p < 2; p++) begin : g_pipe
        assign chip_written[p] = pipe_want[p] &&
                                 $signed({1'b0, chip_index[6*p +: 6]}) <= $signed(write_limit[7*p +: 7]);
    end

    // ------------------------------------------------------------------
    // Visit records, indexed by visit number modulo RING
    // ------------------------------------------------------------------
    int  write_cycle  [2][RING][64];
    int  read_cycle   [2][RING][64];
    int  start_cycle  [2][RING];
    int  search_cycle [2][RING];
    int  dispatched   [2][RING];
    int  reads        [2][RING];
    int  outstanding  [2][RING][2];
    int  allocated    [2];
    int  first_pp     [2];

    function automatic int visit_pp(int pipe, int visit);
        return (first_pp[pipe] + visit) % 2;
    endfunction

    function automatic void open_visit(int pipe, int visit);
        while (allocated[pipe] < visit) begin
            int k;
            allocated[pipe]++;
            k = allocated[pipe] % RING;
            for (int i = 0; i < 64; i++) begin
                write_cycle[pipe][k][i] = NEVER;
                read_cycle[pipe][k][i]  = NEVER;
            end
            start_cycle[pipe][k]    = NEVER;
            search_cycle[pipe][k]   = NEVER;
            dispatched[pipe][k]     = 0;
            reads[pipe][k]          = 0;
            outstanding[pipe][k][0] = 0;
            outstanding[pipe][k][1] = 0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Environment state
    // ------------------------------------------------------------------
    // pipes
    int   writer_visit  [2];
    logic writer_active [2];
    int   writer_next   [2];
    int   writer_delay  [2];
    int   writer_gap    [2];
    int   writer_speed  [2];

    // scheduler and decision unit
    int   search_visit  [2];
    int   search_next   [2];
    int   search_gap    [2];
    logic done_pending  [2];
    int   done_expected [2];

    // tracking reads
    int   track_mode    [2];
    int   track_boundary[2];
    int   track_visit   [2];
    int   track_raise   [2];
    int   track_release [2];
    logic track_safe    [2];
    int   track_age     [2];

    // lanes, with read_done done_lag cycles after the lane turns idle, so
    // that up to two windows of a lane can await it
    int   lane_remaining [NUM_LANES];
    int   done_cycle     [NUM_LANES][2];
    int   done_pipe      [NUM_LANES][2];
    int   done_visit     [NUM_LANES][2];
    int   done_window    [NUM_LANES][2];

    // output FIFO
    int   hold_left;

    // inputs applied in the current cycle
    logic [1:0]           now_write_start;
    logic [1:0]           now_search_start;
    logic [1:0]           now_busy;
    int                   now_boundary [2];
    logic                 now_hold;
    logic [NUM_LANES-1:0] now_idle;
    logic [NUM_LANES-1:0] now_read_done;
    logic [1:0]           now_want;

    // ------------------------------------------------------------------
    // Results and coverage
    // ------------------------------------------------------------------
    int   cycle;
    int   errors;
    int   rule_history [2][2];
    logic limit_live   [2];
    int   most_outstanding [2][2];
    int   completed    [2];
    int   pass_completed [2];
    int   pass_visits;
    int   search_cycles[2];
    int   passed_over  [2];
    int   contentions;
    int   overlaps;
    int   lane_used    [NUM_LANES];
    int   limit_stalls;
    int   track_stalls;
    int   carried_reads;
    int   late_raises;
    int   early_starts;
    int   done_lag_most;
    int   reads_last;
    logic [1:0] pipes_last;
    logic count_same;
    logic count_next;
    logic flags_same;
    logic flags_next;
    logic pipe_doubled;
    int   last_progress;
    int   windows_total;

    function automatic void fail(string message);
        errors++;
        if (errors <= PRINT_MAX)
            $error("cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------
    // Write rule of the writing visit
    // ------------------------------------------------------------------
    // F is -2 before the search starts and at most b - 1 while a tracking
    // read at b is outstanding, writes reach F + 17.
    function automatic int write_rule(int pipe, logic with_busy);
        int visit = writer_visit[pipe];
        int k     = visit % RING;
        int base;
        if (visit < 0)
            return 15;
        base = search_cycle[pipe][k] <= cycle ? reads[pipe][k] : -2;
        if (with_busy && now_busy[pipe] && now_boundary[pipe] - 1 < base)
            base = now_boundary[pipe] - 1;
        return base + 17 > 63 ? 63 : base + 17;
    endfunction

    // ------------------------------------------------------------------
    // Checks of one cycle
    // ------------------------------------------------------------------
    function automatic void check_cycle();
        int  starts      [2];
        int  window_list [2][NUM_LANES];
        logic eligible   [2];
        int  reads_now;
        int  pipe_reads [2];

        // windows read this cycle
        reads_now     = 0;
        pipe_reads[0] = 0;
        pipe_reads[1] = 0;
        for (int l = 0; l < NUM_LANES; l++)
            if (now_read_done[l]) begin
                int q = done_pipe[l][0];
                int k = done_visit[l][0] % RING;
                int i = done_window[l][0];
                if (done_cycle[l][0] != cycle)
                    $fatal(1, "bench lane %0d out of step", l);
                done_cycle[l][0]  = done_cycle[l][1];
                done_pipe[l][0]   = done_pipe[l][1];
                done_visit[l][0]  = done_visit[l][1];
                done_window[l][0] = done_window[l][1];
                done_cycle[l][1]  = NEVER;
                read_cycle[q][k][i] = cycle;
                reads[q][k]++;
                outstanding[q][k][i % 2]--;
                reads_now++;
                pipe_reads[q]++;
                if (i == 63) begin
                    done_pending[q]  = 1'b1;
                    done_expected[q] = cycle;
                end
            end

        // write limit, upper bound from the rule, lower bound two cycles late
        for (int q = 0; q < 2; q++) begin
            int limit  = $signed(write_limit[7*q +: 7]);
            int strict = write_rule(q, 1'b1);
            int upper  = write_rule(q, track_safe[q] || track_age[q] >= 2);
            int lower  = strict;
            if (now_write_start[q]) begin
                rule_history[q][0] = 15;
                rule_history[q][1] = 15;
            end
            if (rule_history[q][0] < lower)
                lower = rule_history[q][0];
            if (rule_history[q][1] < lower)
                lower = rule_history[q][1];
            if (writer_visit[q] >= 0 && !now_write_start[q] && limit > upper)
                fail($sformatf("pipe %0d write_limit %0d above the rule %0d (F %0d, busy %0d at %0d)",
                               q, limit, upper, reads[q][writer_visit[q] % RING], now_busy[q],
                               now_boundary[q]));
            if (limit_live[q] && writer_active[q] && limit < lower)
                fail($sformatf("pipe %0d write_limit %0d lags the rule %0d by more than two cycles",
                               q, limit, lower));
            if (writer_visit[q] >= 0 && now_want[q] && writer_next[q] < 64 && writer_next[q] > limit) begin
                if (now_busy[q] && limit == now_boundary[q] + 16)
                    track_stalls++;
                else
                    limit_stalls++;
            end

            // pipe writes
            if (chip_written[q]) begin
                int j = writer_next[q];
                if (j > upper)
                    fail($sformatf("pipe %0d wrote sample %0d beyond the rule %0d", q, j, upper));
                if (j >= 18 && read_cycle[q][writer_visit[q] % RING][j - 18] > cycle)
                    fail($sformatf("pipe %0d wrote sample %0d before window %0d was read", q, j, j - 18));
            end

            rule_history[q][1] = rule_history[q][0];
            rule_history[q][0] = strict;
            if (writer_visit[q] >= 0 && cycle > start_cycle[q][writer_visit[q] % RING] + 2)
                limit_live[q] = 1'b1;
        end

        // windows ready for a lane this cycle
        for (int q = 0; q < 2; q++) begin
            int v = search_visit[q];
            eligible[q] = 1'b0;
            starts[q]   = 0;
            if (v >= 0) begin
                int k = v % RING;
                int n = dispatched[q][k];
                eligible[q] = search_cycle[q][k] < cycle && n < 64 && write_cycle[q][k][n] < cycle &&
                              !now_hold;
            end
        end

        // lane starts
        for (int l = 0; l < NUM_LANES; l++) begin
            logic [2:0] slot     = lane_slot[3*l +: 3];
            logic [5:0] position = lane_position[6*l +: 6];
            logic [6:0] tag      = lane_tag[7*l +: 7];
            if (!lane_start[l]) begin
                if (slot != 0 || position != 0 || tag != 0)
                    fail($sformatf("lane %0d slot, position or tag not zero without a start", l));
                continue;
            end
            lane_used[l]++;
            if (!now_idle[l])
                fail($sformatf("lane %0d started while not idle", l));
            if (now_hold)
                fail($sformatf("lane %0d started while output_hold is high", l));
            window_list[tag[6]][starts[tag[6]]] = tag[5:0];
            starts[tag[6]]++;
        end

        for (int q = 0; q < 2; q++) begin
            int v = search_visit[q];
            int k = v % RING;
            if (starts[q] == 0)
                continue;
            if (v < 0 || search_cycle[q][k] > cycle) begin
                fail($sformatf("pipe %0d window dispatched with no search started", q));
                continue;
            end
            for (int n = 0; n < starts[q]; n++) begin
                int want = dispatched[q][k] + n;
                logic found = 1'b0;
                for (int m = 0; m < starts[q]; m++)
                    if (window_list[q][m] == want)
                        found = 1'b1;
                if (!found)
                    fail($sformatf("pipe %0d window %0d skipped or dispatched out of order", q, want));
                if (want < 64 && write_cycle[q][k][want] >= cycle)
                    fail($sformatf("pipe %0d window %0d dispatched before its end sample was written",
                                   q, want));
                if (want > 63)
                    fail($sformatf("pipe %0d more than 64 windows dispatched in one visit", q));
            end
        end

        for (int l = 0; l < NUM_LANES; l++)
            if (lane_start[l]) begin
                int q = lane_tag[7*l + 6];
                int i = lane_tag[7*l +: 6];
                int v = search_visit[q];
                logic [2:0] slot = {q[0], i[0], visit_pp(q, v < 0 ? 0 : v) == 1};
                if (lane_slot[3*l +: 3] != slot)
                    fail($sformatf("lane %0d window %0d of pipe %0d: slot %0d, expected %0d",
                                   l, i, q, lane_slot[3*l +: 3], slot));
                if (lane_position[6*l +: 6] != 6'(1 + (i >> 1)))
                    fail($sformatf("lane %0d window %0d of pipe %0d: position %0d, expected %0d",
                                   l, i, q, lane_position[6*l +: 6], 1 + (i >> 1)));
                begin
                    int e = done_cycle[l][0] == NEVER ? 0 : 1;
                    done_cycle[l][e]  = cycle + 5 + done_lag;
                    done_pipe[l][e]   = q;
                    done_visit[l][e]  = v < 0 ? 0 : v;
                    done_window[l][e] = i;
                end
                last_progress  = cycle;
                windows_total++;
            end
        for (int q = 0; q < 2; q++)
            if (search_visit[q] >= 0) begin
                dispatched[q][search_visit[q] % RING] += starts[q];
                if (starts[q] > 0 && writer_visit[q] > search_visit[q] && writer_active[q])
                    overlaps++;
            end

        // idle lanes and turns between the pipes
        if ((eligible[0] || eligible[1]) && now_idle != 0 && starts[0] + starts[1] == 0)
            fail("a lane stayed idle while a window was ready");
        if (eligible[0] && eligible[1] && (starts[0] == 0) != (starts[1] == 0))
            contentions++;
        for (int q = 0; q < 2; q++) begin
            if (starts[q] > 0)
                passed_over[q] = 0;
            else if (eligible[q] && starts[1 - q] > 0) begin
                if (passed_over[q] > 0)
                    fail($sformatf("pipe %0d passed over twice while its window was ready", q));
                passed_over[q]++;
            end
        end

        // pipe writes enter the slots
        for (int q = 0; q < 2; q++)
            if (chip_written[q]) begin
                int k = writer_visit[q] % RING;
                int j = writer_next[q];
                write_cycle[q][k][j] = cycle;
                outstanding[q][k][j % 2]++;
                if (outstanding[q][k][j % 2] > 9)
                    fail($sformatf("pipe %0d phase %0d: %0d windows outstanding", q, j % 2,
                                   outstanding[q][k][j % 2]));
                if (outstanding[q][k][j % 2] > most_outstanding[q][j % 2])
                    most_outstanding[q][j % 2] = outstanding[q][k][j % 2];
                last_progress = cycle;
            end

        // end of the search
        for (int q = 0; q < 2; q++) begin
            if (windows_done[q]) begin
                if (!done_pending[q])
                    fail($sformatf("pipe %0d windows_done before all 64 windows were read", q));
                else begin
                    if (cycle - done_expected[q] > done_lag_most)
                        done_lag_most = cycle - done_expected[q];
                    finish_search(q);
                end
            end else if (done_pending[q] && cycle - done_expected[q] >= 2) begin
                fail($sformatf("pipe %0d windows_done missing after the 64th window", q));
                finish_search(q);
            end
        end

        // window count as a number or as one flag per pipe, in the cycle
        // of the reads or one later
        if (reads_now > 3)
            fail($sformatf("%0d windows read in one cycle, window_count cannot carry it", reads_now));
        if (pipe_reads[0] > 1 || pipe_reads[1] > 1)
            pipe_doubled = 1'b1;
        if (window_count != 2'(reads_now))
            count_same = 1'b0;
        if (window_count != 2'(reads_last))
            count_next = 1'b0;
        if (window_count != {pipe_reads[1] > 0, pipe_reads[0] > 0})
            flags_same = 1'b0;
        if (window_count != pipes_last)
            flags_next = 1'b0;
        reads_last = reads_now;
        pipes_last = {pipe_reads[1] > 0, pipe_reads[0] > 0};
    endfunction

    function automatic void finish_search(int pipe);
        done_pending[pipe] = 1'b0;
        completed[pipe]++;
        pass_completed[pipe]++;
        search_cycles[pipe] += cycle - search_cycle[pipe][search_visit[pipe] % RING];
        search_visit[pipe] = -1;
        search_gap[pipe]   = random_range(1, 12);
    endfunction

    // ------------------------------------------------------------------
    // Environment for the next cycle
    // ------------------------------------------------------------------
    logic [1:0]           next_write_start;
    logic [1:0]           next_search_start;
    logic [1:0]           next_busy;
    int                   next_boundary [2];
    logic                 next_hold;
    logic [NUM_LANES-1:0] next_idle;
    logic [NUM_LANES-1:0] next_read_done;
    logic [1:0]           next_want;

    // A tracking read is announced either ahead of its decision, from the
    // visit start on, or only after it. An early one is raised only where
    // no lagging limit can already pass b + 16 and is checked at once, a
    // late one gives the limit two cycles to follow.
    function automatic logic raise_is_safe(int pipe, int boundary);
        int k     = search_visit[pipe] % RING;
        int ahead = reads[pipe][k];
        if (rule_history[pipe][0] > boundary + 16 || rule_history[pipe][1] > boundary + 16)
            return 1'b0;
        for (int l = 0; l < NUM_LANES; l++)
            if (next_read_done[l] && done_pipe[l][0] == pipe && done_visit[l][0] == search_visit[pipe])
                ahead++;
        return search_cycle[pipe][k] > cycle || ahead <= boundary - 1;
    endfunction

    function automatic void plan_tracking(int pipe, int visit);
        int pick = random_below(100);
        track_visit[pipe] = visit;
        if (pick < 55) begin
            track_mode[pipe]     = TRACK_EARLY;
            track_boundary[pipe] = pick < 12 ? 63 : pick < 16 ? 0 : random_below(64);
            track_raise[pipe]    = random_range(-1, track_boundary[pipe] - 1);
        end else if (pick < 70) begin
            track_mode[pipe]     = TRACK_LATE;
            track_boundary[pipe] = random_below(64);
            track_raise[pipe]    = random_range(0, 6);
        end else
            track_mode[pipe] = TRACK_NONE;
        track_release[pipe] = random32() % 4 == 0 ? random_range(20, 60) : random_range(0, 8);
    endfunction

    function automatic void advance();
        // lanes
        for (int l = 0; l < NUM_LANES; l++) begin
            if (lane_start[l])
                lane_remaining[l] = 4;
            else if (lane_remaining[l] > 0)
                lane_remaining[l]--;
            next_idle[l]      = lane_remaining[l] == 0;
            next_read_done[l] = done_cycle[l][0] == cycle + 1;
        end

        for (int q = 0; q < 2; q++) begin
            // pipe
            next_write_start[q] = 1'b0;
            if (chip_written[q]) begin
                writer_next[q]++;
                if (writer_next[q] == 64) begin
                    writer_active[q] = 1'b0;
                    writer_gap[q]    = random32() % 3 == 0 ? random_range(10, 80) : random_range(0, 6);
                end
            end
            if (!writer_active[q] && writer_visit[q] + 1 < pass_visits) begin
                if (writer_gap[q] > 0)
                    writer_gap[q]--;
                else begin
                    writer_visit[q]++;
                    open_visit(q, writer_visit[q]);
                    start_cycle[q][writer_visit[q] % RING] = cycle + 1;
                    next_write_start[q] = 1'b1;
                    writer_active[q]    = 1'b1;
                    writer_next[q]      = 0;
                    writer_delay[q]     = random_range(2, 6);
                    case (random_below(5))
                        0, 1:    writer_speed[q] = 100;
                        2:       writer_speed[q] = 85;
                        3:       writer_speed[q] = 55;
                        default: writer_speed[q] = 30;
                    endcase
                end
            end
            next_want[q] = 1'b0;
            if (writer_active[q] && !next_write_start[q]) begin
                if (writer_delay[q] > 0)
                    writer_delay[q]--;
                else
                    next_want[q] = random_below(100) < writer_speed[q];
            end

            // scheduler: next search once the previous one is done
            next_search_start[q] = 1'b0;
            if (search_visit[q] < 0 && search_next[q] < pass_visits) begin
                int   v       = search_next[q];
                logic written = writer_visit[q] > v ||
                                (writer_visit[q] == v && start_cycle[q][v % RING] <= cycle);
                logic early   = early_search != 0 && writer_visit[q] == v - 1 && !writer_active[q];
                logic free    = !now_busy[q] || track_boundary[q] == 63;
                if (search_gap[q] > 0)
                    search_gap[q]--;
                else if ((written || early) && free) begin
                    open_visit(q, v);
                    search_cycle[q][v % RING] = cycle + 1;
                    if (!written)
                        early_starts++;
                    search_visit[q]      = v;
                    search_next[q]       = v + 1;
                    next_search_start[q] = 1'b1;
                    if (now_busy[q]) begin
                        track_boundary[q] = -1;
                        track_visit[q]    = v;
                        track_mode[q]     = TRACK_CARRIED;
                        track_release[q]  = random_range(1, 10);
                        carried_reads++;
                    end else
                        plan_tracking(q, v);
                end
            end

            // tracking read
            next_busy[q]     = now_busy[q];
            next_boundary[q] = track_boundary[q];
            if (!now_busy[q] && search_visit[q] >= 0 && track_visit[q] == search_visit[q]) begin
                int k = search_visit[q] % RING;
                int b = track_boundary[q];
                if (track_mode[q] == TRACK_EARLY && (search_cycle[q][k] > cycle ? -1 : reads[q][k]) >= track_raise[q]) begin
                    if (raise_is_safe(q, b)) begin
                        next_busy[q]  = 1'b1;
                        track_safe[q] = 1'b1;
                    end else
                        track_mode[q] = TRACK_LATE;
                end
                if (track_mode[q] == TRACK_LATE && reads[q][k] > b) begin
                    if (track_raise[q] > 0)
                        track_raise[q]--;
                    else begin
                        next_busy[q]  = 1'b1;
                        track_safe[q] = raise_is_safe(q, b);
                        if (!track_safe[q])
                            late_raises++;
                    end
                end
                if (next_busy[q])
                    track_mode[q] = TRACK_RAISED;
            end else if (now_busy[q]) begin
                int  k = track_visit[q] % RING;
                int  b = track_boundary[q];
                logic finished;
                if (b == -1)
                    finished = write_cycle[q][k][0] <= cycle;
                else if (b == 63)
                    finished = 1'b0;
                else
                    finished = reads[q][k] >= b + 2;
                if (finished) begin
                    if (track_release[q] > 0)
                        track_release[q]--;
                    else begin
                        next_busy[q]  = 1'b0;
                        track_mode[q] = TRACK_NONE;
                    end
                end
            end
            if (next_search_start[q] && now_busy[q])
                next_boundary[q] = -1;
            if (next_busy[q] && now_busy[q])
                track_age[q]++;
            else
                track_age[q] = 0;
            if (!next_busy[q])
                track_safe[q] = 1'b0;
        end

        // output FIFO level
        if (hold_left > 0) begin
            hold_left--;
            next_hold = hold_left > 0;
        end else begin
            next_hold = 1'b0;
            if (random_below(120) == 0) begin
                hold_left = random32() % 5 < 2 ? random_range(30, 150) : random_range(1, 6);
                next_hold = 1'b1;
            end
        end
    endfunction

    task automatic drive();
        // fields that go with a pulse or a level carry noise without it
        for (int q = 0; q < 2; q++) begin
            logic [31:0] noise = random32();
            write_start[q]              <= next_write_start[q];
            write_pp[q]                 <= next_write_start[q] ? 1'(visit_pp(q, writer_visit[q])) : noise[0];
            search_start[q]             <= next_search_start[q];
            search_pp[q]                <= next_search_start[q] ? 1'(visit_pp(q, search_visit[q])) : noise[1];
            pipe_want[q]                <= next_want[q];
            chip_index[6*q +: 6]        <= next_want[q] ? 6'(writer_next[q]) : noise[7:2];
            tracking_busy[q]            <= next_busy[q];
            tracking_position[7*q +: 7] <= next_busy[q] ? 7'(next_boundary[q]) : noise[14:8];
            now_boundary[q]              = next_boundary[q];
        end
        output_hold    <= next_hold;
        lane_idle      <= next_idle;
        lane_read_done <= next_read_done;
        now_write_start  = next_write_start;
        now_search_start = next_search_start;
        now_busy         = next_busy;
        now_hold         = next_hold;
        now_idle         = next_idle;
        now_read_done    = next_read_done;
        now_want         = next_want;
    endtask

    // ------------------------------------------------------------------
    // Clocked bench
    // ------------------------------------------------------------------
    logic running     = 1'b0;
    logic second_pass = 1'b0;

    always @(posedge clk) begin
        if (running) begin
            check_cycle();
            advance();
            drive();
            cycle++;
            if (second_pass && pass_completed[0] >= pass_visits && pass_completed[1] >= pass_visits)
                finish_bench();
            if (cycle - last_progress > 2000) begin
                fail("no write or dispatch for 2000 cycles");
                finish_bench();
            end
        end
    end

    // ------------------------------------------------------------------
    // Start and reset in mid-run
    // ------------------------------------------------------------------
    function automatic void environment_reset();
        for (int q = 0; q < 2; q++) begin
            allocated[q]       = -1;
            first_pp[q]        = random_below(2);
            writer_visit[q]    = -1;
            writer_active[q]   = 1'b0;
            writer_next[q]     = 0;
            writer_delay[q]    = 0;
            writer_gap[q]      = random_range(0, 20);
            writer_speed[q]    = 100;
            search_visit[q]    = -1;
            search_next[q]     = 0;
            search_gap[q]      = random_range(0, 40);
            done_pending[q]    = 1'b0;
            track_mode[q]      = TRACK_NONE;
            track_boundary[q]  = 0;
            track_visit[q]     = -1;
            track_safe[q]      = 1'b0;
            track_age[q]       = 0;
            rule_history[q][0] = 15;
            rule_history[q][1] = 15;
            limit_live[q]      = 1'b0;
            now_boundary[q]    = 0;
            passed_over[q]     = 0;
            pass_completed[q]  = 0;
        end
        for (int l = 0; l < NUM_LANES; l++) begin
            lane_remaining[l] = 0;
            for (int e = 0; e < 2; e++) begin
                done_cycle[l][e]  = NEVER;
                done_pipe[l][e]   = 0;
                done_visit[l][e]  = 0;
                done_window[l][e] = 0;
            end
        end
        hold_left  = 0;
        reads_last = 0;
        pipes_last = 2'b00;

        write_start       = '0;
        write_pp          = '0;
        pipe_want         = '0;
        chip_index        = '0;
        search_start      = '0;
        search_pp         = '0;
        tracking_busy     = '0;
        tracking_position = '0;
        output_hold       = 1'b0;
        lane_idle         = '1;
        lane_read_done    = '0;
        now_write_start   = '0;
        now_search_start  = '0;
        now_busy          = '0;
        now_hold          = 1'b0;
        now_idle          = '1;
        now_read_done     = '0;
        now_want          = '0;
    endfunction

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("visits=%d", visits));
        void'($value$plusargs("early_search=%d", early_search));
        void'($value$plusargs("done_lag=%d", done_lag));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
        if (random_state == 0)
            random_state = 32'h1;

        count_same   = 1'b1;
        count_next   = 1'b1;
        flags_same   = 1'b1;
        flags_next   = 1'b1;
        pipe_doubled = 1'b0;
        pass_visits  = visits / 2 + 1;
        environment_reset();

        // a real falling edge, so that every flop sees its reset
        #(period_ns / 4.0);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        running = 1'b1;

        // the other half of the visits after a reset in mid-visit
        wait (pass_completed[0] >= pass_visits - 2 && pass_completed[1] >= pass_visits - 2);
        repeat (random_range(20, 120)) @(posedge clk);
        @(negedge clk);
        running = 1'b0;
        second_pass = 1'b1;
        rst_n   = 1'b0;
        pass_visits = visits - visits / 2;
        environment_reset();
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        running = 1'b1;
    end

    // ------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------
    initial begin
        #(period_ns * 400000.0);
        fail("watchdog: bench did not finish");
        finish_bench();
    end

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------
    function automatic void coverage_hole(string what);
        fail($sformatf("coverage hole: %s", what));
    endfunction

    task automatic finish_bench();
        for (int q = 0; q < 2; q++)
            for (int phase = 0; phase < 2; phase++)
                if (most_outstanding[q][phase] != 9)
                    coverage_hole($sformatf("pipe %0d phase %0d reached %0d outstanding windows, not nine",
                                            q, phase, most_outstanding[q][phase]));
        for (int l = 0; l < NUM_LANES; l++)
            if (lane_used[l] == 0)
                coverage_hole($sformatf("lane %0d never started", l));
        if (contentions == 0)
            coverage_hole("no contention between the pipes");
        if (overlaps == 0)
            coverage_hole("no window dispatched while the next visit was writing");
        if (limit_stalls == 0)
            coverage_hole("no pipe held at the write limit");
        if (track_stalls == 0)
            coverage_hole("no pipe held by a tracking read");
        if (carried_reads == 0)
            coverage_hole("no tracking read carried into the next visit");
        if (early_search != 0 && early_starts == 0)
            coverage_hole("no search started before its visit's writes");
        if (!count_same && !count_next && !flags_same && !flags_next)
            fail("window_count follows neither the reads of the cycle nor those of the cycle before");
        if (!count_same && !count_next && pipe_doubled)
            fail("window_count flags cannot carry two windows of one pipe in a cycle");

        $display("window_dispatch_tb: seed %0d, done_lag %0d, %0d cycles, visits %0d + %0d, %0d windows",
                 seed, done_lag, cycle, completed[0], completed[1], windows_total);
        $display("window_dispatch_tb: search cycles per visit %0d / %0d, windows_done lag %0d, window_count %0s",
                 completed[0] ? search_cycles[0] / completed[0] : 0,
                 completed[1] ? search_cycles[1] / completed[1] : 0,
                 done_lag_most,
                 count_same ? "number, lag 0" : count_next ? "number, lag 1" :
                 flags_same ? "pipe flags, lag 0" : flags_next ? "pipe flags, lag 1" : "unmatched");
        $display("window_dispatch_tb: stalls at the limit %0d, by tracking %0d, contentions %0d, overlaps %0d",
                 limit_stalls, track_stalls, contentions, overlaps);
        $display("window_dispatch_tb: carried reads %0d, late raises %0d, early searches %0d",
                 carried_reads, late_raises, early_starts);
        $display("window_dispatch_tb: %0d errors", errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

endmodule
