# ----------------------------------------------------------------------
# finish.tcl
# Antenna cure, fill, extraction and final reports
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_2_route_detail 1
run_hook finish

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
set round 0
while {[check_antennas -report_file $build_dir/reports/6_antenna_$round.rpt] > 0 && $round < 3} {
    repair_antennas $route_antenna_cell
    detailed_placement
    global_connect
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_drc_iters -output_drc $build_dir/reports/6_route_drc_$round.rpt
    incr round
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Plain fill only: the kit's decap cells break a Metal1 rule once routed
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/6_check_placement.rpt

save_checkpoint 6_finish

# ----------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_finish.spef
read_spef $build_dir/6_finish.spef

report_timing_summary 6_finish
set file $build_dir/reports/6_finish_corners.rpt
foreach corner $flow_corners {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $file
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $file
}
report_clock_skew >> $file
report_wire_length -summary >> $file
report_power -corner slow >> $file

write_verilog $build_dir/6_finish.v
write_verilog -include_pwr_gnd $build_dir/6_finish_power.v
