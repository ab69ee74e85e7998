# ----------------------------------------------------------------------
# ir_sources.tcl
# Supply feed points where chip straps cross the block's
# ----------------------------------------------------------------------
# The chip's TopMetal2 straps run across the block, one net after the
# other on a fixed pitch; each crossing with a TopMetal1 strap of the
# same net is a source point for the drop analysis
source [file join [file dirname [info script]] common.tcl]

set source [expr {[info exists ::env(IR_CHECKPOINT)] ? $::env(IR_CHECKPOINT) : "6_finish"}]
load_libraries
read_db $build_dir/$source.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set half  [expr {$pdn_chip_width / 2}]

set points {}
set net_index 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set first [expr {$pdn_chip_offset + $net_index * $pdn_chip_pitch / 2}]
    set straps {}
    for {set y $first} {$y * $dbu < [$die yMax]} {set y [expr {$y + $pdn_chip_pitch}]} {
        lappend straps $y
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach y $straps {
                if {($y - $half) * $dbu < [$box yMax] && ($y + $half) * $dbu > [$box yMin]} {
                    dict lappend points $net_name [list $x $y]
                }
            }
        }
    }
    incr net_index
}

set out [open $build_dir/ir_sources.toml w]
puts $out "# TopMetal2 straps of $pdn_chip_width um on a $pdn_chip_pitch um pitch per net"
puts $out "\[power\]"
dict for {net_name list} $points {
    set entries [lmap point [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $list]]] {format {["TopMetal1", %.2f, %.2f]} {*}$point}]
    puts $out "sources.$net_name = \[\n    [join $entries ",\n    "]\n\]"
}
close $out

puts "source points: [join [lmap {net_name list} $points {format "%s %d" $net_name [llength [lsort -unique $list]]}] {, }]"
