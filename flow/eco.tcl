# ----------------------------------------------------------------------
# eco.tcl
# Scripted timing ECO on the routed database
# ----------------------------------------------------------------------
# Edits come from ECO_EDITS, a Tcl file of netlist commands; without it
# the round repairs only the setup and hold misses on extracted wires
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 6_finish 1
run_hook eco

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_eco_before.spef
read_spef $build_dir/7_eco_before.spef
report_timing_summary 7_eco_before

remove_fillers
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
global_route -start_incremental

# Only new and resized cells may move
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
} else {
    if {[worst_slack -max] < 0} { repair_timing -setup -setup_margin 0 -skip_pin_swap }
    if {[worst_slack -min] < 0} { repair_timing -hold -hold_margin 0 }
}

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend touched $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed or moved are routed anew
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_drc_iters -output_drc $build_dir/reports/7_eco_drc.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/7_eco_check_placement.rpt

set report [open $build_dir/reports/7_eco_changes.rpt w]
puts $report "cells added or resized: [llength $touched]"
foreach inst $touched {
    puts $report [format "%-60s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $report

save_checkpoint 7_eco
write_verilog $build_dir/7_eco.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_timing_summary 7_eco
