# ----------------------------------------------------------------------
# settings.tcl
# Layout settings of release 2.0, read after those of flow/settings.tcl
# ----------------------------------------------------------------------
# Only what 2.0 does differently stands here; every other setting is
# 1.0's. Read alone, as the floorplan check reads it, this file reads the
# flow's settings first.
if {![info exists fp_site]} {
    source [file join [file dirname [info script]] .. .. flow settings.tcl]
}

# ----------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------
set build_dir            [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bintan_compact"}]
set synth_netlist        $build_dir/synth/$design.v
set sync_stage_list      $build_dir/synth/sync_first_stages.txt
# Layout constraints that also time rst_n removal in scan shift
set flow_sdc             compact/constraints/bintan_compact_flow.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Compact outline (specification section 14.2): 1.4:1, derived from the
# first synthesis of the 1.1 sources at 70% starting utilization; core
# margins as 1.0's, die on the site and row grid
set fp_die               {0.0 0.0 1620.48 1160.46}
set fp_core              {15.36 11.34 1606.56 1149.12}
set fp_utilization       0.70
set fp_util_tolerance    0.01
set fp_aspect            1.4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The rest of the core is budgeted at 67%; the register file keeps 1.0's
# local density (0.62 with one site of padding) by three sites of padding
# on its combinational cells (specification section 14.4)
set place_density        0.67
set place_rf_padding     3
