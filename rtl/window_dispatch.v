// ----------------------------------------------------------------------
// window_dispatch.v
// Write limit, window order and lane assignment
// ----------------------------------------------------------------------
module window_dispatch #(
    parameter NUM_LANES = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [1:0]             write_start,
    input  wire [1:0]             write_pp,
    input  wire [1:0]             chip_written,
    input  wire [11:0]            chip_index,
    output wire [13:0]            write_limit,
    output wire [13:0]            written_count,
    input  wire [1:0]             search_start,
    input  wire [1:0]             search_pp,
    output wire [1:0]             windows_done,
    input  wire [1:0]             tracking_busy,
    input  wire [13:0]            tracking_position,
    input  wire                   output_hold,
    input  wire [NUM_LANES-1:0]   lane_idle,
    output wire [NUM_LANES-1:0]   lane_start,
    output wire [3*NUM_LANES-1:0] lane_slot,
    output wire [6*NUM_LANES-1:0] lane_position,
    output wire [7*NUM_LANES-1:0] lane_tag,
    input  wire [NUM_LANES-1:0]   lane_read_done,
    output wire [1:0]             window_count
);

    genvar pipe;
    genvar lane;

    // ------------------------------------------------------------------
    // Lane ownership
    // ------------------------------------------------------------------
    // A lane can take its next window in the cycle before read_done of the
    // previous one, so read_done is charged to the owner of one cycle ago.
    reg  [NUM_LANES-1:0] lane_pipe;
    reg  [NUM_LANES-1:0] done_pipe;
    wire [NUM_LANES-1:0] lane_choice;

    assign window_count[0] = |(lane_read_done & ~done_pipe);
    assign window_count[1] = |(lane_read_done & done_pipe);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_pipe <= {NUM_LANES{1'b0}};
            done_pipe <= {NUM_LANES{1'b0}};
        end else begin
            lane_pipe <= (lane_choice & lane_start) | (lane_pipe & ~lane_start);
            done_pipe <= lane_pipe;
        end
    end

    // ------------------------------------------------------------------
    // Per-pipe visit tracking
    // ------------------------------------------------------------------
    wire [1:0]  ready;
    wire [1:0]  dispatch;
    wire [11:0] next_window;
    wire [1:0]  next_pp;

    generate
        for (pipe = 0; pipe < 2; pipe = pipe + 1) begin : track
            reg        write_visit_pp;
            reg  [6:0] written_even;
            reg  [6:0] written_odd;
            reg        searching;
            reg        search_visit_pp;
            reg  [6:0] position;
            reg  [6:0] finished;
            reg        done_pulse;
            wire [6:0] index_next = {1'b0, chip_index[6*pipe+5:6*pipe]} + 7'd1;
            wire [6:0] written = search_visit_pp ? written_odd : written_even;
            wire       last_read = window_count[pipe] & (finished == 7'd63);

            // written sample count per ping-pong visit
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_visit_pp <= 1'b0;
                    written_even   <= 7'd0;
                    written_odd    <= 7'd0;
                end else if (write_start[pipe]) begin
                    write_visit_pp <= write_pp[pipe];
                    if (write_pp[pipe]) begin
                        written_odd  <= 7'd0;
                    end else begin
                        written_even <= 7'd0;
                    end
                end else if (chip_written[pipe]) begin
                    if (write_visit_pp) begin
                        written_odd  <= index_next;
                    end else begin
                        written_even <= index_next;
                    end
                end
            end

            // searched visit, next window and finished windows
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    searching       <= 1'b0;
                    search_visit_pp <= 1'b0;
                    position        <= 7'd0;
                    finished        <= 7'd0;
                    done_pulse      <= 1'b0;
                end else if (search_start[pipe]) begin
                    searching       <= 1'b1;
                    search_visit_pp <= search_pp[pipe];
                    position        <= 7'd0;
                    finished        <= 7'd0;
                    done_pulse      <= 1'b0;
                end else begin
                    if (last_read) begin
                        searching   <= 1'b0;
                    end
                    if (dispatch[pipe]) begin
                        position    <= position + 7'd1;
                    end
                    if (window_count[pipe]) begin
                        finished    <= finished + 7'd1;
                    end
                    done_pulse      <= last_read;
                end
            end

            assign ready[pipe] = searching & ~position[6] & (position < written);
            assign next_window[6*pipe+5:6*pipe] = position[5:0];
            assign next_pp[pipe] = search_visit_pp;
            assign windows_done[pipe] = done_pulse;

            // The decision unit reads the count from the cycle after
            // state_load, which is the cycle of search_start
            wire       start_pp_now  = search_pp[pipe];
            wire [6:0] written_start = start_pp_now ? written_odd : written_even;
            assign written_count[7*pipe+6:7*pipe] = search_start[pipe] ? written_start : written;

            // F + 17 exceeds the 7-bit signed range from F = 47 on, where
            // every sample is allowed anyway, so the limit is held at 63.
            wire       searched = searching & (search_visit_pp == write_visit_pp);
            wire [7:0] tracked  = {tracking_position[7*pipe+6], tracking_position[7*pipe+6:7*pipe]} - 8'd1;
            wire       tracking = tracking_busy[pipe] & ($signed(tracked) < $signed({1'b0, finished}));
            wire [7:0] effective = ~searched ? 8'hFE : (tracking ? tracked : {1'b0, finished});
            wire [7:0] limit = effective + 8'd17;

            assign write_limit[7*pipe+6:7*pipe] = ($signed(limit) > $signed(8'd63)) ? 7'd63 : limit[6:0];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lane assignment
    // ------------------------------------------------------------------
    // The pipe with priority takes the lowest idle lane and the other pipe
    // the next one, priority passing on each time its pipe is served.
    reg                  priority_pipe;
    wire [NUM_LANES-1:0] first_lane = lane_idle & (~lane_idle + 1'b1);
    wire [NUM_LANES-1:0] other_idle = lane_idle & ~first_lane;
    wire [NUM_LANES-1:0] second_lane = other_idle & (~other_idle + 1'b1);
    wire                 both_ready = ready[0] & ready[1];
    wire                 first_pipe = both_ready ? priority_pipe : ready[1];
    wire                 first_go = |ready & |lane_idle & ~output_hold;
    wire                 second_go = both_ready & |other_idle & ~output_hold;

    assign dispatch[0] = (first_go & ~first_pipe) | (second_go & first_pipe);
    assign dispatch[1] = (first_go & first_pipe) | (second_go & ~first_pipe);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priority_pipe <= 1'b0;
        end else if (dispatch[priority_pipe]) begin
            priority_pipe <= ~priority_pipe;
        end
    end

    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : assign_lane
            wire       chosen = first_lane[lane] ? first_pipe : ~first_pipe;
            wire       go = (first_lane[lane] & first_go) | (second_lane[lane] & second_go);
            wire [5:0] window = chosen ? next_window[11:6] : next_window[5:0];
            wire       pp = chosen ? next_pp[1] : next_pp[0];

            assign lane_choice[lane] = chosen;
            assign lane_start[lane] = go;
            assign lane_slot[3*lane+2:3*lane] = {chosen, window[0], pp} & {3{go}};
            assign lane_position[6*lane+5:6*lane] = ({1'b0, window[5:1]} + 6'd1) & {6{go}};
            assign lane_tag[7*lane+6:7*lane] = {chosen, window[5:0]} & {7{go}};
        end
    endgenerate

endmodule
