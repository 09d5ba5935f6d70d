# ============================================================================
# pdn.tcl: supply grid over the cells and the six memories
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/pins.odb
source flow/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The memories' array supply VDDARRAY! runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on Metal1 along the rows and vertical TopMetal1 straps, which are the
# block's supply pins for the chip's TopMetal2. The rails join TopMetal1 by
# via stacks where they cross it. Metal5 carries no core straps: a horizontal
# strap there would sit across the stacks of the rails beside it and cut
# them off, and the cells need all of Metal5 for the signals that cross over
# the memories.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
    -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------
# The memories bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 stripes.
# Horizontal Metal5 straps over each memory cross all of them, take vias down
# to them and join the TopMetal1 straps above.
define_pdn_grid -macro -name memories -cells [list $ring_macro $hist_macro] -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $strap_m5_width \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Every Metal4 supply stripe of every memory must carry at least one via from
# the Metal5 straps; the grid check alone would pass a stripe that no strap
# reaches, since the memory joins its stripes inside.
set tech   [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set unfed {}
set fed_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set via_boxes {}
        foreach swire [[$iterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                if {[$wire getTechVia] ne "NULL"} {
                    set bottom [[$wire getTechVia] getBottomLayer]
                } else {
                    set bottom [[$wire getBlockVia] getBottomLayer]
                }
                if {$bottom eq $metal4} { lappend via_boxes [$wire getBox] }
            }
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $metal4} continue
                set pin_box [$shape getBox]
                $transform apply $pin_box
                set fed 0
                foreach via_box $via_boxes {
                    if {[$pin_box overlaps $via_box]} { set fed 1; break }
                }
                if {$fed} {
                    incr fed_count
                } else {
                    lappend unfed "[$inst getName]/[[$iterm getMTerm] getName]@[$pin_box xMin]"
                }
            }
        }
    }
}
if {[llength $unfed]} {
    error "[llength $unfed] memory supply stripes without a via from the grid, such as [lrange $unfed 0 4]"
}

set report [open $report_dir/pdn.txt w]
puts $report [format "%-34s %6d" "memory supply stripes fed" $fed_count]
close $report

write_db $flow_dir/pdn.odb
