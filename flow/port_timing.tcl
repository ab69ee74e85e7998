# ----------------------------------------------------------------------
# port_timing.tcl
# Clock insertion delay and port timing, flat
# ----------------------------------------------------------------------
# One corner a session, so that no figure takes delays from another
source [file join [file dirname [info script]] common.tcl]

set corner   $::env(TIMING_CORNER)
set out_file $build_dir/reports/port_timing_$corner.tsv

# A few ports of every interface; buses by one bit
set ports {
    s_axis_tvalid s_axis_tdata[15] s_axis_tdest[4] s_axis_tready
    m_sym_ready m_sym_valid m_sym_symbol[3] m_sym_metric[9]
    ahb_hsel ahb_haddr[11] ahb_hwdata[31] ahb_hrdata[0]
    scan_in[0] scan_in[7] scan_out[0] scan_out[7]
}

load_libraries $corner
read_verilog $build_dir/7_eco.v
link_design $design
set ::clock_tree_built 1
read_sdc constraints/bintan_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/views/${design}_$corner.spef

set out [open $out_file w]
puts $out [join {record corner name kind rise fall} \t]

proc record {args} {
    global out
    puts $out [join $args \t]
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------
# Times count from the clock edge at the clock port: the required time
# at an input, the arrival at an output
proc record_ports {label} {
    global ports corner
    foreach name $ports {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set kinds {required_max required_max required_min required_min slew slew_max}
        } else {
            set kinds {arrival_max arrival_max arrival_min arrival_min}
        }
        foreach {kind property} $kinds {
            record $label $corner $name $kind \
                [get_property $port ${property}_rise] [get_property $port ${property}_fall]
        }
    }
}

foreach clock {clk hclk} {
    set period [get_property [get_clocks $clock] period]
    record clock $corner $clock period $period $period
    record clock $corner $clock slew \
        [get_property [get_ports $clock] slew_max_rise] [get_property [get_ports $clock] slew_max_fall]
}

record_ports port

# The timing views carry no uncertainty, and derating only in their
# checks, so the same ports are timed once more without either
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
record_ports bare

# ----------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------
# Macros and latches are no sinks of the tree
foreach clock {clk hclk} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach {kind value} [list min [lindex $times 0] mean $mean max [lindex $times end] \
            reference [mean_clock_arrival $clock] registers [llength $times]] {
        record latency $corner $clock $kind $value $value
    }
}

close $out
puts "port timing at $corner written to $out_file"
