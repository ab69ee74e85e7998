// ----------------------------------------------------------------------
// correlator_lane.v
// Five-word window read and sixteen correlation sums
// ----------------------------------------------------------------------
module correlator_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [2:0]   start_slot,
    input  wire [5:0]   start_position,
    input  wire [6:0]   start_tag,
    output wire         idle,
    output reg  [2:0]   read_slot,
    output reg  [2:0]   read_word,
    input  wire [31:0]  read_data,
    output wire         read_done,
    output reg          result_valid,
    output wire [6:0]   result_tag,
    output wire [159:0] result_sums
);

    // MSK-equivalent sequence of symbol 0, bit k set where M_0[k] = +1.
    // Symbol s (1 to 7) is this pattern rotated by 4s chips and symbol
    // s + 8 is the negation of symbol s, so eight sums are accumulated.
    localparam [31:0] PATTERN = 32'h3675EE07;

    genvar q;
    genvar i;

    // ------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------
    // read_step is the number (1 to 5) of the read on read_slot and
    // read_word this cycle, zero when no read is issued.
    reg  [2:0] read_step;
    reg  [2:0] window_offset;
    reg  [6:0] window_tag;
    wire       accept;

    assign idle   = (read_step == 3'd0) | (read_step == 3'd5);
    assign accept = start & idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_step     <= 3'd0;
            read_slot     <= 3'd0;
            read_word     <= 3'd0;
            window_offset <= 3'd0;
            window_tag    <= 7'd0;
        end else if (accept) begin
            read_step     <= 3'd1;
            read_slot     <= start_slot;
            read_word     <= start_position[5:3];
            window_offset <= start_position[2:0];
            window_tag    <= start_tag;
        end else if (read_step == 3'd5) begin
            read_step     <= 3'd0;
        end else if (read_step != 3'd0) begin
            read_step     <= read_step + 3'd1;
            read_word     <= (read_word == 3'd4) ? 3'd0 : read_word + 3'd1;
        end
    end

    // ------------------------------------------------------------------
    // Word capture
    // ------------------------------------------------------------------
    // data_step follows read_step one cycle later, so it numbers the read
    // whose word is in current_word.
    reg  [2:0]  data_step;
    reg  [31:0] current_word;
    reg  [31:0] previous_word;
    reg  [2:0]  sum_offset;
    reg  [6:0]  sum_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_step     <= 3'd0;
            current_word  <= 32'd0;
            previous_word <= 32'd0;
        end else begin
            data_step     <= read_step;
            current_word  <= read_data;
            previous_word <= current_word;
        end
    end

    // The next window can start in the cycle of the fifth read, so offset
    // and tag move to a second register once the first word has arrived.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_offset <= 3'd0;
            sum_tag    <= 7'd0;
        end else if (data_step == 3'd1) begin
            sum_offset <= window_offset;
            sum_tag    <= window_tag;
        end
    end

    assign read_done = (data_step == 3'd5);

    // ------------------------------------------------------------------
    // Chip alignment
    // ------------------------------------------------------------------
    wire [63:0] word_pair = {current_word, previous_word};
    wire [31:0] aligned   = word_pair[{1'b0, sum_offset, 2'b00}+:32];

    // ------------------------------------------------------------------
    // Accumulation
    // ------------------------------------------------------------------
    // Groups 0 to 3 of the window arrive with data_step 2 to 5. Register q
    // adds the eight chips against pattern chips 4q to 4q+7 and takes its
    // previous value from register q-2, so after group g it holds symbol
    // (2g - q) mod 8 and after the last group symbol (6 - q) mod 8.
    //
    // With weights of +1 and -1 the group sum is the sum of all eight
    // chips less twice the chips of the minority sign (or the negation of
    // that), so only two to four chips are added per pattern.
    function integer positive_count;
        input integer pattern_index;
        integer bit_index;
        begin
            positive_count = 0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                positive_count = positive_count + PATTERN[(4*pattern_index+bit_index)%32];
            end
        end
    endfunction

    reg         accumulate;
    reg         first_group;
    wire [79:0] sums_next;
    wire [79:0] chip_values;
    wire [9:0]  group_total;
    reg  [79:0] sums;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate  <= 1'b0;
            first_group <= 1'b0;
        end else begin
            accumulate  <= (read_step >= 3'd2);
            first_group <= (read_step == 3'd2);
        end
    end

    generate
        for (i = 0; i < 8; i = i + 1) begin : chip
            assign chip_values[10*i+9:10*i] = {{6{aligned[4*i+3]}}, aligned[4*i+3:4*i]};
        end
    endgenerate

    assign group_total = chip_values[9:0] + chip_values[19:10] + chip_values[29:20] + chip_values[39:30] + chip_values[49:40] + chip_values[59:50] + chip_values[69:60] + chip_values[79:70];

    generate
        for (q = 0; q < 8; q = q + 1) begin : pattern
            localparam MOSTLY_POSITIVE = (positive_count(q) >= 4);

            wire [71:0] picked;
            wire [8:0]  minority;
            wire [9:0]  base;
            wire [9:0]  group_sum;

            for (i = 0; i < 8; i = i + 1) begin : chip
                localparam PICK = (PATTERN[(4*q+i)%32] != MOSTLY_POSITIVE);

                assign picked[9*i+8:9*i] = PICK ? chip_values[10*i+8:10*i] : 9'd0;
            end

            assign minority = picked[8:0] + picked[17:9] + picked[26:18] + picked[35:27] + picked[44:36] + picked[53:45] + picked[62:54] + picked[71:63];

            if (MOSTLY_POSITIVE) begin : positive
                assign group_sum = group_total - {minority, 1'b0};
            end else begin : negative
                assign group_sum = {minority, 1'b0} - group_total;
            end

            assign base = first_group ? 10'd0 : sums[10*((q+6)%8)+9:10*((q+6)%8)];

            assign sums_next[10*q+9:10*q] = base + group_sum;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums <= 80'd0;
        end else if (accumulate) begin
            sums <= sums_next;
        end
    end

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= read_done;
        end
    end

    assign result_tag = sum_tag & {7{result_valid}};

    generate
        for (q = 0; q < 8; q = q + 1) begin : symbol
            wire [9:0] sum = sums[10*((14-q)%8)+9:10*((14-q)%8)] & {10{result_valid}};

            assign result_sums[10*q+9:10*q]      = sum;
            assign result_sums[10*q+89:10*q+80]  = -sum;
        end
    endgenerate

endmodule
