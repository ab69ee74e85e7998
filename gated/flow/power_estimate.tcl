# ----------------------------------------------------------------------
# power_estimate.tcl
# Workload power of a placed stage, before routing
# ----------------------------------------------------------------------
# An estimate beside the gating table, not the sign-off figure: the
# typical corner, wires estimated from placement, and the activity of
# the stage's own netlist on the workload run of the bench (POWER_SAIF).
source [file join [file dirname [info script]] .. .. flow common.tcl]

set stage $::env(POWER_STAGE)
load_libraries typ
read_db $build_dir/$stage.odb
set ::clock_tree_built [expr {$stage ne "3_3_place_repair"}]
load_constraints
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

read_saif -scope bintan_tb/dut $::env(POWER_SAIF)
report_power > $build_dir/reports/power_$stage.rpt
report_power -instances [get_cells *] -digits 6 > $build_dir/reports/power_${stage}_instances.rpt
