// ----------------------------------------------------------------------
// context_banks.v
// Carrier and sync context SRAMs with read capture
// ----------------------------------------------------------------------
module context_banks (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        carrier_request,
    input  wire        carrier_write,
    input  wire [7:0]  carrier_address,
    input  wire [63:0] carrier_write_data,
    output wire        carrier_read_valid,
    output wire [63:0] carrier_read_data,

    input  wire        sync_request,
    input  wire        sync_write,
    input  wire [7:0]  sync_address,
    input  wire [63:0] sync_write_data,
    output wire        sync_read_valid,
    output wire [63:0] sync_read_data
);

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------
    wire [63:0] carrier_macro_data;
    wire [63:0] sync_macro_data;

    sram_256x64 u_ctx_carrier (
        .clk        (clk),
        .enable     (carrier_request),
        .write      (carrier_write),
        .address    (carrier_address),
        .write_data (carrier_write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (carrier_macro_data)
    );

    sram_256x64 u_ctx_sync (
        .clk        (clk),
        .enable     (sync_request),
        .write      (sync_write),
        .address    (sync_address),
        .write_data (sync_write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (sync_macro_data)
    );

    // ------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------
    reg  [63:0] carrier_capture;
    reg  [63:0] sync_capture;
    reg  [1:0]  carrier_pending;
    reg  [1:0]  sync_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_capture <= 64'd0;
            sync_capture    <= 64'd0;
            carrier_pending <= 2'd0;
            sync_pending    <= 2'd0;
        end else begin
            carrier_capture <= carrier_macro_data;
            sync_capture    <= sync_macro_data;
            carrier_pending <= {carrier_pending[0], carrier_request & ~carrier_write};
            sync_pending    <= {sync_pending[0], sync_request & ~sync_write};
        end
    end

    assign carrier_read_valid = carrier_pending[1];
    assign sync_read_valid    = sync_pending[1];
    assign carrier_read_data  = carrier_pending[1] ? carrier_capture : 64'd0;
    assign sync_read_data     = sync_pending[1] ? sync_capture : 64'd0;

endmodule
