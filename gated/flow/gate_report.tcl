# ----------------------------------------------------------------------
# gate_report.tcl
# Clock gates, their registers and clock arrivals
# ----------------------------------------------------------------------
# Sourced by the tree stage of release 2.1 once timing is set up. The
# arrivals are those of the timer's late analysis on the loaded corners.

proc gate_report_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# Clock pins of registers and SRAMs that a net reaches through buffers
proc gate_report_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[gate_report_is_buffer $inst]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc gate_report_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return "" }
    return [get_property $pin arrival_max_rise]
}

proc gate_report_stats {values} {
    if {![llength $values]} { return [list 0 0.0 0.0 0.0] }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    return [list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# Writes one line a gate and a summary of gated and free registers of clk
proc report_clock_gates {file} {
    set block [ord::get_db_block]
    set report [open $file w]
    set gated {}
    set gate_count 0
    set gated_flops 0
    puts $report [format "%-58s %5s %8s %8s %8s %8s" gate flops gate_ns min_ns max_ns buffers]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set arrivals {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [gate_report_is_buffer [$iterm getInst]]} { incr buffers }
        }
        foreach sink [gate_report_sinks $net] {
            dict set gated [[$sink getInst] getName] 1
            set arrival [gate_report_arrival $sink]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        lassign [gate_report_stats $arrivals] count low mean high
        incr gate_count
        incr gated_flops $count
        puts $report [format "%-58s %5d %8.3f %8.3f %8.3f %8d" [$inst getName] $count \
            [gate_report_arrival [$inst findITerm CLK]] $low $high $buffers]
    }

    # Every clock pin of clk's registers: free, gated, gates and SRAMs
    set free {}
    set behind {}
    set gates {}
    set srams {}
    foreach sink [gate_report_sinks [[$block findBTerm clk] getNet]] {
        set inst [$sink getInst]
        set arrival [gate_report_arrival $sink]
        if {$arrival eq ""} continue
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates $arrival
            foreach gated_sink [gate_report_sinks [[$inst findITerm GCLK] getNet]] {
                set gated_arrival [gate_report_arrival $gated_sink]
                if {$gated_arrival ne ""} { lappend behind $gated_arrival }
            }
        } elseif {[$inst isBlock]} {
            lappend srams $arrival
        } else {
            lappend free $arrival
        }
    }
    puts $report ""
    puts $report [format "%-28s %6s %8s %8s %8s" "clk sinks" count min_ns mean_ns max_ns]
    foreach {label values} [list "registers, free" $free "registers, behind gates" $behind \
                                 "clock gates" $gates "SRAM clock pins" $srams \
                                 "all registers" [concat $free $behind]] {
        lassign [gate_report_stats $values] count low mean high
        puts $report [format "%-28s %6d %8.3f %8.3f %8.3f" $label $count $low $mean $high]
    }
    puts $report [format "gates %d, registers behind gates %d" $gate_count $gated_flops]
    close $report
}
