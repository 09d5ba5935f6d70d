# ============================================================================
# spares.tcl: spare cell clusters, fixed before placement
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/pdn.odb
source flow/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set lib_db [ord::get_db]
set core   [$block getCoreArea]

proc dbu {value} { expr {int(round($value * $::dbu))} }
proc um {value}  { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------
# Macros and their halos, grown by the clearance, and the soft blockages
# over the channels between them, grown by the channel clearance
set clearance [dbu $spare_clearance]
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set margin [expr {[$blockage isSoft] ? [dbu $spare_channel_clearance] : $clearance}]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc free_box {x0 y0 x1 y1} {
    set core $::core
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach obstacle $::obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Cluster shape
# ----------------------------------------------------------------------------
set row_pitch  [dbu $row_height]
set site_pitch [dbu $site_width]

set cluster_width 0
set cluster_area 0.0
foreach row_cells $spare_cluster {
    set width 0
    foreach cell $row_cells {
        set master [$lib_db findMaster $cell]
        if {$master eq "NULL"} { error "spare cell $cell is not in the library" }
        incr width [$master getWidth]
        set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $spare_cluster] * $row_pitch}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The lowest row of a cluster is the row nearest below the grid point less
# half the cluster height; x is snapped to the site grid.
proc short_name {cell} {
    regsub {^sg13g2_} $cell {} name
    regsub {_\d+$} $name {} name
    return $name
}

# The row segment at height y that spans x0 to x1, if any: rows are cut
# round the macros.
proc row_under {x0 y x1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} { return $row }
    }
    return ""
}

set step_x [expr {double([$core dx]) / $spare_columns}]
set step_y [expr {double([$core dy]) / $spare_rows}]
set clusters {}
for {set j 0} {$j < $spare_rows} {incr j} {
    for {set i 0} {$i < $spare_columns} {incr i} {
        set center_x [expr {[$core xMin] + ($i + 0.5) * $step_x}]
        set center_y [expr {[$core yMin] + ($j + 0.5) * $step_y}]
        set row_index [expr {int(floor(($center_y - $cluster_height / 2.0 - [$core yMin]) / $row_pitch))}]
        set x0 [expr {[$core xMin] + int(round(($center_x - $cluster_width / 2.0 - [$core xMin]) / $site_pitch)) * $site_pitch}]
        set y0 [expr {[$core yMin] + $row_index * $row_pitch}]
        if {![free_box $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]} continue
        set cluster_rows {}
        for {set level 0} {$level < [llength $spare_cluster]} {incr level} {
            set row [row_under $x0 [expr {$y0 + $level * $row_pitch}] [expr {$x0 + $cluster_width}]]
            if {$row ne ""} { lappend cluster_rows $row }
        }
        if {[llength $cluster_rows] == [llength $spare_cluster]} {
            lappend clusters [list $i $j $x0 $y0 $cluster_rows]
        }
    }
}

# A register stands only in clusters that the clock tree reaches for the
# design's own registers: the channel between the ring rows, and the band
# and rows within the span of the macros. The registers of the clusters in
# the west and east strips outside the channel took the mean insertion delay
# at placement from 2.10 to 2.49 ns, since the tree is balanced to its
# farthest sink.
set macro_x0 [$core xMax]
set macro_x1 [$core xMin]
set ring_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_x0 [expr {min($macro_x0, [$box xMin])}]
    set macro_x1 [expr {max($macro_x1, [$box xMax])}]
    if {[[$inst getMaster] getName] eq $ring_macro} { lappend ring_boxes [list [$box yMin] [$box yMax]] }
}
set ring_boxes [lsort -integer -index 0 $ring_boxes]
set channel_y0 [lindex $ring_boxes 0 1]
set channel_y1 [lindex $ring_boxes end 0]

proc with_register {x0 y0} {
    set center_x [expr {$x0 + $::cluster_width / 2}]
    set center_y [expr {$y0 + $::cluster_height / 2}]
    set strip [expr {$center_x < $::macro_x0 || $center_x > $::macro_x1}]
    set channel [expr {$center_y > $::channel_y0 && $center_y < $::channel_y1}]
    expr {!$strip || $channel}
}
set register_cells {sg13g2_sdfrbpq_1 sg13g2_tiehi}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------
set clock_net  [[$block findBTerm $scan_core_clock] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "the clock or the scan enable port has no net"
}

set record [open $report_dir/spares.txt w]
puts $record [format "%-8s %6s %6s %10s %10s %9s" cluster column row "x um" "y um" register]
set number 0
set registers 0
set spare_area 0.0
foreach cluster $clusters {
    lassign $cluster i j x0 y0 cluster_rows
    set tag [format "%s%02d" $spare_prefix $number]
    set low_ties {}
    set high_ties {}
    set low_pins {}
    set high_pins {}
    set count [dict create]
    set register [with_register $x0 $y0]
    incr registers $register
    set level 0
    foreach row_cells $spare_cluster {
        set row [lindex $cluster_rows $level]
        set y [expr {$y0 + $level * $row_pitch}]
        set x $x0
        foreach cell $row_cells {
            set master [$lib_db findMaster $cell]
            if {!$register && $cell in $register_cells} {
                incr x [$master getWidth]
                continue
            }
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            set short [short_name $cell]
            dict incr count $short
            set inst [odb::dbInst_create $block $master "${tag}_${short}[expr {[dict get $count $short] - 1}]"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]

            switch $cell {
                sg13g2_tielo { lappend low_ties $inst }
                sg13g2_tiehi { lappend high_ties $inst }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
                        switch [[$iterm getMTerm] getName] {
                            CLK     { $iterm connect $clock_net }
                            SCE     { $iterm connect $enable_net }
                            SCD     { }
                            RESET_B { lappend high_pins $iterm }
                            default { lappend low_pins $iterm }
                        }
                    }
                }
            }
        }
        incr level
    }

    # At most eight pins on a tie cell, in the order the cells stand
    if {[llength $low_pins] > [llength $low_ties] * $spare_tie_fanout} {
        error "$tag: [llength $low_pins] inputs for [llength $low_ties] tie cells"
    }
    set index 0
    foreach tie $low_ties {
        set net [odb::dbNet_create $block "${tag}_low$index"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $low_pins [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr index
    }
    if {$register} {
        set net [odb::dbNet_create $block "${tag}_high"]
        [[lindex $high_ties 0] findITerm L_HI] connect $net
        foreach iterm $high_pins {
            $iterm connect $net
        }
    }

    puts $record [format "%-8s %6d %6d %10.2f %10.2f %9s" $tag $i $j [um $x0] [um $y0] [expr {$register ? "yes" : "no"}]]
    incr number
}
close $record
global_connect

# ----------------------------------------------------------------------------
# Utilization with the spares counted
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set util [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]

set summary [open $report_dir/spares_summary.txt w]
puts $summary [format "%-26s %12d" "clusters" $number]
puts $summary [format "%-26s %12d" "clusters with a register" $registers]
puts $summary [format "%-26s %12d" "cells per cluster" [llength [join $spare_cluster]]]
puts $summary [format "%-26s %12.1f um2" "cluster area" $cluster_area]
puts $summary [format "%-26s %12.1f um2" "spare area" $spare_area]
puts $summary [format "%-26s %12.4f" "utilization with spares" $util]
close $summary
if {abs($util - $target_util) > $util_tolerance} {
    error "utilization [format %.4f $util] with the spares is outside $target_util +/- $util_tolerance"
}

source flow/spare_cells.tcl
set signature [open $report_dir/spare_cells.txt w]
puts $signature [join [spare_signature] \n]
close $signature

write_db $flow_dir/spares.odb
