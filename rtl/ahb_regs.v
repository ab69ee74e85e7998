// ----------------------------------------------------------------------
// ahb_regs.v
// AHB-Lite slave with configuration and status registers
// ----------------------------------------------------------------------
module ahb_regs (
    input  wire        hclk,
    input  wire        hresetn,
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
    output wire [75:0] config_h,
    output reg         config_changed,
    input  wire [31:0] windows,
    input  wire [15:0] overruns,
    input  wire [15:0] frames,
    input  wire [15:0] aborts,
    input  wire [31:0] overrun_map,
    input  wire        core_ready,
    input  wire        config_busy
);

    localparam [31:0] IDENTITY = 32'h42530100;

    // ------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------
    reg       data_read;
    reg       data_write;
    reg [9:0] data_address;

    wire start = ahb_hsel & ahb_htrans[1] & ahb_hready;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_read    <= 1'b0;
            data_write   <= 1'b0;
            data_address <= 10'd0;
        end else if (ahb_hready) begin
            data_read    <= start & ~ahb_hwrite;
            data_write   <= start & ahb_hwrite;
            data_address <= ahb_haddr[11:2];
        end
    end

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------
    reg [31:0] ch_enable;
    reg [9:0]  th_pre;
    reg [9:0]  th_sfd;
    reg [3:0]  freq_gain;
    reg [3:0]  tl_limit;
    reg [3:0]  pre_max;

    wire write_enable_reg = data_write & (data_address == 10'h001);
    wire write_pre        = data_write & (data_address == 10'h002);
    wire write_sfd        = data_write & (data_address == 10'h003);
    wire write_loop       = data_write & (data_address == 10'h004);

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ch_enable      <= 32'd0;
            th_pre         <= 10'd96;
            th_sfd         <= 10'd128;
            freq_gain      <= 4'd12;
            tl_limit       <= 4'd4;
            pre_max        <= 4'd15;
            config_changed <= 1'b0;
        end else begin
            if (write_enable_reg) begin
                ch_enable <= ahb_hwdata;
            end
            if (write_pre) begin
                th_pre    <= ahb_hwdata[9:0];
            end
            if (write_sfd) begin
                th_sfd    <= ahb_hwdata[9:0];
            end
            if (write_loop) begin
                freq_gain <= ahb_hwdata[3:0];
                tl_limit  <= ahb_hwdata[11:8];
                pre_max   <= ahb_hwdata[19:16];
            end
            config_changed <= write_enable_reg | write_pre | write_sfd | write_loop;
        end
    end

    assign config_h = {12'd0, pre_max, tl_limit, freq_gain, th_sfd, th_pre, ch_enable};

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------
    // Taken from the registers in the data phase, so a read right after a
    // write returns the written value.
    reg [31:0] read_value;

    always @(*) begin
        case (data_address)
            10'h000: read_value = IDENTITY;
            10'h001: read_value = ch_enable;
            10'h002: read_value = {22'd0, th_pre};
            10'h003: read_value = {22'd0, th_sfd};
            10'h004: read_value = {12'd0, pre_max, 4'd0, tl_limit, 4'd0, freq_gain};
            10'h005: read_value = {30'd0, config_busy, core_ready};
            10'h006: read_value = windows;
            10'h007: read_value = {16'd0, overruns};
            10'h008: read_value = {16'd0, frames};
            10'h009: read_value = {16'd0, aborts};
            10'h00A: read_value = overrun_map;
            default: read_value = 32'd0;
        endcase
    end

    assign ahb_hrdata    = read_value & {32{data_read}};
    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;

endmodule
