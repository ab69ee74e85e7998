# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Plain chip constraints of one mode and corner
# ----------------------------------------------------------------------
# The mode's constraints are run command by command on the routed views,
# and each is written out with its variables and sourced procedures
# turned into figures. Port delays move from the register nearest the
# mean clock arrival to the clock port, so the chip's timer needs no
# sourced procedure and no inner pin.
source [file join [file dirname [info script]] timer.tcl]

set mode        $::env(VIEW_MODE)
set source_sdc  constraints/${design}_$mode.sdc
set handoff_sdc $view_dir/${design}_${mode}_$corner.sdc

read_corner_libraries $corner
read_views $corner
set ::clock_tree_built 1

# Clock arrival at a register's clock pin on the rising edge, early for
# -min and late for -max, as the timer takes it for a reference pin
proc pin_arrival {pin clock side} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {$side eq "min" ? $early : $late}]
}

# A bound that moves by the arrival is rounded outwards to 1 ps, so the
# figure is never looser than the budget
proc moved {value arrival sign side} {
    set figure [expr {$value + $sign * $arrival}]
    set figure [expr {$side eq "max" ? ceil($figure * 1000 - 1e-6) : floor($figure * 1000 + 1e-6)}]
    return [format %.3f [expr {$figure / 1000.0}]]
}

proc plain {command} {
    global arrivals
    set reference ""
    if {[regexp {\{\*\}\$(\w+)} $command -> name]} {
        set words [set ::$name]
        set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
        set at [lsearch $words -reference_pin]
        if {$at >= 0} { set reference [lindex $words $at+1] }
        set command [string map [list "{*}\$$name" "-clock $clock"] $command]
    }
    set command [uplevel #0 [list subst -nobackslashes -nocommands $command]]
    while {[regexp -indices {\[expr \{([^{}]*)\}\]} $command whole body]} {
        set value [expr [string range $command {*}$body]]
        set command [string replace $command {*}$whole $value]
    }
    regsub -all {[ \t]+} $command " " command

    if {$reference ne ""} {
        if {![regexp {^set_(input|output)_delay .*-(max|min) ([-0-9.]+) } $command -> direction side value]} {
            error "a reference pin outside a port delay with -max or -min: $command"
        }
        set arrival [pin_arrival $reference $clock $side]
        dict set arrivals $clock $side $arrival
        dict set arrivals $clock pin [get_full_name $reference]
        set sign [expr {$direction eq "input" ? 1 : -1}]
        set command [string map [list "-$side $value " "-$side [moved $value $arrival $sign $side] "] $command]
    }
    return $command
}

# Every command runs in the session as sign-off runs it, in order, so
# at_mean_arrival measures the tree under the mode's cases, loads and
# derates
proc walk {text} {
    global lines
    set command ""
    foreach line [split $text "\n"] {
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
                lappend lines $trimmed
                continue
            }
        }
        append command $line "\n"
        if {[info complete $command]} {
            run [string trim $command]
            set command ""
        }
    }
}

proc run {command} {
    global lines macros
    regexp {^(\S+)} $command -> name
    switch -- $name {
        source {
            set path [uplevel #0 [list subst [lindex $command 1]]]
            set file [open $path]
            set text [read $file]
            close $file
            if {![string match "*proc at_mean_arrival*" $text]} {
                error "$path defines no at_mean_arrival; only the sign-off procedures may be sourced"
            }
            uplevel #0 $command
            # The timer has no layout database to name the macros, which
            # are no sinks of the tree, so at_mean_arrival is given them
            proc ::clock_arrival::macros {} { return $::macros }
        }
        set {
            uplevel #0 $command
        }
        if {
            if {[llength $command] != 3} { error "only a plain if can be followed: $command" }
            if {[uplevel #0 [list expr [lindex $command 1]]]} { walk [lindex $command 2] }
        }
        default {
            uplevel #0 $command
            lappend lines [plain $command]
        }
    }
}

set file [open $source_sdc]
set text [read $file]
close $file
# The source's banner gives way to this file's own
regsub {^(#[^\n]*\n)+} $text "" text

set lines     {}
set arrivals  {}
walk $text
set text [string trim [join $lines "\n"]]
regsub -all {\n{3,}} $text "\n\n" text

set rule "# [string repeat - 70]"
set out [open $handoff_sdc w]
puts $out $rule
puts $out "# [file tail $handoff_sdc]"
puts $out "# Plain constraints of mode $mode, $corner corner"
puts $out $rule
puts $out "# Generated by flow/handoff_sdc.tcl from $source_sdc; do not edit."
puts $out "# Port delays count from the clock ports. An input delay is the budget"
puts $out "# plus the clock arrival at the register nearest the mean of its clock,"
puts $out "# an output delay the budget less it, late for -max and early for -min."
puts $out "# Arrivals in ns at this corner:"
puts $out "#"
puts $out [format "#   %-6s %8s %8s  %s" clock early late register]
dict for {clock values} $arrivals {
    puts $out [format "#   %-6s %8.3f %8.3f  %s" $clock [dict get $values min] [dict get $values max] [dict get $values pin]]
}
puts $out ""
puts $out $text
close $out
puts "wrote $handoff_sdc"
