// ----------------------------------------------------------------------
// lane_sums.sv
// Correlator sums before the first group
// ----------------------------------------------------------------------
    // The first group of a window loads every sum without reading one
    always @(*) begin
        step_copies: assert (accumulate_original == (data_step_original >= 3'd2) &&
                             first_group_original == (data_step_original == 3'd2));
        step_order: assert ((data_step_original != 3'd0 || read_step_original <= 3'd1) &&
                            (data_step_original != 3'd1 || read_step_original == 3'd2));
        sums_cover: assert (data_step_original < 3'd3 && !result_valid_original ||
                            sums_original == sums_mutant);
    end
