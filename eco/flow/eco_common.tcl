# ----------------------------------------------------------------------
# eco_common.tcl
# New cells, their paths and their repair
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

# The bars of the ECO: paths through new cells keep the setup slack of
# 1.0's worst path at the slow corner, and hold keeps its own margin
set setup_bar $::env(ECO_SETUP_BAR)
set hold_bar  $::env(ECO_HOLD_BAR)

# The router's timing read 1.0's worst setup path 0.08 ns better than
# sign-off did, so repairs keep guards above both bars
set setup_guard 0.15
set hold_guard  0.03

# At the fast corner the router's timing read the SRAMs' input hold
# 0.05 ns better than sign-off did (0.12 against 0.070 at an address
# pin), while reset and flop ends agreed. The SRAM clock pins therefore
# take that much more hold uncertainty in the stages that repair, on
# top of the constraints' 0.05 ns, and the stage reports include it.
set sram_hold_uncertainty 0.11

proc guard_sram_hold {} {
    global macros sram_hold_uncertainty
    foreach macro $macros {
        set cells [get_cells -quiet -filter "ref_name == $macro" *]
        if {![llength $cells]} continue
        set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins -of_objects $cells -filter "lib_pin_name == A_CLK"]
    }
}

set new_cell_list $build_dir/1_patch_cells.txt

proc read_new_cells {} {
    global new_cell_list
    set cells {}
    set listing [open $new_cell_list]
    foreach line [split [read $listing] \n] {
        if {[regexp {^(\S+)\s} $line -> name]} { dict set cells $name 1 }
    }
    close $listing
    return $cells
}

proc new_pins {} {
    set block [ord::get_db_block]
    set cells [read_new_cells]
    set pins {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]]} {
            lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
        }
    }
    return $pins
}

proc through_new {delay} {
    set worst ""
    foreach path [find_timing_paths -through [new_pins] -path_delay $delay -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Repair with the start's cells held, then legal places for what it
# added or resized with the start's cells locked at their places; returns the changed
# cells, which join the list of new cells. Setup is repaired up to the
# target given, and hold buffers may not take a path below the bar and
# its guard, as every path through them counts as a path of the patch.
proc repair_new_logic {setup_target} {
    global setup_bar setup_guard hold_bar hold_guard repair_slew_margin repair_cap_margin new_cell_list
    set block [ord::get_db_block]
    set cells [read_new_cells]
    set held {}
    set masters {}
    set places {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set masters $name [[$inst getMaster] getName]
        dict set places $name [$inst getLocation]
        if {![dict exists $cells $name] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }

    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    # Repair can shift a held cell by a site or two while it sizes its
    # neighbours, so every start cell is put back before legalizing
    if {[through_new max] < $setup_target} {
        repair_timing -setup -setup_margin $setup_target -remap
    }
    # A chain link that the patch moved holds no new cell, so hold is
    # judged on every end; the start's own cells stay held either way.
    # Only ends under the margin get buffers: padding the others took
    # 180 buffers for one end and cost the new paths 0.2 ns of setup.
    set hold_target [expr {$hold_bar + $hold_guard}]
    if {[through_new min] < $hold_target || [worst_slack -min] < $hold_target} {
        repair_timing -hold -hold_margin $hold_target -hold_missed_only \
            -setup_margin [expr {$setup_bar + $setup_guard}]
    }

    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            if {[dict exists $masters $name] && ![dict exists $cells $name]} {
                error "repair resized $name of the start"
            }
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells $name]} {
            $inst setLocation {*}[dict get $places $name]
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $held { $inst setDoNotTouch 0 }

    set listing [open $new_cell_list a]
    foreach inst $changed {
        if {![dict exists $cells [$inst getName]]} {
            puts $listing [format "%-70s %s" [$inst getName] [[$inst getMaster] getName]]
        }
    }
    close $listing
    return $changed
}
