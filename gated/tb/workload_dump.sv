// ----------------------------------------------------------------------
// workload_dump.sv
// Activity of the block on a bench run, for power estimates
// ----------------------------------------------------------------------
// Bound into the top-level bench; +dump=FILE names the activity file,
// whose format follows the simulator's trace option.
module workload_dump;

    string path;

    initial begin
        if ($value$plusargs("dump=%s", path)) begin
            $dumpfile(path);
            $dumpvars(0, bintan_tb.dut);
        end
    end

endmodule

bind bintan_tb workload_dump u_workload_dump ();
