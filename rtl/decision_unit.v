// ----------------------------------------------------------------------
// decision_unit.v
// Argmax, acquisition, tracking reads and symbol output
// ----------------------------------------------------------------------
module decision_unit #(
    parameter NUM_LANES = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [NUM_LANES-1:0]     lane_result_valid,
    input  wire [7*NUM_LANES-1:0]   lane_result_tag,
    input  wire [160*NUM_LANES-1:0] lane_result_sums,
    input  wire [1:0]               state_load,
    input  wire [9:0]               state_channel,
    input  wire [1:0]               state_pp,
    input  wire [127:0]             state_in,
    input  wire [151:0]             state_config,
    input  wire [1:0]               visit_stale,
    input  wire [1:0]               windows_done,
    input  wire [13:0]              written_count,
    output wire [1:0]               state_done,
    output wire [127:0]             state_out,
    output wire [1:0]               state_tracking,
    output wire [1:0]               tracking_busy,
    output wire [13:0]              tracking_position,
    output reg  [2:0]               track_read_slot,
    output reg  [2:0]               track_read_word,
    input  wire [31:0]              track_read_data,
    input  wire                     save_request,
    input  wire [2:0]               save_slot,
    input  wire [2:0]               save_word,
    output wire                     save_grant,
    output wire [31:0]              save_data,
    output reg                      save_valid,
    input  wire                     abort_check,
    input  wire [4:0]               abort_channel,
    output wire                     output_hold,
    output wire                     m_sym_valid,
    input  wire                     m_sym_ready,
    output wire [3:0]               m_sym_symbol,
    output wire [4:0]               m_sym_channel,
    output wire [9:0]               m_sym_metric,
    output reg                      frame_pulse,
    output reg                      abort_pulse
);

    localparam [2:0] SEARCH = 3'd0;
    localparam [2:0] SFD1   = 3'd1;
    localparam [2:0] SFD2   = 3'd2;
    localparam [2:0] PHR_LO = 3'd3;
    localparam [2:0] PHR_HI = 3'd4;
    localparam [2:0] PSDU   = 3'd5;

    // MSK-equivalent sequence of symbol 0, bit k set where M_0[k] = +1.
    // Symbol s (1 to 7) rotates it by 4s chips, symbol s + 8 negates it.
    localparam [31:0] PATTERN = 32'h3675EE07;

    genvar pipe;
    genvar lane;
    genvar group;
    genvar chip;

    // ------------------------------------------------------------------
    // Tracking engine to pipe signals
    // ------------------------------------------------------------------
    wire [1:0]  track_request;
    wire [15:0] pipe_position;
    wire [7:0]  pipe_symbol;
    wire [19:0] pipe_peak;
    wire [1:0]  pipe_pp;
    wire [1:0]  track_finish;
    wire        finish_up;
    wire        finish_down;

    // ------------------------------------------------------------------
    // Decision beats per pipe
    // ------------------------------------------------------------------
    wire [1:0]  decided_valid;
    wire [9:0]  decided_channel;
    wire [7:0]  decided_symbol;
    wire [19:0] decided_metric;
    wire [1:0]  decided_start;
    wire [1:0]  decided_end;

    generate
        for (pipe = 0; pipe < 2; pipe = pipe + 1) begin : pipe_unit
            wire [75:0] config_word = state_config[76*pipe+75:76*pipe];
            wire [9:0]  th_pre      = config_word[41:32];
            wire [9:0]  th_sfd      = config_word[51:42];
            wire [3:0]  tl_limit    = config_word[59:56];
            wire [3:0]  pre_max     = config_word[63:60];

            // ----------------------------------------------------------
            // Lane result capture
            // ----------------------------------------------------------
            wire [NUM_LANES-1:0] lane_mine;
            wire [160*NUM_LANES+159:0] sums_chain;
            wire [6*NUM_LANES+5:0]     position_chain;

            assign sums_chain[159:0]   = 160'd0;
            assign position_chain[5:0] = 6'd0;

            for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : select
                assign lane_mine[lane] = lane_result_valid[lane] & (lane_result_tag[7*lane+6] == pipe);
                assign sums_chain[160*lane+319:160*lane+160] = sums_chain[160*lane+159:160*lane] | (lane_result_sums[160*lane+159:160*lane] & {160{lane_mine[lane]}});
                assign position_chain[6*lane+11:6*lane+6] = position_chain[6*lane+5:6*lane] | (lane_result_tag[7*lane+5:7*lane] & {6{lane_mine[lane]}});
            end

            reg         in_valid;
            reg [5:0]   in_position;
            reg [159:0] in_sums;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    in_valid    <= 1'b0;
                    in_position <= 6'd0;
                    in_sums     <= 160'd0;
                end else begin
                    in_valid    <= |lane_mine;
                    in_position <= position_chain[6*NUM_LANES+5:6*NUM_LANES];
                    in_sums     <= sums_chain[160*NUM_LANES+159:160*NUM_LANES];
                end
            end

            // ----------------------------------------------------------
            // Argmax first stage, best of each group of four
            // ----------------------------------------------------------
            // A later sum wins only when strictly larger, so ties keep the
            // lowest symbol.
            wire [39:0] group_value;
            wire [7:0]  group_index;

            for (group = 0; group < 4; group = group + 1) begin : first
                wire signed [9:0] sum0 = in_sums[40*group+9:40*group];
                wire signed [9:0] sum1 = in_sums[40*group+19:40*group+10];
                wire signed [9:0] sum2 = in_sums[40*group+29:40*group+20];
                wire signed [9:0] sum3 = in_sums[40*group+39:40*group+30];
                wire              take1 = sum1 > sum0;
                wire              take3 = sum3 > sum2;
                wire signed [9:0] low   = take1 ? sum1 : sum0;
                wire signed [9:0] high  = take3 ? sum3 : sum2;
                wire              take_high = high > low;

                assign group_value[10*group+9:10*group] = take_high ? high : low;
                assign group_index[2*group+1:2*group]   = take_high ? {1'b1, take3} : {1'b0, take1};
            end

            reg        first_valid;
            reg [5:0]  first_position;
            reg        first_preamble;
            reg [39:0] first_value;
            reg [7:0]  first_index;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    first_valid    <= 1'b0;
                    first_position <= 6'd0;
                    first_preamble <= 1'b0;
                    first_value    <= 40'd0;
                    first_index    <= 8'd0;
                end else begin
                    first_valid    <= in_valid;
                    first_position <= in_position;
                    first_preamble <= $signed({in_sums[9], in_sums[9:0]}) >= $signed({1'b0, th_pre});
                    first_value    <= group_value;
                    first_index    <= group_index;
                end
            end

            // ----------------------------------------------------------
            // Argmax second stage
            // ----------------------------------------------------------
            wire signed [9:0] value0 = first_value[9:0];
            wire signed [9:0] value1 = first_value[19:10];
            wire signed [9:0] value2 = first_value[29:20];
            wire signed [9:0] value3 = first_value[39:30];
            wire              take_g1 = value1 > value0;
            wire              take_g3 = value3 > value2;
            wire signed [9:0] low_value  = take_g1 ? value1 : value0;
            wire signed [9:0] high_value = take_g3 ? value3 : value2;
            wire [3:0]        low_symbol  = take_g1 ? {2'd1, first_index[3:2]} : {2'd0, first_index[1:0]};
            wire [3:0]        high_symbol = take_g3 ? {2'd3, first_index[7:6]} : {2'd2, first_index[5:4]};
            wire              take_upper = high_value > low_value;

            reg        best_valid;
            reg [5:0]  best_position;
            reg        best_preamble;
            reg [3:0]  best_symbol;
            reg [9:0]  best_peak;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    best_valid    <= 1'b0;
                    best_position <= 6'd0;
                    best_preamble <= 1'b0;
                    best_symbol   <= 4'd0;
                    best_peak     <= 10'd0;
                end else begin
                    best_valid    <= first_valid;
                    best_position <= first_position;
                    best_preamble <= first_preamble;
                    best_symbol   <= take_upper ? high_symbol : low_symbol;
                    best_peak     <= take_upper ? high_value : low_value;
                end
            end

            // ----------------------------------------------------------
            // Channel state
            // ----------------------------------------------------------
            reg        active;
            reg [4:0]  channel;
            reg        pp;
            reg [2:0]  mode;
            reg        candidate;
            reg [7:0]  position;
            reg [7:0]  count;
            reg [4:0]  timing;
            reg        pending;
            reg [3:0]  symbol;
            reg [9:0]  peak;
            reg [6:0]  processed;
            reg        windows_seen;
            reg        done_pulse;

            wire       tracking = (mode != SEARCH);
            wire       window   = active & best_valid;

            // ----------------------------------------------------------
            // Search step
            // ----------------------------------------------------------
            wire [8:0] spacing  = {3'd0, best_position} - {position[7], position};
            wire       in_reach = ~spacing[8] & (spacing >= 9'd62) & (spacing <= 9'd66);
            wire       too_old  = ~spacing[8] & (spacing > 9'd66);
            wire       peak_seen = window & ~tracking & best_preamble;
            wire       confirm   = peak_seen & candidate & in_reach;
            wire       new_candidate = peak_seen & (~candidate | too_old);

            // ----------------------------------------------------------
            // Decision step
            // ----------------------------------------------------------
            wire       decide   = window & tracking & ~pending & (position == {2'd0, best_position});
            wire       sfd_pass = $signed({best_peak[9], best_peak}) >= $signed({1'b0, th_sfd});
            wire [4:0] count_up = {1'b0, count[3:0]} + 5'd1;
            wire [6:0] length   = {best_symbol[2:0], count[3:0]};
            reg  [2:0] next_mode;
            reg  [7:0] next_count;

            always @(*) begin
                next_mode  = SEARCH;
                next_count = 8'd0;
                case (mode)
                    SFD1: begin
                        if (best_symbol == 4'd0) begin
                            if (count_up < {1'b0, pre_max}) begin
                                next_mode  = SFD1;
                                next_count = {3'd0, count_up};
                            end
                        end else if ((best_symbol == 4'd7) & sfd_pass) begin
                            next_mode  = SFD2;
                        end
                    end
                    SFD2: begin
                        if ((best_symbol == 4'd10) & sfd_pass) begin
                            next_mode  = PHR_LO;
                        end
                    end
                    PHR_LO: begin
                        next_mode  = PHR_HI;
                        next_count = {4'd0, best_symbol};
                    end
                    PHR_HI: begin
                        if (length != 7'd0) begin
                            next_mode  = PSDU;
                            next_count = {length, 1'b0};
                        end
                    end
                    PSDU: begin
                        if (count != 8'd1) begin
                            next_mode  = PSDU;
                            next_count = count - 8'd1;
                        end
                    end
                    default: begin
                        next_mode  = SEARCH;
                        next_count = 8'd0;
                    end
                endcase
            end

            wire stays_tracking = (next_mode != SEARCH);
            wire sends          = decide & ~visit_stale[pipe] & ((mode == PHR_LO) | (mode == PHR_HI) | (mode == PSDU));

            assign decided_valid[pipe]                 = sends;
            assign decided_channel[5*pipe+4:5*pipe]    = channel & {5{sends}};
            assign decided_symbol[4*pipe+3:4*pipe]     = best_symbol & {4{sends}};
            assign decided_metric[10*pipe+9:10*pipe]   = (best_peak[9] ? 10'd0 : best_peak) & {10{sends}};
            assign decided_start[pipe]                 = sends & (mode == PHR_LO);
            assign decided_end[pipe]                   = sends & ~stays_tracking;

            // ----------------------------------------------------------
            // Timing loop
            // ----------------------------------------------------------
            // The integrator stays strictly inside the limits, so a step
            // that reaches a limit moves the boundary and clears it.
            wire [5:0] timing_wide = {timing[4], timing};
            wire       late_move   = finish_up & ($signed(timing_wide + 6'd1) >= $signed({2'd0, tl_limit}));
            wire       early_move  = finish_down & ($signed(timing_wide - 6'd1) <= $signed(-{2'd0, tl_limit}));
            reg  [4:0] next_timing;
            reg  [7:0] next_boundary;

            always @(*) begin
                next_timing   = timing;
                next_boundary = position + 8'd64;
                if (late_move) begin
                    next_timing   = 5'd0;
                    next_boundary = position + 8'd65;
                end else if (early_move) begin
                    next_timing   = 5'd0;
                    next_boundary = position + 8'd63;
                end else if (finish_up) begin
                    next_timing   = timing + 5'd1;
                end else if (finish_down) begin
                    next_timing   = timing - 5'd1;
                end
            end

            // ----------------------------------------------------------
            // State update
            // ----------------------------------------------------------
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    active       <= 1'b0;
                    channel      <= 5'd0;
                    pp           <= 1'b0;
                    mode         <= SEARCH;
                    candidate    <= 1'b0;
                    position     <= 8'd0;
                    count        <= 8'd0;
                    timing       <= 5'd0;
                    pending      <= 1'b0;
                    symbol       <= 4'd0;
                    peak         <= 10'd0;
                    processed    <= 7'd0;
                    windows_seen <= 1'b0;
                    done_pulse   <= 1'b0;
                end else if (state_load[pipe]) begin
                    active       <= 1'b1;
                    channel      <= state_channel[5*pipe+4:5*pipe];
                    pp           <= state_pp[pipe];
                    mode         <= state_in[64*pipe+2:64*pipe];
                    candidate    <= state_in[64*pipe+3];
                    position     <= state_in[64*pipe+11:64*pipe+4];
                    count        <= state_in[64*pipe+19:64*pipe+12];
                    timing       <= state_in[64*pipe+24:64*pipe+20];
                    pending      <= state_in[64*pipe+25];
                    symbol       <= state_in[64*pipe+29:64*pipe+26];
                    peak         <= state_in[64*pipe+40:64*pipe+31];
                    processed    <= 7'd0;
                    windows_seen <= 1'b0;
                    done_pulse   <= 1'b0;
                end else begin
                    done_pulse   <= 1'b0;
                    if (window) begin
                        processed <= processed + 7'd1;
                    end
                    if (windows_done[pipe]) begin
                        windows_seen <= 1'b1;
                    end
                    if (confirm) begin
                        mode      <= SFD1;
                        candidate <= 1'b0;
                        position  <= {2'd0, best_position} + 8'd64;
                        count     <= 8'd0;
                        timing    <= 5'd0;
                    end else if (new_candidate) begin
                        candidate <= 1'b1;
                        position  <= {2'd0, best_position};
                    end
                    if (decide) begin
                        mode    <= next_mode;
                        count   <= next_count;
                        pending <= stays_tracking;
                        symbol  <= best_symbol;
                        peak    <= best_peak;
                        if (!stays_tracking) begin
                            position <= 8'd0;
                            timing   <= 5'd0;
                        end
                    end
                    if (track_finish[pipe]) begin
                        pending  <= 1'b0;
                        timing   <= next_timing;
                        position <= next_boundary;
                    end
                    // The read of a decision at 63 waits for the next visit.
                    if (active & windows_seen & processed[6] & ~(pending & (position != 8'd63))) begin
                        active     <= 1'b0;
                        done_pulse <= 1'b1;
                    end
                end
            end

            // ----------------------------------------------------------
            // Saved state, rebased for the next visit
            // ----------------------------------------------------------
            // A candidate older than -67 after the rebase is dropped.
            wire       keep_candidate = candidate & ($signed(position) >= $signed(-8'sd3));
            wire       keep_position  = tracking | keep_candidate;
            wire [7:0] saved_position = keep_position ? position - 8'd64 : 8'd0;
            wire       in_frame       = (mode == PHR_HI) | (mode == PSDU);
            wire [63:0] saved = {23'd0, peak, in_frame, symbol, pending, timing, count, saved_position, keep_candidate, mode};

            assign state_done[pipe]                 = done_pulse;
            assign state_out[64*pipe+63:64*pipe]    = saved & {64{done_pulse}};
            assign state_tracking[pipe]             = done_pulse & tracking;

            // ----------------------------------------------------------
            // Window dispatcher hold-off
            // ----------------------------------------------------------
            // Announced from the visit start whenever a decision is due in
            // this visit, so the early window survives the decision latency.
            wire [63:0] loaded      = state_in[64*pipe+63:64*pipe];
            wire        load_busy   = state_load[pipe] & (loaded[2:0] != SEARCH) & (loaded[25] | ($signed(loaded[11:4]) <= $signed(8'sd63)));
            wire        visit_busy  = active & tracking & (pending | ($signed(position) <= $signed(8'sd63)));
            wire [6:0]  busy_position = load_busy ? loaded[10:4] : position[6:0];

            assign tracking_busy[pipe]                   = load_busy | visit_busy;
            assign tracking_position[7*pipe+6:7*pipe]    = busy_position & {7{load_busy | visit_busy}};

            // ----------------------------------------------------------
            // Tracking read request
            // ----------------------------------------------------------
            // The late window at b + 1 is complete once b + 2 samples are in.
            wire [8:0] needed = {position[7], position} + 9'd2;

            assign track_request[pipe]                = active & pending & ($signed({2'd0, written_count[7*pipe+6:7*pipe]}) >= $signed(needed));
            assign pipe_position[8*pipe+7:8*pipe]     = position;
            assign pipe_symbol[4*pipe+3:4*pipe]       = symbol;
            assign pipe_peak[10*pipe+9:10*pipe]       = peak;
            assign pipe_pp[pipe]                      = pp;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Tracking engine
    // ------------------------------------------------------------------
    // Early (b - 1) and late (b + 1) windows lie on one slot with oldest
    // chips one position apart, so one five-word read serves both.
    reg        engine_pipe;
    reg  [3:0] engine_symbol;
    reg  [9:0] engine_peak;
    reg  [2:0] engine_offset;
    reg  [2:0] read_step;
    reg  [2:0] data_step;
    reg        finish_step;
    reg [31:0] captured;
    reg  [9:0] early_sum;
    reg  [9:0] late_sum;

    wire       engine_idle   = (read_step == 3'd0) & (data_step == 3'd0) & ~finish_step;
    wire       engine_start  = engine_idle & (|track_request);
    wire       start_pipe    = ~track_request[0];
    wire [7:0] start_b       = start_pipe ? pipe_position[15:8] : pipe_position[7:0];
    wire [7:0] early_index   = start_b - 8'd1;
    wire [5:0] early_oldest  = early_index[6:1] + 6'd1;
    wire       read_next     = (read_step != 3'd0) & (read_step != 3'd5);

    assign save_grant = save_request & ~engine_start & ~read_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_pipe     <= 1'b0;
            engine_symbol   <= 4'd0;
            engine_peak     <= 10'd0;
            engine_offset   <= 3'd0;
            read_step       <= 3'd0;
            track_read_slot <= 3'd0;
            track_read_word <= 3'd0;
            save_valid      <= 1'b0;
        end else begin
            save_valid <= save_grant;
            if (engine_start) begin
                engine_pipe     <= start_pipe;
                engine_symbol   <= start_pipe ? pipe_symbol[7:4] : pipe_symbol[3:0];
                engine_peak     <= start_pipe ? pipe_peak[19:10] : pipe_peak[9:0];
                engine_offset   <= early_oldest[2:0];
                read_step       <= 3'd1;
                track_read_slot <= {start_pipe, early_index[0], pipe_pp[start_pipe]};
                track_read_word <= early_oldest[5:3];
            end else if (read_next) begin
                read_step       <= read_step + 3'd1;
                track_read_word <= (track_read_word == 3'd4) ? 3'd0 : track_read_word + 3'd1;
            end else begin
                read_step       <= 3'd0;
                if (save_grant) begin
                    track_read_slot <= save_slot;
                    track_read_word <= save_word;
                end
            end
        end
    end

    assign save_data = track_read_data & {32{save_valid}};

    // ------------------------------------------------------------------
    // Word capture and correlation
    // ------------------------------------------------------------------
    // Chip j of word k sits at index 8k + j - offset of the early window
    // and one less in the late window. The nine coefficients that word k
    // needs are taken from the pattern padded by eight disabled entries on
    // each side, and registered with the word.
    wire [4:0]   rotate      = {engine_symbol[2:0], 2'd0};
    wire [63:0]  doubled     = {PATTERN, PATTERN} << rotate;
    wire [31:0]  signs       = doubled[63:32] ^ {32{engine_symbol[3]}};
    wire [127:0] padded_sign = {88'd0, signs, 8'd0};
    wire [127:0] padded_use  = {88'd0, 32'hFFFFFFFF, 8'd0};
    wire [2:0]   word_number = read_step - 3'd1;
    wire [6:0]   pick        = {1'b0, word_number, 3'd0} + {4'd0, ~engine_offset};
    reg  [8:0]   coef_sign;
    reg  [8:0]   coef_use;
    wire [79:0]  early_terms;
    wire [79:0]  late_terms;

    generate
        for (chip = 0; chip < 8; chip = chip + 1) begin : term
            wire [9:0] value = {{6{captured[4*chip+3]}}, captured[4*chip+3:4*chip]};

            assign early_terms[10*chip+9:10*chip] = coef_use[chip+1] ? (coef_sign[chip+1] ? value : -value) : 10'd0;
            assign late_terms[10*chip+9:10*chip]  = coef_use[chip] ? (coef_sign[chip] ? value : -value) : 10'd0;
        end
    endgenerate

    wire [9:0] early_word = early_terms[9:0] + early_terms[19:10] + early_terms[29:20] + early_terms[39:30] + early_terms[49:40] + early_terms[59:50] + early_terms[69:60] + early_terms[79:70];
    wire [9:0] late_word  = late_terms[9:0] + late_terms[19:10] + late_terms[29:20] + late_terms[39:30] + late_terms[49:40] + late_terms[59:50] + late_terms[69:60] + late_terms[79:70];
    wire       first_word = (data_step == 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_step   <= 3'd0;
            finish_step <= 1'b0;
            captured    <= 32'd0;
            coef_sign   <= 9'd0;
            coef_use    <= 9'd0;
            early_sum   <= 10'd0;
            late_sum    <= 10'd0;
        end else begin
            data_step   <= read_step;
            finish_step <= (data_step == 3'd5);
            if (read_step != 3'd0) begin
                captured  <= track_read_data;
                coef_sign <= padded_sign[pick+:9];
                coef_use  <= padded_use[pick+:9];
            end
            if (data_step != 3'd0) begin
                early_sum <= (first_word ? 10'd0 : early_sum) + early_word;
                late_sum  <= (first_word ? 10'd0 : late_sum) + late_word;
            end
        end
    end

    // The boundary moves only towards a neighbour that correlates better
    // than the decided window; comparing early with late alone stepped off
    // the right sample whenever the true boundary lay between two samples
    wire   late_better     = $signed(late_sum) > $signed(engine_peak);
    wire   early_better    = $signed(early_sum) > $signed(engine_peak);
    wire   late_ahead      = $signed(late_sum) >= $signed(early_sum);
    assign finish_up       = finish_step & late_better & late_ahead;
    assign finish_down     = finish_step & early_better & ~late_ahead;
    assign track_finish[0] = finish_step & ~engine_pipe;
    assign track_finish[1] = finish_step & engine_pipe;

    // ------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------
    reg [1:0]  beat_valid;
    reg [9:0]  beat_channel;
    reg [7:0]  beat_symbol;
    reg [19:0] beat_metric;
    reg [1:0]  frame_start;
    reg [1:0]  frame_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid   <= 2'd0;
            beat_channel <= 10'd0;
            beat_symbol  <= 8'd0;
            beat_metric  <= 20'd0;
            frame_start  <= 2'd0;
            frame_end    <= 2'd0;
        end else begin
            beat_valid   <= decided_valid;
            beat_channel <= decided_channel;
            beat_symbol  <= decided_symbol;
            beat_metric  <= decided_metric;
            frame_start  <= decided_start;
            frame_end    <= decided_end;
        end
    end

    // ------------------------------------------------------------------
    // In-frame flags and abort requests
    // ------------------------------------------------------------------
    // Every channel owes an abort beat after reset, so the requests come
    // out of reset set and drain in channel order.
    reg  [31:0] in_frame;
    reg  [31:0] abort_owed;
    wire [31:0] frame_open;
    wire [31:0] abort_hit;
    wire [31:0] abort_first = abort_owed & (~abort_owed + 32'd1);
    wire [31:0] abort_taken;
    wire [4:0]  abort_target;
    wire        abort_queue;

    generate
        for (chip = 0; chip < 32; chip = chip + 1) begin : flag
            wire set0   = frame_start[0] & (beat_channel[4:0] == chip);
            wire set1   = frame_start[1] & (beat_channel[9:5] == chip);
            wire clear0 = frame_end[0] & (beat_channel[4:0] == chip);
            wire clear1 = frame_end[1] & (beat_channel[9:5] == chip);

            assign frame_open[chip]  = (in_frame[chip] | set0 | set1) & ~clear0 & ~clear1;
            assign abort_hit[chip]   = abort_check & (abort_channel == chip) & frame_open[chip];
            assign abort_taken[chip] = abort_first[chip] & abort_queue;
        end
    endgenerate

    // one-hot to index
    assign abort_target[0] = |(abort_first & 32'hAAAAAAAA);
    assign abort_target[1] = |(abort_first & 32'hCCCCCCCC);
    assign abort_target[2] = |(abort_first & 32'hF0F0F0F0);
    assign abort_target[3] = |(abort_first & 32'hFF00FF00);
    assign abort_target[4] = |(abort_first & 32'hFFFF0000);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame   <= 32'd0;
            abort_owed <= 32'hFFFFFFFF;
        end else begin
            in_frame   <= frame_open & ~abort_hit;
            abort_owed <= (abort_owed & ~abort_taken) | abort_hit;
        end
    end

    // ------------------------------------------------------------------
    // Output FIFO
    // ------------------------------------------------------------------
    // Up to two beats enter per cycle: the pipes' decisions, pipe 0 first,
    // and an owed abort in a free place. Room is judged on the count
    // before this cycle's read.
    reg  [18:0] entry [0:15];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  fill;

    wire        room1 = (fill <= 5'd15);
    wire        room2 = (fill <= 5'd14);
    wire        push_beat0 = beat_valid[0] & room1;
    wire        push_beat1 = beat_valid[1] & (beat_valid[0] ? room2 : room1);
    wire        abort_any  = |abort_owed;
    wire [1:0]  beats      = {1'b0, beat_valid[0]} + {1'b0, beat_valid[1]};

    assign abort_queue = abort_any & (((beats == 2'd0) & room1) | ((beats == 2'd1) & room2));

    wire [18:0] abort_beat  = {abort_target, 4'd0, 10'd1023};
    wire [18:0] beat0       = {beat_channel[4:0], beat_symbol[3:0], beat_metric[9:0]};
    wire [18:0] beat1       = {beat_channel[9:5], beat_symbol[7:4], beat_metric[19:10]};
    wire [18:0] first_data  = beat_valid[0] ? beat0 : (beat_valid[1] ? beat1 : abort_beat);
    wire [18:0] second_data = (beat_valid[0] & beat_valid[1]) ? beat1 : abort_beat;
    wire        first_push  = push_beat0 | (~beat_valid[0] & push_beat1) | (~beat_valid[0] & ~beat_valid[1] & abort_queue);
    wire        second_push = (beat_valid[0] & push_beat1) | ((beats == 2'd1) & abort_queue);
    wire [3:0]  second_pointer = write_pointer + 4'd1;
    wire        pop = (fill != 5'd0) & m_sym_ready;

    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 16; index = index + 1) begin
                entry[index] <= 19'd0;
            end
        end else begin
            for (index = 0; index < 16; index = index + 1) begin
                if (first_push & (write_pointer == index[3:0])) begin
                    entry[index] <= first_data;
                end else if (second_push & (second_pointer == index[3:0])) begin
                    entry[index] <= second_data;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            fill          <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {3'd0, first_push} + {3'd0, second_push};
            read_pointer  <= read_pointer + {3'd0, pop};
            fill          <= fill + {4'd0, first_push} + {4'd0, second_push} - {4'd0, pop};
        end
    end

    wire [18:0] head = entry[read_pointer] & {19{m_sym_valid}};

    assign m_sym_valid   = (fill != 5'd0);
    assign m_sym_channel = head[18:14];
    assign m_sym_symbol  = head[13:10];
    assign m_sym_metric  = head[9:0];
    assign output_hold   = (fill >= 5'd12);

    // ------------------------------------------------------------------
    // Counter pulses
    // ------------------------------------------------------------------
    // Both pipes can send a PHR low nibble in one cycle. The second pulse
    // follows a cycle later, which is free because decisions of one pipe
    // are at least 63 windows apart.
    reg frame_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pulse  <= 1'b0;
            frame_second <= 1'b0;
            abort_pulse  <= 1'b0;
        end else begin
            frame_pulse  <= frame_start[0] | frame_start[1] | frame_second;
            frame_second <= frame_start[0] & frame_start[1];
            abort_pulse  <= abort_queue;
        end
    end

endmodule
