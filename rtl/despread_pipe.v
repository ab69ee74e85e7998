// ----------------------------------------------------------------------
// despread_pipe.v
// Derotation, differential detection and soft-chip writes
// ----------------------------------------------------------------------
module despread_pipe #(
    parameter PIPE = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    // visit start
    input  wire        start,
    input  wire [4:0]  start_channel,
    input  wire        start_half,
    input  wire        start_pp,
    input  wire [23:0] start_phase,
    input  wire [23:0] start_freq,
    input  wire [13:0] start_last0,
    input  wire [13:0] start_last1,

    // history words
    input  wire        history_valid,
    input  wire [1:0]  history_index,
    input  wire [63:0] history_data,

    // sample buffer read port
    output wire        read_request,
    output wire        read_half,
    output wire [8:0]  read_address,
    input  wire        read_grant,
    input  wire        read_valid,
    input  wire [31:0] read_data,

    input  wire [6:0]  write_limit,

    // soft-chip register file write port
    output reg         rf_write_enable,
    output reg         rf_write_word,
    output reg  [1:0]  rf_write_slot,
    output reg  [5:0]  rf_write_position,
    output reg  [3:0]  rf_write_chip,
    output reg  [31:0] rf_write_data,

    // progress and visit results
    output reg         chip_written,
    output reg  [5:0]  chip_index,
    output reg         done,
    output wire [23:0] end_phase,
    output wire [13:0] end_last0,
    output wire [13:0] end_last1,
    output wire [20:0] end_error,
    output reg         busy
);

    // ------------------------------------------------------------------
    // Quarter-wave cosine table, 127 cos(2 pi k / 256) rounded
    // ------------------------------------------------------------------
    function [6:0] quarter_cosine;
        input [6:0] index;
        begin
            case (index)
            7'd0:    quarter_cosine = 7'd127;
            7'd1:    quarter_cosine = 7'd127;
            7'd2:    quarter_cosine = 7'd127;
            7'd3:    quarter_cosine = 7'd127;
            7'd4:    quarter_cosine = 7'd126;
            7'd5:    quarter_cosine = 7'd126;
            7'd6:    quarter_cosine = 7'd126;
            7'd7:    quarter_cosine = 7'd125;
            7'd8:    quarter_cosine = 7'd125;
            7'd9:    quarter_cosine = 7'd124;
            7'd10:   quarter_cosine = 7'd123;
            7'd11:   quarter_cosine = 7'd122;
            7'd12:   quarter_cosine = 7'd122;
            7'd13:   quarter_cosine = 7'd121;
            7'd14:   quarter_cosine = 7'd120;
            7'd15:   quarter_cosine = 7'd118;
            7'd16:   quarter_cosine = 7'd117;
            7'd17:   quarter_cosine = 7'd116;
            7'd18:   quarter_cosine = 7'd115;
            7'd19:   quarter_cosine = 7'd113;
            7'd20:   quarter_cosine = 7'd112;
            7'd21:   quarter_cosine = 7'd111;
            7'd22:   quarter_cosine = 7'd109;
            7'd23:   quarter_cosine = 7'd107;
            7'd24:   quarter_cosine = 7'd106;
            7'd25:   quarter_cosine = 7'd104;
            7'd26:   quarter_cosine = 7'd102;
            7'd27:   quarter_cosine = 7'd100;
            7'd28:   quarter_cosine = 7'd98;
            7'd29:   quarter_cosine = 7'd96;
            7'd30:   quarter_cosine = 7'd94;
            7'd31:   quarter_cosine = 7'd92;
            7'd32:   quarter_cosine = 7'd90;
            7'd33:   quarter_cosine = 7'd88;
            7'd34:   quarter_cosine = 7'd85;
            7'd35:   quarter_cosine = 7'd83;
            7'd36:   quarter_cosine = 7'd81;
            7'd37:   quarter_cosine = 7'd78;
            7'd38:   quarter_cosine = 7'd76;
            7'd39:   quarter_cosine = 7'd73;
            7'd40:   quarter_cosine = 7'd71;
            7'd41:   quarter_cosine = 7'd68;
            7'd42:   quarter_cosine = 7'd65;
            7'd43:   quarter_cosine = 7'd63;
            7'd44:   quarter_cosine = 7'd60;
            7'd45:   quarter_cosine = 7'd57;
            7'd46:   quarter_cosine = 7'd54;
            7'd47:   quarter_cosine = 7'd51;
            7'd48:   quarter_cosine = 7'd49;
            7'd49:   quarter_cosine = 7'd46;
            7'd50:   quarter_cosine = 7'd43;
            7'd51:   quarter_cosine = 7'd40;
            7'd52:   quarter_cosine = 7'd37;
            7'd53:   quarter_cosine = 7'd34;
            7'd54:   quarter_cosine = 7'd31;
            7'd55:   quarter_cosine = 7'd28;
            7'd56:   quarter_cosine = 7'd25;
            7'd57:   quarter_cosine = 7'd22;
            7'd58:   quarter_cosine = 7'd19;
            7'd59:   quarter_cosine = 7'd16;
            7'd60:   quarter_cosine = 7'd12;
            7'd61:   quarter_cosine = 7'd9;
            7'd62:   quarter_cosine = 7'd6;
            7'd63:   quarter_cosine = 7'd3;
            7'd64:   quarter_cosine = 7'd0;
            default: quarter_cosine = 7'd0;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // Visit registers
    // ------------------------------------------------------------------
    reg  [3:0]  channel_word;
    reg         half;
    reg         pp;
    reg  [23:0] frequency;
    reg  [23:0] phase;

    // ------------------------------------------------------------------
    // History load, two register-file words per history word
    // ------------------------------------------------------------------
    reg  [31:0] history_high;
    reg  [1:0]  history_high_index;
    reg         history_high_pending;
    reg  [2:0]  history_count;

    wire history_ready = history_count[2] & ~history_high_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_high         <= 32'd0;
            history_high_index   <= 2'd0;
            history_high_pending <= 1'b0;
            history_count        <= 3'd0;
        end else if (start) begin
            history_high_pending <= 1'b0;
            history_count        <= 3'd0;
        end else if (history_valid) begin
            history_high         <= history_data[63:32];
            history_high_index   <= history_index;
            history_high_pending <= 1'b1;
        end else if (history_high_pending) begin
            history_high_pending <= 1'b0;
            history_count        <= history_count + 3'd1;
        end
    end

    // ------------------------------------------------------------------
    // Sample reads, one word of two samples at most every other cycle
    // ------------------------------------------------------------------
    reg        request;
    reg  [5:0] read_count;

    wire [7:0] next_pair_last = {1'b0, read_count, 1'b1};
    wire       limit_open = $signed(next_pair_last) <= $signed({write_limit[6], write_limit});
    wire       can_issue = busy & history_ready & ~read_count[5] & limit_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request    <= 1'b0;
            read_count <= 6'd0;
        end else if (start) begin
            request    <= 1'b0;
            read_count <= 6'd0;
        end else if (request) begin
            if (read_grant) begin
                request    <= 1'b0;
                read_count <= read_count + 6'd1;
            end
        end else begin
            request <= can_issue;
        end
    end

    assign read_request = request;
    assign read_half    = request & half;
    assign read_address = request ? {channel_word, read_count[4:0]} : 9'd0;

    // ------------------------------------------------------------------
    // Stage 0: sample entry, NCO step and table lookup
    // ------------------------------------------------------------------
    reg  [15:0] sample_hold;
    reg         sample_hold_valid;
    reg  [5:0]  sample_count;

    wire        sample_enter = read_valid | sample_hold_valid;
    wire [15:0] sample_in = read_valid ? read_data[15:0] : sample_hold;

    wire [7:0]  table_index = phase[23:16];
    wire [6:0]  cosine_magnitude = quarter_cosine(table_index[6] ? 7'd64 - {1'b0, table_index[5:0]} : {1'b0, table_index[5:0]});
    wire [6:0]  sine_magnitude = quarter_cosine(table_index[6] ? {1'b0, table_index[5:0]} : 7'd64 - {1'b0, table_index[5:0]});
    wire        cosine_negative = table_index[7] ^ table_index[6];
    wire        sine_negative = table_index[7];
    wire [7:0]  cosine = cosine_negative ? 8'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    wire [7:0]  sine = sine_negative ? 8'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};

    reg         s0_valid;
    reg  [5:0]  s0_index;
    reg  [7:0]  s0_i;
    reg  [7:0]  s0_q;
    reg  [7:0]  s0_cosine;
    reg  [7:0]  s0_sine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_word      <= 4'd0;
            half              <= 1'b0;
            pp                <= 1'b0;
            frequency         <= 24'd0;
            phase             <= 24'd0;
            sample_hold       <= 16'd0;
            sample_hold_valid <= 1'b0;
            sample_count      <= 6'd0;
            s0_valid          <= 1'b0;
            s0_index          <= 6'd0;
            s0_i              <= 8'd0;
            s0_q              <= 8'd0;
            s0_cosine         <= 8'd0;
            s0_sine           <= 8'd0;
        end else begin
            if (start) begin
                channel_word <= start_channel[4:1];
                half         <= start_half;
                pp           <= start_pp;
                frequency    <= start_freq;
                phase        <= start_phase;
                sample_count <= 6'd0;
            end else if (sample_enter) begin
                phase        <= phase + frequency;
                sample_count <= sample_count + 6'd1;
            end

            if (read_valid) begin
                sample_hold       <= read_data[31:16];
                sample_hold_valid <= 1'b1;
            end else begin
                sample_hold_valid <= 1'b0;
            end

            s0_valid <= sample_enter;
            if (sample_enter) begin
                s0_index  <= sample_count;
                s0_i      <= sample_in[7:0];
                s0_q      <= sample_in[15:8];
                s0_cosine <= cosine;
                s0_sine   <= sine;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 1: derotation partial products, split on the table nibbles
    // ------------------------------------------------------------------
    // Each 8x8 product is formed over two stages: the high and low nibble
    // products here and their sum in stage 2, so that no stage holds a
    // whole multiplier
    reg         s1_valid;
    reg  [5:0]  s1_index;
    reg  [11:0] s1_ic_high;
    reg  [12:0] s1_ic_low;
    reg  [11:0] s1_qs_high;
    reg  [12:0] s1_qs_low;
    reg  [11:0] s1_qc_high;
    reg  [12:0] s1_qc_low;
    reg  [11:0] s1_is_high;
    reg  [12:0] s1_is_low;

    wire [4:0]  cosine_low = {1'b0, s0_cosine[3:0]};
    wire [4:0]  sine_low = {1'b0, s0_sine[3:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid   <= 1'b0;
            s1_index   <= 6'd0;
            s1_ic_high <= 12'd0;
            s1_ic_low  <= 13'd0;
            s1_qs_high <= 12'd0;
            s1_qs_low  <= 13'd0;
            s1_qc_high <= 12'd0;
            s1_qc_low  <= 13'd0;
            s1_is_high <= 12'd0;
            s1_is_low  <= 13'd0;
        end else begin
            s1_valid <= s0_valid;
            if (s0_valid) begin
                s1_index   <= s0_index;
                s1_ic_high <= $signed(s0_i) * $signed(s0_cosine[7:4]);
                s1_ic_low  <= $signed(s0_i) * $signed(cosine_low);
                s1_qs_high <= $signed(s0_q) * $signed(s0_sine[7:4]);
                s1_qs_low  <= $signed(s0_q) * $signed(sine_low);
                s1_qc_high <= $signed(s0_q) * $signed(s0_cosine[7:4]);
                s1_qc_low  <= $signed(s0_q) * $signed(cosine_low);
                s1_is_high <= $signed(s0_i) * $signed(s0_sine[7:4]);
                s1_is_low  <= $signed(s0_i) * $signed(sine_low);
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: sums, rounding by 8 bits and saturation to 7 bits
    // ------------------------------------------------------------------
    wire [16:0] product_ic = {s1_ic_high[11], s1_ic_high, 4'd0} + {{4{s1_ic_low[12]}}, s1_ic_low};
    wire [16:0] product_qs = {s1_qs_high[11], s1_qs_high, 4'd0} + {{4{s1_qs_low[12]}}, s1_qs_low};
    wire [16:0] product_qc = {s1_qc_high[11], s1_qc_high, 4'd0} + {{4{s1_qc_low[12]}}, s1_qc_low};
    wire [16:0] product_is = {s1_is_high[11], s1_is_high, 4'd0} + {{4{s1_is_low[12]}}, s1_is_low};
    wire [16:0] rotated_x = product_ic + product_qs;
    wire [16:0] rotated_y = product_qc - product_is;

    // Ties away from zero: add 128 for positive values and 127 for negative
    // ones, then floor
    wire [17:0] rounded_x_full = {rotated_x[16], rotated_x} + 18'd127 + {17'd0, ~rotated_x[16]};
    wire [17:0] rounded_y_full = {rotated_y[16], rotated_y} + 18'd127 + {17'd0, ~rotated_y[16]};
    wire [9:0]  rounded_x = rounded_x_full[17:8];
    wire [9:0]  rounded_y = rounded_y_full[17:8];

    wire [6:0]  derotated_i = saturate7(rounded_x);
    wire [6:0]  derotated_q = saturate7(rounded_y);

    function [6:0] saturate7;
        input [9:0] value;
        begin
            if (!value[9] && value[8:6] != 3'b000)
                saturate7 = 7'h3f;
            else if (value[9] && value[8:6] != 3'b111)
                saturate7 = 7'h40;
            else
                saturate7 = value[6:0];
        end
    endfunction

    reg         s2_valid;
    reg  [5:0]  s2_index;
    reg  [6:0]  s2_i;
    reg  [6:0]  s2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_index <= 6'd0;
            s2_i     <= 7'd0;
            s2_q     <= 7'd0;
        end else begin
            s2_valid <= s1_valid;
            if (s1_valid) begin
                s2_index <= s1_index;
                s2_i     <= derotated_i;
                s2_q     <= derotated_q;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: differential products against the sample two back
    // ------------------------------------------------------------------
    reg  [13:0] older;
    reg  [13:0] newer;

    wire [6:0]  older_i = older[6:0];
    wire [6:0]  older_q = older[13:7];

    reg         s3_valid;
    reg  [5:0]  s3_index;
    reg  [13:0] s3_qi;
    reg  [13:0] s3_iq;
    reg  [13:0] s3_ii;
    reg  [13:0] s3_qq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older    <= 14'd0;
            newer    <= 14'd0;
            s3_valid <= 1'b0;
            s3_index <= 6'd0;
            s3_qi    <= 14'd0;
            s3_iq    <= 14'd0;
            s3_ii    <= 14'd0;
            s3_qq    <= 14'd0;
        end else begin
            if (start) begin
                older <= start_last0;
                newer <= start_last1;
            end else if (s2_valid) begin
                older <= newer;
                newer <= {s2_q, s2_i};
            end

            s3_valid <= s2_valid;
            if (s2_valid) begin
                s3_index <= s2_index;
                s3_qi    <= $signed(s2_q) * $signed(older_i);
                s3_iq    <= $signed(s2_i) * $signed(older_q);
                s3_ii    <= $signed(s2_i) * $signed(older_i);
                s3_qq    <= $signed(s2_q) * $signed(older_q);
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 4: real and imaginary parts
    // ------------------------------------------------------------------
    reg         s4_valid;
    reg  [5:0]  s4_index;
    reg  [14:0] s4_imaginary;
    reg  [14:0] s4_real;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid     <= 1'b0;
            s4_index     <= 6'd0;
            s4_imaginary <= 15'd0;
            s4_real      <= 15'd0;
        end else begin
            s4_valid <= s3_valid;
            if (s3_valid) begin
                s4_index     <= s3_index;
                s4_imaginary <= {s3_qi[13], s3_qi} - {s3_iq[13], s3_iq};
                s4_real      <= {s3_ii[13], s3_ii} + {s3_qq[13], s3_qq};
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 5: soft chip, register-file write and discriminator
    // ------------------------------------------------------------------
    wire [14:0] chip_biased = s4_imaginary + 15'd32;
    wire [8:0]  chip_scaled = chip_biased[14:6];
    wire [3:0]  soft_chip = (!chip_scaled[8] && chip_scaled[7:3] != 5'd0) ? 4'h7 :
                            (chip_scaled[8] && chip_scaled[7:3] != 5'h1f) ? 4'h8 :
                            chip_scaled[3:0];

    wire [4:0]  chip_pair = s4_index[5:1];
    wire [5:0]  chip_position = (chip_pair < 5'd8) ? {3'b100, chip_pair[2:0]} : {1'b0, chip_pair} - 6'd8;

    // Only products nearer a quarter turn than a half or none count, since
    // on the other phase a chip change gives no turn at all and its sign
    // of Im would pull the loop away from zero offset
    wire [14:0] imaginary_magnitude = s4_imaginary[14] ? 15'd0 - s4_imaginary : s4_imaginary;
    wire [14:0] real_magnitude      = s4_real[14] ? 15'd0 - s4_real : s4_real;
    wire        quarter_turn        = imaginary_magnitude > real_magnitude;
    wire [20:0] real_extended       = {{6{s4_real[14]}}, s4_real};
    wire [20:0] error_term          = !quarter_turn ? 21'd0 : s4_imaginary[14] ? real_extended : 21'd0 - real_extended;

    reg  [20:0] error_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_sum <= 21'd0;
        end else if (start) begin
            error_sum <= 21'd0;
        end else if (s4_valid) begin
            error_sum <= error_sum + error_term;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rf_write_enable   <= 1'b0;
            rf_write_word     <= 1'b0;
            rf_write_slot     <= 2'd0;
            rf_write_position <= 6'd0;
            rf_write_chip     <= 4'd0;
            rf_write_data     <= 32'd0;
        end else if (s4_valid) begin
            rf_write_enable   <= 1'b1;
            rf_write_word     <= 1'b0;
            rf_write_slot     <= {s4_index[0], pp};
            rf_write_position <= chip_position;
            rf_write_chip     <= soft_chip;
            rf_write_data     <= 32'd0;
        end else if (history_valid) begin
            rf_write_enable   <= 1'b1;
            rf_write_word     <= 1'b1;
            rf_write_slot     <= {history_index[1], pp};
            rf_write_position <= {1'b0, history_index[0], 1'b0, 3'b000};
            rf_write_chip     <= 4'd0;
            rf_write_data     <= history_data[31:0];
        end else if (history_high_pending) begin
            rf_write_enable   <= 1'b1;
            rf_write_word     <= 1'b1;
            rf_write_slot     <= {history_high_index[1], pp};
            rf_write_position <= {1'b0, history_high_index[0], 1'b1, 3'b000};
            rf_write_chip     <= 4'd0;
            rf_write_data     <= history_high;
        end else begin
            rf_write_enable   <= 1'b0;
            rf_write_word     <= 1'b0;
            rf_write_slot     <= 2'd0;
            rf_write_position <= 6'd0;
            rf_write_chip     <= 4'd0;
            rf_write_data     <= 32'd0;
        end
    end

    // ------------------------------------------------------------------
    // Progress, done and busy
    // ------------------------------------------------------------------
    wire last_chip = s4_valid & (s4_index == 6'd63);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_written <= 1'b0;
            chip_index   <= 6'd0;
            done         <= 1'b0;
            busy         <= 1'b0;
        end else begin
            chip_written <= s4_valid;
            chip_index   <= s4_valid ? s4_index : 6'd0;
            done         <= last_chip;
            if (start)
                busy <= 1'b1;
            else if (done)
                busy <= 1'b0;
        end
    end

    assign end_phase = done ? phase : 24'd0;
    assign end_last0 = done ? older : 14'd0;
    assign end_last1 = done ? newer : 14'd0;
    assign end_error = done ? error_sum : 21'd0;

endmodule
