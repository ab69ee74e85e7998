// ----------------------------------------------------------------------
// interface_timing.sv
// Reset widths of the Interface document, clocks at 120 and 50 MHz
// ----------------------------------------------------------------------
    // The snapshot has no reset, so both copies start from one unknown value
    always @(*) begin
        if ($initstate) assume (snapshot_original == snapshot_mutant);
    end

    // ------------------------------------------------------------------
    // Clock edges
    // ------------------------------------------------------------------
    reg clk_last     = 1'b0;
    reg hclk_last    = 1'b0;
    reg rst_n_last   = 1'b0;
    reg hresetn_last = 1'b0;

    wire clk_rise    = clk && !clk_last;
    wire hclk_rise   = hclk && !hclk_last;
    wire clk_toggle  = clk != clk_last;
    wire hclk_toggle = hclk != hclk_last;

    always @($global_clock) begin
        clk_last     <= clk;
        hclk_last    <= hclk;
        rst_n_last   <= rst_n;
        hresetn_last <= hresetn;
    end

    // ------------------------------------------------------------------
    // Clock rates, 120 MHz and 50 MHz
    // ------------------------------------------------------------------
    // A half cycle of hclk (10 ns) spans 2.4 half cycles of clk (4.17 ns).
    // Any n consecutive hclk half cycles therefore hold the floor or the
    // ceiling of 2.4 n clk toggles, and any five hold exactly 12.
    reg  [1:0] half_0 = 2'd0;
    reg  [1:0] half_1 = 2'd0;
    reg  [1:0] half_2 = 2'd0;
    reg  [1:0] half_3 = 2'd0;
    reg  [1:0] half_4 = 2'd0;
    reg  [2:0] halves = 3'd0;
    wire [2:0] half_now = {1'b0, half_0} + {2'd0, clk_toggle};
    wire [3:0] window_1 = {1'b0, half_now};
    wire [3:0] window_2 = window_1 + {2'd0, half_1};
    wire [3:0] window_3 = window_2 + {2'd0, half_2};
    wire [3:0] window_4 = window_3 + {2'd0, half_3};
    wire [3:0] window_5 = window_4 + {2'd0, half_4};

    // Toggles of both clocks in one step stand for edges closer than a
    // flop's clock-to-output delay, where each side samples the other's
    // old value. At fixed rates such a pair can only recur at one place in
    // every five hclk half cycles, which the free slot chooses.
    reg  [2:0] slot = 3'd0;
    (* anyconst *) reg [2:0] close_slot;

    always @($global_clock) begin
        if (hclk_toggle) begin
            half_0 <= 2'd0;
            half_1 <= half_now[1:0];
            half_2 <= half_1;
            half_3 <= half_2;
            half_4 <= half_3;
            slot   <= slot == 3'd4 ? 3'd0 : slot + 3'd1;
            if (halves != 3'd7)
                halves <= halves + 3'd1;
        end else begin
            half_0 <= half_now[1:0];
        end
    end

    always @(*) begin
        clocks_fast: assume (window_1 <= 4'd3 && window_2 <= 4'd5 && window_3 <= 4'd8 &&
                             window_4 <= 4'd10 && window_5 <= 4'd12);
        if (hclk_toggle) begin
            clocks_slow_1: assume (halves < 3'd1 || window_1 >= 4'd2);
            clocks_slow_2: assume (halves < 3'd2 || window_2 >= 4'd4);
            clocks_slow_3: assume (halves < 3'd3 || window_3 >= 4'd7);
            clocks_slow_4: assume (halves < 3'd4 || window_4 >= 4'd9);
            clocks_slow_5: assume (halves < 3'd5 || window_5 >= 4'd12);
        end
        if (clk_toggle && hclk_toggle)
            clocks_close: assume (slot == close_slot);
    end

    // ------------------------------------------------------------------
    // Reset widths
    // ------------------------------------------------------------------
    // The unit's rst_n comes from the core reset synchronizer. Two clk
    // cycles at the pin and the synchronizer's two edges keep it low over
    // at least four rising clk edges, and it rises just after the last.
    // hresetn rises just after an hclk edge, so 40 ns low spans at least
    // three rising hclk edges, that one included.
    reg [2:0] core_reset_edges   = 3'd0;
    reg [1:0] fabric_reset_edges = 2'd0;
    reg       after_clk_edge     = 1'b0;
    reg       after_hclk_edge    = 1'b0;

    always @($global_clock) begin
        if (rst_n)
            core_reset_edges <= 3'd0;
        else if (clk_rise && core_reset_edges != 3'd7)
            core_reset_edges <= core_reset_edges + 3'd1;
        if (hresetn)
            fabric_reset_edges <= 2'd0;
        else if (hclk_rise && fabric_reset_edges != 2'd3)
            fabric_reset_edges <= fabric_reset_edges + 2'd1;
        after_clk_edge  <= clk_rise || after_clk_edge && !clk_toggle && !hclk_toggle;
        after_hclk_edge <= hclk_rise || after_hclk_edge && !clk_toggle && !hclk_toggle;
    end

    always @(*) begin
        if (rst_n && !rst_n_last) begin
            core_reset_width: assume (core_reset_edges >= 3'd4);
            core_reset_release: assume (after_clk_edge && !clk_toggle && !hclk_toggle);
        end
        if (hresetn && !hresetn_last) begin
            fabric_reset_width: assume (fabric_reset_edges >= 2'd3);
            fabric_reset_release: assume (after_hclk_edge && !clk_toggle && !hclk_toggle);
        end
    end
