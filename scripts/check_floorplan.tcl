# ============================================================================
# check_floorplan.tcl: placed design held to the floorplan and scan targets
# ============================================================================
# Reads the placed DEF named by FLOORPLAN_DEF (default: that of the layout
# being built) and the settings of that layout, its utilization target
# among them, prints one line per rule and fails if any rule fails.
# Utilization is judged at floorplan: the synthesized netlist, with
# every flop at the area of its scan twin, plus the macros, over the core.

source flow/settings.tcl
set def_file [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/flow/placed.def"}]
set netlist  $build_dir/synth/$design_top.v
set report_dir $build_dir/flow/reports
file mkdir $report_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc is_spare_flop_pin {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

set results {}
proc rule {name ok detail} {
    lappend ::results [list [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------
array set scan_twin $scan_swap
set area 0.0
set file [open $netlist]
foreach line [split [read $file] \n] {
    if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s} $line -> cell]} continue
    if {[info exists scan_twin($cell)]} { set cell $scan_twin($cell) }
    set master [$db findMaster $cell]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $file

# Spare cells count, as they stand in the layout from the first placement
set spare_area 0.0
set spares {}
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} continue
    lappend spares $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set area [expr {$area + $spare_area}]
set util [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
rule utilization [expr {abs($util - $target_util) <= $util_tolerance}] \
    [format "%.4f at floorplan with %.0f um2 of spares, target %.2f +/- %.3f" $util $spare_area $target_util $util_tolerance]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every cluster complete, fixed in place, its inputs on its own tie cells
# with at most eight pins a tie cell, and its gate outputs open.
set cluster_cells [lsort [join $spare_cluster]]
set clusters [dict create]
set spare_faults {}
foreach inst $spares {
    regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> tag
    dict lappend clusters $tag [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend spare_faults "[$inst getName] is [$inst getPlacementStatus]" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set master_name [[$inst getMaster] getName]
            if {$master_name in {sg13g2_tielo sg13g2_tiehi}} {
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {$loads > $spare_tie_fanout} { lappend spare_faults "[$net getName] drives $loads pins" }
            } elseif {![is_spare_flop_pin $inst] && $net ne "NULL"} {
                lappend spare_faults "[$inst getName]/$pin is connected"
            }
        } elseif {$pin ni {CLK SCE SCD}} {
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
                }
            }
            if {![string match "${tag}_tie*" $driver]} { lappend spare_faults "[$inst getName]/$pin is not tied in its cluster" }
        }
    }
}
# Clusters outside the clock tree's reach hold no register and no tie-high
# cell.
set gate_cells [lsort [lmap cell [join $spare_cluster] {
    expr {$cell in {sg13g2_sdfrbpq_1 sg13g2_tiehi} ? [continue] : $cell}
}]]
set with_registers 0
foreach tag [dict keys $clusters] {
    set cells [lsort [dict get $clusters $tag]]
    if {$cells eq $cluster_cells} {
        incr with_registers
    } elseif {$cells ne $gate_cells} {
        lappend spare_faults "$tag is incomplete"
    }
}
rule spare_cells [expr {[dict size $clusters] > 0 && ![llength $spare_faults]}] \
    [expr {[llength $spare_faults] ? [join [lrange $spare_faults 0 4] "; "] : "[dict size $clusters] clusters, $with_registers with a register, fixed, tied in each cluster"}]

set ratio [expr {double([$core dx]) / [$core dy]}]
rule outline [expr {abs($ratio - $aspect_width) < 0.01}] [format "core %.2f x %.2f um, %.3f:1" \
    [um [$core dx]] [um [$core dy]] $ratio]

set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set margin_ok 1
foreach margin $margins {
    if {abs([um $margin] - $core_margin) > 0.001} { set margin_ok 0 }
}
rule die_margin $margin_ok "die to core [lmap margin $margins {um $margin}] um"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {(^|[./])(u_ring|u_hist)([0-9]+)([./]|$)} [$inst getName] -> _ kind index]} {
        dict set macros $kind$index $inst
    }
}
rule macro_count [expr {[lsort [dict keys $macros]] eq {u_hist0 u_hist1 u_ring0 u_ring1 u_ring2 u_ring3}}] \
    "found [lsort [dict keys $macros]]"

if {[dict size $macros] == 6} {
    set box [dict create]
    foreach {name inst} $macros { dict set box $name [$inst getBBox] }
    set expected {u_ring0 R0 u_ring1 R0 u_ring2 MX u_ring3 MX u_hist0 R0 u_hist1 R0}
    foreach {name orient} $expected {
        set inst [dict get $macros $name]
        rule orientation_$name [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], planned $orient"
    }

    # Lower ring row mirrored with its pins up across the channel from the
    # top ring row. The history row lies under the lower ring row with its
    # pins down, or along the core top with its pins down over the detector
    # band.
    set row [expr {round($row_height * $dbu)}]
    set channel [expr {[[dict get $box u_ring0] yMin] - [[dict get $box u_ring2] yMax]}]
    rule ring_channel [expr {[um $channel] >= $ring_channel}] [format "%.2f um, at least %.1f" [um $channel] $ring_channel]
    if {$macro_arrangement eq "history_south"} {
        set top_gap [expr {[$core yMax] - [[dict get $box u_ring0] yMax]}]
        rule ring_row_at_top [expr {$top_gap >= 0 && $top_gap < $row}] [format "%.2f um below the core top" [um $top_gap]]
        set band [expr {[[dict get $box u_ring2] yMin] - [[dict get $box u_hist0] yMax]}]
        rule history_row_below [expr {[um $band] >= $hist_ring_gap}] [format "%.2f um under the lower ring row" [um $band]]
    } else {
        set top_gap [expr {[$core yMax] - [[dict get $box u_hist0] yMax]}]
        rule history_row_at_top [expr {$top_gap >= 0 && $top_gap < $row}] [format "%.2f um below the core top" [um $top_gap]]
        set band [expr {[[dict get $box u_hist0] yMin] - [[dict get $box u_ring0] yMax]}]
        rule detector_band [expr {[um $band] >= $detector_band}] [format "%.2f um over the top ring row, at least %.1f" [um $band] $detector_band]
    }
    set aligned [expr {[[dict get $box u_ring0] yMin] == [[dict get $box u_ring1] yMin] &&
                       [[dict get $box u_ring2] yMin] == [[dict get $box u_ring3] yMin] &&
                       [[dict get $box u_hist0] yMin] == [[dict get $box u_hist1] yMin] &&
                       [[dict get $box u_ring0] xMin] == [[dict get $box u_ring2] xMin] &&
                       [[dict get $box u_ring1] xMin] == [[dict get $box u_ring3] xMin]}]
    rule macro_rows $aligned "pairs share their row, rings share their column"
    set west_east [expr {[[dict get $box u_ring0] xMax] < [[dict get $box u_ring1] xMin] &&
                         [[dict get $box u_hist0] xMax] < [[dict get $box u_hist1] xMin]}]
    rule macro_columns $west_east "u_ring0, u_ring2 and u_hist0 west of u_ring1, u_ring3 and u_hist1"

    set grid [[ord::get_db_tech] getManufacturingGrid]
    set legal 1
    set names [dict keys $box]
    foreach name $names {
        set b [dict get $box $name]
        if {[$b xMin] < [$core xMin] || [$b yMin] < [$core yMin] || [$b xMax] > [$core xMax] || [$b yMax] > [$core yMax]} { set legal 0 }
        if {[$b xMin] % $grid || [$b yMin] % $grid} { set legal 0 }
        foreach other $names {
            if {$other eq $name} continue
            set o [dict get $box $other]
            if {[$b xMin] < [$o xMax] && [$o xMin] < [$b xMax] && [$b yMin] < [$o yMax] && [$o yMin] < [$b yMax]} { set legal 0 }
        }
    }
    rule macro_legal $legal "inside the core, on the manufacturing grid, no overlap"

    # Keep-outs: a hard halo round each macro, soft blockages over the
    # pin-less gaps between the pairs and between the lower ring row and the
    # history row.
    set halo [expr {round($macro_halo * $dbu)}]
    set hard {}
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { lappend soft [$blockage getBBox] } else { lappend hard [$blockage getBBox] }
    }
    proc covered {boxes x0 y0 x1 y1} {
        foreach b $boxes {
            if {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} { return 1 }
        }
        return 0
    }
    set halos 1
    foreach name $names {
        set b [dict get $box $name]
        if {![covered $hard [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]} { set halos 0 }
    }
    rule macro_halos $halos [format "hard halo of %.1f um round every macro" $macro_halo]
    set gaps [list \
        [list [[dict get $box u_ring0] xMax] [[dict get $box u_ring0] yMin] [[dict get $box u_ring1] xMin] [[dict get $box u_ring0] yMax]] \
        [list [[dict get $box u_ring2] xMax] [[dict get $box u_ring2] yMin] [[dict get $box u_ring3] xMin] [[dict get $box u_ring2] yMax]] \
        [list [[dict get $box u_hist0] xMax] [[dict get $box u_hist0] yMin] [[dict get $box u_hist1] xMin] [[dict get $box u_hist0] yMax]]]
    if {$macro_arrangement eq "history_south"} {
        lappend gaps [list [[dict get $box u_ring2] xMin] [[dict get $box u_hist0] yMax] [[dict get $box u_ring3] xMax] [[dict get $box u_ring2] yMin]]
    }
    set kept 0
    foreach gap $gaps {
        if {[covered $soft {*}$gap]} { incr kept }
    }
    rule gap_blockages [expr {$kept == [llength $gaps]}] "$kept of [llength $gaps] pin-less gaps under soft blockages"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set misplaced {}
set pin_layers {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set span [expr {round($clock_pin_span * $dbu / 2)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side north
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend pin_layers [[$shape getTechLayer] getName]
            if {[$shape xMin] <= [$die xMin]} { set side west }
            if {[$shape xMax] >= [$die xMax]} { set side east }
            if {[$shape yMin] <= [$die yMin]} { set side south }
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
    }
    if {[string match smp_* $name]} {
        set wanted west
    } elseif {[string match m_axis_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    if {$side ne $wanted} { lappend misplaced "$name on $side" }
    if {$name in {core_clk cfg_clk} && abs($centre - $middle) > $span} { lappend misplaced "$name off the south centre" }
}
rule pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [lrange $misplaced 0 3]" : "smp_* west, m_axis_* east, all others south, clocks at the centre"}]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set settings_ok [expr {$min_signal_layer in $allowed && $max_signal_layer in $allowed &&
                       [llength [lmap layer $signal_layers { expr {$layer in $allowed ? [continue] : $layer} }]] == 0 &&
                       $pin_hor_layer in $allowed && $pin_ver_layer in $allowed}]
rule layer_settings $settings_ok "signals $min_signal_layer-$max_signal_layer, pins $pin_hor_layer and $pin_ver_layer"
set high_pins [lsort -unique [lmap layer $pin_layers { expr {$layer in $allowed ? [continue] : $layer} }]]
rule pin_layers [expr {![llength $high_pins]}] "signal pins on [lsort -unique $pin_layers]"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr high_wires }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] ni $allowed} { incr high_wires; break }
    }
}
rule no_signal_above_metal5 [expr {$high_wires == 0}] "$high_wires nets or straps beyond their layers (TopMetal2 is the chip's)"

# ----------------------------------------------------------------------------
# Scan chains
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
proc port_behind {net {through_gates 0}} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_buffer [$inst getMaster]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# Scan flops and buffers on a net, following buffers forward.
proc chain_loads {net} {
    set loads {}
    set output ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { set output [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend loads $inst }
        if {[is_buffer [$inst getMaster]]} {
            lassign [chain_loads [[$inst findITerm X] getNet]] more more_output
            set loads [concat $loads $more]
            if {$more_output ne ""} { set output $more_output }
        }
    }
    list $loads $output
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set on_chains 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    lassign [chain_loads [$bterm getNet]] loads output
    set clocks {}
    set length 0
    set last ""
    while {[llength $loads] == 1 && $length <= $scan_flops} {
        set flop [lindex $loads 0]
        lappend clocks [port_behind [[$flop findITerm CLK] getNet] 1]
        incr length
        set last $flop
        lassign [chain_loads [[$flop findITerm Q] getNet]] loads output
    }
    set clocks [lsort -unique $clocks]
    set wanted [expr {$chain == $scan_cfg_chain ? $scan_cfg_clock : $scan_core_clock}]
    if {[llength $loads] > 1} { lappend chain_faults "chain $chain forks" }
    if {$output ne "$scan_out_port\[$chain\]"} { lappend chain_faults "chain $chain ends at '$output', not at its scan output" }
    if {$clocks ne [list $wanted]} { lappend chain_faults "chain $chain is clocked by {$clocks}, not $wanted" }
    if {$last ne "" && [port_behind [[$last findITerm D] getNet]] in $reset_ports} {
        lappend chain_faults "chain $chain ends on synchronizer first stage [$last getName]"
    }
    incr on_chains $length
}
rule scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$scan_chain_count chains, one clock each, none ending on a first stage"}]
rule scan_coverage [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed 0
set report_file [expr {[info exists ::env(FLOORPLAN_REPORT)] ? $::env(FLOORPLAN_REPORT) : "$report_dir/check_floorplan.txt"}]
set report [open $report_file w]
puts $report "check of $def_file"
foreach result $results {
    lassign $result state name detail
    puts $report [format "%-4s  %-24s %s" $state $name $detail]
    if {$state eq "FAIL"} { incr failed }
}
puts $report "[expr {[llength $results] - $failed}] passed, $failed failed"
close $report
if {$failed} {
    error "floorplan check: $failed of [llength $results] rules failed (see $report_file)"
}
