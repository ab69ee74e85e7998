# ----------------------------------------------------------------------
# synth_spares.tcl
# Synthesis of release 2.3: 1.0's script with the ID tie cells kept
# ----------------------------------------------------------------------
# Run as tools/synth.tcl is, with the same variables. The low half of ID
# comes from the kit tie cells that rtl/id_tie.v instantiates, one a bit.
# Synthesis would fold their constants into the read logic of ID and drop
# the cells, so that a later change of ID would need new base layers.
# Before the build they are marked dont_touch, as the clock gates are, so
# each stays a cell whose output net a metal edit can move. 1.0's script
# is read unchanged, since it is an input of every release; its build
# command is wrapped so that the mark comes right before it.
set id_tie_pattern {*/u_id_tie/*}

proc keep_id_ties {} {
    set kept {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *] {
        if {[string match $::id_tie_pattern [get_full_name $cell]]} { lappend kept $cell }
    }
    if {![llength $kept]} {
        error "no ID tie cell matches $::id_tie_pattern"
    }
    set_dont_touch $kept
    puts "ID tie cells kept: [llength $kept]"
}

rename synthesize synthesize_build
proc synthesize {args} {
    keep_id_ties
    uplevel 1 [list synthesize_build {*}$args]
}

source [file join [file dirname [info script]] synth.tcl]
