# ----------------------------------------------------------------------
# settings.tcl
# Layout settings of release 2.4, read after 2.3's
# ----------------------------------------------------------------------
# Only what 2.4 does differently from 2.3 stands here. Read alone, as the
# project's checks read it, this file reads 2.3's settings first, and
# those read 2.1's. The spare islands, scan flops and ID tie cells are
# 2.3's.
if {![info exists spare_prefix]} {
    source [file join [file dirname [info script]] .. .. spares flow settings.tcl]
}

# ----------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------
set build_dir            [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bintan_mbist"}]
set synth_netlist        $build_dir/synth/$design.v
set sync_stage_list      $build_dir/synth/sync_first_stages.txt

# ----------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------
# The register file takes a region on the line of the two streams, a
# pipe band east of the buffer column, at a local density that leaves
# room for its read ports. The mouths of the pin channels reach this far
# east of the column and stay clear of both regions.
set rf_region_density    0.68
set rf_region_height     500.0
set rf_pipe_band         300.0
set mouth_depth          200.0
set mouth_margin         20.0

# Cell density in the pin channels during global placement, in percent
set channel_density      55

# The self-test sequencer stands north of the register file, east of
# the upper mouth
set mbist_gap            8.0
set mbist_density        0.55

# ----------------------------------------------------------------------
# Core reset tree
# ----------------------------------------------------------------------
# Four quadrants of 3 by 2 tiles, about 260 registers a tile
set reset_buffer         sg13g2_buf_16
set reset_tile_columns   3
set reset_tile_rows      2

# ----------------------------------------------------------------------
# Scripted ECO
# ----------------------------------------------------------------------
# Setup margin of the ECO's repair, the gap between the flow's timing and
# sign-off's on the register file's read paths
set eco_setup_margin     0.7
