// ----------------------------------------------------------------------
// softchip_rf_tb.sv
// Unit testbench of the soft-chip register file
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module softchip_rf_tb;

    localparam int NUM_LANES  = 4;
    localparam int READ_PORTS = NUM_LANES + 1;
    localparam int SLOTS      = 8;
    localparam int WORDS      = 5;
    localparam int CHIPS      = 40;
    localparam int PRINT_MAX  = 20;

    // ------------------------------------------------------------------
    // Clock, reset and random numbers
    // ------------------------------------------------------------------
    real         period_ns = 8.333;
    logic        clk       = 1'b0;
    logic        rst_n     = 1'b1;
    int unsigned seed      = 1;
    logic [31:0] random_state;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    // ------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------
    logic                       test_enable;
    logic [1:0]                 write_enable;
    logic [1:0]                 write_word;
    logic [3:0]                 write_slot;
    logic [11:0]                write_position;
    logic [7:0]                 write_chip;
    logic [63:0]                write_data;
    logic [3*READ_PORTS-1:0]    read_slot;
    logic [3*READ_PORTS-1:0]    read_word;
    wire  [32*READ_PORTS-1:0]   read_data;

    softchip_rf #(
        .NUM_LANES (NUM_LANES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .write_enable   (write_enable),
        .write_word     (write_word),
        .write_slot     (write_slot),
        .write_position (write_position),
        .write_chip     (write_chip),
        .write_data     (write_data),
        .read_slot      (read_slot),
        .read_word      (read_word),
        .read_data      (read_data)
    );

    // ------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------
    // Chips that may have been disturbed while the clock gates were
    // forced open are only compared once rewritten, because the
    // functional contents are not defined with test_enable high.
    logic [3:0] model_chip [SLOTS][CHIPS];
    logic       model_sure [SLOTS][CHIPS];

    // ------------------------------------------------------------------
    // Cycle plan
    // ------------------------------------------------------------------
    logic       plan_test;
    logic       plan_write [2];
    logic       plan_whole [2];
    logic [1:0] plan_slot  [2];
    logic [5:0] plan_position [2];
    logic [3:0] plan_chip  [2];
    logic [31:0] plan_data [2];
    logic [2:0] plan_read_slot [READ_PORTS];
    logic [2:0] plan_read_word [READ_PORTS];

    logic       now_test;
    logic       now_write [2];
    logic       now_whole [2];
    logic [2:0] now_slot  [2];
    logic [5:0] now_position [2];
    logic [3:0] now_chip  [2];
    logic [31:0] now_data [2];
    logic [2:0] now_read_slot [READ_PORTS];
    logic [2:0] now_read_word [READ_PORTS];

    logic       last_write [2];
    logic       last_whole [2];
    logic [2:0] last_slot  [2];
    logic [2:0] last_word  [2];

    // ------------------------------------------------------------------
    // Results and coverage
    // ------------------------------------------------------------------
    int cycles;
    int compares;
    int mismatches;
    int disturbed;
    int old_seen  [2][READ_PORTS][2];
    int new_seen  [2][READ_PORTS][2];
    int word_done [SLOTS][WORDS][2];
    int chip_done [SLOTS][CHIPS];
    int dual_writes;
    int slot_neighbours;
    int gated_writes;
    int reset_writes;
    int holes;

    // ------------------------------------------------------------------
    // Model access
    // ------------------------------------------------------------------
    function automatic logic [31:0] model_word(int slot, int word);
        logic [31:0] value;
        for (int k = 0; k < 8; k++)
            value[4*k +: 4] = model_chip[slot][8*word + k];
        return value;
    endfunction

    function automatic logic [31:0] model_mask(int slot, int word);
        logic [31:0] mask;
        for (int k = 0; k < 8; k++)
            mask[4*k +: 4] = model_sure[slot][8*word + k] ? 4'hF : 4'h0;
        return mask;
    endfunction

    function automatic void model_clear();
        for (int s = 0; s < SLOTS; s++)
            for (int m = 0; m < CHIPS; m++) begin
                model_chip[s][m] = 4'd0;
                model_sure[s][m] = 1'b1;
            end
    endfunction

    // ------------------------------------------------------------------
    // Plan of a cycle
    // ------------------------------------------------------------------
    function automatic void plan_idle();
        plan_test = 1'b0;
        for (int p = 0; p < 2; p++) begin
            plan_write[p]    = 1'b0;
            plan_whole[p]    = random32() % 2 == 0;
            plan_slot[p]     = 2'(random32());
            plan_position[p] = 6'(random_below(CHIPS));
            plan_chip[p]     = 4'(random32());
            plan_data[p]     = random32();
        end
        for (int r = 0; r < READ_PORTS; r++) begin
            plan_read_slot[r] = 3'(random_below(SLOTS));
            plan_read_word[r] = 3'(random_below(WORDS));
        end
    endfunction

    // chip value that differs from the one held, so each write is visible
    function automatic logic [3:0] fresh_chip(int slot, int position);
        return model_chip[slot][position] ^ 4'(1 + random_below(15));
    endfunction

    function automatic logic [31:0] fresh_word(int slot, int word);
        logic [31:0] value;
        value = random32();
        for (int k = 0; k < 8; k++) begin
            int roll = random_below(4);
            if (value[4*k +: 4] == model_chip[slot][8*word + k] && roll != 0)
                value[4*k +: 4] = ~value[4*k +: 4];
        end
        return value;
    endfunction

    // chip write: don't-care data bus randomised
    function automatic void plan_chip_write(int port, int slot_low, int position);
        int slot = 4 * port + slot_low;
        plan_write[port]    = 1'b1;
        plan_whole[port]    = 1'b0;
        plan_slot[port]     = 2'(slot_low);
        plan_position[port] = 6'(position);
        plan_chip[port]     = fresh_chip(slot, position);
        plan_data[port]     = random32();
    endfunction

    // word write: position carries the word, chip bus randomised
    function automatic void plan_word_write(int port, int slot_low, int word);
        int slot = 4 * port + slot_low;
        plan_write[port]    = 1'b1;
        plan_whole[port]    = 1'b1;
        plan_slot[port]     = 2'(slot_low);
        plan_position[port] = 6'(8 * word);
        plan_chip[port]     = 4'(random32());
        plan_data[port]     = fresh_word(slot, word);
    endfunction

    function automatic void plan_random_write(int port);
        int whole    = random_below(3);
        int slot_low = random_below(4);
        int position = random_below(CHIPS);
        if (whole == 0)
            plan_word_write(port, slot_low, position / 8);
        else
            plan_chip_write(port, slot_low, position);
    endfunction

    function automatic void plan_read(int port, int slot, int word);
        plan_read_slot[port] = 3'(slot);
        plan_read_word[port] = 3'(word);
    endfunction

    function automatic int plan_full_slot(int port);
        return 4 * port + int'(plan_slot[port]);
    endfunction

    function automatic int plan_word_of(int port);
        return int'(plan_position[port]) / 8;
    endfunction

    // ------------------------------------------------------------------
    // One clock cycle
    // ------------------------------------------------------------------
    // The plan is driven from the clock edge like a flop output, the read
    // data are compared at the next edge and the writes then enter the
    // model.
    task automatic drive_plan();
        test_enable <= plan_test;
        for (int p = 0; p < 2; p++) begin
            write_enable[p]          <= plan_write[p];
            write_word[p]            <= plan_whole[p];
            write_slot[2*p +: 2]     <= plan_slot[p];
            write_position[6*p +: 6] <= plan_position[p];
            write_chip[4*p +: 4]     <= plan_chip[p];
            write_data[32*p +: 32]   <= plan_data[p];
            now_write[p]    = plan_write[p];
            now_whole[p]    = plan_whole[p];
            now_slot[p]     = 3'(plan_full_slot(p));
            now_position[p] = plan_position[p];
            now_chip[p]     = plan_chip[p];
            now_data[p]     = plan_data[p];
        end
        for (int r = 0; r < READ_PORTS; r++) begin
            read_slot[3*r +: 3] <= plan_read_slot[r];
            read_word[3*r +: 3] <= plan_read_word[r];
            now_read_slot[r] = plan_read_slot[r];
            now_read_word[r] = plan_read_word[r];
        end
        now_test = plan_test;
    endtask

    function automatic void report_mismatch(int port, logic [31:0] seen, logic [31:0] expected,
                                            logic [31:0] mask);
        string when = "";
        for (int p = 0; p < 2; p++) begin
            if (now_write[p] && now_slot[p] == now_read_slot[port] && now_position[p][5:3] == now_read_word[port])
                when = {when, $sformatf(", write port %0d writes it this cycle", p)};
            if (last_write[p] && last_slot[p] == now_read_slot[port] && last_word[p] == now_read_word[port])
                when = {when, $sformatf(", write port %0d wrote it last cycle", p)};
        end
        mismatches++;
        if (mismatches <= PRINT_MAX)
            $error("cycle %0d read port %0d slot %0d word %0d: read %08h, expected %08h (mask %08h%0s)",
                   cycles, port, now_read_slot[port], now_read_word[port], seen, expected, mask, when);
    endfunction

    function automatic void check_reads();
        for (int r = 0; r < READ_PORTS; r++) begin
            int          slot     = now_read_slot[r];
            int          word     = now_read_word[r];
            logic [31:0] seen     = read_data[32*r +: 32];
            logic [31:0] expected = model_word(slot, word);
            logic [31:0] mask     = model_mask(slot, word);
            compares++;
            if ((seen & mask) !== (expected & mask))
                report_mismatch(r, seen, expected, mask);
            if ((seen & ~mask) != (expected & ~mask))
                disturbed++;

            // pair coverage
            for (int p = 0; p < 2; p++) begin
                int kind;
                if (now_write[p] && int'(now_slot[p]) == slot && int'(now_position[p]) / 8 == word) begin
                    kind = now_whole[p] ? 1 : 0;
                    old_seen[p][r][kind]++;
                end
                if (now_write[p] && int'(now_slot[p]) == slot && int'(now_position[p]) / 8 != word)
                    slot_neighbours++;
                if (last_write[p] && last_slot[p] == 3'(slot) && last_word[p] == 3'(word)) begin
                    kind = last_whole[p] ? 1 : 0;
                    new_seen[p][r][kind]++;
                end
            end
        end
    endfunction

    function automatic void commit_writes();
        logic written [SLOTS][CHIPS];
        for (int s = 0; s < SLOTS; s++)
            for (int m = 0; m < CHIPS; m++)
                written[s][m] = 1'b0;

        for (int p = 0; p < 2; p++) begin
            last_write[p] = now_write[p] && rst_n;
            last_whole[p] = now_whole[p];
            last_slot[p]  = now_slot[p];
            last_word[p]  = 3'(int'(now_position[p]) / 8);
            if (!now_write[p])
                continue;
            if (!rst_n) begin
                reset_writes++;
                continue;
            end
            if (now_test)
                gated_writes++;
            if (now_whole[p]) begin
                int word = int'(now_position[p]) / 8;
                for (int k = 0; k < 8; k++) begin
                    model_chip[now_slot[p]][8*word + k] = now_data[p][4*k +: 4];
                    model_sure[now_slot[p]][8*word + k] = 1'b1;
                    written[now_slot[p]][8*word + k]    = 1'b1;
                end
                word_done[now_slot[p]][word][1]++;
            end else begin
                model_chip[now_slot[p]][now_position[p]] = now_chip[p];
                model_sure[now_slot[p]][now_position[p]] = 1'b1;
                written[now_slot[p]][now_position[p]]    = 1'b1;
                word_done[now_slot[p]][int'(now_position[p]) / 8][0]++;
                chip_done[now_slot[p]][now_position[p]]++;
            end
        end
        if (now_write[0] && now_write[1] && rst_n)
            dual_writes++;

        if (now_test && rst_n)
            for (int s = 0; s < SLOTS; s++)
                for (int m = 0; m < CHIPS; m++)
                    if (!written[s][m])
                        model_sure[s][m] = 1'b0;
    endfunction

    logic checking = 1'b0;
    event cycle_done;

    always @(posedge clk) begin
        if (checking) begin
            check_reads();
            commit_writes();
            cycles++;
        end
        -> cycle_done;
    end

    task automatic cycle();
        drive_plan();
        checking = 1'b1;
        @(cycle_done);
    endtask

    // ------------------------------------------------------------------
    // Test steps
    // ------------------------------------------------------------------
    // every word seen by every read port
    task automatic read_everything();
        for (int step = 0; step < SLOTS * WORDS; step++) begin
            plan_idle();
            for (int r = 0; r < READ_PORTS; r++) begin
                int index = (step + 8 * r) % (SLOTS * WORDS);
                plan_read(r, index / WORDS, index % WORDS);
            end
            cycle();
        end
    endtask

    // word writes over every slot, both ports together
    task automatic fill_everything(logic gated);
        for (int slot_low = 0; slot_low < 4; slot_low++)
            for (int word = 0; word < WORDS; word++) begin
                plan_idle();
                plan_test = gated;
                plan_word_write(0, slot_low, word);
                plan_word_write(1, slot_low, word);
                plan_read(0, slot_low, word);
                plan_read(1, 4 + slot_low, word);
                cycle();
            end
    endtask

    // write in cycle t, read of the same word in t and t + 1
    task automatic port_pairs();
        for (int kind = 0; kind < 2; kind++)
            for (int port = 0; port < 2; port++)
                for (int reader = 0; reader < READ_PORTS; reader++)
                    for (int slot_low = 0; slot_low < 4; slot_low++)
                        for (int word = 0; word < WORDS; word++) begin
                            int slot  = 4 * port + slot_low;
                            int other = 1 - port;
                            int spare;

                            plan_idle();
                            if (kind == 1)
                                plan_word_write(port, slot_low, word);
                            else
                                plan_chip_write(port, slot_low, 8 * word + random_below(8));
                            if (random32() % 2 == 0)
                                plan_random_write(other);
                            plan_read(reader, slot, word);
                            spare = (reader + 1) % READ_PORTS;
                            plan_read(spare, slot, (word + 1 + random_below(WORDS - 1)) % WORDS);
                            if (plan_write[other]) begin
                                spare = (reader + 2) % READ_PORTS;
                                plan_read(spare, plan_full_slot(other), plan_word_of(other));
                            end
                            cycle();

                            plan_idle();
                            if (random32() % 2 == 0)
                                plan_random_write(other);
                            plan_read(reader, slot, word);
                            cycle();
                        end
    endtask

    // chip writes at every position of every slot, both ports together
    task automatic chip_sweep();
        for (int slot_low = 0; slot_low < 4; slot_low++)
            for (int position = 0; position < CHIPS; position++) begin
                int word = position / 8;
                int turn = position % READ_PORTS;

                plan_idle();
                plan_chip_write(0, slot_low, position);
                plan_chip_write(1, slot_low, (position + 17) % CHIPS);
                plan_read(turn, slot_low, word);
                plan_read((turn + 1) % READ_PORTS, 4 + slot_low, ((position + 17) % CHIPS) / 8);
                plan_read((turn + 2) % READ_PORTS, slot_low, (word + 1) % WORDS);
                plan_read((turn + 3) % READ_PORTS, 4 + slot_low, (word + 3) % WORDS);
                cycle();

                plan_idle();
                plan_read(turn, slot_low, word);
                plan_read((turn + 1) % READ_PORTS, 4 + slot_low, ((position + 17) % CHIPS) / 8);
                plan_read((turn + 2) % READ_PORTS, slot_low, word);
                plan_read((turn + 3) % READ_PORTS, 4 + slot_low, ((position + 17) % CHIPS) / 8);
                cycle();
            end
    endtask

    // random traffic, reads biased to the words being written
    task automatic random_traffic(int count, int gating);
        for (int step = 0; step < count; step++) begin
            plan_idle();
            if (gating == 1)
                plan_test = 1'b1;
            else if (gating == 2)
                plan_test = random32() % 2 == 0;
            for (int p = 0; p < 2; p++)
                if (random32() % 10 < 7)
                    plan_random_write(p);
            for (int r = 0; r < READ_PORTS; r++) begin
                int pick;
                int p;
                pick = random_below(10);
                p    = random_below(2);
                if (pick < 3 && plan_write[p])
                    plan_read(r, plan_full_slot(p), plan_word_of(p));
                else if (pick < 6 && last_write[p])
                    plan_read(r, last_slot[p], last_word[p]);
            end
            cycle();
        end
    endtask

    // asynchronous reset in mid-cycle, writes held off while it lasts
    task automatic reset_check();
        plan_idle();
        cycle();
        #(period_ns / 4.0);
        rst_n = 1'b0;
        model_clear();
        for (int step = 0; step < 3; step++) begin
            plan_idle();
            plan_random_write(0);
            plan_random_write(1);
            cycle();
        end

        plan_idle();
        drive_plan();
        @(negedge clk);
        rst_n = 1'b1;
        @(cycle_done);
        read_everything();
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    initial begin
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
        if (random_state == 0)
            random_state = 32'h1;

        for (int p = 0; p < 2; p++) begin
            last_write[p] = 1'b0;
            last_whole[p] = 1'b0;
            last_slot[p]  = 3'd0;
            last_word[p]  = 3'd0;
        end
        model_clear();
        test_enable    = 1'b0;
        write_enable   = '0;
        write_word     = '0;
        write_slot     = '0;
        write_position = '0;
        write_chip     = '0;
        write_data     = '0;
        read_slot      = '0;
        read_word      = '0;

        // a real falling edge, so that every flop sees its reset
        #(period_ns / 4.0);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(cycle_done);

        // contents after reset
        read_everything();

        // directed collisions
        port_pairs();
        chip_sweep();
        fill_everything(1'b0);
        read_everything();

        // random traffic
        random_traffic(6000, 0);

        // clock gates forced open, then functional again
        random_traffic(400, 1);
        random_traffic(400, 2);
        fill_everything(1'b0);
        read_everything();
        random_traffic(1000, 0);
        fill_everything(1'b1);
        read_everything();
        random_traffic(400, 2);
        fill_everything(1'b0);
        random_traffic(1000, 0);

        reset_check();
        random_traffic(1000, 0);

        finish_bench();
    end

    // ------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------
    initial begin
        #(period_ns * 100000.0);
        $error("watchdog: bench did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------
    function automatic void coverage_hole(string what);
        holes++;
        $error("coverage hole: %s", what);
    endfunction

    task automatic finish_bench();
        for (int p = 0; p < 2; p++)
            for (int r = 0; r < READ_PORTS; r++)
                for (int kind = 0; kind < 2; kind++) begin
                    if (old_seen[p][r][kind] == 0)
                        coverage_hole($sformatf("write port %0d %s write with read port %0d in the same cycle",
                                                p, kind ? "word" : "chip", r));
                    if (new_seen[p][r][kind] == 0)
                        coverage_hole($sformatf("write port %0d %s write with read port %0d in the next cycle",
                                                p, kind ? "word" : "chip", r));
                end
        for (int s = 0; s < SLOTS; s++) begin
            for (int w = 0; w < WORDS; w++)
                for (int kind = 0; kind < 2; kind++)
                    if (word_done[s][w][kind] == 0)
                        coverage_hole($sformatf("slot %0d word %0d %s write", s, w, kind ? "word" : "chip"));
            for (int m = 0; m < CHIPS; m++)
                if (chip_done[s][m] == 0)
                    coverage_hole($sformatf("slot %0d position %0d chip write", s, m));
        end
        if (dual_writes == 0)
            coverage_hole("both write ports in one cycle");
        if (slot_neighbours == 0)
            coverage_hole("read of another word of the slot being written");
        if (gated_writes == 0)
            coverage_hole("writes with test_enable high");
        if (reset_writes == 0)
            coverage_hole("writes held off in reset");

        $display("softchip_rf_tb: seed %0d, %0d cycles, %0d reads compared, %0d mismatches",
                 seed, cycles, compares, mismatches);
        $display("softchip_rf_tb: %0d writes with both ports, %0d with test_enable high, %0d reads of a disturbed word",
                 dual_writes, gated_writes, disturbed);
        if (mismatches == 0 && holes == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

endmodule
