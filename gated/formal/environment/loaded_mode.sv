// ----------------------------------------------------------------------
// loaded_mode.sv
// Mode field of the loaded state word
// ----------------------------------------------------------------------
    // One of the six codes; this holds only for words that the block
    // itself saved
    always @(*) begin
        if (state_load[1]) assume (state_in[66:64] <= 3'd5);
    end
