# ----------------------------------------------------------------------
# timer.tcl
# Routed views of the block loaded in the timer
# ----------------------------------------------------------------------
# Run by OpenSTA, which reads the written views and no database
source [file join [file dirname [info script]] settings.tcl]

set view_dir $build_dir/views
set corner   $::env(VIEW_CORNER)

# Liberty of one corner. The cells come from the flow platform, as
# sign-off reads them, or from the kit alone, as the chip owner has them.
# The SRAMs always come from the kit: the platform's 256x64 view gives its
# output load limit in farads, and differs from the kit's in that line only.
proc read_corner_libraries {corner {source flow}} {
    global corners macros kit cell_lib_dir
    foreach {name cells sram} $corners {
        if {$name ne $corner} continue
        read_liberty [expr {$source eq "kit" ? "$kit/sg13g2_stdcell/lib" : $cell_lib_dir}]/$cells.lib
        foreach macro $macros {
            read_liberty $kit/sg13g2_sram/lib/${macro}_$sram.lib
        }
        return
    }
    error "unknown corner $corner"
}

proc read_views {corner {parasitics 1}} {
    global view_dir design
    read_verilog $view_dir/$design.v
    link_design $design
    if {$parasitics} {
        read_spef $view_dir/${design}_$corner.spef
    }
}
