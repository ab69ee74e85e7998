// ----------------------------------------------------------------------
// cdc_status.v
// Status counters and their snapshot from clk to hclk
// ----------------------------------------------------------------------
module cdc_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire [1:0]  window_count,
    input  wire        overrun_pulse,
    input  wire [4:0]  overrun_channel,
    input  wire        frame_pulse,
    input  wire        abort_pulse,
    output reg  [31:0] windows,
    output reg  [15:0] overruns,
    output reg  [15:0] frames,
    output reg  [15:0] aborts,
    output reg  [31:0] overrun_map,
    output wire        core_ready_h
);

    // ------------------------------------------------------------------
    // Counters on clk
    // ------------------------------------------------------------------
    // window_count carries one bit per pipe.
    reg [31:0] window_total;
    reg [15:0] overrun_total;
    reg [15:0] frame_total;
    reg [15:0] abort_total;
    reg [31:0] overrun_seen;
    reg        core_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_total  <= 32'd0;
            overrun_total <= 16'd0;
            frame_total   <= 16'd0;
            abort_total   <= 16'd0;
            overrun_seen  <= 32'd0;
            core_ready    <= 1'b0;
        end else begin
            window_total  <= window_total + {31'd0, window_count[0]} + {31'd0, window_count[1]};
            overrun_total <= overrun_total + {15'd0, overrun_pulse};
            frame_total   <= frame_total + {15'd0, frame_pulse};
            abort_total   <= abort_total + {15'd0, abort_pulse};
            overrun_seen  <= overrun_seen | ({31'd0, overrun_pulse} << overrun_channel);
            core_ready    <= 1'b1;
        end
    end

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_ready),
        .q     (core_ready_h)
    );

    // ------------------------------------------------------------------
    // Request side on clk
    // ------------------------------------------------------------------
    // As in the configuration crossing, the acknowledge synchronizer comes
    // out of reset high so a core reset alone cannot skip a handshake.
    reg         request;
    reg [111:0] snapshot;
    wire        acknowledge;
    wire        acknowledge_c;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_c)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request  <= 1'b0;
            snapshot <= 112'd0;
        end else if (!request & !acknowledge_c) begin
            request  <= 1'b1;
            snapshot <= {overrun_seen, abort_total, frame_total, overrun_total, window_total};
        end else if (request & acknowledge_c) begin
            request  <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Capture side on hclk
    // ------------------------------------------------------------------
    reg  acknowledge_h;
    wire request_h;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (request),
        .q     (request_h)
    );

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            acknowledge_h <= 1'b0;
            windows       <= 32'd0;
            overruns      <= 16'd0;
            frames        <= 16'd0;
            aborts        <= 16'd0;
            overrun_map   <= 32'd0;
        end else begin
            acknowledge_h <= request_h;
            if (request_h & ~acknowledge_h) begin
                windows     <= snapshot[31:0];
                overruns    <= snapshot[47:32];
                frames      <= snapshot[63:48];
                aborts      <= snapshot[79:64];
                overrun_map <= snapshot[111:80];
            end
        end
    end

    assign acknowledge = acknowledge_h;

endmodule
