# ----------------------------------------------------------------------
# settings.tcl
# Layout settings by stage of the flow
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------
set design               bintan
set build_dir            [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bintan"}]
set threads              [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_sdc             constraints/bintan_flow.sdc
set synth_netlist        $build_dir/synth/$design.v
set sync_stage_list      $build_dir/synth/sync_first_stages.txt

# Views come from the flow platform, as sign-off reads them; a macro that
# the platform lacks comes from the kit
set kit                  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform             $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef             $platform/lef/sg13g2_tech.lef
set cell_lef             $platform/lef/sg13g2_stdcell.lef
set cell_lib_dir         $platform/lib
set sram_512x32          RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_256x64          RM_IHPSG13_1P_256x64_c2_bm_bist
set macros               [list $sram_512x32 $sram_256x64]
set rc_script            $platform/setRC.tcl
set rcx_rules            $platform/rcx_patterns.rules

# Corners: name, standard cell Liberty, SRAM Liberty suffix; the flow
# repairs at the first two, views are written at all three
set corners {
    slow  sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C
    fast  sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C
    typ   sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C
}
set flow_corners         {slow fast}

set dont_use_cells       {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Outline frozen with the RTL (specification section 9.1); the starting
# utilization of each new netlist in this core is reported and checked
set fp_die               {0.0 0.0 1792.32 1285.20}
set fp_core              {13.92 11.34 1778.40 1273.86}
set fp_utilization       0.56
set fp_util_tolerance    0.01
set fp_aspect            1.4
set fp_site              CoreSite
set fp_pin_channel       80.0
set fp_macro_gap         2.0
set fp_macro_halo        5.0
set fp_min_channel       40.0
set fp_pin_margin        20.0
set fp_pin_layer_h       Metal3
set fp_pin_layer_v       Metal2

# Tracks on the cells' grid: sites 0.48 wide, rows of nine 0.42 tracks
set fp_track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set fp_track_x           0.48
set fp_track_y           0.42

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set scan_chains          8
set scan_flop_map {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set scan_flops           {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set scan_enable          scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_lockup          sg13g2_dllrq_1
set scan_tie_high        {sg13g2_tiehi L_HI}
set scan_buffer          sg13g2_buf_2
set scan_fanout          8
set scan_bands           16

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set pdn_rail_width       0.44
set pdn_m5_width         2.2
set pdn_m5_pitch         37.8
set pdn_m5_offset        9.45
set pdn_tm1_width        5.0
set pdn_tm1_pitch        75.0
set pdn_tm1_offset       20.0
# Rail vias up to TopMetal1 two cuts wide: a stack as wide as the strap
# closes Metal2 and Metal4 under it to vertical routing
set pdn_rail_via_columns 2
set pdn_macro_m5_width   2.2
set pdn_macro_m5_pitch   20.0
set pdn_macro_m5_offset  10.0
set pdn_macro_halo       2.0

# Chip straps on TopMetal2 that feed the block, for the drop analysis
set pdn_chip_width       10.0
set pdn_chip_pitch       150.0
set pdn_chip_offset      40.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place_density        0.62
set place_seed           1
# Register-file read logic keeps a free site on its right, since its
# five read ports crowd the routes above it
set place_rf_cells       u_softchip_rf.*
set place_rf_padding     1
set repair_slew_margin   10
set repair_cap_margin    10
set port_buffer          sg13g2_buf_4
set tie_pins             {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set tie_separation       5.0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  150
set cts_fanout_limit     8
set setup_margin         0.05
set hold_margin          0.1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
set route_bottom_layer   Metal2
set route_top_layer      Metal5
set clock_bottom_layer   Metal3
set route_adjustment     0.3
set route_antenna_cell   sg13g2_antennanp
set route_antenna_iters  5
set route_drc_iters      64

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
