// ----------------------------------------------------------------------
// cdc_config.v
// Configuration snapshot from hclk to clk
// ----------------------------------------------------------------------
module cdc_config (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        clk,
    input  wire        rst_n,
    input  wire [75:0] config_h,
    input  wire        config_changed,
    output wire        config_busy,
    input  wire        core_ready_h,
    output reg  [75:0] config_c
);

    localparam [75:0] CONFIG_RESET = {12'd0, 4'd15, 4'd4, 4'd12, 10'd128, 10'd96, 32'd0};

    // ------------------------------------------------------------------
    // Request side on hclk
    // ------------------------------------------------------------------
    // The acknowledge synchronizer comes out of reset high, so after an
    // hresetn alone no request is raised before the clk side has seen the
    // previous request fall.
    reg        request;
    reg        pending;
    reg        ready_seen;
    reg [75:0] snapshot;
    wire       acknowledge;
    wire       acknowledge_h;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_h)
    );

    wire ready_rise = core_ready_h & ~ready_seen;
    wire start      = pending & ~request & ~acknowledge_h;

    // pending comes out of reset set to send the reset values
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request    <= 1'b0;
            pending    <= 1'b1;
            ready_seen <= 1'b0;
            snapshot   <= CONFIG_RESET;
        end else begin
            ready_seen <= core_ready_h;
            pending    <= (pending | config_changed | ready_rise) & ~start;
            if (start) begin
                request  <= 1'b1;
                snapshot <= config_h;
            end else if (acknowledge_h) begin
                request  <= 1'b0;
            end
        end
    end

    assign config_busy = pending | request | acknowledge_h;

    // ------------------------------------------------------------------
    // Capture side on clk
    // ------------------------------------------------------------------
    reg  acknowledge_c;
    wire request_c;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_c)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_c <= 1'b0;
            config_c      <= CONFIG_RESET;
        end else begin
            acknowledge_c <= request_c;
            if (request_c & ~acknowledge_c) begin
                config_c <= snapshot;
            end
        end
    end

    assign acknowledge = acknowledge_c;

endmodule
