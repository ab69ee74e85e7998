// ----------------------------------------------------------------------
// job_kind.sv
// Job kind behind the active flag
// ----------------------------------------------------------------------
    always @(*) begin
        job_kind_cover: assert (!job_active_original || job_kind_original == job_kind_mutant);
    end
