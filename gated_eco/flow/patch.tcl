# ----------------------------------------------------------------------
# patch.tcl
# Snapshot resets tied off, the status request's settle chain added and
# the ID read changed
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_checkpoint 0_base 1
source $::env(GEC_EDIT_DATA)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

remove_fillers

set new_cells {}
set removed {}
set changed_nets {}

proc new_cell {master name x y} {
    global db block new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

proc new_net {name} {
    global block changed_nets
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend changed_nets $name
    return $net
}

proc inst_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in the start" }
    return $inst
}

proc reconnect {iterm net} {
    global changed_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend changed_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
}

proc centre {insts} {
    set xs 0
    set ys 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

# ----------------------------------------------------------------------
# Snapshot registers without reset
# ----------------------------------------------------------------------
# Every kit flop has a reset pin, so the registers keep their cells and
# their reset pins go to a tie cell. The registers on one reset net sit
# together, so each such group gets one tie cell at its centre.
set group 0
foreach {net_name names} $reset_groups {
    set registers [lmap name $names { inst_of $name }]
    lassign [centre $registers] x y
    set tie [new_cell sg13g2_tiehi ${eco_prefix}reset_tie_$group $x $y]
    set high [new_net ${eco_prefix}reset_high_$group]
    [$tie findITerm L_HI] connect $high
    foreach register $registers {
        set pin [$register findITerm RESET_B]
        if {[[$pin getNet] getName] ne $net_name} { error "[$register getName] is not on $net_name" }
        reconnect $pin $high
    }
    incr group
}

# A register that held its value complemented under its reset to 1 now
# holds the true value, as in the 2.2 netlist: an inverter at D, and one
# ahead of the logic that Q feeds, while the scan path keeps Q itself
set index 0
foreach {name loads} $complemented {
    set register [inst_of $name]
    lassign [centre [list $register]] x y
    set pin [$register findITerm D]
    set inverter [new_cell sg13g2_inv_1 ${eco_prefix}snapshot_d_inv_$index $x $y]
    set true_d [new_net ${eco_prefix}snapshot_d_$index]
    [$inverter findITerm A] connect [$pin getNet]
    [$inverter findITerm Y] connect $true_d
    reconnect $pin $true_d

    set q [[$register findITerm Q] getNet]
    set sinks [lmap load $loads { inst_of [lindex $load 0] }]
    lassign [centre $sinks] x y
    set inverter [new_cell sg13g2_inv_1 ${eco_prefix}snapshot_q_inv_$index $x $y]
    set held_q [new_net ${eco_prefix}snapshot_q_$index]
    [$inverter findITerm A] connect $q
    [$inverter findITerm Y] connect $held_q
    lappend changed_nets [$q getName]
    foreach load $loads {
        lassign $load cell pin_name
        reconnect [[inst_of $cell] findITerm $pin_name] $held_q
    }
    incr index
}

# Reset buffers left without a load are removed, up the tree
proc unloaded {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

set pending [lsort -unique $changed_nets]
while {[llength $pending]} {
    set following {}
    foreach name $pending {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![unloaded $net]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} { error "[$driver getName] ($master) drives nothing now" }
            set input [[$driver findITerm A] getNet]
            lappend removed [list [$driver getName] $master "reset buffer left without a load"]
            odb::dbInst_destroy $driver
            lappend following [$input getName]
        }
        odb::dbNet_destroy $net
    }
    set pending [lsort -unique $following]
}

# ----------------------------------------------------------------------
# Bus read of ID
# ----------------------------------------------------------------------
# A bit that falls to 0 loses the OR term of the address-0 decode, with
# that pin tied low; a bit that rises to 1 gets the decode ORed into its
# term ahead of the read qualifier
set decode [$block findNet $id_decode]
set index 0
foreach tie_pin $id_ties {
    lassign $tie_pin name pin
    set gate [inst_of $name]
    set location [$gate getLocation]
    set tie [new_cell sg13g2_tielo ${eco_prefix}id_tie_$index {*}$location]
    set low [new_net ${eco_prefix}id_low_$index]
    [$tie findITerm L_LO] connect $low
    reconnect [$gate findITerm $pin] $low
    incr index
}

set index 0
foreach insert $id_inserts {
    lassign $insert name pin term_name
    set gate [inst_of $name]
    set term [$block findNet $term_name]
    set location [$gate getLocation]
    set cell [new_cell sg13g2_or2_1 ${eco_prefix}id_or_$index {*}$location]
    set joined [new_net ${eco_prefix}id_term_$index]
    [$cell findITerm A] connect $term
    [$cell findITerm B] connect $decode
    [$cell findITerm X] connect $joined
    lappend changed_nets $term_name $id_decode
    reconnect [$gate findITerm $pin] $joined
    incr index
}

# ----------------------------------------------------------------------
# Settle chain of the status request
# ----------------------------------------------------------------------
# Three flops after core_ready, beside it on its clock and reset nets.
# The request's next state, the complemented acknowledge, is ANDed with
# OR(request, settled), and the snapshot's load enable with settled.
set anchor    [inst_of $settle_anchor]
set clock_net [[$anchor findITerm CLK] getNet]
set reset_net [[$anchor findITerm RESET_B] getNet]
set previous  [[$anchor findITerm Q] getNet]
lassign [centre [list $anchor]] x y
lappend changed_nets [$clock_net getName] [$reset_net getName] [$previous getName]
set added_registers {}
set index 0
foreach {name master} $settle_registers {
    # Named as the netlist reader names a register of the start, with
    # the brackets escaped, so that the netlist and the parasitics agree
    set flop [new_cell $master [string map [list {[} {\[} {]} {\]}] $name] $x $y]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm D] connect $previous
    set previous [new_net ${eco_prefix}settle_$index]
    [$flop findITerm Q] connect $previous
    lappend added_registers $name
    incr index
}
set settled $previous

set request    [inst_of $settle_request]
set next_pin   [$request findITerm D]
set next_state [$next_pin getNet]
set request_q  [[$request findITerm Q] getNet]
lassign [centre [list $request]] x y
set or_cell [new_cell sg13g2_or2_1 ${eco_prefix}settle_or $x $y]
set held    [new_net ${eco_prefix}settle_held]
[$or_cell findITerm A] connect $request_q
[$or_cell findITerm B] connect $settled
[$or_cell findITerm X] connect $held
set and_cell [new_cell sg13g2_and2_1 ${eco_prefix}settle_next $x $y]
set next_new [new_net ${eco_prefix}settle_next_state]
[$and_cell findITerm A] connect $next_state
[$and_cell findITerm B] connect $held
[$and_cell findITerm X] connect $next_new
lappend changed_nets [$request_q getName] [$next_state getName]
reconnect $next_pin $next_new

set gate        [inst_of $settle_gate]
set enable_pin  [$gate findITerm GATE]
set enable      [$enable_pin getNet]
lassign [centre [list $gate]] x y
set load_cell   [new_cell sg13g2_and2_1 ${eco_prefix}settle_load $x $y]
set enable_new  [new_net ${eco_prefix}settle_load_enable]
[$load_cell findITerm A] connect $enable
[$load_cell findITerm B] connect $settled
[$load_cell findITerm X] connect $enable_new
reconnect $enable_pin $enable_new

global_connect

# ----------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------
# Every cell of the start is locked, so legalization moves only the new
# cells, each to the free site nearest its first place
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose -report_file_name $build_dir/reports/1_patch_check_placement.rpt

# ----------------------------------------------------------------------
# Lists and checkpoint
# ----------------------------------------------------------------------
set listing [open $build_dir/1_patch_cells.txt w]
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $listing [format "%-32s %-16s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $listing

set listing [open $build_dir/reports/1_patch_removed.txt w]
foreach entry $removed { puts $listing [join $entry "  "] }
close $listing

set listing [open $build_dir/reports/1_patch_added_registers.txt w]
foreach name $added_registers { puts $listing "$name  flop added by the ECO: settle chain of the status request" }
close $listing

set listing [open $build_dir/1_patch_nets.txt w]
foreach name [lsort -unique $changed_nets] {
    if {[$block findNet $name] ne "NULL"} { puts $listing $name }
}
close $listing

set report [open $build_dir/reports/1_patch.rpt w]
puts $report "registers tied high:   [expr {[llength [join [lmap {net names} $reset_groups { set names }]]]}]"
puts $report "reset tie cells:       $group"
puts $report "complemented, turned: [expr {[llength $complemented] / 2}]"
puts $report "ID pins tied low:      [llength $id_ties]"
puts $report "ID terms ORed in:      [llength $id_inserts]"
puts $report "settle registers:      [llength $added_registers]"
puts $report "settle gates:          3"
puts $report "cells added:           [llength $new_cells]"
puts $report "cells removed:         [llength $removed]"
puts $report "nets changed:          [llength [lsort -unique $changed_nets]]"
close $report

save_checkpoint 1_patch
