# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of the block to a flat netlist
# ----------------------------------------------------------------------
# Run from the repository root with the variables of tools.mk:
# SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, THREADS.
set top     $::env(SYNTH_TOP)
set rtl     $::env(SYNTH_RTL)
set sdc     $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Views from the flow platform, as layout and sign-off read them; a macro
# that the platform lacks comes from the kit
proc view {name kind} {
    global platform kit
    foreach folder [list $platform/$kind $kit/sg13g2_sram/$kind] {
        if {[file exists $folder/$name.$kind]} { return $folder/$name.$kind }
    }
    error "no $kind view $name"
}

set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [view ${macro}_slow_1p08V_125C lib]
}

# The kit's probe and low-power cells carry metal on every layer or a
# second supply; the bus holder has no use in a synchronous block
set_dont_use -quiet {*probe* *lpflow* sg13g2_sighold}

# Wires from the process rather than the library's wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [view $macro lef]
}

# ----------------------------------------------------------------------
# Design rules and sources
# ----------------------------------------------------------------------
# Registers stay one to one with the RTL and store the true value, so
# the equivalence and rtl checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules stay as groups of cells for the report, optimised across
set_keep_hierarchy -all -across

# The register file keeps its border, so its read multiplexers stay in it
# and its read-port nets are the ones that run to the lanes
set_keep_hierarchy softchip_rf

read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------
# The inner stages guide the equivalence proof and leave the netlist as it is
synthesize -effort medium -stages $out_dir/stages

report_results                > $out_dir/synth_results.rpt
report_cell_usage             > $out_dir/synth_cells_by_module.rpt
report_cell_usage -flat       > $out_dir/synth_cells.rpt
report_checks -path_count 20  > $out_dir/synth_paths.rpt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/${top}_hier.v
write_netlist -flat -paths $out_dir/$top.v
