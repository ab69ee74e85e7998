# ----------------------------------------------------------------------
# patch.tcl
# New cones, registers and scan links in the routed database
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_checkpoint 0_base 1
source $::env(ECO_PATCH_DATA)

set db     [ord::get_db]
set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set fanout_limit $cts_fanout_limit

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Nets whose pins change are routed anew
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && $net ne ""} { dict set touched [$net getName] 1 }
}

# ----------------------------------------------------------------------
# Registers of the start, by name
# ----------------------------------------------------------------------
# A register whose inferred kind changed keeps its name up to the suffix
# that synthesis adds ($_DFFE_PP0P_ and the like)
set sequential {}
foreach cell [get_cells -filter "is_sequential == true" *] {
    dict set sequential [get_full_name $cell] 1
}
set by_stem {}
foreach name [dict keys $sequential] {
    dict lappend by_stem [regsub {\$_[A-Z0-9_]+_$} [plain_name $name] ""] $name
}

proc find_instance {name} {
    global block by_stem
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL"} { return $inst }
    set stem [regsub {\$_[A-Z0-9_]+_$} $name ""]
    if {[dict exists $by_stem $stem] && [llength [dict get $by_stem $stem]] == 1} {
        return [$block findInst [lindex [dict get $by_stem $stem] 0]]
    }
    return NULL
}

# ----------------------------------------------------------------------
# Signals of the new netlist in the database
# ----------------------------------------------------------------------
set new_insts {}
set resolved {}

proc new_net {name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net ne "NULL"} { error "net [db_name $name] exists already" }
    set net [odb::dbNet_create $block [db_name $name]]
    touch $net
    return $net
}

proc new_inst {master name} {
    global db block new_insts
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    if {[$block findInst [db_name $name]] ne "NULL"} { error "instance [db_name $name] exists already" }
    set inst [odb::dbInst_create $block $cell [db_name $name]]
    lappend new_insts $inst
    return $inst
}

# An input port is taken behind its port buffer, as the start's logic is
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { return [$output getNet] }
        }
    }
    return $net
}

proc output_net {inst pin} {
    global prefix
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" && $pin eq "Q_N"} {
        set true_net [output_net $inst Q]
        set name "${prefix}[plain_name [$inst getName]]_Q_N"
        set inverter [new_inst sg13g2_inv_1 $name]
        [$inverter findITerm A] connect $true_net
        touch $true_net
        set net [new_net ${name}_net]
        [$inverter findITerm Y] connect $net
        return $net
    }
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "${prefix}[plain_name [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc signal_net {key} {
    global patch_signals resolved
    if {[dict exists $resolved $key]} { return [dict get $resolved $key] }
    if {![dict exists $patch_signals $key]} { error "signal $key is not in the patch" }
    set value [dict get $patch_signals $key]
    switch [lindex $value 0] {
        new    { set net [new_net [lindex $value 1]] }
        port   { set net [port_net [lindex $value 1]] }
        output {
            set inst [find_instance [lindex $value 1]]
            if {$inst eq "NULL"} { error "no instance [lindex $value 1] in the start" }
            set net [output_net $inst [lindex $value 2]]
        }
        const  { return [list const [lindex $value 1]] }
        default { error "signal $key of unknown kind $value" }
    }
    dict set resolved $key $net
    return $net
}

set ties 0
proc connect {inst pin key} {
    global tie_pins ties prefix
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [signal_net $key]
    if {[lindex $net 0] eq "const"} {
        lassign [split [lindex $tie_pins [lindex $net 1]] /] master output
        set name "${prefix}tie_$ties"
        set tie [new_inst $master $name]
        set net [new_net ${name}_net]
        [$tie findITerm $output] connect $net
        incr ties
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

# ----------------------------------------------------------------------
# New registers and cone cells
# ----------------------------------------------------------------------
set new_registers {}
foreach entry $patch_registers {
    lassign $entry name master pins partners
    if {[dict exists $scan_flop_map $master]} { set master [dict get $scan_flop_map $master] }
    set inst [new_inst $master $name]
    dict set new_registers $inst $partners
    dict for {pin key} $pins { connect $inst $pin $key }
}

foreach entry $patch_cells {
    lassign $entry name master pins
    set inst [new_inst $master $name]
    dict for {pin key} $pins {
        if {[[$inst findITerm $pin] isOutputSignal]} {
            set net [signal_net $key]
            [$inst findITerm $pin] connect $net
        } else {
            connect $inst $pin $key
        }
    }
}

# ----------------------------------------------------------------------
# Sinks of the differing points onto the new cones
# ----------------------------------------------------------------------
set moved_sinks 0
foreach point $patch_points {
    lassign $point kind name pin key
    switch $kind {
        register -
        macro {
            set inst [find_instance $name]
            if {$inst eq "NULL"} { error "no instance $name for point $kind" }
            if {$inst in $new_insts} continue
            connect $inst $pin $key
        }
        output {
            set bterm [$block findBTerm $name]
            set old_net [$bterm getNet]
            set source [driver $old_net]
            set net [signal_net $key]
            if {[lindex $net 0] eq "const"} { error "output $name turns constant" }
            touch $old_net
            touch $net
            if {$source ne "" && [regexp {^sg13g2_buf_} [[[$source getInst] getMaster] getName]] \
                    && [loads $old_net] == 1} {
                set input [[$source getInst] findITerm A]
                touch [$input getNet]
                $input disconnect
                $input connect $net
            } else {
                $bterm disconnect
                $bterm connect $net
            }
        }
    }
    incr moved_sinks
}

# ----------------------------------------------------------------------
# First places of the new cells
# ----------------------------------------------------------------------
# Each new cell goes to the mean of the cells it shares nets with, with
# the start's cells fixed; a wide net counts by its driver alone
set is_new {}
foreach inst $new_insts { dict set is_new $inst 1 }
set core [$block getCoreArea]
set place {}
set anchors {}
foreach inst $new_insts {
    set list {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [lmap other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set other
        }]
        if {[llength $others] > 16} {
            set source [driver $net]
            set others [expr {$source ne "" && [$source getInst] ne $inst ? [list $source] : {}}]
        }
        foreach other $others { lappend list [$other getInst] }
    }
    dict set anchors $inst $list
}
foreach inst $new_insts {
    dict set place $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach other [dict get $anchors $inst] {
            if {[dict exists $is_new $other]} {
                if {$round == 0} continue
                lassign [dict get $place $other] x y
            } else {
                lassign [center $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                       [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $place $inst] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# ----------------------------------------------------------------------
# The new netlist names the start's registers that share each of these
# nets; the nearest one's net with room below the fanout limit is taken,
# so a new flop hangs on a leaf of the built tree beside it
set added_loads {}
proc room {net} {
    global added_loads fanout_limit
    set extra [expr {[dict exists $added_loads $net] ? [dict get $added_loads $net] : 0}]
    return [expr {[loads $net] + $extra < $fanout_limit}]
}

proc nearest_net {location candidates} {
    set best ""
    set fallback ""
    foreach {net where} $candidates {
        set gap [distance $location $where]
        if {$fallback eq "" || $gap < [lindex $fallback 1]} { set fallback [list $net $gap] }
        if {[room $net] && ($best eq "" || $gap < [lindex $best 1])} { set best [list $net $gap] }
    }
    if {$best eq ""} { set best $fallback }
    return [lindex $best 0]
}

set enable_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [[$inst getMaster] getName] ni $scan_flops} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} { lappend enable_nets $net [center $inst] }
}

set clock_of_register {}
dict for {inst partners} $new_registers {
    set location [center $inst]
    dict for {pin list} $partners {
        set candidates {}
        foreach partner $list {
            lassign $partner name partner_pin
            set other [find_instance $name]
            if {$other eq "NULL"} continue
            set net [[$other findITerm $partner_pin] getNet]
            if {$net ne "NULL"} { lappend candidates $net [center $other] }
            if {$pin eq "CLK" && ![dict exists $clock_of_register $inst]} {
                dict set clock_of_register $inst [$other getName]
            }
        }
        if {![llength $candidates]} { error "no partner of [$inst getName] $pin in the start" }
        set net [nearest_net $location $candidates]
        [$inst findITerm $pin] connect $net
        dict incr added_loads $net
        touch $net
    }
    set net [nearest_net $location $enable_nets]
    [$inst findITerm SCE] connect $net
    dict incr added_loads $net
    touch $net
}

# ----------------------------------------------------------------------
# Logic left without readers
# ----------------------------------------------------------------------
# Removed registers are read only by the next flop's scan data pin or a
# scan output buffer; the chain is closed over them before they go
set removed_registers {}
foreach name $patch_removed {
    set inst [find_instance $name]
    if {$inst eq "NULL"} { error "removed register $name is not in the start" }
    dict set removed_registers $inst 1
}

proc scan_reader {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    return [expr {$pin eq "SCD" || [string match scan_out_buffer_* [$inst getName]]}]
}

set removed {}
proc remove_cell {inst reason} {
    global removed touched
    lappend removed [list [plain_name [$inst getName]] [[$inst getMaster] getName] $reason]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        touch $net
        lappend nets $net
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
}

proc holds_state {inst} {
    global sequential
    expr {[[$inst getMaster] isBlock] || [dict exists $sequential [$inst getName]]}
}

# Candidates are the start's cells behind the nets whose readers changed,
# up to the registers
set candidates {}
set work [dict keys $removed_registers]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set source [driver $net]
    if {$source ne ""} { lappend work [$source getInst] }
}
while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $candidates $inst] || [dict exists $is_new $inst]} continue
    if {[holds_state $inst] && ![dict exists $removed_registers $inst]} continue
    dict set candidates $inst 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} continue
        set source [driver $net]
        if {$source ne ""} { lappend work [$source getInst] }
    }
}

# The chain is closed over each removed register first, so that the scan
# path that led into it, inverters and buffers too, is read by the next
# flop when liveness is found. Repair and stitching left buffers and
# inverter pairs between some flops and the next scan data pin, so a
# buffer or inverter that reads the removed register is moved over too;
# its other readers belong to the removed logic.
proc scan_path_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]
          || [string match {sg13g2_dlygate*} $master]}
}
dict for {inst _} $removed_registers {
    set scan_in_net [[$inst findITerm SCD] getNet]
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL"} {
        foreach other [$q_net getITerms] {
            if {[$other isInputSignal] && ([scan_reader $other] || [scan_path_cell [$other getInst]])} {
                $other disconnect
                $other connect $scan_in_net
            }
        }
    }
    touch $scan_in_net
}

# Live is what a port, a macro, a kept register or a new cell reads, so a
# removed register that only feeds itself goes too. A scan link keeps the
# buffers on it, such as those of the scan inputs, but a removed register
# that it reaches is closed over below, so only a functional read of one
# is an error.
set live {}
set live_from {}
set seen_nets {}
set stack {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend stack [list [$bterm getNet] 0] }
}
foreach inst [$block getInsts] {
    if {!([dict exists $is_new $inst] || ([holds_state $inst] && ![dict exists $removed_registers $inst]))} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend stack [list [$iterm getNet] [scan_reader $iterm]]
        }
    }
}
while {[llength $stack]} {
    lassign [lindex $stack end] net scan
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen_nets $net,$scan] || [$net isSpecial]} continue
    dict set seen_nets $net,$scan 1
    set source [driver $net]
    if {$source eq ""} continue
    set inst [$source getInst]
    if {[dict exists $removed_registers $inst]} {
        if {$scan} continue
        error "removed register [$inst getName] is still read through [$net getName]"
    }
    if {[holds_state $inst] || [dict exists $is_new $inst] || [dict exists $live_from $inst,$scan]} continue
    dict set live_from $inst,$scan 1
    dict set live $inst 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend stack [list [$iterm getNet] [expr {$scan || [scan_reader $iterm]}]]
        }
    }
}

set chain_removed {}
dict for {inst _} $candidates {
    if {[dict exists $live $inst]} continue
    if {![llength [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]} continue
    set name [$inst getName]
    if {[dict exists $removed_registers $inst]} {
        set reason "register removed from the RTL"
        dict set chain_removed [plain_name $name] 1
    } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
        set reason "clock tree buffer left without sinks"
    } elseif {[string match scan_en_buffer* $name]} {
        set reason "scan enable buffer left without sinks"
    } else {
        set reason "logic of a changed point, left without readers"
    }
    remove_cell $inst $reason
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Each new flop joins a shortest chain that holds its clock, between two
# flops of that clock where it adds the least wire, so the chains stay
# within one flop of each other
set chains {}
set clock_of_flop {}
set listing [open $::env(ECO_CHAINS_START)]
foreach line [split [read $listing] \n] {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> index clock name]} continue
    if {[dict exists $chain_removed [plain_name $name]]} continue
    dict lappend chains $index [list $clock $name]
    dict set clock_of_flop $name $clock
}
close $listing

proc flop_count {chain} {
    llength [lsearch -all -inline -not -index 0 $chain lockup]
}

set where {}
proc entry_place {name} {
    global where block
    if {![dict exists $where $name]} {
        dict set where $name [center [$block findInst $name]]
    }
    return [dict get $where $name]
}

# Flops of a clock that fewer chains hold go first, so the others can
# even out the lengths after them
set order {}
dict for {inst _} $new_registers {
    set partner [dict get $clock_of_register $inst]
    if {![dict exists $clock_of_flop $partner]} { error "[$inst getName]: partner $partner is in no chain" }
    set clock [dict get $clock_of_flop $partner]
    set holding 0
    dict for {index chain} $chains {
        if {[lsearch -index 0 $chain $clock] >= 0} { incr holding }
    }
    lappend order [list $holding $inst $clock]
}

foreach entry [lsort -integer -index 0 $order] {
    lassign $entry holding inst clock
    set location [center $inst]
    set sizes {}
    dict for {index chain} $chains {
        if {[lsearch -index 0 $chain $clock] >= 0} { lappend sizes [flop_count $chain] }
    }
    set shortest [tcl::mathfunc::min {*}$sizes]
    set best ""
    dict for {index chain} $chains {
        if {[flop_count $chain] != $shortest} continue
        for {set at 1} {$at < [llength $chain]} {incr at} {
            lassign [lindex $chain [expr {$at - 1}]] before_clock before
            lassign [lindex $chain $at] after_clock after
            if {$before_clock ne $clock || $after_clock ne $clock} continue
            set first [entry_place $before]
            set second [entry_place $after]
            set cost [expr {[distance $first $location] + [distance $location $second] - [distance $first $second]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $at $after] }
        }
    }
    if {$best eq ""} { error "no place in a chain of clock $clock for [$inst getName]" }
    lassign $best cost index at after
    set next_scan [[$block findInst $after] findITerm SCD]
    set link [$next_scan getNet]
    [$inst findITerm SCD] connect $link
    $next_scan disconnect
    $next_scan connect [output_net $inst Q]
    touch $link
    touch [[$inst findITerm Q] getNet]
    dict set chains $index [linsert [dict get $chains $index] $at [list $clock [$inst getName]]]
}

set listing [open $build_dir/scan_chains.txt w]
dict for {index chain} $chains {
    foreach entry $chain { puts $listing "$index [lindex $entry 0] [lindex $entry 1]" }
}
close $listing

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "[$inst getName] [[$iterm getMTerm] getName] is not connected"
        }
    }
}

global_connect

set report [open $build_dir/reports/1_patch_removed.txt w]
foreach entry $removed {
    puts $report [format "%-70s %-24s %s" {*}$entry]
}
close $report

set listing [open $build_dir/1_patch_nets.txt w]
foreach net [lsort [dict keys $touched]] {
    if {[$block findNet $net] ne "NULL"} { puts $listing $net }
}
close $listing

set listing [open $build_dir/1_patch_cells.txt w]
foreach inst $new_insts {
    puts $listing [format "%-70s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $listing

set report [open $build_dir/reports/1_patch.rpt w]
puts $report "points moved:      $moved_sinks"
puts $report "cells added:       [llength $new_insts]"
puts $report "registers added:   [dict size $new_registers]"
puts $report "cells removed:     [llength $removed]"
puts $report "nets touched:      [dict size $touched]"
dict for {index chain} $chains {
    puts $report [format "chain %s %6d flops" $index [flop_count $chain]]
}
close $report

save_checkpoint 1_patch
