# ----------------------------------------------------------------------
# check_sdc.tcl
# Constraints read as the chip's timer reads them
# ----------------------------------------------------------------------
# A bare session: the kit's Liberty and the block's netlist, no sourced
# procedures and no parasitics. Every finding is printed as an error or a warning,
# and the log is judged by scripts/sdc_log.py.
source [file join [file dirname [info script]] timer.tcl]

set sdc $::env(CHECK_SDC)

read_corner_libraries $corner kit
read_views $corner 0

# Commands of the SDC standard, version 2.1, and the three Tcl commands it
# allows
set standard {
    all_clocks all_inputs all_outputs all_registers current_design current_instance
    get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
    set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
    set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
    set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
    set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
    set_wire_load_model set_wire_load_selection_group create_voltage_area
    set_level_shifter_strategy set_level_shifter_threshold set_max_dynamic_power
    set_max_leakage_power set_min_porosity set_hierarchy_separator set_units
    set expr list
}

# Commands outside the standard, found in the text before it is read
set file [open $sdc]
set number 0
set command ""
set start 0
set count 0
foreach line [split [read $file] "\n"] {
    incr number
    if {$command eq ""} {
        set start $number
        if {[regexp {^\s*(#|$)} $line]} continue
    }
    append command $line "\n"
    if {![info complete $command]} continue
    incr count
    regexp {^\s*(\S+)} $command -> name
    set names [list $name]
    foreach {whole inner} [regexp -all -inline {\[\s*([A-Za-z_:][A-Za-z0-9_:]*)} $command] {
        lappend names $inner
    }
    foreach name [lsort -unique $names] {
        if {$name ni $standard} {
            puts "Error: $sdc line $start: unknown command $name, which is no SDC command"
        }
    }
    if {[string first "\{*\}" $command] >= 0} {
        puts "Error: $sdc line $start: argument expansion {*}, which is no SDC syntax"
    }
    set command ""
}
close $file

# Objects that match nothing are warned of while reading
if {[catch {read_sdc $sdc} message]} {
    puts "Error: $sdc: $message"
}
puts "sdc check done: $count commands in $sdc"
