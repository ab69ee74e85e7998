// ----------------------------------------------------------------------
// state_word.sv
// State word moved from word 4 to word 6
// ----------------------------------------------------------------------
    // Word 6 of a channel is free, so the move is one to one
    wire [2:0] moved_word = sync_address_original[2:0] == 3'd4 ? 3'd6 : sync_address_original[2:0];

    // One channel, chosen freely, stands for all
    (* anyconst *) reg [4:0] watched;
    reg  watched_written;
    wire watched_access = sync_request_original && sync_address_original == {watched, 3'd4};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            watched_written <= 1'b0;
        else if (watched_access && sync_write_original)
            watched_written <= 1'b1;
    end

    // Records that may start a state read
    wire visit_0_low  = g_visit_0_has_context_original[0] && {g_visit_0_channel_original[7:4], 1'b0} == watched;
    wire visit_0_high = g_visit_0_has_context_original[1] && {g_visit_0_channel_original[3:0], 1'b0} == watched;
    wire visit_1_low  = g_visit_1_has_context_original[0] && {g_visit_1_channel_original[7:4], 1'b1} == watched;
    wire visit_1_high = g_visit_1_has_context_original[1] && {g_visit_1_channel_original[3:0], 1'b1} == watched;
    wire job_reads    = job_active_original && job_context_original && job_kind_original != 2'd2 &&
                        {job_channel_original, job_pipe_original} == watched;

    always @(*) begin
        sync_address_moved: assert (sync_address_mutant == {sync_address_original[7:3], moved_word});
        word_six_free: assert (!sync_request_original || sync_address_original[2:0] != 3'd6);
        state_read_written: assert (!watched_access || sync_write_original || watched_written);

        // Written before any read
        context_written: assert (!context_valid_original[watched] || watched_written);
        visit_written: assert (!(visit_0_low || visit_0_high || visit_1_low || visit_1_high) || watched_written);
        job_written: assert (!job_reads || watched_written);
    end
