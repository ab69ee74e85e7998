// ----------------------------------------------------------------------
// sram_fault_models.sv
// Kit SRAM models with the faults of the table
// ----------------------------------------------------------------------
`timescale 1ns/1ps

// The kit's behavioural array, with the faults of the active set of
// mbist_fault_table planted in the macro that the instance path names
module sram_fault_model #(
    parameter WIDTH         = 32,
    parameter ADDRESS_WIDTH = 9
) (
    input  wire                     A_CLK,
    input  wire                     A_MEN,
    input  wire                     A_WEN,
    input  wire                     A_REN,
    input  wire [ADDRESS_WIDTH-1:0] A_ADDR,
    input  wire [WIDTH-1:0]         A_DIN,
    input  wire                     A_DLY,
    output wire [WIDTH-1:0]         A_DOUT,
    input  wire [WIDTH-1:0]         A_BM,
    input  wire                     A_BIST_CLK,
    input  wire                     A_BIST_EN,
    input  wire                     A_BIST_MEN,
    input  wire                     A_BIST_WEN,
    input  wire                     A_BIST_REN,
    input  wire [ADDRESS_WIDTH-1:0] A_BIST_ADDR,
    input  wire [WIDTH-1:0]         A_BIST_DIN,
    input  wire [WIDTH-1:0]         A_BIST_BM
);

    import mbist_fault_table::*;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH (WIDTH),
        .P_ADDR_WIDTH (ADDRESS_WIDTH)
    ) u_core (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // ------------------------------------------------------------------
    // Macro of the table
    // ------------------------------------------------------------------
    int macro = -1;

    initial begin : find_macro
        string path;
        path = $sformatf("%m");
        for (int m = 0; m < MACROS; m++)
            for (int k = 0; k + INSTANCE[m].len() <= path.len(); k++)
                if (path.substr(k, k + INSTANCE[m].len() - 1) == INSTANCE[m]
                        && (k + INSTANCE[m].len() == path.len() || path[k + INSTANCE[m].len()] == "."))
                    macro = m;
        if (macro < 0)
            $fatal(1, "%s is no macro of the fault table", path);
    end

    // ------------------------------------------------------------------
    // Writes as the array takes them
    // ------------------------------------------------------------------
    wire                     bist    = A_BIST_EN === 1'b1;
    wire                     clock   = bist ? A_BIST_CLK : A_CLK;
    wire                     write   = bist ? (A_BIST_MEN & A_BIST_WEN) : (A_MEN & A_WEN);
    wire [ADDRESS_WIDTH-1:0] address = bist ? A_BIST_ADDR : A_ADDR;

    logic                     written = 1'b0;
    logic [ADDRESS_WIDTH-1:0] written_address;
    logic [WIDTH-1:0]         word_before;

    always @(posedge clock) begin
        written         = write === 1'b1;
        written_address = address;
        word_before     = u_core.memory[address];
    end

    // ------------------------------------------------------------------
    // Faults
    // ------------------------------------------------------------------
    // They act on the falling edge after a write, once the array holds
    // the new word and before the next read
    always @(negedge clock) begin
        if (written && macro >= 0 && active >= 0) begin
            if (KIND[active][macro] == 0 && written_address == ADDRESS_WIDTH'(ADDRESS[active][macro]))
                u_core.memory[written_address][BIT[active][macro]] = 1'(VALUE[active][macro]);
            if (KIND[active][macro] == 1 && written_address == ADDRESS_WIDTH'(AGGRESSOR[active][macro])
                    && word_before[AGGRESSOR_BIT[active][macro]] === 1'(!RISING[active][macro])
                    && u_core.memory[written_address][AGGRESSOR_BIT[active][macro]]
                           === 1'(RISING[active][macro]))
                u_core.memory[ADDRESS[active][macro]][BIT[active][macro]] = 1'(VALUE[active][macro]);
        end
        written = 1'b0;
    end

endmodule

// ----------------------------------------------------------------------
// Macros of the block
// ----------------------------------------------------------------------
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    sram_fault_model #(
        .WIDTH         (32),
        .ADDRESS_WIDTH (9)
    ) u_faulty (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_fault_model #(
        .WIDTH         (64),
        .ADDRESS_WIDTH (8)
    ) u_faulty (.*);

endmodule
