# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, then setup and hold repair
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_3_place_repair
run_hook cts

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    global buffer_masters
    set name [[$inst getMaster] getName]
    if {![dict exists $buffer_masters $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    return [dict get $buffer_masters $name]
}
set buffer_masters {}

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------
# The builder would give the SRAMs a tree of their own, clocked apart
# from the flops around them; they leave the clock net for the build and
# hang on a nearby leaf of the register tree after it
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set pin [$inst findITerm A_CLK]
        dict set sram_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

estimate_parasitics -placement

clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -balance_levels

proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set reads_flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } else {
                set reads_flops 1
            }
        }
        if {$reads_flops} { lappend leaves $net }
    }
    return $leaves
}

proc readers {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

set report [open $build_dir/reports/4_cts_srams.rpt w]
dict for {sram root} $sram_clocks {
    set box [[$sram findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        if {[readers $net] >= $cts_fanout_limit} continue
        lassign [center [[$net getFirstOutput] getInst]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of [$root getName] has room for [$sram getName]" }
    [$sram findITerm A_CLK] connect $best
    puts $report [format "%-45s %-30s %8.1f um" [$sram getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
close $report

# A gated clock of a few flops can be left without a buffer, which
# sign-off reads as a missing tree
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { set buffered 1 }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell [lindex $cts_buffers 0] -net [$net getName] \
            -buffer_name gated_clock_buffer_$index -net_name gated_clock_net_$index
        incr index
    }
}

# ----------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/4_cts_check_placement.rpt

global_connect

estimate_parasitics -placement
report_timing_summary 4_cts
report_clock_skew > $build_dir/reports/4_cts_skew.rpt
report_clock_latency >> $build_dir/reports/4_cts_skew.rpt

save_checkpoint 4_cts
