// ----------------------------------------------------------------------
// history_reads.sv
// History reads answered once each
// ----------------------------------------------------------------------
    // The decision unit returns one word for each granted read of a save
    always @(*) begin
        if (save_valid) assume (save_received_original < save_issued_original);
    end
