# ----------------------------------------------------------------------
# islands.tcl
# Spare cell islands, placed and fixed before global placement
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_checkpoint 2_3_pdn
run_hook islands

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Rows and obstacles
# ----------------------------------------------------------------------
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
}]]
set first_row  [lindex $rows 0 1]
set row_height [expr {[[$first_row getBBox] yMax] - [[$first_row getBBox] yMin]}]
set site_width [[$first_row getSite] getWidth]
set row_x0     [[$first_row getBBox] xMin]

set clearance [micron $spare_macro_clearance]
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
    foreach obstacle $::obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------
# Cells of one island
# ----------------------------------------------------------------------
# The spares of the mix, then the tie cells that hold their inputs, each
# with no more loads than the kit's fanout limit, in two rows of about
# equal width
set island_cells {}
set low_pins 0
set high_pins 0
dict for {kind count} $spare_mix {
    set master [$db findMaster sg13g2_$kind]
    for {set index 0} {$index < $count} {incr index} {
        lappend island_cells [list sg13g2_$kind ${kind}_$index]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} continue
            if {[$mterm getName] in $spare_tied_high_pins} { incr high_pins } else { incr low_pins }
        }
    }
}
set low_ties  [expr {($low_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($high_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $low_ties} {incr index} {
    lappend island_cells [list [lindex $spare_tie_low 0] tie_low_$index]
}
for {set index 0} {$index < $high_ties} {incr index} {
    lappend island_cells [list [lindex $spare_tie_high 0] tie_high_$index]
}

set total_width 0
foreach cell $island_cells {
    incr total_width [[$db findMaster [lindex $cell 0]] getWidth]
}
set island_rows {{} {}}
set filled 0
foreach cell $island_cells {
    set width [[$db findMaster [lindex $cell 0]] getWidth]
    set line [expr {$filled < $total_width / 2 ? 0 : 1}]
    lset island_rows $line [linsert [lindex $island_rows $line] end $cell]
    incr filled $width
}
set island_width 0
foreach line $island_rows {
    set width 0
    foreach cell $line { incr width [[$db findMaster [lindex $cell 0]] getWidth] }
    set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {2 * $row_height}]

# ----------------------------------------------------------------------
# Island places
# ----------------------------------------------------------------------
# Each island is centred on its grid point, on two adjacent rows and
# the site grid; one that meets a macro, a blockage or another island
# moves to the nearest free place, searched outward in steps of one row
# and 10 um
proc snap_x {x} {
    global row_x0 site_width
    return [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
}

proc snap_y {y} {
    global core row_height
    set base [$core yMin]
    return [expr {$base + (($y - $base) / $row_height) * $row_height}]
}

proc free_place {x y} {
    global core island_width island_height row_height
    set step_x [micron 10]
    for {set ring 0} {$ring < 200} {incr ring} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            set rest [expr {$ring - abs($dy)}]
            foreach dx [lsort -unique [list -$rest $rest]] {
                set x0 [snap_x [expr {$x + $dx * $step_x - $island_width / 2}]]
                set y0 [snap_y [expr {$y + $dy * $row_height - $island_height / 2}]]
                set x1 [expr {$x0 + $island_width}]
                set y1 [expr {$y0 + $island_height}]
                if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} continue
                if {![overlaps $x0 $y0 $x1 $y1]} { return [list $x0 $y0] }
            }
        }
    }
    error "no free place for an island near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

proc row_orient {y} {
    foreach entry $::rows {
        if {[lindex $entry 0] == $y} { return [[lindex $entry 1] getOrient] }
    }
    error "no row at [expr {$y / $::dbu}]"
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# ----------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($spare_rows)}]
set report [open $build_dir/reports/2_4_islands.rpt w]
puts $report [format "%-14s %9s %9s %9s %9s %7s" island grid_x grid_y placed_x placed_y moved]
set spare_count 0
set spare_area 0.0

for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        lassign [free_place $x $y] x0 y0
        set island "$spare_prefix${column}_$row"
        lappend obstacles [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
            [expr {$x0 + $island_width + $clearance}] [expr {$y0 + $island_height + $clearance}]]

        set ties {}
        for {set index 0} {$index < $low_ties} {incr index} {
            dict set ties low $index [new_net "${island}_low_$index"]
        }
        for {set index 0} {$index < $high_ties} {incr index} {
            dict set ties high $index [new_net "${island}_high_$index"]
        }
        set used {low 0 high 0}
        set line_y $y0
        foreach line $island_rows {
            set orient [row_orient $line_y]
            set cell_x $x0
            foreach cell $line {
                lassign $cell master_name kind
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master "${island}_$kind"]
                $inst setOrient $orient
                $inst setLocation $cell_x $line_y
                $inst setPlacementStatus FIRM
                if {[regexp {^tie_(low|high)_(\d+)$} $kind - value index]} {
                    set pin [lindex [expr {$value eq "low" ? $spare_tie_low : $spare_tie_high}] 1]
                    [$inst findITerm $pin] connect [dict get $ties $value $index]
                } else {
                    foreach iterm [$inst getITerms] {
                        set pin [[$iterm getMTerm] getName]
                        if {![$iterm isInputSignal]} continue
                        if {$pin eq "CLK"} {
                            $iterm connect $clock_net
                            continue
                        }
                        set value [expr {$pin in $spare_tied_high_pins ? "high" : "low"}]
                        set count [dict get $used $value]
                        $iterm connect [dict get $ties $value [expr {$count / $spare_tie_fanout}]]
                        dict set used $value [incr count]
                    }
                }
                # The tree builder stops at a flop that may not be touched,
                # so only the gates and ties are held against repair
                if {$master_name ne $spare_flop} { $inst setDoNotTouch 1 }
                incr cell_x [$master getWidth]
                incr spare_count
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
            }
            incr line_y $row_height
        }
        foreach net [concat [dict values [dict get $ties low]] [dict values [dict get $ties high]]] {
            $net setDoNotTouch 1
        }
        set moved [expr {(abs($x0 + $island_width / 2 - $x) + abs($y0 + $island_height / 2 - $y)) / double($dbu)}]
        puts $report [format "%-14s %9.2f %9.2f %9.2f %9.2f %7.1f" $island \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $moved]
    }
}

# ----------------------------------------------------------------------
# ID tie cells
# ----------------------------------------------------------------------
# Timing repair would give each tie load a new tie cell of its own name,
# and a metal edit of ID needs the cells that synthesis kept
set id_ties 0
foreach inst [$block getInsts] {
    if {[string match $id_tie_cells [string map {\\ ""} [$inst getName]]]} {
        $inst setDoNotTouch 1
        incr id_ties
    }
}
if {$id_ties == 0} {
    error "no ID tie cell matches $id_tie_cells"
}

global_connect

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "$spare_prefix*" [$inst getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set free_area [expr {([$core dx] * [$core dy]) / double($dbu) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
    }
}
puts $report ""
puts $report [format "%-28s %8d" "islands" [expr {$spare_columns * $spare_rows}]]
puts $report [format "%-28s %8d" "spare cells" $spare_count]
puts $report [format "%-28s %8.1f um2" "spare area" $spare_area]
puts $report [format "%-28s %8.2f x %.2f um" "island size" [expr {$island_width / double($dbu)}] \
    [expr {$island_height / double($dbu)}]]
puts $report [format "%-28s %8.1f x %.1f um" "pitch" [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
puts $report [format "%-28s %8d" "ID tie cells kept" $id_ties]
puts $report [format "%-28s %8.2f %%" "cell density without spares" [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "%-28s %8.2f %%" "cell density with spares" [expr {100.0 * ($cell_area + $spare_area) / $free_area}]]
close $report

save_checkpoint 2_4_islands
