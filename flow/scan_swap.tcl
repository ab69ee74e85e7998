# ----------------------------------------------------------------------
# scan_swap.tcl
# Every flip-flop replaced by its scan twin
# ----------------------------------------------------------------------
# Runs before the power grid, as the tool's own scan replacement crashes
# once a grid is built; the scan pins are wired by scan_stitch.tcl
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set counts {}
foreach inst $flops {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set twin   [$db findMaster [dict get $scan_flop_map $master]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    dict incr counts "$master -> [$twin getName]"
}

set report [open $build_dir/reports/scan_swap.rpt w]
dict for {swap count} $counts {
    puts $report [format "%-40s %8d" $swap $count]
}
close $report

save_checkpoint 2_2_scan_swap
