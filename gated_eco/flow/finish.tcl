# ----------------------------------------------------------------------
# finish.tcl
# Fill, netlists, extraction and reports of the ECO
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_checkpoint 2_route 1

# Plain fill only: the kit's decap cells break a Metal1 rule once routed
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/3_finish_check_placement.rpt

save_checkpoint 3_finish
write_verilog $build_dir/3_finish.v
write_verilog -include_pwr_gnd $build_dir/3_finish_power.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/3_finish.spef
read_spef $build_dir/3_finish.spef
report_timing_summary 3_finish

set file $build_dir/reports/3_finish_corners.rpt
file delete $file
foreach corner $flow_corners {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $file
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $file
}
