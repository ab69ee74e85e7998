# ----------------------------------------------------------------------
# place.tcl
# Global placement with register-file and self-test regions
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_checkpoint 2_4_islands
run_hook place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc instances_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Side of a macro's signal pins, as the mean of their shapes against
# the macro's centre
proc pin_side_y {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    return [expr {$sum / $count > $middle ? "top" : "bottom"}]
}

proc make_region {name boxes insts} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [micron $x0] [micron $y0] [micron $x1] [micron $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $group
}

# ----------------------------------------------------------------------
# Buffer column and the mouths of its pin channels
# ----------------------------------------------------------------------
# A pin channel is a gap between two sample buffers whose pins both face
# it. Its east end carries every wire to those pins, so the register
# file and the self-test stay out of it.
set buffers {}
foreach inst [instances_matching {u_sample_buffers.*}] {
    if {[$inst isBlock]} { lappend buffers $inst }
}
set buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $buffers]

set column_east 0.0
set fp_core_x0 [lindex $fp_core 0]
foreach inst $buffers {
    set column_east [expr {max($column_east, [um [[$inst getBBox] xMax]])}]
}

set mouths {}
foreach lower [lrange $buffers 0 end-1] upper [lrange $buffers 1 end] {
    if {[pin_side_y $lower] ne "top" || [pin_side_y $upper] ne "bottom"} continue
    set bottom [um [[$lower getBBox] yMax]]
    set top [um [[$upper getBBox] yMin]]
    lappend mouths [list $column_east [expr {$bottom - $mouth_margin}] \
                         [expr {$column_east + $mouth_depth}] [expr {$top + $mouth_margin}]]
}
if {[llength $mouths] != 2} {
    error "expected two pin channels in the buffer column, found [llength $mouths]"
}
lassign [lindex $mouths 0] - lower_mouth_bottom - lower_mouth_top
lassign [lindex $mouths 1] - upper_mouth_bottom - upper_mouth_top

# ----------------------------------------------------------------------
# Register file between the pipes and the lanes
# ----------------------------------------------------------------------
# Samples enter on the west edge and symbols leave on the east edge at
# about the same height, so the register file stands on that line, a
# pipe band east of the buffer column, sized for its local density
set stream_ys {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match s_axis_* $name] && ![string match m_sym_* $name]} continue
    set box [$bterm getBBox]
    lappend stream_ys [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set stream_y [expr {[tcl::mathop::+ {*}$stream_ys] / [llength $stream_ys]}]

set rf_cells [instances_matching [list $place_rf_cells]]
set site [[lindex [$block getRows] 0] getSite]
set rf_padded [llength [get_cells -filter "is_sequential == false" $place_rf_cells]]
set rf_area [expr {[cell_area $rf_cells] + $rf_padded * $place_rf_padding * [um [$site getWidth]] * [um [$site getHeight]]}]
set rf_width [expr {$rf_area / $rf_region_density / $rf_region_height}]
set rf_box [list [expr {$column_east + $rf_pipe_band}] [expr {$stream_y - $rf_region_height / 2.0}] \
                 [expr {$column_east + $rf_pipe_band + $rf_width}] [expr {$stream_y + $rf_region_height / 2.0}]]
make_region rf_region [list $rf_box] $rf_cells

# ----------------------------------------------------------------------
# Self-test sequencer
# ----------------------------------------------------------------------
# The sequencer takes its settings from the configuration crossing at
# the bus corner and broadcasts to all six macros. It stands between the
# two, north of the register file and east of the upper mouth, beside
# the sync bank. The collars are left to the placer, which puts each
# beside the capture registers of its macro.
set sync_bank [$block findInst u_context_banks.u_ctx_sync.u_macro]
set ctrl_cells [instances_matching {u_mbist_ctrl.*}]
set ctrl_bottom [expr {[lindex $rf_box 3] + $mbist_gap}]
set ctrl_top [expr {[um [[$sync_bank getBBox] yMin]] - $mbist_gap}]
set ctrl_west [expr {$column_east + $mouth_depth + $mbist_gap}]
set ctrl_width [expr {[cell_area $ctrl_cells] / $mbist_density / ($ctrl_top - $ctrl_bottom)}]
set ctrl_box [list $ctrl_west $ctrl_bottom [expr {$ctrl_west + $ctrl_width}] $ctrl_top]
make_region mbist_ctrl [list $ctrl_box] $ctrl_cells

# No region may reach into a mouth
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

foreach box [list $rf_box $ctrl_box] {
    foreach mouth $mouths {
        if {[overlaps $box $mouth]} { error "region $box reaches into the pin channel mouth $mouth" }
    }
}

set regions_report [open $build_dir/reports/3_1_place_regions.rpt w]
puts $regions_report [format "%-12s %6d cells %10.1f um2  box %s" rf_region [llength $rf_cells] $rf_area $rf_box]
puts $regions_report [format "%-12s %6d cells %10.1f um2  box %s" mbist_ctrl [llength $ctrl_cells] \
    [cell_area $ctrl_cells] $ctrl_box]
foreach mouth $mouths {
    puts $regions_report "pin channel mouth, kept clear: $mouth"
}
close $regions_report

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------
# Each pin channel holds the functional and BIST pins of two buffers,
# about 370 pins, and the wires to all of them leave through its mouth.
# During global placement the channel and its mouth take cells up to a
# lower density, so that the capture registers and collars keep their
# place beside the pins but the pipes do not fill the channel. The
# blockages are removed again, and the floorplan's own stay as they are.
set channel_blockages {}
foreach mouth $mouths {
    lassign $mouth - y0 x1 y1
    set region [list $fp_core_x0 [expr {$y0 + $mouth_margin}] $x1 [expr {$y1 - $mouth_margin}]]
    lappend channel_blockages [create_blockage -region $region -max_density $channel_density]
}

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------
# Core reset distribution
# ----------------------------------------------------------------------
# 2.3's worst setup path was the recovery of the core reset into the far
# registers, because its synchronizer stood at the reset pin on the south
# edge and repair had grown the reset net into long chains of buffers.
# Here the synchronizer and its scan mux move to the centre of the
# registers that the reset clears, the placer's buffers on the reset net
# are taken out, and a tree of two levels is built: a buffer at the
# centre of each quadrant of the registers, and under it one at the
# centre of each tile of that quadrant.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [iterm_point $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]]
}

# Split the sinks into columns by rank of x, then each column into rows
# by rank of y, so that every tile holds about as many sinks
proc split_sinks {iterms columns rows} {
    set tiles {}
    set by_x [lsort -command {apply {{a b} {expr {[lindex [iterm_point $a] 0] - [lindex [iterm_point $b] 0]}}}} $iterms]
    set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
    for {set c 0} {$c < $columns} {incr c} {
        set column [lrange $by_x [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]
        if {![llength $column]} continue
        set by_y [lsort -command {apply {{a b} {expr {[lindex [iterm_point $a] 1] - [lindex [iterm_point $b] 1]}}}} $column]
        set per_row [expr {int(ceil([llength $by_y] / double($rows)))}]
        for {set r 0} {$r < $rows} {incr r} {
            set tile [lrange $by_y [expr {$r * $per_row}] [expr {($r + 1) * $per_row - 1}]]
            if {[llength $tile]} { lappend tiles $tile }
        }
    }
    return $tiles
}

# One buffer at the centre of each tile drives that tile's sinks
proc drive_tiles {parent_net tiles prefix master} {
    set block [ord::get_db_block]
    set outputs {}
    set index 0
    foreach tile $tiles {
        set name ${prefix}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $parent_net
        [$buffer findITerm X] connect $net
        foreach iterm $tile {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centroid $tile] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend outputs [$buffer findITerm A]
        incr index
    }
    return $outputs
}

set probe ""
foreach inst [instances_matching [list $place_rf_cells]] {
    if {[$inst findITerm RESET_B] ne "NULL"} {
        set probe $inst
        break
    }
}
set reset_root [net_driver [[$probe findITerm RESET_B] getNet]]
while {[is_buffer $reset_root]} {
    set reset_root [net_driver [[$reset_root findITerm A] getNet]]
}

set reset_buffers {}
set reset_sinks {}
set nets [list [[$reset_root getFirstOutput] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend reset_buffers [$inst getName]
            lappend nets [[$inst getFirstOutput] getNet]
        } else {
            lappend reset_sinks $iterm
        }
    }
}
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}

lassign [centroid $reset_sinks] reset_x reset_y
set moved_cells [concat [list $reset_root] [instances_matching {u_reset_sync.*}]]
foreach inst $moved_cells {
    $inst setLocation $reset_x $reset_y
}

set root_net [[$reset_root getFirstOutput] getNet]
set master [[ord::get_db] findMaster $reset_buffer]
set quadrant_inputs {}
set quadrants [split_sinks $reset_sinks 2 2]
set quadrant_index 0
set tile_count 0
foreach quadrant $quadrants {
    set tiles [split_sinks $quadrant $reset_tile_columns $reset_tile_rows]
    lassign [centroid $quadrant] qx qy
    set quadrant_buffer [odb::dbInst_create $block $master reset_quadrant_$quadrant_index]
    set quadrant_net [odb::dbNet_create $block reset_quadrant_${quadrant_index}_net]
    [$quadrant_buffer findITerm A] connect $root_net
    [$quadrant_buffer findITerm X] connect $quadrant_net
    $quadrant_buffer setLocation $qx $qy
    $quadrant_buffer setPlacementStatus PLACED
    drive_tiles $quadrant_net $tiles reset_tile_${quadrant_index} $master
    incr tile_count [llength $tiles]
    incr quadrant_index
}
detailed_placement

set reset_report [open $build_dir/reports/3_1_place_reset.rpt w]
puts $reset_report [format "core reset root %s, %d sinks, %d buffers of the placer removed" [$reset_root getName] \
    [llength $reset_sinks] [llength $reset_buffers]]
puts $reset_report [format "synchronizer and root moved to (%.1f, %.1f) um" [um $reset_x] [um $reset_y]]
puts $reset_report [format "tree: %d quadrant buffers, %d tile buffers of %s" $quadrant_index $tile_count $reset_buffer]
close $reset_report

estimate_parasitics -placement
report_timing_summary 3_1_place

save_checkpoint 3_1_place
