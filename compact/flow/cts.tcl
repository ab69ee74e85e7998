# ----------------------------------------------------------------------
# cts.tcl
# Clock trees of release 2.0: the flow's tree stage, then tree buffers
# that stand across an SRAM from their driver moved to a driver of the
# same level on their side
# ----------------------------------------------------------------------
# The tree builder groups cells by distance, so in the compact outline a
# buffer in the gap between the buffer pairs could be driven from inside
# a pin channel, and its wire ran out of the channel's mouth and back
# along the SRAM, over 1,100 um for one net, which made its registers
# the latest of the tree (specification section 14.7). Such a buffer is
# moved to the nearest driver of the same tree level whose wire to it
# crosses no SRAM and that has room under the fanout limit; every such
# driver lies as many levels from the root, so the balance of the tree
# is kept. Timing is then repaired again. Limited to drivers within the
# tree's buffer distance, only the two leaves moved, and setup after
# routing stayed at 0.66 ns against 0.85 ns with all four moves (run
# 021).
source [file join [file dirname [info script]] .. .. flow cts.tcl]

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { lappend macro_boxes [box_of $inst] }
}

# A straight run from one point to another passes through an SRAM
proc run_blocked {x0 y0 x1 y1} {
    global macro_boxes
    set lx [expr {min($x0, $x1)}]; set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]; set hy [expr {max($y0, $y1)}]
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$lx < $mx1 && $hx > $mx0 && $ly < $my1 && $hy > $my0} { return 1 }
    }
    return 0
}

# Both L-shaped routes between two cells pass through an SRAM
proc across_macro {from to} {
    lassign [center $from] x0 y0
    lassign [center $to] x1 y1
    set first  [expr {[run_blocked $x0 $y0 $x1 $y0] || [run_blocked $x1 $y0 $x1 $y1]}]
    set second [expr {[run_blocked $x0 $y0 $x0 $y1] || [run_blocked $x0 $y1 $x1 $y1]}]
    return [expr {$first && $second}]
}

# Tree buffers by level, from each clock port through buffers only
set level_of {}
foreach clock_port {clk hclk} {
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set level 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![is_buffer $inst] || [dict exists $level_of [$inst getName]]} continue
                dict set level_of [$inst getName] [list $clock_port $level]
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} { lappend next $out }
            }
        }
        set nets $next
        incr level
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set report [open $build_dir/reports/4_cts_across.rpt w]
set moved 0
dict for {name place} $level_of {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![dict exists $level_of [$driver getName]]} continue
    if {![across_macro $driver $inst]} continue
    set best ""
    set best_distance 0
    lassign [center $inst] x y
    dict for {other other_place} $level_of {
        if {$other_place ne [dict get $level_of [$driver getName]] || $other eq [$driver getName]} continue
        set candidate [$block findInst $other]
        set out [[$candidate getFirstOutput] getNet]
        if {$out eq "NULL" || [readers $out] >= $cts_fanout_limit} continue
        if {[across_macro $candidate $inst]} continue
        lassign [center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts $report [format "%-28s level %2d  driver %-28s  kept: no driver of its level on its side" \
            $name [lindex $place 1] [$driver getName]]
        continue
    }
    $input disconnect
    $input connect [[$best getFirstOutput] getNet]
    incr moved
    puts $report [format "%-28s level %2d  driver %-28s  moved to %-28s %8.1f um" \
        $name [lindex $place 1] [$driver getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
puts $report "moved: $moved"
close $report

if {$moved > 0} {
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
}
