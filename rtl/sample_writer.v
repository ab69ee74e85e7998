// ----------------------------------------------------------------------
// sample_writer.v
// Sample stream slave and per-channel buffer write counts
// ----------------------------------------------------------------------
module sample_writer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,
    input  wire [15:0] s_axis_tdata,
    input  wire [4:0]  s_axis_tdest,

    output reg         write_valid,
    output reg  [1:0]  write_bank,
    output reg  [8:0]  write_address,
    output reg  [31:0] write_data,
    output reg  [31:0] write_mask,

    output reg         half_done,
    output reg  [4:0]  half_done_channel,
    output wire [31:0] writing_half
);

    // ------------------------------------------------------------------
    // Per-channel sample counts, bit 6 is the half
    // ------------------------------------------------------------------
    reg  [6:0] count [0:31];

    wire       accept = s_axis_tvalid & s_axis_tready;
    wire [6:0] current = count[s_axis_tdest];

    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_count
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count[c] <= 7'd0;
                else if (accept && s_axis_tdest == c)
                    count[c] <= count[c] + 7'd1;
            end

            assign writing_half[c] = count[c][6];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Ready from the cycle after reset release
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= 1'b1;
    end

    // ------------------------------------------------------------------
    // Registered write request
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid       <= 1'b0;
            write_bank        <= 2'd0;
            write_address     <= 9'd0;
            write_data        <= 32'd0;
            write_mask        <= 32'd0;
            half_done         <= 1'b0;
            half_done_channel <= 5'd0;
        end else if (accept) begin
            write_valid       <= 1'b1;
            write_bank        <= {s_axis_tdest[0], current[6]};
            write_address     <= {s_axis_tdest[4:1], current[5:1]};
            write_data        <= {s_axis_tdata, s_axis_tdata};
            write_mask        <= current[0] ? 32'hffff0000 : 32'h0000ffff;
            half_done         <= (current[5:0] == 6'd63);
            half_done_channel <= (current[5:0] == 6'd63) ? s_axis_tdest : 5'd0;
        end else begin
            write_valid       <= 1'b0;
            write_bank        <= 2'd0;
            write_address     <= 9'd0;
            write_data        <= 32'd0;
            write_mask        <= 32'd0;
            half_done         <= 1'b0;
            half_done_channel <= 5'd0;
        end
    end

endmodule
