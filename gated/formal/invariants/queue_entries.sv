// ----------------------------------------------------------------------
// queue_entries.sv
// Queue entries of pipe 0 written since reset
// ----------------------------------------------------------------------
    // Entries below the tail were written since reset, and the tail has
    // not wrapped unless all sixteen were
    wire [15:0] entry_equal;
    wire [15:0] below_tail = (16'd1 << g_queue_0_queue_tail_original) - 16'd1;
    wire [5:0]  window_end = {2'b0, g_queue_0_queue_head_original} + {1'b0, g_queue_0_queue_count_original};

    // The original keeps entry 0 in the top bits, the mutant one word an entry
    wire [63:0] entries_mutant = {g_queue_0_queue_0_mutant, g_queue_0_queue_1_mutant, g_queue_0_queue_2_mutant,
                                  g_queue_0_queue_3_mutant, g_queue_0_queue_4_mutant, g_queue_0_queue_5_mutant,
                                  g_queue_0_queue_6_mutant, g_queue_0_queue_7_mutant, g_queue_0_queue_8_mutant,
                                  g_queue_0_queue_9_mutant, g_queue_0_queue_10_mutant, g_queue_0_queue_11_mutant,
                                  g_queue_0_queue_12_mutant, g_queue_0_queue_13_mutant, g_queue_0_queue_14_mutant,
                                  g_queue_0_queue_15_mutant};

    genvar entry;
    for (entry = 0; entry < 16; entry = entry + 1) begin : compare
        assign entry_equal[entry] = g_queue_0_queue_original[4*(15-entry) +: 4] == entries_mutant[4*(15-entry) +: 4];
    end

    always @(*) begin
        queue_written: assert (&entry_equal ||
                               window_end <= {2'b0, g_queue_0_queue_tail_original} &&
                               &(entry_equal | ~below_tail));
    end
