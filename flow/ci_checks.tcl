# ----------------------------------------------------------------------
# ci_checks.tcl
# Constraint, placement and supply checks on the placed block
# ----------------------------------------------------------------------
# Exits 1 on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro, an illegal cell or an unconnected supply
source [file join [file dirname [info script]] common.tcl]

set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "3_3_place_repair"}]
set sdc        [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : $flow_sdc}]
set failures   {}
set report     [open $build_dir/reports/ci_checks_[file rootname [file tail $sdc]].rpt w]

proc fail {what detail} {
    global failures report
    lappend failures $what
    puts $report "FAIL $what"
    puts $report $detail
}

load_libraries
read_db $build_dir/$checkpoint.odb
source $rc_script
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# One mode a session, as constraints of an earlier file would linger
set ::clock_tree_built 0
with_output_to_variable messages { read_sdc $sdc }
set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|does nothing|matches nothing|\[ERROR}]
if {[llength $unmatched]} {
    fail "constraint that matches nothing in $sdc" [join $unmatched \n]
}
with_output_to_variable setup { check_setup -verbose }
if {[string trim $setup] ne ""} {
    fail "check_setup in $sdc" $setup
}

with_output_to_variable open_ends { report_checks -unconstrained -path_delay max -format end -group_path_count 10 }
if {[regexp -nocase {unconstrained} $open_ends]} {
    fail "unconstrained endpoints" $open_ends
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
set core [$block getCoreArea]
set grid [micron 0.005]
set boxes {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        fail "macro $name not fixed" [$inst getPlacementStatus]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name outside the core" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name off the manufacturing grid" "$x $y"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name turned [$inst getOrient]" ""
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macros $name and $other overlap" ""
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------
with_output_to_variable placement { check_placement -verbose }
if {[regexp {\[ERROR|violation} $placement]} {
    fail "placement" $placement
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    fail "unconnected supply pins" [join [lrange $open_supplies 0 49] \n]
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid $net" $message
    }
}

puts $report [expr {[llength $failures] ? "FAILED [llength $failures]" : "PASSED"}]
close $report
if {[llength $failures]} {
    puts "ci checks failed: [join $failures {; }]"
    exit 1
}
puts "ci checks passed"
