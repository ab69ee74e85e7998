// ----------------------------------------------------------------------
// loaded_mode.sv
// Decision mode codes of pipe 1
// ----------------------------------------------------------------------
    always @(*) begin
        mode_code: assert (pipe_unit_1_mode_original <= 3'd5);
    end
