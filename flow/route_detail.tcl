# ----------------------------------------------------------------------
# route_detail.tcl
# Detailed routing from the global guides
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_1_route_global 1
run_hook route_detail

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
read_guides $build_dir/5_1_route_global.guide

detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -droute_end_iter $route_drc_iters \
    -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -verbose 1

check_antennas -report_file $build_dir/reports/5_2_antenna.rpt

save_checkpoint 5_2_route_detail
