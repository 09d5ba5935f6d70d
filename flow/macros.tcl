# ============================================================================
# macros.tcl: ring and history memories placed from the core edges
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_w  [expr {double([$core dx]) / $dbu}]
set core_h  [expr {double([$core dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Find the memories
# ----------------------------------------------------------------------------
# Each memory is found by its master and numbered by the u_ringN or u_histN
# level of its instance name.
proc find_memories {block master_name level} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp "(^|\[./\])${level}(\[0-9\]+)(\[./\]|$)" [$inst getName] -> _ index]} {
            error "memory [$inst getName] has no $level level in its name"
        }
        dict set found $index $inst
    }
    return $found
}
set rings [find_memories $block $ring_macro u_ring]
set hists [find_memories $block $hist_macro u_hist]
if {[lsort [dict keys $rings]] ne {0 1 2 3} || [lsort [dict keys $hists]] ne {0 1}} {
    error "expected u_ring0..u_ring3 and u_hist0..u_hist1, found rings [dict keys $rings] and histories [dict keys $hists]"
}

set ring_master [[dict get $rings 0] getMaster]
set hist_master [[dict get $hists 0] getMaster]
set ring_w [expr {double([$ring_master getWidth]) / $dbu}]
set ring_h [expr {double([$ring_master getHeight]) / $dbu}]
set hist_w [expr {double([$hist_master getWidth]) / $dbu}]
set hist_h [expr {double([$hist_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
# Offsets from the core's lower-left corner, rounded down onto the site and
# row grid so that every macro edge lies on whole sites and rows.
proc on_sites {offset} { expr {floor($offset / $::site_width + 1e-6) * $::site_width} }
proc on_rows {offset} { expr {floor($offset / $::row_height + 1e-6) * $::row_height} }

# Both pairs stand centred on the core's middle line, across the column gap.
set ring_west_x [on_sites [expr {($core_w - 2 * $ring_w - $ring_column_gap) / 2}]]
set ring_east_x [on_sites [expr {$ring_west_x + $ring_w + $ring_column_gap + $site_width - 1e-6}]]
set hist_west_x [on_sites [expr {($core_w - 2 * $hist_w - $hist_column_gap) / 2}]]
set hist_east_x [on_sites [expr {$hist_west_x + $hist_w + $hist_column_gap + $site_width - 1e-6}]]

# History memories at a set distance from the west and east core edges
# instead
if {$hist_edge_gap ne ""} {
    set hist_west_x [on_sites $hist_edge_gap]
    set hist_east_x [on_sites [expr {$core_w - $hist_w - $hist_edge_gap}]]
}

switch $macro_arrangement {
    history_south {
        # Top ring row at the core top with its pins (south edge, R0) facing
        # down; the lower row mirrored (MX) so that its pins face up across
        # the channel; the history row below that, pins facing the south band.
        set ring_top_y   [on_rows [expr {$core_h - $ring_h}]]
        set ring_lower_y [on_rows [expr {$ring_top_y - $ring_channel - $ring_h}]]
        set hist_y       [on_rows [expr {$ring_lower_y - $hist_ring_gap - $hist_h}]]
    }
    history_north {
        # History row at the core top, pins facing down into the detector
        # band; the top ring row below the band, pins facing down into the
        # channel, and the lower ring row mirrored across it.
        set hist_y       [on_rows [expr {$core_h - $hist_h}]]
        set ring_top_y   [on_rows [expr {$hist_y - $detector_band - $ring_h}]]
        set ring_lower_y [on_rows [expr {$ring_top_y - $ring_channel - $ring_h}]]
    }
    default {
        error "unknown macro arrangement $macro_arrangement"
    }
}

set placement [list \
    [dict get $rings 0] $ring_west_x $ring_top_y   R0 \
    [dict get $rings 1] $ring_east_x $ring_top_y   R0 \
    [dict get $rings 2] $ring_west_x $ring_lower_y MX \
    [dict get $rings 3] $ring_east_x $ring_lower_y MX \
    [dict get $hists 0] $hist_west_x $hist_y       R0 \
    [dict get $hists 1] $hist_east_x $hist_y       R0]

foreach {inst x y orient} $placement {
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
# Inside the core, on the manufacturing grid, on the row and site grid, in
# the planned orientation, and clear of every other macro by the halo.
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach {inst x y orient} $placement {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    foreach coordinate [list [$box xMin] [$box yMin]] {
        if {$coordinate % $grid != 0} { error "macro $name is off the manufacturing grid" }
    }
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round($row_height * $dbu) != 0} {
        error "macro $name is off the site and row grid"
    }
    if {[$inst getOrient] ne $orient} { error "macro $name is [$inst getOrient], not $orient" }
    foreach {other other_box} $boxes {
        set gap [expr {round($macro_halo * $dbu)}]
        if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap &&
            [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
            error "macros $name and $other are closer than the halo"
        }
    }
    lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard halo round every macro keeps cells off its edges. Soft blockages
# over the pin-less gaps keep logic out of them in global placement but let
# clock and repair buffers in, since the clock trunk climbs through the
# column gaps.
set halo [expr {round($macro_halo * $dbu)}]
foreach {name box} $boxes {
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

proc soft_blockage {block x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}
set ring0 [[dict get $rings 0] getBBox]
set ring1 [[dict get $rings 1] getBBox]
set ring2 [[dict get $rings 2] getBBox]
set ring3 [[dict get $rings 3] getBBox]
set hist0 [[dict get $hists 0] getBBox]
set hist1 [[dict get $hists 1] getBBox]

# Column gaps of the two ring rows and of the history row
soft_blockage $block [$ring0 xMax] [$ring0 yMin] [$ring1 xMin] [$ring0 yMax]
soft_blockage $block [$ring2 xMax] [$ring2 yMin] [$ring3 xMin] [$ring2 yMax]
soft_blockage $block [$hist0 xMax] [$hist0 yMin] [$hist1 xMin] [$hist0 yMax]

# Band between the lower ring row and the history row, whose facing edges
# both have no pins
if {$macro_arrangement eq "history_south"} {
    soft_blockage $block [$ring2 xMin] [$hist0 yMax] [$ring3 xMax] [$ring2 yMin]
}

# No rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set report [open $report_dir/macros.txt w]
foreach {inst x y orient} $placement {
    set box [$inst getBBox]
    puts $report [format "%-40s %-3s %10.2f %10.2f %10.2f %10.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu - $core_x0}] [expr {double([$box yMin]) / $dbu - $core_y0}] \
        [expr {double([$box xMax]) / $dbu - $core_x0}] [expr {double([$box yMax]) / $dbu - $core_y0}]]
}
puts $report [format "%-40s %10.2f um" "ring channel" [expr {double([$ring0 yMin] - [$ring2 yMax]) / $dbu}]]
if {$macro_arrangement eq "history_south"} {
    puts $report [format "%-40s %10.2f um" "south band" [expr {double([$hist0 yMin] - [$core yMin]) / $dbu}]]
} else {
    puts $report [format "%-40s %10.2f um" "detector band" [expr {double([$hist0 yMin] - [$ring0 yMax]) / $dbu}]]
    puts $report [format "%-40s %10.2f um" "south band" [expr {double([$ring2 yMin] - [$core yMin]) / $dbu}]]
}
close $report

write_db $flow_dir/macros.odb
