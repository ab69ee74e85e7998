# ----------------------------------------------------------------------
# run_power.tcl
# Power of one self-test run on the final layout
# ----------------------------------------------------------------------
# The final layout at the typical corner with its extracted wires, and
# the activity of the final netlist during one run (POWER_SAIF). The
# run is not part of the workload goal.
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_libraries typ
read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/7_eco.spef

read_saif -scope mbist_power_tb/dut $::env(POWER_SAIF)
report_power > $build_dir/reports/mbist_run_power.rpt
