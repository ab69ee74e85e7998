// ----------------------------------------------------------------------
// hclk_rate_tb.sv
// Status crossing held through core resets at a given hclk period
// ----------------------------------------------------------------------
// The core's reset synchronizer and status crossing run alone, with the
// window count rising on every clk cycle so that every reload of the
// status snapshot changes it. Each trial waits for hclk's first-stage
// sample of a status request, asserts the core reset pin after an
// offset, for the Interface document's minimum of two clk cycles, and
// then lets the crossing run for 40 hclk cycles. The offsets step over
// two hclk periods. A trial fails when any capture in it takes a
// snapshot that differs from its value at the two hclk edges before,
// which is the rule of the crossing's own assertion, checked here by the
// bench so that every trial is counted. Specification section 16.4
// derives that no trial fails for a period up to 33.3 ns.
`timescale 1ns/1ps
module hclk_rate_tb;

    localparam real CLK_PERIOD  = 8.333;
    localparam real RESET_WIDTH = 2.0 * CLK_PERIOD;
    localparam int  SETTLE      = 40;

    real hclk_period = 20.0;
    real step        = 0.25;
    int  trials;
    int  failed_trials = 0;
    int  captures      = 0;
    int  bad_captures  = 0;
    int  first_failed  = -1;

    logic clk     = 1'b0;
    logic hclk    = 1'b0;
    logic rst_pin = 1'b0;
    logic hresetn = 1'b0;
    wire  rst_n;
    wire  core_ready_h;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        void'($value$plusargs("hclk_period_ns=%f", hclk_period));
        void'($value$plusargs("step_ns=%f", step));
        #3.7;
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_pin),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    cdc_status dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (1'b0),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .window_count    (2'b01),
        .overrun_pulse   (1'b0),
        .overrun_channel (5'd0),
        .frame_pulse     (1'b0),
        .abort_pulse     (1'b0),
        .mbist_status_c  ('0),
        .windows         (),
        .overruns        (),
        .frames          (),
        .aborts          (),
        .overrun_map     (),
        .mbist_status    (),
        .core_ready_h    (core_ready_h)
    );

    // ------------------------------------------------------------------
    // Capture check
    // ------------------------------------------------------------------
    // Read in the active region of the hclk edge, before its updates, as
    // the crossing's assertion samples them
    logic [255:0] snapshot_1 = '0;
    logic [255:0] snapshot_2 = '0;
    int           edges = 0;
    bit           trial_bad = 1'b0;

    always @(posedge hclk) begin
        if (hresetn && edges >= 2 && dut.capture_load) begin
            captures = captures + 1;
            if (!(256'(dut.snapshot) === snapshot_1 && 256'(dut.snapshot) === snapshot_2)) begin
                bad_captures = bad_captures + 1;
                trial_bad    = 1'b1;
            end
        end
        snapshot_2 <= snapshot_1;
        snapshot_1 <= 256'(dut.snapshot);
        edges      <= edges + 1;
    end

    // ------------------------------------------------------------------
    // Trials
    // ------------------------------------------------------------------
    initial begin
        trials = $rtoi(2.0 * hclk_period / step);
        #50.0;
        rst_pin = 1'b1;
        repeat (5) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        wait (core_ready_h === 1'b1);
        repeat (SETTLE) @(posedge hclk);
        if (captures == 0) begin
            $error("hclk_rate_tb: no status capture before the first trial");
            $display("BENCH FAIL");
            $finish;
        end
        for (int k = 0; k < trials; k++) begin
            @(posedge dut.u_request_sync.stage1);
            #(k * step);
            // A failure before this reset belongs to the one before
            trial_bad = 1'b0;
            rst_pin   = 1'b0;
            #(RESET_WIDTH);
            rst_pin = 1'b1;
            repeat (SETTLE) @(posedge hclk);
            if (trial_bad) begin
                failed_trials = failed_trials + 1;
                if (first_failed < 0)
                    first_failed = k;
            end
        end
        $display("hclk_rate_tb: hclk period %0.2f ns, %0d of %0d reset offsets failed, %0d of %0d captures changing",
                 hclk_period, failed_trials, trials, bad_captures, captures);
        if (failed_trials == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("first failing offset %0.2f ns after the first-stage sample", first_failed * step);
            $error("hclk_rate_tb: a capture took a changing status snapshot");
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
