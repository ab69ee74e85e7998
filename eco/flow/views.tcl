# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of release 1.1, one corner a session
# ----------------------------------------------------------------------
# Steps by VIEW_STEP: model (default), extract, flat and chip. The router
# runs extract and model; the timer runs flat and chip, which time the
# ports for the comparison of the model with flat timing.
set view_step   [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "model"}]
set flow_dir    [file join [file dirname [info script]] .. .. flow]
set script_dir  [file join [file dirname [info script]] .. scripts]
set corner      $::env(VIEW_CORNER)
set view_dir    $::env(VIEW_DIR)
set checkpoint  $::env(VIEW_CHECKPOINT)
set mode_sdc    constraints/bintan_func.sdc

if {$view_step in {model extract}} {
    source $flow_dir/common.tcl
} else {
    source $flow_dir/settings.tcl
}

# ----------------------------------------------------------------------
# Constraints of the views
# ----------------------------------------------------------------------
# Port delays count from the clock edge at the clock port, not from the
# mean register, so no session needs the sign-off's procedures and no CRPR
# enters a port path. The model's arcs do not depend on the delays.
# Without drivers for the model, since the chip's own drivers replace
# them; with them for the comparison, as the sign-off times the block.
proc view_constraints {path drivers} {
    global mode_sdc
    set source [open $mode_sdc]
    set out    [open $path w]
    foreach line [split [read $source] "\n"] {
        set trimmed [string trim $line]
        if {[string match "source *" $trimmed]} continue
        if {!$drivers && [string match "set_driving_cell*" $trimmed]} continue
        regsub {^set outside \[at_mean_arrival (\w+)\]} $trimmed {set outside [list -clock \1]} trimmed
        puts $out $trimmed
    }
    close $source
    close $out
}

# Ports whose maximum delay leaves the clock latency out
proc latency_free_ports {} {
    global mode_sdc
    set source [open $mode_sdc]
    set text   [read $source]
    close $source
    set ports {}
    foreach {line name} [regexp -all -inline -line {^set_max_delay\s.*-ignore_clock_latency\s.*-from \[get_ports (\w+)\]} $text] {
        lappend ports $name
    }
    return $ports
}

# ----------------------------------------------------------------------
# Extraction where the sign-off's own is missing
# ----------------------------------------------------------------------
# The database keeps the platform's wire values, 2 ohm a cut, and its
# extraction then gives a fifth of the sign-off's net resistance, so the
# cut layers get back the technology LEF's values, as the sign-off has
# them. Capacitance still comes out about 5% above the sign-off's, and
# on the 1.0 layout setup arcs were then up to 33 ps tighter than flat
# timing: views from this extraction must not be handed off.
proc lef_cut_resistance {path} {
    set file [open $path]
    set values {}
    set layer ""
    while {[gets $file line] >= 0} {
        regsub -all {\s+} [string trim [string map {; ""} $line]] " " words
        switch -glob -- $words {
            "LAYER *"      { set layer [lindex $words 1]; set cut 0 }
            "TYPE CUT"     { set cut 1 }
            "RESISTANCE *" {
                if {$layer ne "" && $cut && [string is double -strict [lindex $words 1]]} {
                    dict set values $layer [lindex $words 1]
                }
            }
            "END *"        { set layer "" }
        }
    }
    close $file
    return $values
}

if {$view_step eq "extract"} {
    load_libraries $corner
    read_db $checkpoint.odb
    set cuts [lef_cut_resistance $tech_lef]
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    puts "cut resistance from the technology LEF: $cuts"
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(VIEW_RAW_SPEF)
}

# ----------------------------------------------------------------------
# Timing model, abstract and netlists
# ----------------------------------------------------------------------
# The Liberty is written from the corner's SPEF of the hand-off, which
# is the sign-off's own extraction where there is one. The driving cells
# stay out, since write_timing_model counts a clock driver into every
# arc. Setup and hold arcs carry the 5% derates; the clock-to-output
# arcs carry none, and the chip derates them as any cell.
if {$view_step eq "model"} {
    load_libraries $corner
    read_db $checkpoint.odb
    set ::clock_tree_built 1

    set model_sdc $view_dir/${design}_${corner}_model.sdc
    view_constraints $model_sdc 0
    read_sdc $model_sdc
    source $rc_script
    set_propagated_clock [all_clocks]
    read_spef $view_dir/${design}_$corner.spef
    report_parasitic_annotation

    set raw_lib $view_dir/${design}_${corner}_raw.lib
    write_timing_model -corner $corner -library_name ${design}_$corner $raw_lib

    # The chip's timer applies its driver's ramp to the model at the clock
    # pin, where flat timing drives the RC net of the clock port. On the
    # 1.0 layout this made the model's clock up to 6.5 ps late (slow; 4.0
    # at fast), which shows in setup and early clock-to-output arcs, so
    # every arc gets 10 ps of margin, half as much again.
    set model_margin [dict create slow 0.010 typ 0.010 fast 0.010]

    # rst_n's bound leaves the clock latency out, but its check in the
    # model counts from the clock pin; it is raised by the largest
    # insertion delay at the late derate
    set late_derate 1.05
    set options {}
    foreach port [latency_free_ports] {
        lappend options --latency-free $port
    }
    exec python3 $script_dir/view_liberty.py $raw_lib --out $view_dir/${design}_$corner.lib \
        --margin [dict get $model_margin $corner] --late-derate $late_derate {*}$options \
        --generator eco/flow/views.tcl >@ stdout
    file delete $raw_lib

    if {$corner eq [lindex $flow_corners 0]} {
        # The abstract obstructs its own pins and straps; they are cut out
        # of the obstructions so the chip can reach them
        write_abstract_lef -bloat_occupied_layers $view_dir/${design}_whole.lef
        exec python3 scripts/abstract_lef.py $view_dir/${design}_whole.lef $view_dir/$design.lef \
            --banner "Generated by eco/flow/views.tcl; do not edit"
        file delete $view_dir/${design}_whole.lef
        write_verilog $view_dir/$design.v
        write_verilog -include_pwr_gnd $view_dir/${design}_power.v
    }
}

# ----------------------------------------------------------------------
# Port timing for the comparison
# ----------------------------------------------------------------------
# Worst path of each port, edge and side: slack, data arrival at its
# end, and the capturing clock with its period
proc worst_path {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack   [get_property $end slack]
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set clock   [get_property $end endpoint_clock]
        # A bound that ends on a pin cut off by case analysis has no clock
        # and no arc in the model; the log lists it
        if {$clock in {NULL {}}} {
            puts "no capturing clock: [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]] $slack"
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $arrival [get_full_name $clock] [get_property $clock period]]
        }
    }
    return $worst
}

# flat: the written netlist with the sign-off's parasitics of the corner.
# chip: the model as one cell under a top of the same ports, as the
# chip's timer reads it. Both with the same drivers, loads, derates and
# uncertainty.
if {$view_step in {flat chip}} {
    foreach {name cells sram} $corners {
        if {$name ne $corner} continue
        read_liberty $cell_lib_dir/$cells.lib
        foreach macro $macros {
            read_liberty $kit/sg13g2_sram/lib/${macro}_$sram.lib
        }
    }

    if {$view_step eq "flat"} {
        read_verilog $view_dir/$design.v
        link_design $design
        read_spef $::env(VIEW_FLAT_SPEF)
        report_parasitic_annotation
    } else {
        read_liberty $::env(VIEW_LIBERTY)
        read_verilog $view_dir/${design}_chip.v
        link_design ${design}_chip
    }

    set compare_sdc $view_dir/${design}_${corner}_compare.sdc
    view_constraints $compare_sdc 1
    set ::clock_tree_built 1
    read_sdc $compare_sdc
    set_propagated_clock [all_clocks]

    # An input's own arrival is its input delay, without the driver
    set out [open $::env(VIEW_TIMING) w]
    puts $out [join {port direction side edge slack arrival clock period delay} \t]
    foreach port [get_ports *] {
        set name      [get_full_name $port]
        set direction [get_property $port direction]
        if {[llength [get_clocks -quiet $name]]} continue
        set through [expr {$direction eq "input" ? "from" : "to"}]
        foreach side {max min} {
            foreach edge {rise fall} {
                set worst [worst_path -${edge}_$through $port -path_delay $side]
                if {$worst eq ""} continue
                set delay -
                if {$direction eq "input"} {
                    set delay [get_property [sta::get_port_pin_error port $name] arrival_${side}_$edge]
                }
                puts $out [join [list $name $direction $side $edge {*}$worst $delay] \t]
            }
        }
    }
    close $out
}
