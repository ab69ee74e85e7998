# ----------------------------------------------------------------------
# route.tcl
# Incremental routes of the changed nets
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_checkpoint 1_patch 1

set block [ord::get_db_block]

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -start_incremental

# Each changed net loses its wires and one pin is joined again, so that
# the incremental router takes it as changed
proc reroute {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
}

set nets {}
set listing [open $build_dir/1_patch_nets.txt]
foreach name [split [read $listing] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is missing" }
    lappend nets $net
}
close $listing

foreach net $nets { reroute $net }
global_route -end_incremental -congestion_report_file $build_dir/reports/2_route_congestion.rpt

# A pin without an access point (DRT-1231) can stop the router on a net
# that was not changed; such nets lose their wires too and the route
# runs again
set drc_report $build_dir/reports/2_route_drc.rpt
for {set round 0} {$round < 3} {incr round} {
    if {![catch {
        detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
            -droute_end_iter $route_drc_iters -output_drc $drc_report -verbose 1
    } message]} break
    set names [regexp -all -inline {net ([^ ,]+)} $message]
    if {![string match *DRT-1231* $message] || ![llength $names]} { error $message }
    foreach {_ name} $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} { reroute $net }
    }
}

# Rerouted nets can break the antenna rule again
set round 0
while {[check_antennas -report_file $build_dir/reports/2_route_antenna_$round.rpt] > 0 && $round < 3} {
    repair_antennas $route_antenna_cell
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match ANTENNA* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_drc_iters -output_drc $build_dir/reports/2_route_drc_$round.rpt
    incr round
}

set report [open $build_dir/reports/2_route.rpt w]
puts $report "nets rerouted:  [llength $nets]"
puts $report "antenna rounds: $round"
close $report

save_checkpoint 2_route
