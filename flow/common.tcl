# ----------------------------------------------------------------------
# common.tcl
# Loading and saving of checkpoints for every stage
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
file mkdir $build_dir/reports

# The router's own additions, kept out of the flow scripts
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set hook [file join $::env(FLOW_HOOKS) $name.tcl]
        if {[file exists $hook]} {
            uplevel #0 [list source $hook]
        }
    }
}

# A macro's view from the platform, else from the kit
proc macro_view {macro kind {suffix ""}} {
    global platform kit
    set name $macro[expr {$suffix eq "" ? "" : "_$suffix"}].$kind
    foreach folder [list $platform/$kind $kit/sg13g2_sram/$kind] {
        if {[file exists $folder/$name]} { return $folder/$name }
    }
    error "no $kind view $name"
}

proc load_libraries {{only ""}} {
    global tech_lef cell_lef cell_lib_dir macros corners flow_corners
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros {
        read_lef [macro_view $macro lef]
    }
    set names [expr {$only eq "" ? $flow_corners : [list $only]}]
    define_corners {*}$names
    foreach {corner cells sram} $corners {
        if {$corner ni $names} continue
        read_liberty -corner $corner $cell_lib_dir/$cells.lib
        foreach macro $macros {
            read_liberty -corner $corner [macro_view $macro lib $sram]
        }
    }
}

# Constraints, wire values and barred cells, in every stage
proc load_constraints {} {
    global flow_sdc rc_script dont_use_cells
    read_sdc $flow_sdc
    source $rc_script
    set_dont_use $dont_use_cells
    run_hook constraints
}

# Behind the tree the constraints take their port budgets from it
proc load_checkpoint {name {tree_built 0}} {
    global build_dir
    load_libraries
    read_db $build_dir/$name.odb
    set ::clock_tree_built $tree_built
    load_constraints
    if {$tree_built} { set_propagated_clock [all_clocks] }
    pad_register_file
}

# Padding is not kept in the database, so every stage sets it again
proc pad_register_file {} {
    global place_rf_cells place_rf_padding
    set cells [get_cells -filter "is_sequential == false" $place_rf_cells]
    set_placement_padding -instances $cells -right $place_rf_padding
}

proc save_checkpoint {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc report_timing_summary {name} {
    global build_dir
    set file $build_dir/reports/$name.rpt
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew capacitance input_pin fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 5 -format end >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
}

proc micron {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

