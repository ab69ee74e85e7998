# ----------------------------------------------------------------------
# scan_stitch.tcl
# Eight scan chains by location and the scan_en tree
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_1_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master_name name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------
set sync_firsts {}
if {[file exists $sync_stage_list]} {
    set listing [open $sync_stage_list]
    foreach name [split [read $listing] \n] {
        if {$name ne ""} { dict set sync_firsts $name 1 }
    }
    close $listing
}

set domains {}
set seen {}
foreach clock {clk hclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ni $scan_flops || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        dict lappend domains $clock $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flops && ![dict exists $seen [$inst getName]]} {
        error "scan flop [$inst getName] is on no clock of the constraints"
    }
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------
# A snake over horizontal bands, domain by domain, keeps each chain short
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / double($scan_bands)}]

proc snake {insts} {
    global core band_height scan_bands
    set bands [lrepeat $scan_bands {}]
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {min($scan_bands - 1, int(($y - [$core yMin]) / $band_height))}]
        lset bands $band [linsert [lindex $bands $band] end [list $x $inst]]
    }
    set order {}
    set index 0
    foreach band $bands {
        set sorted [lsort -integer -index 0 $band]
        if {$index % 2} { set sorted [lreverse $sorted] }
        foreach entry $sorted { lappend order [lindex $entry 1] }
        incr index
    }
    return $order
}

proc distance {first second} {
    lassign [center $first] x0 y0
    lassign [center $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# The bus-clock flops sit inside the last chain where they fit, so every
# chain starts and ends on the core clock, on which the scan ports are timed
set order [snake [dict get $domains clk]]
if {[dict exists $domains hclk]} {
    set bus [snake [dict get $domains hclk]]
    set chain_length [expr {([llength $order] + [llength $bus]) / $scan_chains}]
    set at [expr {[llength $order] - max(0, ($chain_length - [llength $bus]) / 2)}]
    set before [lindex $order [expr {$at - 1}]]
    if {[distance $before [lindex $bus 0]] > [distance $before [lindex $bus end]]} {
        set bus [lreverse $bus]
    }
    set order [linsert $order $at {*}$bus]
}

set clock_of {}
dict for {clock insts} $domains {
    foreach inst $insts { dict set clock_of $inst $clock }
}

# ----------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# A chain that ends on a synchronizer's first stage would give that flop
# a second reader at the scan output; move such a flop up the chain
proc is_sync_first {inst} {
    global sync_firsts
    return [dict exists $sync_firsts [string map {\\ ""} [$inst getName]]]
}

proc settle_end {chain} {
    global clock_of
    set last [expr {[llength $chain] - 1}]
    if {![is_sync_first [lindex $chain $last]]} { return $chain }
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        set candidate [lindex $chain $other]
        if {![is_sync_first $candidate] \
                && [dict get $clock_of $candidate] eq [dict get $clock_of [lindex $chain $last]]} {
            set moved [lindex $chain $last]
            lset chain $last $candidate
            lset chain $other $moved
            return [settle_end $chain]
        }
    }
    error "no flop to end a chain on"
}
set chains [lmap chain $chains {settle_end $chain}]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set tie_net ""
set lockups 0
set report [open $build_dir/reports/scan_stitch.rpt w]
set listing [open $build_dir/scan_chains.txt w]

set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
    set previous_net [$scan_in getNet]
    set previous ""
    foreach inst $chain {
        if {$previous ne "" && [dict get $clock_of $previous] ne [dict get $clock_of $inst]} {
            # Lockup latch, open while the launching clock is low, so the
            # next domain captures half a period later at the least
            if {$tie_net eq ""} {
                lassign $scan_tie_high tie_master tie_pin
                set tie [new_cell $tie_master scan_tie_high [center $previous]]
                set tie_net [new_net scan_tie_high_net]
                [$tie findITerm $tie_pin] connect $tie_net
            }
            set latch [new_cell $scan_lockup "scan_lockup_$lockups" [center $previous]]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            set previous_net [output_net $latch Q]
            puts $listing "$index lockup [$latch getName]"
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [output_net $inst Q]
        set previous $inst
        puts $listing "$index [dict get $clock_of $inst] [$inst getName]"
    }

    # The scan output takes a buffer of its own; the constant that drove
    # it until now is left without readers and removed below
    set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
    set old_net [$scan_out getNet]
    set buffer [new_cell $scan_buffer "scan_out_buffer_$index" [center $previous]]
    [$buffer findITerm A] connect $previous_net
    set out_net [new_net "scan_out_net_$index"]
    [$buffer findITerm X] connect $out_net
    $scan_out connect $out_net

    puts $report [format "chain %d %6d flops  first %s  last %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $listing

# Constants and buffers that drove the scan outputs
set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set outputs [lmap iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set iterm } else { continue }
        }]
        if {![llength $outputs] || [$inst isDoNotTouch]} continue
        set read 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set read 1 }
        }
        if {!$read && [regexp {^sg13g2_(tie|buf)} [$master getName]]} {
            foreach iterm $outputs {
                if {[set net [$iterm getNet]] ne "NULL"} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
            incr removed
            set swept 1
        }
    }
}

# ----------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------
# Every enable pin, and the clock gates' test enables that the RTL hangs
# on scan_en, are split by halves until a buffer drives eight at most
set sinks {}
foreach iterm [$scan_enable_net getITerms] {
    lappend sinks $iterm
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flops} {
        set enable [$inst findITerm SCE]
        if {[$enable getNet] ne "NULL"} { $enable disconnect }
        lappend sinks $enable
    }
}
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}

proc iterm_location {iterm} {
    return [center [$iterm getInst]]
}

proc split_sinks {sinks} {
    global scan_fanout
    if {[llength $sinks] <= $scan_fanout} { return [list $sinks] }
    set xs [lmap iterm $sinks {lindex [iterm_location $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [iterm_location $iterm] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis first second} {
        expr {[lindex [iterm_location $first] $axis] - [lindex [iterm_location $second] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
    set drivers {}
    set group_index 0
    foreach group [split_sinks $sinks] {
        set xs [lmap iterm $group {lindex [iterm_location $iterm] 0}]
        set ys [lmap iterm $group {lindex [iterm_location $iterm] 1}]
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set name "scan_en_buffer_${level}_$group_index"
        set buffer [new_cell $scan_buffer $name $location]
        set net [new_net "${name}_net"]
        [$buffer findITerm X] connect $net
        foreach iterm $group { $iterm connect $net }
        lappend drivers [$buffer findITerm A]
        incr group_index
        incr buffers
    }
    set sinks $drivers
    incr level
}
foreach iterm $sinks { $iterm connect $scan_enable_net }

global_connect

puts $report "lockup latches $lockups"
puts $report "scan_en buffers $buffers in $level levels"
puts $report "constant drivers removed $removed"
close $report

estimate_parasitics -placement
report_timing_summary 3_2_scan_stitch

save_checkpoint 3_2_scan_stitch
