# ----------------------------------------------------------------------
# views.tcl
# Abstract, timing model and netlist views of the block
# ----------------------------------------------------------------------
# One corner a session, so no view takes delays from another corner
source [file join [file dirname [info script]] common.tcl]

set corner   $::env(VIEW_CORNER)
set source   [expr {[info exists ::env(VIEW_CHECKPOINT)] ? $::env(VIEW_CHECKPOINT) : "6_finish"}]
set view_dir $build_dir/views
file mkdir $view_dir

load_libraries $corner
read_db $build_dir/$source.odb
set ::clock_tree_built 1

# The timing model would count the input driving cell into every arc,
# which the chip's own drivers replace, so the view's constraints are the
# functional ones without it
set view_sdc $view_dir/${design}_$corner.sdc
set sdc_in  [open constraints/bintan_func.sdc]
set sdc_out [open $view_sdc w]
foreach line [split [read $sdc_in] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
read_sdc $view_sdc
source $rc_script
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$corner eq [lindex $flow_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_verilog -include_pwr_gnd $view_dir/${design}_power.v
    write_sdc $view_dir/$design.sdc
    write_def $view_dir/$design.def
}
