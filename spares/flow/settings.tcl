# ----------------------------------------------------------------------
# settings.tcl
# Layout settings of release 2.3, read after those of 2.1
# ----------------------------------------------------------------------
# Only what 2.3 does differently from 2.1 stands here. Read alone, as the
# project's checks read it, this file reads 2.1's settings first.
if {![info exists fp_site]} {
    source [file join [file dirname [info script]] .. .. gated flow settings.tcl]
}

# ----------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------
set build_dir            [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bintan_spares"}]
set synth_netlist        $build_dir/synth/$design.v
set sync_stage_list      $build_dir/synth/sync_first_stages.txt

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# The spare flops are sg13g2_sdfrbp_1, which no design register maps to,
# so leaving that cell out of the scan flops keeps them off the chains
set scan_flops           {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# ----------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------
# An 8 by 6 grid over the core, pitch about 199 by 190 um. Half a pitch
# each way and the island's own width keep every register within 220 um
# of a spare of each kind along the routes; a detour of twice that
# through an X1 spare adds about 0.55 ns at the slow corner.
set spare_prefix         spare_
set spare_columns        8
set spare_rows           6
set spare_reach          220.0
set spare_macro_clearance 8.0
set spare_flop           sg13g2_sdfrbp_1
set spare_tie_low        {sg13g2_tielo L_LO}
set spare_tie_high       {sg13g2_tiehi L_HI}
set spare_mix {
    sdfrbp_1 2
    nand2_1  2
    nor2_1   2
    and2_1   1
    or2_1    1
    inv_1    2
    inv_4    1
    buf_1    1
    buf_4    1
    mux2_1   1
    xor2_1   1
    a21oi_1  1
    o21ai_1  1
    tielo    1
    tiehi    1
}
set spare_tied_high_pins {RESET_B}
set spare_tie_fanout     8
set id_tie_cells         {u_ahb_regs.u_id_tie.*}
