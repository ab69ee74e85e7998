# ----------------------------------------------------------------------
# settings.tcl
# Layout settings of release 2.1, read after those of flow/settings.tcl
# ----------------------------------------------------------------------
# Only what 2.1 does differently from 1.0 stands here. Read alone, as the
# floorplan checks read it, this file reads the flow's settings first.
if {![info exists fp_site]} {
    source [file join [file dirname [info script]] .. .. flow settings.tcl]
}

# ----------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------
set build_dir            [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bintan_gated"}]
set synth_netlist        $build_dir/synth/$design.v
set sync_stage_list      $build_dir/synth/sync_first_stages.txt
set flow_sdc             gated/constraints/bintan_gated_flow.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# 2.0's outline, macro places and pins exactly, so that 2.1 drops into
# the chip in 2.0's place. The 70% starting utilization belongs to 2.0's
# outline derivation: the gated netlist's figure is recorded, not held.
set fp_die               {0.0 0.0 1620.48 1160.46}
set fp_core              {15.36 11.34 1606.56 1149.12}
set fp_utilization       0.70
set fp_util_tolerance    0.01
set fp_aspect            1.4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The gated netlist's movable area is 713,527 um2 against 2.0's 768,609
# (run 025), so the target density scales by their ratio to keep 2.0's
# spread of cells over the same core; at 2.0's 0.67 the cells drew
# together, the gap between the buffer pairs filled with despreader pipe
# 1, and the die margin overflowed. The register file keeps 2.0's padding.
set place_density        0.62
set place_rf_padding     3
