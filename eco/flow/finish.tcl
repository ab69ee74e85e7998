# ----------------------------------------------------------------------
# finish.tcl
# Repair of the new logic, antennas, fill and views
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] eco_common.tcl]

load_checkpoint 3_route 1
guard_sram_hold

set block [ord::get_db_block]

file copy -force $build_dir/2_place_cells.txt $build_dir/4_finish_cells.txt
set new_cell_list $build_dir/4_finish_cells.txt

proc extract {name} {
    global build_dir rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
}

extract 4_finish_routed
report_timing_summary 4_finish_routed
set setup_before [through_new max]
set hold_before  [expr {min([through_new min], [worst_slack -min])}]
puts "paths through new cells: setup [format %.3f $setup_before], hold [format %.3f $hold_before]"

# ----------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------
# The start's cells are held untouched, so repair sizes and buffers only
# the new cells and the nets they drive or read; its cells then get legal
# places with the start's cells locked, and their nets are routed anew
set repaired 0
if {$setup_before < $setup_bar + $setup_guard || $hold_before < $hold_bar + $hold_guard} {
    set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
    global_route -start_incremental
    set changed [repair_new_logic [expr {$setup_bar + $setup_guard}]]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_drc_iters -output_drc $build_dir/reports/4_finish_drc.rpt
    set repaired [llength $changed]
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
set round 0
while {[check_antennas -report_file $build_dir/reports/4_antenna_$round.rpt] > 0 && $round < 3} {
    repair_antennas $route_antenna_cell
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match ANTENNA* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend before $inst
        }
    }
    detailed_placement
    foreach inst $before { $inst setPlacementStatus PLACED }
    global_connect
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_drc_iters -output_drc $build_dir/reports/4_finish_drc_$round.rpt
    incr round
}

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------
# Plain fill only: the kit's decap cells break a Metal1 rule once routed
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/4_finish_check_placement.rpt

save_checkpoint 4_finish
write_verilog $build_dir/4_finish.v
write_verilog -include_pwr_gnd $build_dir/4_finish_power.v

# ----------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------
extract 4_finish
report_timing_summary 4_finish
set file $build_dir/reports/4_finish_corners.rpt
file delete $file
foreach corner $flow_corners {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $file
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $file
    report_checks -path_delay max -corner $corner -through [new_pins] -format end -group_path_count 5 >> $file
    report_checks -path_delay min -corner $corner -through [new_pins] -format end -group_path_count 5 >> $file
}

set setup_after [through_new max]
set hold_after  [expr {min([through_new min], [worst_slack -min])}]
set report [open $build_dir/reports/4_finish_bars.rpt w]
puts $report "setup through new cells, hold of every path"
puts $report [format "routed:   setup %7.3f  hold %7.3f" $setup_before $hold_before]
puts $report [format "finished: setup %7.3f  hold %7.3f" $setup_after $hold_after]
puts $report [format "bars:     setup %7.3f  hold %7.3f" $setup_bar $hold_bar]
puts $report "cells added or resized by repair: $repaired"
puts $report "antenna rounds:                   $round"
close $report

if {$setup_after < $setup_bar || $hold_after < $hold_bar} {
    puts "WARNING: the ECO misses its bars: setup $setup_after through new cells, hold $hold_after"
}
