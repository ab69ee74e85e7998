// ----------------------------------------------------------------------
// bintan.v
// Despreader and correlator pool, top level
// ----------------------------------------------------------------------
module bintan #(
    parameter NUM_LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire [15:0] s_axis_tdata,
    input  wire [4:0]  s_axis_tdest,

    output wire        m_sym_valid,
    input  wire        m_sym_ready,
    output wire [3:0]  m_sym_symbol,
    output wire [4:0]  m_sym_channel,
    output wire [9:0]  m_sym_metric,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam PORTS = NUM_LANES + 1;

    // Core reset
    wire core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // Sample writer
    wire        write_valid;
    wire [1:0]  write_bank;
    wire [8:0]  write_address;
    wire [31:0] write_data;
    wire [31:0] write_mask;
    wire        half_done;
    wire [4:0]  half_done_channel;
    wire [31:0] writing_half;

    sample_writer u_sample_writer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tdest      (s_axis_tdest),
        .write_valid       (write_valid),
        .write_bank        (write_bank),
        .write_address     (write_address),
        .write_data        (write_data),
        .write_mask        (write_mask),
        .half_done         (half_done),
        .half_done_channel (half_done_channel),
        .writing_half      (writing_half)
    );

    // Sample buffers
    wire [1:0]  buffer_read_request;
    wire [1:0]  buffer_read_half;
    wire [17:0] buffer_read_address;
    wire [1:0]  buffer_read_grant;
    wire [1:0]  buffer_read_valid;
    wire [63:0] buffer_read_data;

    sample_buffers u_sample_buffers (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .write_valid   (write_valid),
        .write_bank    (write_bank),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_request  (buffer_read_request),
        .read_half     (buffer_read_half),
        .read_address  (buffer_read_address),
        .read_grant    (buffer_read_grant),
        .read_valid    (buffer_read_valid),
        .read_data     (buffer_read_data)
    );

    // Visit start and end, per pipe
    wire [1:0]   pipe_start;
    wire [9:0]   pipe_start_channel;
    wire [1:0]   pipe_start_half;
    wire [1:0]   pipe_start_pp;
    wire [47:0]  pipe_start_phase;
    wire [47:0]  pipe_start_freq;
    wire [27:0]  pipe_start_last0;
    wire [27:0]  pipe_start_last1;
    wire [1:0]   history_valid;
    wire [3:0]   history_index;
    wire [127:0] history_data;
    wire [1:0]   pipe_done;
    wire [1:0]   pipe_busy;
    wire [47:0]  pipe_end_phase;
    wire [27:0]  pipe_end_last0;
    wire [27:0]  pipe_end_last1;
    wire [41:0]  pipe_end_error;

    // Register-file write ports and write limit
    wire [1:0]  rf_write_enable;
    wire [1:0]  rf_write_word;
    wire [3:0]  rf_write_slot;
    wire [11:0] rf_write_position;
    wire [7:0]  rf_write_chip;
    wire [63:0] rf_write_data;
    wire [1:0]  chip_written;
    wire [11:0] chip_index;
    wire [13:0] write_limit;

    // Despreader pipes
    genvar pipe;
    generate
        for (pipe = 0; pipe < 2; pipe = pipe + 1) begin : g_pipe
            despread_pipe #(
                .PIPE (pipe)
            ) u_pipe (
                .clk               (clk),
                .rst_n             (core_rst_n),
                .start             (pipe_start[pipe]),
                .start_channel     (pipe_start_channel[5*pipe +: 5]),
                .start_half        (pipe_start_half[pipe]),
                .start_pp          (pipe_start_pp[pipe]),
                .start_phase       (pipe_start_phase[24*pipe +: 24]),
                .start_freq        (pipe_start_freq[24*pipe +: 24]),
                .start_last0       (pipe_start_last0[14*pipe +: 14]),
                .start_last1       (pipe_start_last1[14*pipe +: 14]),
                .history_valid     (history_valid[pipe]),
                .history_index     (history_index[2*pipe +: 2]),
                .history_data      (history_data[64*pipe +: 64]),
                .read_request      (buffer_read_request[pipe]),
                .read_half         (buffer_read_half[pipe]),
                .read_address      (buffer_read_address[9*pipe +: 9]),
                .read_grant        (buffer_read_grant[pipe]),
                .read_valid        (buffer_read_valid[pipe]),
                .read_data         (buffer_read_data[32*pipe +: 32]),
                .write_limit       (write_limit[7*pipe +: 7]),
                .rf_write_enable   (rf_write_enable[pipe]),
                .rf_write_word     (rf_write_word[pipe]),
                .rf_write_slot     (rf_write_slot[2*pipe +: 2]),
                .rf_write_position (rf_write_position[6*pipe +: 6]),
                .rf_write_chip     (rf_write_chip[4*pipe +: 4]),
                .rf_write_data     (rf_write_data[32*pipe +: 32]),
                .chip_written      (chip_written[pipe]),
                .chip_index        (chip_index[6*pipe +: 6]),
                .done              (pipe_done[pipe]),
                .end_phase         (pipe_end_phase[24*pipe +: 24]),
                .end_last0         (pipe_end_last0[14*pipe +: 14]),
                .end_last1         (pipe_end_last1[14*pipe +: 14]),
                .end_error         (pipe_end_error[21*pipe +: 21]),
                .busy              (pipe_busy[pipe])
            );
        end
    endgenerate

    // Soft-chip register file
    wire [3*PORTS-1:0]  rf_read_slot;
    wire [3*PORTS-1:0]  rf_read_word;
    wire [32*PORTS-1:0] rf_read_data;

    softchip_rf #(
        .NUM_LANES (NUM_LANES)
    ) u_softchip_rf (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .write_enable   (rf_write_enable),
        .write_word     (rf_write_word),
        .write_slot     (rf_write_slot),
        .write_position (rf_write_position),
        .write_chip     (rf_write_chip),
        .write_data     (rf_write_data),
        .read_slot      (rf_read_slot),
        .read_word      (rf_read_word),
        .read_data      (rf_read_data)
    );

    // Window dispatcher
    wire [1:0]             write_start;
    wire [1:0]             write_pp;
    wire [1:0]             search_start;
    wire [1:0]             search_pp;
    wire [1:0]             windows_done;
    wire [1:0]             tracking_busy;
    wire [13:0]            tracking_position;
    wire                   output_hold;
    wire [NUM_LANES-1:0]   lane_idle;
    wire [NUM_LANES-1:0]   lane_start;
    wire [3*NUM_LANES-1:0] lane_slot;
    wire [6*NUM_LANES-1:0] lane_position;
    wire [7*NUM_LANES-1:0] lane_tag;
    wire [NUM_LANES-1:0]   lane_read_done;
    wire [1:0]             window_count;
    wire [13:0]            written_count;

    window_dispatch #(
        .NUM_LANES (NUM_LANES)
    ) u_window_dispatch (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .write_start       (write_start),
        .write_pp          (write_pp),
        .chip_written      (chip_written),
        .chip_index        (chip_index),
        .write_limit       (write_limit),
        .written_count     (written_count),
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

    // Correlator lanes
    wire [NUM_LANES-1:0]     lane_result_valid;
    wire [7*NUM_LANES-1:0]   lane_result_tag;
    wire [160*NUM_LANES-1:0] lane_result_sums;

    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            correlator_lane u_lane (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .start          (lane_start[lane]),
                .start_slot     (lane_slot[3*lane +: 3]),
                .start_position (lane_position[6*lane +: 6]),
                .start_tag      (lane_tag[7*lane +: 7]),
                .idle           (lane_idle[lane]),
                .read_slot      (rf_read_slot[3*lane +: 3]),
                .read_word      (rf_read_word[3*lane +: 3]),
                .read_data      (rf_read_data[32*lane +: 32]),
                .read_done      (lane_read_done[lane]),
                .result_valid   (lane_result_valid[lane]),
                .result_tag     (lane_result_tag[7*lane +: 7]),
                .result_sums    (lane_result_sums[160*lane +: 160])
            );
        end
    endgenerate

    // Decision and tracking
    wire [1:0]   state_load;
    wire [9:0]   state_channel;
    wire [1:0]   state_pp;
    wire [127:0] state_in;
    wire [151:0] state_config;
    wire [1:0]   visit_stale;
    wire [1:0]   state_done;
    wire [127:0] state_out;
    wire [1:0]   state_tracking;
    wire         save_request;
    wire [2:0]   save_slot;
    wire [2:0]   save_word;
    wire         save_grant;
    wire [31:0]  save_data;
    wire         save_valid;
    wire         abort_check;
    wire [4:0]   abort_channel;
    wire         frame_pulse;
    wire         abort_pulse;

    decision_unit #(
        .NUM_LANES (NUM_LANES)
    ) u_decision_unit (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .lane_result_valid (lane_result_valid),
        .lane_result_tag   (lane_result_tag),
        .lane_result_sums  (lane_result_sums),
        .state_load        (state_load),
        .state_channel     (state_channel),
        .state_pp          (state_pp),
        .state_in          (state_in),
        .state_config      (state_config),
        .visit_stale       (visit_stale),
        .windows_done      (windows_done),
        .written_count     (written_count),
        .state_done        (state_done),
        .state_out         (state_out),
        .state_tracking    (state_tracking),
        .tracking_busy     (tracking_busy),
        .tracking_position (tracking_position),
        .track_read_slot   (rf_read_slot[3*NUM_LANES +: 3]),
        .track_read_word   (rf_read_word[3*NUM_LANES +: 3]),
        .track_read_data   (rf_read_data[32*NUM_LANES +: 32]),
        .save_request      (save_request),
        .save_slot         (save_slot),
        .save_word         (save_word),
        .save_grant        (save_grant),
        .save_data         (save_data),
        .save_valid        (save_valid),
        .abort_check       (abort_check),
        .abort_channel     (abort_channel),
        .output_hold       (output_hold),
        .m_sym_valid       (m_sym_valid),
        .m_sym_ready       (m_sym_ready),
        .m_sym_symbol      (m_sym_symbol),
        .m_sym_channel     (m_sym_channel),
        .m_sym_metric      (m_sym_metric),
        .frame_pulse       (frame_pulse),
        .abort_pulse       (abort_pulse)
    );

    // Context scheduler and banks
    wire [75:0] config_c;
    wire        carrier_request;
    wire        carrier_write;
    wire [7:0]  carrier_address;
    wire [63:0] carrier_write_data;
    wire        carrier_read_valid;
    wire [63:0] carrier_read_data;
    wire        sync_request;
    wire        sync_write;
    wire [7:0]  sync_address;
    wire [63:0] sync_write_data;
    wire        sync_read_valid;
    wire [63:0] sync_read_data;
    wire        overrun_pulse;
    wire [4:0]  overrun_channel;

    context_scheduler u_context_scheduler (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .half_done          (half_done),
        .half_done_channel  (half_done_channel),
        .writing_half       (writing_half),
        .cfg                (config_c),
        .pipe_start         (pipe_start),
        .pipe_start_channel (pipe_start_channel),
        .pipe_start_half    (pipe_start_half),
        .pipe_start_pp      (pipe_start_pp),
        .pipe_start_phase   (pipe_start_phase),
        .pipe_start_freq    (pipe_start_freq),
        .pipe_start_last0   (pipe_start_last0),
        .pipe_start_last1   (pipe_start_last1),
        .history_valid      (history_valid),
        .history_index      (history_index),
        .history_data       (history_data),
        .pipe_done          (pipe_done),
        .pipe_busy          (pipe_busy),
        .pipe_end_phase     (pipe_end_phase),
        .pipe_end_last0     (pipe_end_last0),
        .pipe_end_last1     (pipe_end_last1),
        .pipe_end_error     (pipe_end_error),
        .write_start        (write_start),
        .write_pp           (write_pp),
        .search_start       (search_start),
        .search_pp          (search_pp),
        .state_load         (state_load),
        .state_channel      (state_channel),
        .state_pp           (state_pp),
        .state_in           (state_in),
        .state_config       (state_config),
        .visit_stale        (visit_stale),
        .state_done         (state_done),
        .state_out          (state_out),
        .state_tracking     (state_tracking),
        .save_request       (save_request),
        .save_slot          (save_slot),
        .save_word          (save_word),
        .save_grant         (save_grant),
        .save_data          (save_data),
        .save_valid         (save_valid),
        .carrier_request    (carrier_request),
        .carrier_write      (carrier_write),
        .carrier_address    (carrier_address),
        .carrier_write_data (carrier_write_data),
        .carrier_read_valid (carrier_read_valid),
        .carrier_read_data  (carrier_read_data),
        .sync_request       (sync_request),
        .sync_write         (sync_write),
        .sync_address       (sync_address),
        .sync_write_data    (sync_write_data),
        .sync_read_valid    (sync_read_valid),
        .sync_read_data     (sync_read_data),
        .abort_check        (abort_check),
        .abort_channel      (abort_channel),
        .overrun_pulse      (overrun_pulse),
        .overrun_channel    (overrun_channel)
    );

    context_banks u_context_banks (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .carrier_request    (carrier_request),
        .carrier_write      (carrier_write),
        .carrier_address    (carrier_address),
        .carrier_write_data (carrier_write_data),
        .carrier_read_valid (carrier_read_valid),
        .carrier_read_data  (carrier_read_data),
        .sync_request       (sync_request),
        .sync_write         (sync_write),
        .sync_address       (sync_address),
        .sync_write_data    (sync_write_data),
        .sync_read_valid    (sync_read_valid),
        .sync_read_data     (sync_read_data)
    );

    // Fabric side
    wire [75:0] config_h;
    wire        config_changed;
    wire        config_busy;
    wire        core_ready_h;
    wire [31:0] status_windows;
    wire [15:0] status_overruns;
    wire [15:0] status_frames;
    wire [15:0] status_aborts;
    wire [31:0] status_overrun_map;

    ahb_regs u_ahb_regs (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .config_h       (config_h),
        .config_changed (config_changed),
        .windows        (status_windows),
        .overruns       (status_overruns),
        .frames         (status_frames),
        .aborts         (status_aborts),
        .overrun_map    (status_overrun_map),
        .core_ready     (core_ready_h),
        .config_busy    (config_busy)
    );

    cdc_config u_cdc_config (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .config_h       (config_h),
        .config_changed (config_changed),
        .config_busy    (config_busy),
        .core_ready_h   (core_ready_h),
        .config_c       (config_c)
    );

    cdc_status u_cdc_status (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .window_count    (window_count),
        .overrun_pulse   (overrun_pulse),
        .overrun_channel (overrun_channel),
        .frame_pulse     (frame_pulse),
        .abort_pulse     (abort_pulse),
        .windows         (status_windows),
        .overruns        (status_overruns),
        .frames          (status_frames),
        .aborts          (status_aborts),
        .overrun_map     (status_overrun_map),
        .core_ready_h    (core_ready_h)
    );

endmodule
