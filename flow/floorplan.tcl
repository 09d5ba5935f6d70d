# ============================================================================
# floorplan.tcl: outline, rows and tracks sized from the netlist
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/synth/$design_top.v
source flow/load.tcl

# ----------------------------------------------------------------------------
# Area at floorplan
# ----------------------------------------------------------------------------
# Cells count as they will stand after the scan swap, so every plain flop is
# taken at the area of its scan twin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lib_db [ord::get_db]
array set scan_twin $scan_swap

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[info exists scan_twin($name)]} {
        set master [$lib_db findMaster $scan_twin($name)]
        incr flop_count
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A layout that plans its spare clusters at the floorplan counts each at the
# area of a full cluster.
set spare_area 0.0
if {[info exists spare_planned_clusters]} {
    foreach cell [join $spare_cluster] {
        set master [$lib_db findMaster $cell]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set spare_area [expr {$spare_area * $spare_planned_clusters}]
    set cell_area  [expr {$cell_area + $spare_area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A 1.5:1 core in whole rows and sites, nearest to the target utilization.
if {[info exists core_sites]} {
    set rows  $core_rows
    set sites $core_sites
} else {
    set core_need  [expr {($cell_area + $macro_area) / $target_util}]
    set core_width [expr {sqrt($core_need * $aspect_width)}]
    set rows       [expr {int(round($core_width / $aspect_width / $row_height))}]
    set sites      [expr {int(round($core_width / $site_width))}]
}

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin

set core [$block getCoreArea]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set util   [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
if {abs($util - $target_util) > $util_tolerance} {
    error "utilization [format %.4f $util] is outside $target_util +/- $util_tolerance"
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-26s %12d" "flops (swapped for area)" $flop_count]
puts $report [format "%-26s %12.1f um2" "cell area with scan" $cell_area]
if {[info exists spare_planned_clusters]} {
    puts $report [format "%-26s %12.1f um2" "of which planned spares" $spare_area]
}
puts $report [format "%-26s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-26s %12d" "rows" $rows]
puts $report [format "%-26s %12d" "sites" $sites]
puts $report [format "%-26s %12.2f um" "core width" $core_w]
puts $report [format "%-26s %12.2f um" "core height" $core_h]
puts $report [format "%-26s %12.2f um" "die margin" $core_margin]
puts $report [format "%-26s %12.4f" "utilization" $util]
close $report

write_db $flow_dir/floorplan.odb
