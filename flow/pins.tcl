# ============================================================================
# pins.tcl: ports on the edges that face their logic
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/scan_swap.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc ports_like {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------
# Samples enter on the west edge, the stream leaves on the east edge, and
# every other port is on the south edge with the clocks at its centre, under
# the gap between the macro columns that the clock trunk climbs.
set west_ports  [ports_like $block smp_*]
set east_ports  [ports_like $block m_axis_*]
set clock_ports {core_clk cfg_clk}
set south_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name ni $west_ports && $name ni $east_ports && $name ni $clock_ports} {
        lappend south_ports $name
    }
}

set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_from [expr {$middle - $clock_pin_span / 2}]
set clock_to   [expr {$middle + $clock_pin_span / 2}]

set_io_pin_constraint -pin_names $west_ports  -region left:*
set_io_pin_constraint -pin_names $east_ports  -region right:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $clock_ports -region bottom:$clock_from-$clock_to

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Horizontal pins on Metal3 and vertical ones on Metal2, well below the
# block's top signal layer. The north edge stays free of pins, since the
# top ring row lies along it.
if {![info exists pin_reference]} {
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
        -corner_avoidance $pin_corner_gap -exclude top:*
} else {
    source flow/pins_ordered.tcl
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set report [open $report_dir/pins.txt w]
foreach {side names} [list west $west_ports east $east_ports south $south_ports clock $clock_ports] {
    puts $report [format "%-8s %5d" $side [llength $names]]
}
close $report

write_db $flow_dir/pins.odb
