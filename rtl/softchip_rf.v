// ----------------------------------------------------------------------
// softchip_rf.v
// Soft-chip register file, eight slots of forty chips
// ----------------------------------------------------------------------
module softchip_rf #(
    parameter NUM_LANES = 4
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         test_enable,
    input  wire [1:0]                   write_enable,
    input  wire [1:0]                   write_word,
    input  wire [3:0]                   write_slot,
    input  wire [11:0]                  write_position,
    input  wire [7:0]                   write_chip,
    input  wire [63:0]                  write_data,
    input  wire [3*(NUM_LANES+1)-1:0]   read_slot,
    input  wire [3*(NUM_LANES+1)-1:0]   read_word,
    output wire [32*(NUM_LANES+1)-1:0]  read_data
);

    localparam READ_PORTS = NUM_LANES + 1;
    localparam WORDS      = 40;

    genvar port;
    genvar chip;
    genvar entry;
    genvar k;

    wire [32*WORDS-1:0] stored;

    // ------------------------------------------------------------------
    // Write data per port
    // ------------------------------------------------------------------
    // A chip write keeps the other seven chips of the word, so each port
    // offers a new word and a per-chip replace mask that every word of
    // its four slots shares.
    wire [63:0] port_value;
    wire [15:0] port_replace;

    generate
        for (port = 0; port < 2; port = port + 1) begin : write_port
            wire [2:0] chip_position = write_position[6*port+2:6*port];

            for (chip = 0; chip < 8; chip = chip + 1) begin : chip_field
                localparam [2:0] CHIP = chip;

                assign port_replace[8*port+chip] = write_word[port] | (chip_position == CHIP);
                assign port_value[32*port+4*chip+3:32*port+4*chip] = write_word[port] ? write_data[32*port+4*chip+3:32*port+4*chip] : write_chip[4*port+3:4*port];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Storage words
    // ------------------------------------------------------------------
    generate
        for (entry = 0; entry < WORDS; entry = entry + 1) begin : word
            localparam integer WRITER   = entry / 20;
            localparam integer SLOT_LOW = (entry / 5) % 4;
            localparam integer INDEX    = entry % 5;

            wire        hit;
            wire        word_clk;
            wire [31:0] replace;
            wire [31:0] next_value;
            reg  [31:0] value;

            assign hit = write_enable[WRITER] & (write_slot[2*WRITER+1:2*WRITER] == SLOT_LOW[1:0]) & (write_position[6*WRITER+5:6*WRITER+3] == INDEX[2:0]);

            for (chip = 0; chip < 8; chip = chip + 1) begin : chip_mask
                assign replace[4*chip+3:4*chip] = {4{port_replace[8*WRITER+chip]}};
            end

            assign next_value = (port_value[32*WRITER+31:32*WRITER] & replace) | (value & ~replace);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (hit),
                .test_enable (test_enable),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 32'b0;
                end else begin
                    value <= next_value;
                end
            end

            assign stored[32*entry+31:32*entry] = value;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------
    // Slot and word are decoded once per port into a one-hot select of
    // the forty words, which then drives a plain AND-OR tree per bit.
    generate
        for (port = 0; port < READ_PORTS; port = port + 1) begin : read_port
            wire [2:0]  slot = read_slot[3*port+2:3*port];
            wire [2:0]  index = read_word[3*port+2:3*port];
            wire [7:0]  slot_select;
            wire [4:0]  index_select;
            wire [39:0] select;
            reg  [31:0] gathered;
            integer     position;

            for (k = 0; k < 8; k = k + 1) begin : slot_decode
                localparam [2:0] VALUE = k;

                assign slot_select[k] = (slot == VALUE);
            end

            for (k = 0; k < 5; k = k + 1) begin : index_decode
                localparam [2:0] VALUE = k;

                assign index_select[k] = (index == VALUE);
            end

            for (entry = 0; entry < WORDS; entry = entry + 1) begin : word_select
                assign select[entry] = slot_select[entry/5] & index_select[entry%5];
            end

            always @* begin
                gathered = 32'b0;
                for (position = 0; position < WORDS; position = position + 1) begin
                    gathered = gathered | ({32{select[position]}} & stored[32*position+:32]);
                end
            end

            assign read_data[32*port+31:32*port] = gathered;
        end
    endgenerate

endmodule
