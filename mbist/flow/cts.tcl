# ----------------------------------------------------------------------
# cts.tcl
# Clock trees of release 2.4, both SRAM clock pins on one leaf
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. gated flow gate_report.tcl]

load_checkpoint 3_3_place_repair
run_hook cts

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc readers {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

proc gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend found $inst }
    }
    return $found
}

# ----------------------------------------------------------------------
# Gates with their registers
# ----------------------------------------------------------------------
# The tree builder drives a gate as one of its sinks, so a gate that the
# placer left between its registers and the logic of its enable pulls a
# branch of the tree away from them. Each gate goes to the centre of the
# registers it clocks before the tree is built.
set report [open $build_dir/reports/4_cts_gate_moves.rpt w]
set moved_gates 0
set total_move 0.0
foreach gate [gates] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    lassign [center $gate] gx gy
    set distance [expr {(abs($gx - $x) + abs($gy - $y)) / double($dbu)}]
    set box [$gate getBBox]
    $gate setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    incr moved_gates
    set total_move [expr {$total_move + $distance}]
    puts $report [format "%-58s %4d registers  moved %8.1f um" [$gate getName] [llength $xs] $distance]
}
puts $report [format "gates moved: %d, mean move %.1f um" $moved_gates \
    [expr {$moved_gates ? $total_move / $moved_gates : 0.0}]]
close $report
detailed_placement

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------
# As in the flow's tree stage: the SRAMs leave the clock net for the
# build and hang on a nearby leaf of the register tree after it. A leaf
# here drives registers of the free clock alone, since a net that also
# drives gates stands above the leaf level.
# Both clock pins of a macro, A_CLK and A_BIST_CLK, are on the one
# clock net and go to the same leaf, since the macro's timing arcs start
# at A_CLK alone
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set pin [$inst findITerm A_CLK]
        set bist_pin [$inst findITerm A_BIST_CLK]
        if {[$bist_pin getNet] ne [$pin getNet]} {
            error "[$inst getName]: A_BIST_CLK is not on the net of A_CLK"
        }
        dict set sram_clocks $inst [$pin getNet]
        $pin disconnect
        $bist_pin disconnect
    }
}

estimate_parasitics -placement

# The builder balances each gate's branch against the rest of the tree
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
        set drives_gates 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[gate_report_is_buffer $inst]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                set drives_gates 1
            } else {
                set reads_flops 1
            }
        }
        if {$reads_flops && !$drives_gates} { lappend leaves $net }
    }
    return $leaves
}

set report [open $build_dir/reports/4_cts_srams.rpt w]
dict for {sram root} $sram_clocks {
    set box [[$sram findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} continue
        if {[readers $net] >= $cts_fanout_limit} continue
        lassign [center $driver] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of [$root getName] has room for [$sram getName]" }
    [$sram findITerm A_CLK] connect $best
    [$sram findITerm A_BIST_CLK] connect $best
    puts $report [format "%-45s %-30s %8.1f um" [$sram getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $report

# ----------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------
# A gate whose registers the builder left on the gate's own output has
# no tree below it. It is listed and stops the stage, since a buffer put
# under it afterwards would stand outside the balanced tree.
set unbuffered {}
foreach gate [gates] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [gate_report_is_buffer [$iterm getInst]]} { set buffered 1 }
    }
    if {!$buffered} { lappend unbuffered [$gate getName] }
}
if {[llength $unbuffered]} {
    error "clock gates without a tree below them: $unbuffered"
}

# ----------------------------------------------------------------------
# Tree wires across SRAMs
# ----------------------------------------------------------------------
# In 2.0 some tree buffers stood across an SRAM from their driver, and
# their wires ran round it; here they are only counted, for the record
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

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

proc across_macro {from to} {
    lassign [center $from] x0 y0
    lassign [center $to] x1 y1
    set first  [expr {[run_blocked $x0 $y0 $x1 $y0] || [run_blocked $x1 $y0 $x1 $y1]}]
    set second [expr {[run_blocked $x0 $y0 $x0 $y1] || [run_blocked $x0 $y1 $x1 $y1]}]
    return [expr {$first && $second}]
}

set report [open $build_dir/reports/4_cts_across.rpt w]
set across 0
foreach inst [$block getInsts] {
    if {![gate_report_is_buffer $inst] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[$sink isBlock] || ![across_macro $inst $sink]} continue
        incr across
        lassign [center $inst] x0 y0
        lassign [center $sink] x1 y1
        puts $report [format "%-36s drives %-44s across an SRAM, %8.1f um" [$inst getName] [$sink getName] \
            [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
    }
}
puts $report "tree sinks across an SRAM from their driver: $across"
close $report

# ----------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/4_cts_check_placement.rpt

global_connect

estimate_parasitics -placement
report_timing_summary 4_cts
report_clock_skew > $build_dir/reports/4_cts_skew.rpt
report_clock_latency >> $build_dir/reports/4_cts_skew.rpt
report_clock_gates $build_dir/reports/4_cts_gates.rpt
set report [open $build_dir/reports/4_cts_gates.rpt a]
puts $report "hold repair cells added: $hold_cells"
close $report

save_checkpoint 4_cts
