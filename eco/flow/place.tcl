# ----------------------------------------------------------------------
# place.tcl
# Legal places for the new cells beside their unit
# ----------------------------------------------------------------------
# The patch put each new cell at the mean of the cells it connects to;
# the start's cells are locked while the placer legalizes around them
source [file join [file dirname [info script]] eco_common.tcl]

load_checkpoint 1_patch 1

set block [ord::get_db_block]

file copy -force $build_dir/1_patch_cells.txt $build_dir/2_place_cells.txt
set new_cell_list $build_dir/2_place_cells.txt
set new_cells [read_new_cells]

remove_fillers

set start_places {}
set wanted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} {
        dict set wanted $name [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        dict set start_places $name [$inst getLocation]
        $inst setPlacementStatus LOCKED
    }
}

detailed_placement

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------
# Repair of the new logic on placement wires
# ----------------------------------------------------------------------
estimate_parasitics -placement
set setup_placed [through_new max]
set changed [repair_new_logic]
estimate_parasitics -placement
set setup_repaired [through_new max]

set nets {}
set listing [open $build_dir/1_patch_nets.txt]
foreach name [split [read $listing] \n] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} { dict set nets $name 1 }
}
close $listing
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

set dbu [$block getDbUnitsPerMicron]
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
puts $report "cells changed by repair:  [llength $changed]"
puts $report [format "setup through new cells:  %.3f placed, %.3f repaired" $setup_placed $setup_repaired]
puts $report [format "mean shift from the first place: %.1f um, largest %.1f um" \
    [expr {[dict size $wanted] ? $total / [dict size $wanted] : 0}] $worst]
close $report

report_timing_summary 2_place

save_checkpoint 2_place
