# ----------------------------------------------------------------------
# route_global.tcl
# Global routes, repair on routed wires, antennas
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_cts 1
run_hook route_global

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment

# A route without overflow writes no report, so an old one must not stand
file delete -force $build_dir/reports/5_1_congestion.rpt $build_dir/reports/5_1_congestion_incremental.rpt
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repairs move cells, so their routes are mended in place
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_incremental.rpt

repair_antennas $route_antenna_cell -iterations $route_antenna_iters
check_placement -verbose -report_file_name $build_dir/reports/5_1_check_placement.rpt
global_connect

estimate_parasitics -global_routing
report_timing_summary 5_1_route_global

write_guides $build_dir/5_1_route_global.guide
save_checkpoint 5_1_route_global
