// ----------------------------------------------------------------------
// context_scheduler.v
// Visit queues, context loads and saves, overrun handling
// ----------------------------------------------------------------------
module context_scheduler (
    input  wire         clk,
    input  wire         rst_n,

    // sample writer
    input  wire         half_done,
    input  wire [4:0]   half_done_channel,
    input  wire [31:0]  writing_half,

    input  wire [75:0]  cfg,

    // despread pipes
    output wire [1:0]   pipe_start,
    output wire [9:0]   pipe_start_channel,
    output wire [1:0]   pipe_start_half,
    output wire [1:0]   pipe_start_pp,
    output wire [47:0]  pipe_start_phase,
    output wire [47:0]  pipe_start_freq,
    output wire [27:0]  pipe_start_last0,
    output wire [27:0]  pipe_start_last1,
    output wire [1:0]   history_valid,
    output wire [3:0]   history_index,
    output wire [127:0] history_data,
    input  wire [1:0]   pipe_done,
    input  wire [1:0]   pipe_busy,
    input  wire [47:0]  pipe_end_phase,
    input  wire [27:0]  pipe_end_last0,
    input  wire [27:0]  pipe_end_last1,
    input  wire [41:0]  pipe_end_error,

    // window dispatch
    output wire [1:0]   write_start,
    output wire [1:0]   write_pp,
    output reg  [1:0]   search_start,
    output reg  [1:0]   search_pp,

    // decision unit
    output wire [1:0]   state_load,
    output wire [9:0]   state_channel,
    output wire [1:0]   state_pp,
    output wire [127:0] state_in,
    output wire [151:0] state_config,
    output wire [1:0]   visit_stale,
    input  wire [1:0]   state_done,
    input  wire [127:0] state_out,
    input  wire [1:0]   state_tracking,
    output wire         save_request,
    output wire [2:0]   save_slot,
    output wire [2:0]   save_word,
    input  wire         save_grant,
    input  wire [31:0]  save_data,
    input  wire         save_valid,

    // context banks
    output wire         carrier_request,
    output wire         carrier_write,
    output wire [7:0]   carrier_address,
    output wire [63:0]  carrier_write_data,
    input  wire         carrier_read_valid,
    input  wire [63:0]  carrier_read_data,
    output wire         sync_request,
    output wire         sync_write,
    output wire [7:0]   sync_address,
    output wire [63:0]  sync_write_data,
    input  wire         sync_read_valid,
    input  wire [63:0]  sync_read_data,

    // aborts and overruns
    output reg          abort_check,
    output reg  [4:0]   abort_channel,
    output reg          overrun_pulse,
    output reg  [4:0]   overrun_channel
);

    localparam JOB_LOAD  = 2'd0;
    localparam JOB_STATE = 2'd1;
    localparam JOB_SAVE  = 2'd2;

    integer c;
    integer p;

    // ------------------------------------------------------------------
    // Channel enable edges
    // ------------------------------------------------------------------
    wire [31:0] enable = cfg[31:0];
    reg  [31:0] enable_previous;

    wire [31:0] enable_rise = enable & ~enable_previous;
    wire [31:0] enable_fall = ~enable & enable_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable_previous <= 32'd0;
        else
            enable_previous <= enable;
    end

    // ------------------------------------------------------------------
    // Half completion, queueing and overrun
    // ------------------------------------------------------------------
    reg  [31:0] pending;
    reg  [31:0] context_valid;

    wire        half_enabled = half_done & enable[half_done_channel];
    wire        overrun = half_enabled & pending[half_done_channel];
    wire        enqueue = half_enabled & ~pending[half_done_channel];

    wire [31:0] overrun_vector = overrun ? (32'd1 << half_done_channel) : 32'd0;
    wire [31:0] enqueue_vector = enqueue ? (32'd1 << half_done_channel) : 32'd0;
    wire [31:0] stale_event = enable_rise | enable_fall | overrun_vector;
    wire [31:0] context_clear = enable_rise | overrun_vector;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_pulse   <= 1'b0;
            overrun_channel <= 5'd0;
        end else begin
            overrun_pulse   <= overrun;
            overrun_channel <= overrun ? half_done_channel : 5'd0;
        end
    end

    // ------------------------------------------------------------------
    // Abort checks, one channel a cycle, lowest first
    // ------------------------------------------------------------------
    reg  [31:0] abort_pending;
    reg  [4:0]  abort_next;

    wire [31:0] abort_waiting = abort_pending | enable_fall | overrun_vector;
    wire [31:0] abort_lowest = abort_waiting & (~abort_waiting + 32'd1);

    always @(*) begin
        abort_next = 5'd0;
        for (c = 0; c < 32; c = c + 1)
            if (abort_lowest[c])
                abort_next = abort_next | c[4:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_pending <= 32'd0;
            abort_check   <= 1'b0;
            abort_channel <= 5'd0;
        end else begin
            abort_pending <= abort_waiting & ~abort_lowest;
            abort_check   <= |abort_waiting;
            abort_channel <= abort_next;
        end
    end

    // ------------------------------------------------------------------
    // Visit queues, 16 entries of channel[4:1] per pipe
    // ------------------------------------------------------------------
    reg  [3:0]  queue [0:1][0:15];
    reg  [3:0]  queue_head [0:1];
    reg  [3:0]  queue_tail [0:1];
    reg  [4:0]  queue_count [0:1];

    wire [1:0]  queue_push;
    wire [1:0]  queue_pop;
    wire [1:0]  head_valid;
    wire [1:0]  head_enabled;
    wire [1:0]  head_drop;
    wire [3:0]  head_channel [0:1];

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_queue
            assign queue_push[g]   = enqueue & (half_done_channel[0] == g);
            assign head_valid[g]   = (queue_count[g] != 5'd0);
            assign head_channel[g] = queue[g][queue_head[g]];
            assign head_enabled[g] = enable[{head_channel[g], 1'b0} | g];
            assign head_drop[g]    = head_valid[g] & ~head_enabled[g];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (p = 0; p < 2; p = p + 1) begin
                for (c = 0; c < 16; c = c + 1)
                    queue[p][c] <= 4'd0;
                queue_head[p]  <= 4'd0;
                queue_tail[p]  <= 4'd0;
                queue_count[p] <= 5'd0;
            end
        end else begin
            for (p = 0; p < 2; p = p + 1) begin
                if (queue_push[p]) begin
                    queue[p][queue_tail[p]] <= half_done_channel[4:1];
                    queue_tail[p] <= queue_tail[p] + 4'd1;
                end
                if (queue_pop[p])
                    queue_head[p] <= queue_head[p] + 4'd1;
                if (queue_push[p] && !queue_pop[p])
                    queue_count[p] <= queue_count[p] + 5'd1;
                else if (!queue_push[p] && queue_pop[p])
                    queue_count[p] <= queue_count[p] - 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Visit records, two per pipe indexed by the ping-pong bit
    // ------------------------------------------------------------------
    reg  [1:0]  visit_busy [0:1];
    reg  [3:0]  visit_channel [0:1][0:1];
    reg  [1:0]  visit_context [0:1];
    reg  [1:0]  visit_stale_flag [0:1];

    reg  [1:0]  next_pp;
    reg  [1:0]  await_state;
    reg  [1:0]  searching;
    reg  [1:0]  await_save;
    reg  [1:0]  search_visit_pp;

    // ------------------------------------------------------------------
    // Context job engine, one load, state read or save at a time
    // ------------------------------------------------------------------
    reg         job_active;
    reg  [1:0]  job_kind;
    reg         job_pipe;
    reg         job_pp;
    reg  [3:0]  job_channel;
    reg         job_context;
    reg  [4:0]  step;

    wire [1:0]  load_active;
    wire [1:0]  want_save;
    wire [1:0]  want_state;
    wire [1:0]  want_load;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_want
            assign load_active[g] = job_active & (job_kind == JOB_LOAD) & (job_pipe == g);
            assign want_save[g]   = await_save[g];
            assign want_state[g]  = await_state[g] & ~searching[g] & ~await_save[g];
            assign want_load[g]   = head_valid[g] & head_enabled[g] & ~pipe_busy[g] & ~load_active[g] &
                                    ~visit_busy[g][next_pp[g]];
        end
    endgenerate

    wire        grant = ~job_active & (|want_save | |want_state | |want_load);
    wire [1:0]  grant_kind = (|want_save) ? JOB_SAVE : (|want_state) ? JOB_STATE : JOB_LOAD;
    wire        grant_pipe = (|want_save) ? ~want_save[0] : (|want_state) ? ~want_state[0] : ~want_load[0];

    assign queue_pop[0] = head_drop[0] | (grant & (grant_kind == JOB_LOAD) & ~grant_pipe);
    assign queue_pop[1] = head_drop[1] | (grant & (grant_kind == JOB_LOAD) & grant_pipe);

    wire [3:0]  grant_load_channel = head_channel[grant_pipe];
    wire [4:0]  grant_load_full = {grant_load_channel, grant_pipe};
    wire        grant_load_pp = next_pp[grant_pipe];
    wire        grant_state_pp = ~next_pp[grant_pipe];
    wire        grant_save_pp = search_visit_pp[grant_pipe];
    wire        grant_pp = (grant_kind == JOB_LOAD) ? grant_load_pp :
                           (grant_kind == JOB_STATE) ? grant_state_pp : grant_save_pp;

    // State read and save jobs
    wire        load_step = job_active & (job_kind == JOB_LOAD);
    wire        state_step = job_active & (job_kind == JOB_STATE);
    wire        save_step = job_active & (job_kind == JOB_SAVE);

    // ------------------------------------------------------------------
    // Save of history chips through the decision unit read service
    // ------------------------------------------------------------------
    reg  [3:0]  save_issued;
    reg  [3:0]  save_received;
    reg  [31:0] save_low;
    reg  [31:0] save_high;
    reg         save_pair_ready;
    reg  [1:0]  save_pair_index;

    wire        save_last_write = save_step & save_pair_ready & (save_pair_index == 2'd3);
    wire        job_end = (load_step & (step == 5'd10)) |
                          (state_step & (step == 5'd2)) |
                          save_last_write;

    assign save_request = save_step & ~save_issued[3];
    assign save_slot    = save_request ? {job_pipe, save_issued[2], job_pp} : 3'd0;
    reg  [2:0]  save_word_next;

    // Words 4, 0, 1, 2 hold chips 32 to 63 of the visit
    always @(*) begin
        case (save_issued[1:0])
            2'd0:    save_word_next = 3'd4;
            2'd1:    save_word_next = 3'd0;
            2'd2:    save_word_next = 3'd1;
            default: save_word_next = 3'd2;
        endcase
    end

    assign save_word    = save_request ? save_word_next : 3'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            save_issued     <= 4'd0;
            save_received   <= 4'd0;
            save_low        <= 32'd0;
            save_high       <= 32'd0;
            save_pair_ready <= 1'b0;
            save_pair_index <= 2'd0;
        end else begin
            if (grant) begin
                save_issued   <= 4'd0;
                save_received <= 4'd0;
            end else begin
                if (save_request && save_grant)
                    save_issued <= save_issued + 4'd1;
                if (save_valid)
                    save_received <= save_received + 4'd1;
            end

            if (save_valid && !save_received[0])
                save_low <= save_data;
            if (save_valid && save_received[0])
                save_high <= save_data;
            save_pair_ready <= save_valid & save_received[0];
            if (save_valid && save_received[0])
                save_pair_index <= save_received[2:1];
        end
    end

    // ------------------------------------------------------------------
    // Job sequencing
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active  <= 1'b0;
            job_kind    <= JOB_LOAD;
            job_pipe    <= 1'b0;
            job_pp      <= 1'b0;
            job_channel <= 4'd0;
            job_context <= 1'b0;
            step        <= 5'd0;
        end else if (grant) begin
            job_active  <= 1'b1;
            job_kind    <= grant_kind;
            job_pipe    <= grant_pipe;
            job_pp      <= grant_pp;
            job_channel <= (grant_kind == JOB_LOAD) ? grant_load_channel : visit_channel[grant_pipe][grant_pp];
            job_context <= (grant_kind == JOB_LOAD) ? context_valid[grant_load_full] & ~context_clear[grant_load_full] :
                                                      visit_context[grant_pipe][grant_pp];
            step        <= 5'd0;
        end else if (job_active) begin
            if (job_end)
                job_active <= 1'b0;
            if (step != 5'd31)
                step <= step + 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // Frequency update, E scaled by 2^freq_gain / 256 then saturated
    // ------------------------------------------------------------------
    reg  [23:0] end_phase [0:1];
    reg  [13:0] end_last0 [0:1];
    reg  [13:0] end_last1 [0:1];
    reg  [20:0] end_error [0:1];
    reg  [23:0] end_freq [0:1];
    reg  [23:0] visit_freq [0:1];
    reg  [63:0] saved_state [0:1];
    reg  [1:0]  saved_tracking;
    reg  [31:0] config_latch [0:1];

    wire [3:0]  save_gain = config_latch[job_pipe][23:20];
    wire [35:0] error_scaled = {{15{end_error[job_pipe][20]}}, end_error[job_pipe]} << save_gain;
    reg  [27:0] freq_delta;
    reg  [23:0] freq_new;

    wire [28:0] freq_sum = {{5{end_freq[job_pipe][23]}}, end_freq[job_pipe]} + {freq_delta[27], freq_delta};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_delta <= 28'd0;
            freq_new   <= 24'd0;
        end else if (save_step) begin
            if (step == 5'd0)
                freq_delta <= saved_tracking[job_pipe] ? error_scaled[35:8] : 28'd0;
            if (step == 5'd1) begin
                if (!freq_sum[28] && freq_sum[27:23] != 5'd0)
                    freq_new <= 24'h7fffff;
                else if (freq_sum[28] && freq_sum[27:23] != 5'h1f)
                    freq_new <= 24'h800000;
                else
                    freq_new <= freq_sum[23:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Bank requests
    // ------------------------------------------------------------------
    wire load_carrier_read = load_step & job_context & (step == 5'd0 || step == 5'd1);
    wire load_sync_read = load_step & job_context & (step == 5'd2 || step == 5'd4 || step == 5'd6 || step == 5'd8);
    wire state_sync_read = state_step & job_context & (step == 5'd0);
    wire save_carrier_last = save_step & (step == 5'd0);
    wire save_carrier_phase = save_step & (step == 5'd2);
    wire save_sync_state = save_step & (step == 5'd0);
    wire save_sync_history = save_step & save_pair_ready;

    wire [4:0] job_full_channel = {job_channel, job_pipe};

    assign carrier_request    = load_carrier_read | save_carrier_last | save_carrier_phase;
    assign carrier_write      = save_carrier_last | save_carrier_phase;
    assign carrier_address    = ~carrier_request ? 8'd0 :
                                {job_full_channel, 2'b00, (load_carrier_read & (step == 5'd0)) | save_carrier_last};
    assign carrier_write_data = save_carrier_last ? {36'd0, end_last1[job_pipe], end_last0[job_pipe]} :
                                save_carrier_phase ? {16'd0, freq_new, end_phase[job_pipe]} : 64'd0;

    wire [2:0] sync_word = load_sync_read ? {1'b0, step[2:1] - 2'd1} :
                           save_sync_history ? {1'b0, save_pair_index} : 3'd4;

    assign sync_request    = load_sync_read | state_sync_read | save_sync_state | save_sync_history;
    assign sync_write      = save_sync_state | save_sync_history;
    assign sync_address    = sync_request ? {job_full_channel, sync_word} : 8'd0;
    assign sync_write_data = save_sync_state ? saved_state[job_pipe] :
                             save_sync_history ? {save_high, save_low} : 64'd0;

    // ------------------------------------------------------------------
    // Pipe start and history words
    // ------------------------------------------------------------------
    reg  [27:0] start_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            start_last <= 28'd0;
        else if (load_step && step == 5'd2)
            start_last <= carrier_read_data[27:0];
    end

    wire start_now = load_step & (step == 5'd3);
    wire history_now = load_step & ~step[0] & (step >= 5'd4) & (step <= 5'd10);
    wire state_now = state_step & (step == 5'd2);

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_pipe
            wire start_this = start_now & (job_pipe == g);
            wire history_this = history_now & (job_pipe == g);
            wire state_this = state_now & (job_pipe == g);

            assign pipe_start[g]                = start_this;
            assign pipe_start_channel[5*g +: 5] = start_this ? job_full_channel : 5'd0;
            assign pipe_start_half[g]           = start_this & ~writing_half[job_full_channel];
            assign pipe_start_pp[g]             = start_this & job_pp;
            assign pipe_start_phase[24*g +: 24] = start_this ? carrier_read_data[23:0] : 24'd0;
            assign pipe_start_freq[24*g +: 24]  = start_this ? carrier_read_data[47:24] : 24'd0;
            assign pipe_start_last0[14*g +: 14] = start_this ? start_last[13:0] : 14'd0;
            assign pipe_start_last1[14*g +: 14] = start_this ? start_last[27:14] : 14'd0;

            assign write_start[g] = start_this;
            assign write_pp[g]    = start_this & job_pp;

            assign history_valid[g]          = history_this;
            assign history_index[2*g +: 2]   = history_this ? step[2:1] - 2'd2 : 2'd0;
            assign history_data[64*g +: 64]  = history_this ? sync_read_data : 64'd0;

            assign state_load[g]             = state_this;
            assign state_channel[5*g +: 5]   = state_this ? job_full_channel : 5'd0;
            assign state_pp[g]               = state_this & job_pp;
            assign state_in[64*g +: 64]      = state_this ? sync_read_data : 64'd0;
            assign state_config[76*g +: 76]  = {12'd0, config_latch[g], 32'd0};

            assign visit_stale[g] = searching[g] & visit_stale_flag[g][search_visit_pp[g]];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Per-pipe visit progress
    // ------------------------------------------------------------------
    wire [1:0] save_finish;
    wire [1:0] stale_finish;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_finish
            assign save_finish[g]  = save_last_write & (job_pipe == g);
            assign stale_finish[g] = state_done[g] & visit_stale_flag[g][search_visit_pp[g]];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (p = 0; p < 2; p = p + 1) begin
                visit_busy[p]       <= 2'd0;
                visit_channel[p][0] <= 4'd0;
                visit_channel[p][1] <= 4'd0;
                visit_context[p]    <= 2'd0;
                visit_stale_flag[p] <= 2'd0;
                end_phase[p]        <= 24'd0;
                end_last0[p]        <= 14'd0;
                end_last1[p]        <= 14'd0;
                end_error[p]        <= 21'd0;
                end_freq[p]         <= 24'd0;
                visit_freq[p]       <= 24'd0;
                saved_state[p]      <= 64'd0;
                config_latch[p]     <= 32'd0;
            end
            next_pp         <= 2'd0;
            await_state     <= 2'd0;
            searching       <= 2'd0;
            await_save      <= 2'd0;
            search_visit_pp <= 2'd0;
            saved_tracking  <= 2'd0;
            search_start    <= 2'd0;
            search_pp       <= 2'd0;
        end else begin
            for (p = 0; p < 2; p = p + 1) begin
                // stale marking of both records
                for (c = 0; c < 2; c = c + 1)
                    if (visit_busy[p][c] && stale_event[{visit_channel[p][c], p[0]}])
                        visit_stale_flag[p][c] <= 1'b1;

                // load granted
                if (grant && grant_kind == JOB_LOAD && grant_pipe == p[0]) begin
                    visit_busy[p][next_pp[p]]       <= 1'b1;
                    visit_channel[p][next_pp[p]]    <= grant_load_channel;
                    visit_context[p][next_pp[p]]    <= context_valid[grant_load_full] & ~context_clear[grant_load_full];
                    visit_stale_flag[p][next_pp[p]] <= 1'b0;
                    next_pp[p]                      <= ~next_pp[p];
                end

                // pipe started and finished writing
                if (start_now && job_pipe == p[0])
                    visit_freq[p] <= carrier_read_data[47:24];
                if (pipe_done[p]) begin
                    end_phase[p] <= pipe_end_phase[24*p +: 24];
                    end_last0[p] <= pipe_end_last0[14*p +: 14];
                    end_last1[p] <= pipe_end_last1[14*p +: 14];
                    end_error[p] <= pipe_end_error[21*p +: 21];
                    end_freq[p]  <= visit_freq[p];
                end

                // load done, state read and search start
                if (load_step && job_end && job_pipe == p[0])
                    await_state[p] <= 1'b1;
                search_start[p] <= state_now & (job_pipe == p[0]);
                search_pp[p]    <= state_now & (job_pipe == p[0]) & job_pp;
                if (state_now && job_pipe == p[0]) begin
                    await_state[p]     <= 1'b0;
                    searching[p]       <= 1'b1;
                    search_visit_pp[p] <= job_pp;
                end
                if (state_step && step == 5'd0 && job_pipe == p[0])
                    config_latch[p] <= cfg[63:32];

                // decisions finished, save or drop a stale visit
                if (state_done[p]) begin
                    searching[p] <= 1'b0;
                    if (stale_finish[p]) begin
                        visit_busy[p][search_visit_pp[p]] <= 1'b0;
                    end else begin
                        await_save[p]     <= 1'b1;
                        saved_state[p]    <= state_out[64*p +: 64];
                        saved_tracking[p] <= state_tracking[p];
                    end
                end
                if (save_finish[p]) begin
                    await_save[p]                     <= 1'b0;
                    visit_busy[p][search_visit_pp[p]] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Pending and context-valid flags
    // ------------------------------------------------------------------
    wire [4:0]  search_channel_0 = {visit_channel[0][search_visit_pp[0]], 1'b0};
    wire [4:0]  search_channel_1 = {visit_channel[1][search_visit_pp[1]], 1'b1};
    wire [31:0] head_drop_vector = (head_drop[0] ? (32'd1 << {head_channel[0], 1'b0}) : 32'd0) |
                                   (head_drop[1] ? (32'd1 << {head_channel[1], 1'b1}) : 32'd0);
    wire [31:0] finish_vector = ((save_finish[0] | stale_finish[0]) ? (32'd1 << search_channel_0) : 32'd0) |
                                ((save_finish[1] | stale_finish[1]) ? (32'd1 << search_channel_1) : 32'd0);
    wire        save_stale = visit_stale_flag[job_pipe][job_pp] | stale_event[job_full_channel];
    wire [31:0] context_set = (save_last_write & ~save_stale) ? (32'd1 << job_full_channel) : 32'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending       <= 32'd0;
            context_valid <= 32'd0;
        end else begin
            pending       <= (pending | enqueue_vector) & ~head_drop_vector & ~finish_vector;
            context_valid <= (context_valid | context_set) & ~context_clear;
        end
    end

endmodule
