diff --git a/model/bintan_model.py b/model/bintan_model.py
--- a/model/bintan_model.py
+++ b/model/bintan_model.py
@@ -50,6 +50,11 @@ def msk_sequences():
 
 MSK = msk_sequences()
 
+# Frequency discriminator: normalizing power floor and the factors that
+# divide by the power's two bits after its leading one
+POWER_FLOOR_BITS = 14
+POWER_FACTORS    = (13, 11, 9, 8)
+
 COSINE = [math.floor(127 * math.cos(2 * math.pi * p / 256) + 0.5) for p in range(256)]
 SINE   = [math.floor(127 * math.sin(2 * math.pi * p / 256) + 0.5) for p in range(256)]
 
@@ -72,6 +77,16 @@ def sign(value):
     return (value > 0) - (value < 0)
 
 
+def normalized_error(error, power):
+    """E scaled by about 1.875 * 2^14 / P, with P taken as at least 2^14."""
+    if power < (1 << POWER_FLOOR_BITS):
+        top, mantissa = POWER_FLOOR_BITS, 0
+    else:
+        top = power.bit_length() - 1
+        mantissa = (power >> (top - 2)) & 3
+    return (error * POWER_FACTORS[mantissa]) >> (top - 11)
+
+
 def derotate(sample, phase):
     i, q = sample
     p = phase >> 16
@@ -89,7 +104,7 @@ class Config:
     ch_enable: int = 0
     th_pre:    int = 0x60
     th_sfd:    int = 0x80
-    freq_gain: int = 12
+    freq_gain: int = 13
     tl_limit:  int = 4
     pre_max:   int = 15
 
@@ -143,6 +158,49 @@ class Cut:
     deterministic: bool = True
 
 
+# ----------------------------------------------------------------------
+# Derotation and differential detection of a visit
+# ----------------------------------------------------------------------
+COSINE_TABLE = np.array(COSINE, dtype=np.int64)
+SINE_TABLE   = np.array(SINE, dtype=np.int64)
+
+# Window at position p: phase p mod 2, chips 32 + p // 2 - 31 to 32 + p // 2
+WINDOW_PHASE = np.array([[position % 2] for position in range(-2, HALF)])
+WINDOW_INDEX = np.array([[1 + position // 2 + k for k in range(32)] for position in range(-2, HALF)])
+
+
+def derotate_visit(samples, phase, frequency):
+    """Derotated samples of a visit as (I', Q') pairs, and the phase after it."""
+    iq = np.array(samples, dtype=np.int64)
+    phases = (phase + np.arange(HALF + 1, dtype=np.int64) * frequency) % (1 << PHASE_BITS)
+    index = phases[:HALF] >> 16
+    c, s = COSINE_TABLE[index], SINE_TABLE[index]
+    x = iq[:, 0] * c + iq[:, 1] * s
+    y = iq[:, 1] * c - iq[:, 0] * s
+
+    def rounded(value):
+        magnitude = (np.abs(value) + 128) >> 8
+        return np.clip(np.where(value < 0, -magnitude, magnitude), -64, 63)
+
+    rotated = list(zip(rounded(x).tolist(), rounded(y).tolist()))
+    return rotated, int(phases[HALF])
+
+
+def differentiate(rotated, last, history):
+    """Chips of both phases (history first), and the sums E and P."""
+    now = np.array(rotated, dtype=np.int64)
+    old = np.array(list(last) + rotated[:HALF - 2], dtype=np.int64)
+    imaginary = now[:, 1] * old[:, 0] - now[:, 0] * old[:, 1]
+    real = now[:, 0] * old[:, 0] + now[:, 1] * old[:, 1]
+    soft = np.clip((imaginary + 32) >> 6, -8, 7).tolist()
+    chips = [list(history[0]) + soft[0::2], list(history[1]) + soft[1::2]]
+    counted = np.abs(imaginary) > 2 * np.abs(real)
+    weight = np.minimum(np.abs(real), (np.abs(imaginary) >> 1) - np.abs(real))
+    error = -int(np.sum((weight * np.sign(real) * np.sign(imaginary))[counted]))
+    power = int(np.sum(np.abs(imaginary[counted])))
+    return chips, error, power
+
+
 # ----------------------------------------------------------------------
 # One visit
 # ----------------------------------------------------------------------
@@ -155,33 +213,13 @@ def visit(context, samples, config, channel=0, index=0, log=None):
                   context.deferred)
     beats = []
 
-    # derotation
-    phase = ctx.phase
-    rotated = []
-    for sample in samples:
-        rotated.append(derotate(sample, phase))
-        phase = (phase + ctx.frequency) % (1 << PHASE_BITS)
-
-    # soft chips and discriminator
-    older = list(ctx.last) + rotated
-    chips = [list(ctx.history[0]), list(ctx.history[1])]
-    error = 0
-    for n in range(HALF):
-        i_now, q_now = rotated[n]
-        i_old, q_old = older[n]
-        imaginary = q_now * i_old - i_now * q_old
-        real = i_now * i_old + q_now * q_old
-        chips[n % 2].append(saturate((imaginary + 32) >> 6, 4))
-        if abs(imaginary) > abs(real):
-            error -= real * sign(imaginary)
+    # derotation, soft chips and discriminator over the whole visit
+    rotated, phase = derotate_visit(samples, ctx.phase, ctx.frequency)
+    chips, error, power = differentiate(rotated, ctx.last, ctx.history)
 
     # correlation sums for positions -2 to 63
-    def window(position):
-        end = 32 + position // 2
-        return chips[position % 2][end - 31:end + 1]
-
-    sums = {position: MSK @ np.array(window(position), dtype=np.int64)
-            for position in range(-2, HALF)}
+    table = np.asarray(chips, dtype=np.int64)[WINDOW_PHASE, WINDOW_INDEX] @ MSK.T
+    sums = {position: table[position + 2] for position in range(-2, HALF)}
 
     def track(position, symbol, peak):
         early = int(sums[position - 1][symbol])
@@ -275,7 +313,8 @@ def visit(context, samples, config, channel=0, index=0, log=None):
 
     # save
     if ctx.state in TRACKING:
-        ctx.frequency = saturate(ctx.frequency + ((error << config.freq_gain) >> 8), 24)
+        correction = normalized_error(error, power)
+        ctx.frequency = saturate(ctx.frequency + ((correction << config.freq_gain) >> 8), 24)
         ctx.boundary -= HALF
     ctx.phase = phase
     ctx.last = [rotated[62], rotated[63]]
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -84,7 +84,7 @@ ENTRY_CUT_RESET  = 2
 REG_ID, REG_CH_ENABLE, REG_TH_PRE, REG_TH_SFD, REG_LOOP = 0x000, 0x004, 0x008, 0x00C, 0x010
 REG_STATUS, REG_WINDOWS, REG_OVERRUNS, REG_FRAMES = 0x014, 0x018, 0x01C, 0x020
 REG_ABORTS, REG_OVERRUN_MAP = 0x024, 0x028
-RESET_REGISTERS = {REG_CH_ENABLE: 0, REG_TH_PRE: 0x60, REG_TH_SFD: 0x80, REG_LOOP: 0x000F040C}
+RESET_REGISTERS = {REG_CH_ENABLE: 0, REG_TH_PRE: 0x60, REG_TH_SFD: 0x80, REG_LOOP: 0x000F040D}
 REGISTER_MASKS  = {REG_CH_ENABLE: 0xFFFFFFFF, REG_TH_PRE: 0x3FF, REG_TH_SFD: 0x3FF,
                    REG_LOOP: 0x000F0F0F}
 
diff --git a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -69,7 +69,7 @@ module ahb_regs (
             ch_enable      <= 32'd0;
             th_pre         <= 10'd96;
             th_sfd         <= 10'd128;
-            freq_gain      <= 4'd12;
+            freq_gain      <= 4'd13;
             tl_limit       <= 4'd4;
             pre_max        <= 4'd15;
             config_changed <= 1'b0;
diff --git a/rtl/bintan.v b/rtl/bintan.v
--- a/rtl/bintan.v
+++ b/rtl/bintan.v
@@ -122,6 +122,7 @@ module bintan #(
     wire [27:0]  pipe_end_last0;
     wire [27:0]  pipe_end_last1;
     wire [41:0]  pipe_end_error;
+    wire [39:0]  pipe_end_power;
 
     // Register-file write ports and write limit
     wire [1:0]  rf_write_enable;
@@ -174,6 +175,7 @@ module bintan #(
                 .end_last0         (pipe_end_last0[14*pipe +: 14]),
                 .end_last1         (pipe_end_last1[14*pipe +: 14]),
                 .end_error         (pipe_end_error[21*pipe +: 21]),
+                .end_power         (pipe_end_power[20*pipe +: 20]),
                 .busy              (pipe_busy[pipe])
             );
         end
@@ -376,6 +378,7 @@ module bintan #(
         .pipe_end_last0     (pipe_end_last0),
         .pipe_end_last1     (pipe_end_last1),
         .pipe_end_error     (pipe_end_error),
+        .pipe_end_power     (pipe_end_power),
         .write_start        (write_start),
         .write_pp           (write_pp),
         .search_start       (search_start),
diff --git a/rtl/context_scheduler.v b/rtl/context_scheduler.v
--- a/rtl/context_scheduler.v
+++ b/rtl/context_scheduler.v
@@ -31,6 +31,7 @@ module context_scheduler (
     input  wire [27:0]  pipe_end_last0,
     input  wire [27:0]  pipe_end_last1,
     input  wire [41:0]  pipe_end_error,
+    input  wire [39:0]  pipe_end_power,
 
     // window dispatch
     output wire [1:0]   write_start,
@@ -353,12 +354,13 @@ module context_scheduler (
     end
 
     // ------------------------------------------------------------------
-    // Frequency update, E scaled by 2^freq_gain / 256 then saturated
+    // Frequency update, E over P scaled by 2^freq_gain / 256 then saturated
     // ------------------------------------------------------------------
     reg  [23:0] end_phase [0:1];
     reg  [13:0] end_last0 [0:1];
     reg  [13:0] end_last1 [0:1];
     reg  [20:0] end_error [0:1];
+    reg  [19:0] end_power [0:1];
     reg  [23:0] end_freq [0:1];
     reg  [23:0] visit_freq [0:1];
     reg  [63:0] saved_state [0:1];
@@ -366,7 +368,62 @@ module context_scheduler (
     reg  [31:0] config_latch [0:1];
 
     wire [3:0]  save_gain = config_latch[job_pipe][23:20];
-    wire [35:0] error_scaled = {{15{end_error[job_pipe][20]}}, end_error[job_pipe]} << save_gain;
+    wire [19:0] save_power = end_power[job_pipe];
+
+    // The power is taken as at least 2^14, so that noise alone moves the
+    // loop little. Its leading one and the two bits after it select a
+    // factor of about 1.875 * 2^(top + 3) / power.
+    reg  [2:0]  power_top;
+    reg  [1:0]  power_mantissa;
+
+    always @(*) begin
+        if (save_power[19]) begin
+            power_top      = 3'd5;
+            power_mantissa = save_power[18:17];
+        end else if (save_power[18]) begin
+            power_top      = 3'd4;
+            power_mantissa = save_power[17:16];
+        end else if (save_power[17]) begin
+            power_top      = 3'd3;
+            power_mantissa = save_power[16:15];
+        end else if (save_power[16]) begin
+            power_top      = 3'd2;
+            power_mantissa = save_power[15:14];
+        end else if (save_power[15]) begin
+            power_top      = 3'd1;
+            power_mantissa = save_power[14:13];
+        end else if (save_power[14]) begin
+            power_top      = 3'd0;
+            power_mantissa = save_power[13:12];
+        end else begin
+            power_top      = 3'd0;
+            power_mantissa = 2'd0;
+        end
+    end
+
+    reg  [3:0]  power_factor;
+
+    always @(*) begin
+        case (power_mantissa)
+            2'd0:    power_factor = 4'd13;
+            2'd1:    power_factor = 4'd11;
+            2'd2:    power_factor = 4'd9;
+            default: power_factor = 4'd8;
+        endcase
+    end
+
+    // The update takes steps 0 to 3 of the save job: factor, product,
+    // scaled correction and sum. The carrier word is written in step 4,
+    // and no save job ends before step 9, since its eight history reads
+    // are issued one a cycle at most and the last pair is written after
+    // its data returns.
+    reg  [2:0]  save_top;
+    reg  [3:0]  save_factor;
+    reg  [25:0] error_weighted;
+
+    // |E| <= P / 4, so the normalized value lies within +/-13 * 2^10
+    wire signed [25:0] error_normalized = $signed(error_weighted) >>> ({1'b0, save_top} + 4'd3);
+    wire [35:0] error_scaled = {{15{error_normalized[20]}}, error_normalized[20:0]} << save_gain;
     reg  [27:0] freq_delta;
     reg  [23:0] freq_new;
 
@@ -374,12 +431,21 @@ module context_scheduler (
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            freq_delta <= 28'd0;
-            freq_new   <= 24'd0;
+            save_top       <= 3'd0;
+            save_factor    <= 4'd0;
+            error_weighted <= 26'd0;
+            freq_delta     <= 28'd0;
+            freq_new       <= 24'd0;
         end else if (save_step) begin
-            if (step == 5'd0)
+            if (step == 5'd0) begin
+                save_top    <= power_top;
+                save_factor <= power_factor;
+            end
+            if (step == 5'd1)
+                error_weighted <= $signed(end_error[job_pipe]) * $signed({1'b0, save_factor});
+            if (step == 5'd2)
                 freq_delta <= saved_tracking[job_pipe] ? error_scaled[35:8] : 28'd0;
-            if (step == 5'd1) begin
+            if (step == 5'd3) begin
                 if (!freq_sum[28] && freq_sum[27:23] != 5'd0)
                     freq_new <= 24'h7fffff;
                 else if (freq_sum[28] && freq_sum[27:23] != 5'h1f)
@@ -397,7 +463,7 @@ module context_scheduler (
     wire load_sync_read = load_step & job_context & (step == 5'd2 || step == 5'd4 || step == 5'd6 || step == 5'd8);
     wire state_sync_read = state_step & job_context & (step == 5'd0);
     wire save_carrier_last = save_step & (step == 5'd0);
-    wire save_carrier_phase = save_step & (step == 5'd2);
+    wire save_carrier_phase = save_step & (step == 5'd4);
     wire save_sync_state = save_step & (step == 5'd0);
     wire save_sync_history = save_step & save_pair_ready;
 
@@ -492,6 +558,7 @@ module context_scheduler (
                 end_last0[p]        <= 14'd0;
                 end_last1[p]        <= 14'd0;
                 end_error[p]        <= 21'd0;
+                end_power[p]        <= 20'd0;
                 end_freq[p]         <= 24'd0;
                 visit_freq[p]       <= 24'd0;
                 saved_state[p]      <= 64'd0;
@@ -529,6 +596,7 @@ module context_scheduler (
                     end_last0[p] <= pipe_end_last0[14*p +: 14];
                     end_last1[p] <= pipe_end_last1[14*p +: 14];
                     end_error[p] <= pipe_end_error[21*p +: 21];
+                    end_power[p] <= pipe_end_power[20*p +: 20];
                     end_freq[p]  <= visit_freq[p];
                 end
 
diff --git a/rtl/despread_pipe.v b/rtl/despread_pipe.v
--- a/rtl/despread_pipe.v
+++ b/rtl/despread_pipe.v
@@ -49,6 +49,7 @@ module despread_pipe #(
     output wire [13:0] end_last0,
     output wire [13:0] end_last1,
     output wire [20:0] end_error,
+    output wire [19:0] end_power,
     output reg         busy
 );
 
@@ -424,19 +425,31 @@ module despread_pipe #(
     reg  [5:0]  s4_index;
     reg  [14:0] s4_imaginary;
     reg  [14:0] s4_real;
+    reg  [13:0] s4_imaginary_magnitude;
+    reg  [13:0] s4_real_magnitude;
 
+    wire [14:0] imaginary_next = {s3_qi[13], s3_qi} - {s3_iq[13], s3_iq};
+    wire [14:0] real_next      = {s3_ii[13], s3_ii} + {s3_qq[13], s3_qq};
+    wire [14:0] imaginary_abs  = imaginary_next[14] ? 15'd0 - imaginary_next : imaginary_next;
+    wire [14:0] real_abs       = real_next[14] ? 15'd0 - real_next : real_next;
+
+    // Both parts lie within +/-8192, so their magnitudes fit 14 bits
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            s4_valid     <= 1'b0;
-            s4_index     <= 6'd0;
-            s4_imaginary <= 15'd0;
-            s4_real      <= 15'd0;
+            s4_valid               <= 1'b0;
+            s4_index               <= 6'd0;
+            s4_imaginary           <= 15'd0;
+            s4_real                <= 15'd0;
+            s4_imaginary_magnitude <= 14'd0;
+            s4_real_magnitude      <= 14'd0;
         end else begin
             s4_valid <= s3_valid;
             if (s3_valid) begin
-                s4_index     <= s3_index;
-                s4_imaginary <= {s3_qi[13], s3_qi} - {s3_iq[13], s3_iq};
-                s4_real      <= {s3_ii[13], s3_ii} + {s3_qq[13], s3_qq};
+                s4_index               <= s3_index;
+                s4_imaginary           <= imaginary_next;
+                s4_real                <= real_next;
+                s4_imaginary_magnitude <= imaginary_abs[13:0];
+                s4_real_magnitude      <= real_abs[13:0];
             end
         end
     end
@@ -453,24 +466,54 @@ module despread_pipe #(
     wire [4:0]  chip_pair = s4_index[5:1];
     wire [5:0]  chip_position = (chip_pair < 5'd8) ? {3'b100, chip_pair[2:0]} : {1'b0, chip_pair} - 6'd8;
 
-    // Only products nearer a quarter turn than a half or none count, since
-    // on the other phase a chip change gives no turn at all and its sign
-    // of Im would pull the loop away from zero offset
-    wire [14:0] imaginary_magnitude = s4_imaginary[14] ? 15'd0 - s4_imaginary : s4_imaginary;
-    wire [14:0] real_magnitude      = s4_real[14] ? 15'd0 - s4_real : s4_real;
-    wire        quarter_turn        = imaginary_magnitude > real_magnitude;
-    wire [20:0] real_extended       = {{6{s4_real[14]}}, s4_real};
-    wire [20:0] error_term          = !quarter_turn ? 21'd0 : s4_imaginary[14] ? real_extended : 21'd0 - real_extended;
-
+    // Only products within about 27 degrees of a quarter turn count. On the
+    // other phase a chip change gives no turn at all, and with the samples
+    // a quarter chip from the boundary it gives an eighth turn; either
+    // would pull the loop away from zero offset.
+    wire        quarter_turn  = {1'b0, s4_imaginary_magnitude} > {s4_real_magnitude, 1'b0};
+    wire [13:0] power_term    = !quarter_turn ? 14'd0 : s4_imaginary_magnitude;
+
+    // A counted product weighs |Re| up to a quarter of |Im|, and then less
+    // down to nothing at the limit. A product that crosses the limit as the
+    // offset moves then adds nothing abruptly, which would otherwise pull
+    // the loop off zero at sample timings about 0.15 chip from a boundary.
+    wire [13:0] falling       = {1'b0, s4_imaginary_magnitude[13:1]} - s4_real_magnitude;
+    wire [13:0] weight        = (s4_real_magnitude < falling) ? s4_real_magnitude : falling;
+    wire        same_sign     = s4_real[14] == s4_imaginary[14];
+    wire [20:0] error_term    = !quarter_turn ? 21'd0 : same_sign ? 21'd0 - {7'd0, weight} : {7'd0, weight};
+
+    // Terms are registered before they are summed, so the last term is
+    // still outside the sums when done rises and is added at the outputs
+    reg         term_valid;
+    reg  [20:0] error_last;
+    reg  [13:0] power_last;
     reg  [20:0] error_sum;
+    reg  [19:0] power_sum;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            term_valid <= 1'b0;
+            error_last <= 21'd0;
+            power_last <= 14'd0;
+        end else begin
+            term_valid <= s4_valid;
+            if (s4_valid) begin
+                error_last <= error_term;
+                power_last <= power_term;
+            end
+        end
+    end
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             error_sum <= 21'd0;
+            power_sum <= 20'd0;
         end else if (start) begin
             error_sum <= 21'd0;
-        end else if (s4_valid) begin
-            error_sum <= error_sum + error_term;
+            power_sum <= 20'd0;
+        end else if (term_valid) begin
+            error_sum <= error_sum + error_last;
+            power_sum <= power_sum + {6'd0, power_last};
         end
     end
 
@@ -538,6 +581,7 @@ module despread_pipe #(
     assign end_phase = done ? phase : 24'd0;
     assign end_last0 = done ? older : 14'd0;
     assign end_last1 = done ? newer : 14'd0;
-    assign end_error = done ? error_sum : 21'd0;
+    assign end_error = done ? error_sum + error_last : 21'd0;
+    assign end_power = done ? power_sum + {6'd0, power_last} : 20'd0;
 
 endmodule
diff --git a/tb/bintan_tb.sv b/tb/bintan_tb.sv
--- a/tb/bintan_tb.sv
+++ b/tb/bintan_tb.sv
@@ -56,7 +56,7 @@ module bintan_tb;
     localparam logic [11:0] REG_OVERRUN_MAP = 12'h028;
 
     localparam logic [31:0] ID_VALUE   = 32'h4253_0101;
-    localparam logic [31:0] LOOP_RESET = 32'h000F_040C;
+    localparam logic [31:0] LOOP_RESET = 32'h000F_040D;
 
     // ------------------------------------------------------------------
     // Clocks
