# ----------------------------------------------------------------------
# route.tcl
# Incremental routes of the nets whose pins changed
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_checkpoint 2_place 1

set block [ord::get_db_block]

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -start_incremental

# The patch and the repair listed every net whose pins changed; each is cut loose and
# one pin is joined again, so the incremental router sees it as changed
set nets {}
set listing [open $build_dir/2_place_nets.txt]
foreach name [split [read $listing] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the patch is missing" }
    lappend nets $net
}
close $listing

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

foreach net $nets { reroute $net }
global_route -end_incremental -congestion_report_file $build_dir/reports/3_route_congestion.rpt

# A pin without an access point (DRT-1231) can stop the router on a net
# that was not touched; such nets are cut loose too and the route is run
# again
set drc_report $build_dir/reports/3_route_drc.rpt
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

check_antennas -report_file $build_dir/reports/3_route_antenna.rpt

set report [open $build_dir/reports/3_route_patch.rpt w]
puts $report "nets rerouted: [llength $nets]"
close $report

save_checkpoint 3_route
