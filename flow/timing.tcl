# ----------------------------------------------------------------------
# timing.tcl
# Timing report of one mode and corner
# ----------------------------------------------------------------------
# One corner a session, from the written netlist, the corner's SPEF and
# the plain constraints the chip gets, so no view takes another corner's
# delays and the report shows what the chip's timer will see
source [file join [file dirname [info script]] timer.tcl]

set mode     $::env(VIEW_MODE)
set name     ${design}_${mode}_$corner
set sdc      $view_dir/$name.sdc
set report   $build_dir/timing/$name.rpt
file mkdir [file dirname $report]

read_corner_libraries $corner
read_views $corner
read_sdc $sdc

set out [open $report w]

proc section {title commands} {
    global out
    puts $out "== $title"
    puts $out ""
    foreach command $commands {
        with_output_to_variable text $command
        puts $out [string trimright $text]
        puts $out ""
    }
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
# Worst slack, total negative slack and failing endpoints of each group;
# group names lose their spaces so that every column is one word
set groups [lsearch -all -inline -not [sta::path_group_names] unconstrained]
puts $out "== Summary"
puts $out ""
puts $out "mode $mode corner $corner sdc [file tail $sdc]"
puts $out ""
set row "%-6s %-13s %9s %9s %8s  %s -> %s"
puts $out [format $row check group worst_ns tns_ns failing startpoint endpoint]
foreach {check side} {setup max hold min} {
    foreach group $groups {
        # A search frees the paths of the one before, so each is read out
        # before the next
        set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} continue
        set path  [lindex $worst 0]
        set slack [get_property $path slack]
        set from  [get_full_name [get_property $path startpoint]]
        set to    [get_full_name [get_property $path endpoint]]
        set total 0.0
        set failing [find_timing_paths -path_delay $side -path_group [list $group] -slack_max 0 \
                         -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
        puts $out [format $row $check [string map {" " _} $group] [format %.3f $slack] [format %.3f $total] \
                       [llength $failing] $from $to]
    }
}
puts $out ""

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------
section "Setup: worst endpoints of each group" {
    {report_checks -path_delay max -group_path_count 10 -format end -digits 3}
}
section "Setup: worst path of each group" {
    {report_checks -path_delay max -group_path_count 1 -fields {slew capacitance input_pins fanout} -digits 3}
}
section "Hold: worst endpoints of each group" {
    {report_checks -path_delay min -group_path_count 10 -format end -digits 3}
}
section "Hold: worst path of each group" {
    {report_checks -path_delay min -group_path_count 1 -fields {slew capacitance input_pins fanout} -digits 3}
}

# ----------------------------------------------------------------------
# Electrical limits and clocks
# ----------------------------------------------------------------------
section "Slew, capacitance and fanout: worst pin and violators" {
    {report_check_types -max_slew -max_capacitance -max_fanout -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
}
section "Clocks: skew and insertion delay" {
    {report_clock_skew -setup -digits 3}
    {report_clock_skew -hold -digits 3}
    {report_clock_latency -digits 3}
}

close $out
puts "wrote $report"
