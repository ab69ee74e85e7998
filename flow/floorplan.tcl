# ----------------------------------------------------------------------
# floorplan.tcl
# Fixed outline, macros, pins and blockages
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_libraries
read_verilog $synth_netlist
link_design $design
load_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# Cells count at their scan twins' area, since the swap follows
proc master_area {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_flop_map [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
        set scan_extra [expr {$scan_extra + [master_area $twin] - [master_area $master]}]
    }
}

lassign $fp_die  - - die_width die_height
lassign $fp_core core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $fp_site -die_area $fp_die -core_area $fp_core

foreach layer $fp_track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $fp_track_x -y_offset 0 -y_pitch $fp_track_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "%-22s %12.1f um2" "standard cells"     $cell_area]
puts $report [format "%-22s %12.1f um2" "scan swap allowance" $scan_extra]
puts $report [format "%-22s %12.1f um2" "macros"             $macro_area]
puts $report [format "%-22s %12.1f um2" "core"               [expr {$core_width * $core_height}]]
puts $report [format "%-22s %12.4f"     "utilization"        $utilization]
puts $report [format "%-22s %12.4f"     "target"             $fp_utilization]
puts $report [format "%-22s %8.2f x %8.2f um" "core" $core_width $core_height]
puts $report [format "%-22s %8.2f x %8.2f um" "die"  $die_width  $die_height]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc master_size {master_name} {
    global dbu
    set master [[ord::get_db] findMaster $master_name]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The kit's SRAMs have every signal pin on the lower edge, so R0 turns
# the pins down and MX turns them up; stop if a new view moves them
proc pins_on_lower_edge {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMin] > 0} { return 0 }
            }
        }
    }
    return 1
}
foreach macro $macros {
    if {![pins_on_lower_edge $macro]} {
        error "$macro has signal pins off its lower edge; revisit the orientations"
    }
}

lassign [master_size $sram_512x32] buffer_width buffer_height
lassign [master_size $sram_256x64] context_width context_height

# Sample buffers: even channels in the lower pair, odd in the upper, each
# pair facing across its pin channel
lassign [macros_of $sram_512x32] sbuf0 sbuf1 sbuf2 sbuf3
set pair_height [expr {2 * $buffer_height + $fp_pin_channel}]
set placements [list \
    $sbuf0 $core_x0 $core_y0                                          MX \
    $sbuf1 $core_x0 [expr {$core_y0 + $buffer_height + $fp_pin_channel}] R0 \
    $sbuf2 $core_x0 [expr {$core_y1 - $pair_height}]                  MX \
    $sbuf3 $core_x0 [expr {$core_y1 - $buffer_height}]                R0]

# Context banks on the south and north edges, pins towards the logic
set context_x [expr {$core_x0 + $buffer_width + $fp_macro_gap}]
foreach name [macros_of $sram_256x64] {
    if {[string match *u_ctx_carrier* $name]} {
        lappend placements $name $context_x $core_y0 MX
    } elseif {[string match *u_ctx_sync* $name]} {
        lappend placements $name $context_x [expr {$core_y1 - $context_height}] R0
    } else {
        error "unexpected context bank $name"
    }
}

foreach {name x y orientation} $placements {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------
cut_rows -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

proc macro_box {inst} {
    global dbu
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# Gaps narrower than a channel, to a core edge or between two macros,
# would only hold stranded cells
set boxes {}
foreach {name x y orientation} $placements {
    lappend boxes [macro_box [$block findInst $name]]
}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach {gap region} [list \
        [expr {$x0 - $core_x0}] [list $core_x0 $y0 $x0 $y1] \
        [expr {$core_x1 - $x1}] [list $x1 $y0 $core_x1 $y1] \
        [expr {$y0 - $core_y0}] [list $x0 $core_y0 $x1 $y0] \
        [expr {$core_y1 - $y1}] [list $x0 $y1 $x1 $core_y1]] {
        if {$gap > 0 && $gap < $fp_min_channel} {
            create_blockage -region $region
        }
    }
}
foreach first $boxes {
    foreach second $boxes {
        lassign $first  ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set gap_x [expr {$bx0 - $ax1}]
        set gap_y [expr {$by0 - $ay1}]
        if {$gap_x > 0 && $gap_x < $fp_min_channel && $ay0 < $by1 && $by0 < $ay1} {
            create_blockage -region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
        if {$gap_y > 0 && $gap_y < $fp_min_channel && $ax0 < $bx1 && $bx0 < $ax1} {
            create_blockage -region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Each group goes on the stretch of its edge that its logic faces,
# found from the macros just placed
proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc spread_pins {ports edge from to} {
    global die_width die_height fp_pin_layer_h fp_pin_layer_v
    set count [llength $ports]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along];           set layer $fp_pin_layer_h }
            east  { set location [list $die_width $along];  set layer $fp_pin_layer_h }
            south { set location [list $along 0];           set layer $fp_pin_layer_v }
            north { set location [list $along $die_height]; set layer $fp_pin_layer_v }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

lassign [macro_box [$block findInst $sbuf1]] - - - lower_pair_top
lassign [macro_box [$block findInst $sbuf2]] - upper_pair_bottom - -
set context_east [expr {$context_x + $context_width}]

spread_pins [ports_like {s_axis_tvalid s_axis_tready s_axis_tdata* s_axis_tdest*}] west \
    [expr {$lower_pair_top + $fp_pin_margin}] [expr {$upper_pair_bottom - $fp_pin_margin}]
spread_pins [ports_like {m_sym_valid m_sym_ready m_sym_symbol* m_sym_channel* m_sym_metric*}] east \
    [expr {$core_y0 + 0.25 * $core_height}] [expr {$core_y1 - 0.25 * $core_height}]
spread_pins [ports_like {hclk hresetn ahb_hsel ahb_hready ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*}] north \
    [expr {$context_east + $fp_pin_margin}] [expr {$core_x1 - $fp_pin_margin}]
spread_pins [ports_like {clk rst_n test_mode scan_en scan_in* scan_out*}] south \
    [expr {$context_east + $fp_pin_margin}] [expr {$core_x1 - $fp_pin_margin}]

close $report
save_checkpoint 2_1_floorplan
