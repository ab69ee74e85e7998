# ----------------------------------------------------------------------
# place_repair.tcl
# Electrical repair, legal placement and placed timing
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_2_scan_stitch
run_hook place_repair

estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
foreach tie $tie_pins {
    repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$tie] 0]
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/3_3_check_placement.rpt

global_connect

# ----------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_timing_summary 3_3_place_repair

set file $build_dir/reports/3_3_place_repair_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $file
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 3 >> $file

save_checkpoint 3_3_place_repair
write_verilog $build_dir/3_3_place_repair.v
