// ----------------------------------------------------------------------
// sample_buffers.v
// Four sample buffer banks with read arbitration and capture
// ----------------------------------------------------------------------
module sample_buffers (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        write_valid,
    input  wire [1:0]  write_bank,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire [31:0] write_mask,

    input  wire [1:0]  read_request,
    input  wire [1:0]  read_half,
    input  wire [17:0] read_address,
    output wire [1:0]  read_grant,
    output wire [1:0]  read_valid,
    output wire [63:0] read_data
);

    // ------------------------------------------------------------------
    // Arbitration, the writer wins
    // ------------------------------------------------------------------
    wire [3:0] write_hit;
    wire [3:0] read_hit;
    wire [3:0] bank_enable;
    wire [8:0] bank_address [0:3];
    wire [31:0] bank_read_data [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign write_hit[b] = write_valid & (write_bank == b);
            assign read_hit[b] = read_request[b / 2] & (read_half[b / 2] ^ (b % 2 == 0)) & ~write_hit[b];
            assign bank_enable[b] = write_hit[b] | read_hit[b];
            assign bank_address[b] = write_hit[b] ? write_address : read_address[9 * (b / 2) +: 9];
        end
    endgenerate

    assign read_grant[0] = read_request[0] & ~write_hit[{1'b0, read_half[0]}];
    assign read_grant[1] = read_request[1] & ~write_hit[{1'b1, read_half[1]}];

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------
    sram_512x32 u_sbuf0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (write_hit[0]),
        .address    (bank_address[0]),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (bank_read_data[0])
    );

    sram_512x32 u_sbuf1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (write_hit[1]),
        .address    (bank_address[1]),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (bank_read_data[1])
    );

    sram_512x32 u_sbuf2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (write_hit[2]),
        .address    (bank_address[2]),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (bank_read_data[2])
    );

    sram_512x32 u_sbuf3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (write_hit[3]),
        .address    (bank_address[3]),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (bank_read_data[3])
    );

    // ------------------------------------------------------------------
    // Capture flops and half select
    // ------------------------------------------------------------------
    // The macro output arrives late in the cycle, so it is captured
    // unconditionally with nothing in front of the flops
    reg  [31:0] capture [0:3];
    reg  [1:0]  pending;
    reg  [1:0]  pending_half;
    reg  [1:0]  ready;
    reg  [1:0]  ready_half;

    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1)
                capture[i] <= 32'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1)
                capture[i] <= bank_read_data[i];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 2'd0;
            pending_half <= 2'd0;
            ready        <= 2'd0;
            ready_half   <= 2'd0;
        end else begin
            pending      <= read_grant;
            pending_half <= read_half & read_grant;
            ready        <= pending;
            ready_half   <= pending_half;
        end
    end

    assign read_valid = ready;
    assign read_data[31:0] = ready[0] ? (ready_half[0] ? capture[1] : capture[0]) : 32'd0;
    assign read_data[63:32] = ready[1] ? (ready_half[1] ? capture[3] : capture[2]) : 32'd0;

endmodule
