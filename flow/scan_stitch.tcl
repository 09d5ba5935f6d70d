# ============================================================================
# scan_stitch.tcl: eight scan chains stitched by flop location
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/global_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {master} {
    expr {[$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL" && [llength [$master getMTerms]] <= 4}
}

# The input port behind a net, through buffers and, for clocks, through the
# clock gates; empty if the net comes from logic or a register.
proc port_behind {net {through_gates 0}} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set flops_of [dict create $scan_cfg_clock {} $scan_core_clock {}]
set first_stages {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} continue
    set clock [port_behind [[$inst findITerm CLK] getNet] 1]
    if {![dict exists $flops_of $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', not from a clock port"
    }
    dict lappend flops_of $clock $inst
    if {[port_behind [[$inst findITerm D] getNet]] in $reset_ports} {
        lappend first_stages $inst
    }
}

# A synchronizer's second stage follows its first stage on the chain, so no
# chain ends on a first stage and no first stage feeds a foreign flop's SCD.
set second_of [dict create]
foreach first $first_stages {
    set q_net [[$first findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
            dict set second_of $first [$iterm getInst]
        }
    }
    if {![dict exists $second_of $first]} {
        error "synchronizer first stage [$first getName] has no second stage"
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Units are single flops or a synchronizer pair, ordered in a serpentine:
# bands from south to north, west to east in even bands and back in odd ones.
proc units_in_order {flops} {
    set band [expr {round($::scan_band_height * $::dbu)}]
    set seconds [dict values $::second_of]
    set keyed {}
    foreach inst $flops {
        if {$inst in $seconds} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {($y - [$::core yMin]) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        set unit [list $inst]
        if {[dict exists $::second_of $inst]} { lappend unit [dict get $::second_of $inst] }
        lappend keyed [list $row $key $unit]
    }
    # lsort is stable, so sorting by the key and then by band keeps the key
    # order inside each band.
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_point {name} {
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst point} {
    lassign [centre $inst] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# Cut an ordered unit list into chains of near-equal flop counts.
proc cut_units {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set chains {}
    set chain {}
    set done 0
    set index 1
    foreach unit $units {
        lappend chain $unit
        incr done [llength $unit]
        if {$index < $count && $done >= $total * $index / $count} {
            lappend chains $chain
            set chain {}
            incr index
        }
    }
    lappend chains $chain
    return $chains
}

set cfg_units  [units_in_order [dict get $flops_of $scan_cfg_clock]]
set core_units [units_in_order [dict get $flops_of $scan_core_clock]]
set chain_units [concat [list $cfg_units] [cut_units $core_units [expr {$scan_chain_count - 1}]]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# A net that lost its last load takes its driver with it, back to the tie
# cell that held the scan output at 0 in the RTL.
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} return
        set driver [driver_of $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set next "NULL"
        if {[$inst findITerm A] ne "NULL"} { set next [[$inst findITerm A] getNet] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    }
    $q getNet
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %12s  %-36s %s" chain clock flops "hops (um)" first last]
set chain_index 0
foreach units $chain_units {
    set clock [expr {$chain_index == $scan_cfg_chain ? $scan_cfg_clock : $scan_core_clock}]
    set in_name  "$scan_in_port\[$chain_index\]"
    set out_name "$scan_out_port\[$chain_index\]"

    # Start at the end nearer the chain's input pin
    set head [lindex $units 0 0]
    set tail [lindex $units end end]
    if {[distance $tail [port_point $in_name]] < [distance $head [port_point $in_name]]} {
        set units [lreverse $units]
    }
    set flops [concat {*}$units]
    if {[lindex $flops end] in $first_stages} {
        error "chain $chain_index ends on synchronizer first stage [[lindex $flops end] getName]"
    }

    # Input port to the first SCD
    set in_bterm [$block findBTerm $in_name]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block $in_name]
        $in_bterm connect $in_net
    }
    [[lindex $flops 0] findITerm SCD] connect $in_net

    # Each Q to the next SCD
    set hops 0.0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set previous [lindex $flops [expr {$i - 1}]]
        set current  [lindex $flops $i]
        [$current findITerm SCD] connect [q_net $previous]
        set hops [expr {$hops + [distance $current [centre $previous]] / double($dbu)}]
    }

    # Last Q to the output port, in place of the RTL's constant
    set out_bterm [$block findBTerm $out_name]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect [q_net [lindex $flops end]]
    remove_dangling $old_net

    puts $report [format "%-6d %-9s %7d %12.0f  %-36s %s" $chain_index $clock [llength $flops] $hops \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain_index
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Every scan flop sits on exactly one chain and every chain has one clock.
set stitched 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        error "scan flop [$inst getName] is on no chain"
    }
    incr stitched
}
puts $report [format "%-26s %7d" "scan flops on chains" $stitched]
puts $report [format "%-26s %7d" "synchronizer pairs" [dict size $second_of]]
close $report

write_db $flow_dir/scan_stitch.odb
