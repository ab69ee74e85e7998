# ----------------------------------------------------------------------
# place.tcl
# Places for the new cells beside their unit
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] eco_common.tcl]

load_checkpoint 1_patch 1
guard_sram_hold

set block [ord::get_db_block]

file copy -force $build_dir/1_patch_cells.txt $build_dir/2_place_cells.txt
set new_cell_list $build_dir/2_place_cells.txt
set new_cells [read_new_cells]

remove_fillers

set start_places {}
set wanted {}
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} {
        dict set wanted $name [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        dict set start_places $name [$inst getLocation]
        $inst setPlacementStatus LOCKED
    }
}

# ----------------------------------------------------------------------
# Global and detailed placement of the new cells
# ----------------------------------------------------------------------
# The start's cells are locked, so the placer spreads only the new cones
# into the free sites around them. Legalizing the patch's first places
# alone pushed whole cones up to 240 um away, into whatever room was
# left (setup -5.5 ns before repair); spread by the placer they stay
# near their unit (-0.02 ns). A density of 0.9 keeps them close, as the
# new cells take under 5% of the free area.
set eco_place_density 0.9
global_placement -density $eco_place_density -skip_io
detailed_placement

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# ----------------------------------------------------------------------
# The patch hung each new flop on nets near its first place, and the
# placer has moved it since: left there, half the new flops sat over
# 300 um from their clock leaf. Each pin is now taken from a net of the
# same root (port, clock gate or reset register) that the start's flops
# use, within reach and below the fanout limit. A clock leaf is chosen
# for the slack of the flop's paths: a later clock helps what it
# captures and costs what it launches, one for one.
set fanout_limit $cts_fanout_limit
set pin_reach    $cts_cluster_diameter
set dbu          [$block getDbUnitsPerMicron]

proc net_root {net} {
    global net_roots
    if {[dict exists $net_roots $net]} { return [dict get $net_roots $net] }
    set root "net [$net getName]"
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
            if {[$input getNet] ne "NULL"} { set root [net_root [$input getNet]] }
        } else {
            set root "cell [$inst getName]"
        }
    }
    dict set net_roots $net $root
    return $root
}

proc pin_value {inst pin property} {
    set value [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin"] $property]
    return [expr {[string is double -strict $value] ? $value : 1e9}]
}

proc net_loads {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sink_center {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [inst_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

estimate_parasitics -placement

set net_roots {}
set control_nets {}
set leaf_latency {}
set new_registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {[dict exists $new_cells [$inst getName]]} {
        lappend new_registers $inst
        continue
    }
    foreach pin {CLK RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [dict exists $control_nets $pin $net]} continue
        dict set control_nets $pin $net [list [net_root $net] [sink_center $net]]
        if {$pin eq "CLK"} { dict set leaf_latency $net [pin_value $inst CLK arrival_max_rise] }
    }
}

set pins_moved 0
foreach inst $new_registers {
    set here [inst_center $inst]
    foreach pin {CLK RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set current [$iterm getNet]] eq "NULL"} continue
        set root [net_root $current]
        if {$pin eq "CLK"} {
            set latency [pin_value $inst CLK arrival_max_rise]
            set capture [expr {min([pin_value $inst D slack_max], [pin_value $inst RESET_B slack_max])}]
            set launch  [pin_value $inst Q slack_max]
        }
        set best ""
        dict for {net data} [dict get $control_nets $pin] {
            lassign $data net_root place
            if {$net_root ne $root || ($net ne $current && [net_loads $net] >= $fanout_limit)} continue
            set gap [expr {(abs([lindex $place 0] - [lindex $here 0]) + abs([lindex $place 1] - [lindex $here 1])) / double($dbu)}]
            # Nets out of reach count only by their distance, so a flop far
            # from every net still gets the nearest; within reach a clock
            # leaf costs 1 ps for each micron of wire
            if {$gap > $pin_reach} {
                set score [expr {-1e6 - $gap}]
            } elseif {$pin eq "CLK"} {
                set shift [expr {[dict get $leaf_latency $net] - $latency}]
                set score [expr {min($capture + $shift, $launch - $shift) - 0.001 * $gap}]
            } else {
                set score [expr {-$gap}]
            }
            if {$best eq "" || $score > [lindex $best 1]} { set best [list $net $score] }
        }
        if {$best eq "" || [lindex $best 0] eq $current} continue
        $iterm disconnect
        $iterm connect [lindex $best 0]
        lappend changed_nets $current [lindex $best 0]
        incr pins_moved
    }
}

# ----------------------------------------------------------------------
# Repair of the new logic on placement wires
# ----------------------------------------------------------------------
# Routed wires took 0.3 ns more from these paths than placement
# estimates gave, so setup is repaired with that much more in hand
estimate_parasitics -placement
set setup_placed [through_new max]
set changed [repair_new_logic [expr {$setup_bar + $setup_guard + 0.3}]]
estimate_parasitics -placement
set setup_repaired [through_new max]

set nets {}
set listing [open $build_dir/1_patch_nets.txt]
foreach name [split [read $listing] \n] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} { dict set nets $name 1 }
}
close $listing
foreach net $changed_nets { dict set nets [$net getName] 1 }
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
}
set listing [open $build_dir/2_place_nets.txt w]
foreach name [lsort [dict keys $nets]] { puts $listing $name }
close $listing

check_placement -verbose -report_file_name $build_dir/reports/2_place_check.rpt

# ----------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------
set moved {}
dict for {name location} $start_places {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location} { lappend moved "$name [$inst getPlacementStatus] $location [$inst getLocation]" }
}
if {[llength $moved]} { error "[llength $moved] cells of the start moved, such as [lrange $moved 0 4]" }
set moved 0

set report [open $build_dir/reports/2_place_moves.rpt w]
set total 0.0
set worst 0.0
dict for {name location} $wanted {
    if {[$block findInst $name] eq "NULL"} continue
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set shift [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set total [expr {$total + $shift}]
    set worst [expr {max($worst, $shift)}]
}
puts $report "cells of the start moved: $moved"
puts $report "new cells placed:         [dict size $wanted]"
puts $report "register pins moved:      $pins_moved"
puts $report "cells changed by repair:  [llength $changed]"
puts $report [format "setup through new cells:  %.3f placed, %.3f repaired" $setup_placed $setup_repaired]
puts $report [format "mean shift from the first place: %.1f um, largest %.1f um" \
    [expr {[dict size $wanted] ? $total / [dict size $wanted] : 0}] $worst]
close $report

report_timing_summary 2_place

save_checkpoint 2_place
