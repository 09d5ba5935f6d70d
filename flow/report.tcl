# ============================================================================
# report.tcl: placed timing, density and routing estimate
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/detail_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
# Clocks are ideal until the tree is built; scan flops, clock gates, 5% OCV
# and the setup uncertainty are all in.
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $report_dir/timing_worst_path.txt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $report_dir/timing_worst_hold.txt
check_setup -verbose > $report_dir/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/design_rules.txt

# The ten worst endpoints over all path groups, with start, end, slack, the
# number of cells between them and the unit of each end.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)\.} $name -> unit]} { return $unit }
    return top
}
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    set start [$path_end startpoint]
    set end   [$path_end pin]
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port]} { lappend cells [get_full_name [$pin instance]] }
    }
    # Cells between the launching and the capturing element
    set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
    lappend ends [list [expr {[$path_end slack] * 1e9}] [get_full_name $start] [get_full_name $end] $depth \
        [unit_of $start] [unit_of $end]]
}
set ends [lrange [lsort -real -index 0 $ends] 0 9]

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set whs [sta::worst_slack -min]

set report [open $report_dir/timing.txt w]
puts $report [format "%-28s %10.3f ns" "setup WNS (func, slow)" [expr {min(0.0, $wns)}]]
puts $report [format "%-28s %10.3f ns" "setup worst slack" $wns]
puts $report [format "%-28s %10.3f ns" "setup TNS" $tns]
puts $report [format "%-28s %10.3f ns" "hold worst slack (ideal)" $whs]
puts $report ""
puts $report [format "%8s  %5s  %-14s %-14s  %-48s %s" "slack" depth "start unit" "end unit" start end]
foreach entry $ends {
    lassign $entry slack start end depth start_unit end_unit
    puts $report [format "%8.3f  %5d  %-14s %-14s  %-48s %s" $slack $depth $start_unit $end_unit $start $end]
}
close $report

# ----------------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------------
# Cell area over free row area in square bins; macros and their halos are
# not free area.
set bin [expr {round(100.0 * $dbu)}]
set core [$block getCoreArea]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set lines   [expr {([$core dy] + $bin - 1) / $bin}]
array set used {}
array set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {([$box yMin] - [$core yMin]) / $bin}]
    set first [expr {([$box xMin] - [$core xMin]) / $bin}]
    set last  [expr {([$box xMax] - 1 - [$core xMin]) / $bin}]
    for {set i $first} {$i <= $last} {incr i} {
        set left  [expr {max([$box xMin], [$core xMin] + $i * $bin)}]
        set right [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin)}]
        set area  [expr {double($right - $left) * [$box dy]}]
        set free($i,$j) [expr {[info exists free($i,$j)] ? $free($i,$j) + $area : $area}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    set area [expr {double([$box dx]) * [$box dy]}]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
}
set report [open $report_dir/density.txt w]
puts $report "Cell area over free row area in percent, 100 um bins, north at the top."
set peak 0.0
for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
    set line [format "%6.0f |" [expr {double($j * $bin) / $dbu}]]
    for {set i 0} {$i < $columns} {incr i} {
        set key $i,$j
        if {![info exists free($key)] || $free($key) < 0.2 * $bin * $bin} {
            append line "   ."
        } else {
            set value [expr {100.0 * ([info exists used($key)] ? $used($key) : 0.0) / $free($key)}]
            set peak [expr {max($peak, $value)}]
            append line [format " %3.0f" $value]
        }
    }
    puts $report $line
}
puts $report [format "peak bin %.0f%%" $peak]
close $report

# ----------------------------------------------------------------------------
# Routing estimate
# ----------------------------------------------------------------------------
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 5 -digits 3 > $report_dir/timing_global_route.txt
set report [open $report_dir/timing_global_route_summary.txt w]
puts $report [format "%-28s %10.3f ns" "setup worst slack (grt)" [sta::worst_slack -max]]
puts $report [format "%-28s %10.3f ns" "setup TNS (grt)" [sta::total_negative_slack -max]]
close $report

# Overflow against the reduced capacity, by direction, and the gcell with
# the most of it
set file [open $report_dir/congestion.rpt]
set kind ""
array set overflow {Horizontal 0 Vertical 0}
array set edges {Horizontal 0 Vertical 0}
set worst {0 ""}
foreach line [split [read $file] \n] {
    regexp {violation type: (\w+) congestion} $line -> kind
    if {[regexp {congestion:(\d+)} $line -> amount]} {
        incr overflow($kind) $amount
        incr edges($kind)
        if {$amount > [lindex $worst 0]} { set worst [list $amount ""] }
    }
    if {[regexp {bbox = (.*) on Layer} $line -> where] && [lindex $worst 1] eq ""} {
        lset worst 1 $where
    }
}
close $file
set report [open $report_dir/congestion.txt w]
puts $report "Global-route overflow against the capacity left by the layer adjustments."
puts $report [format "%-12s %8s %10s" direction edges overflow]
foreach kind {Horizontal Vertical} {
    puts $report [format "%-12s %8d %10d" $kind $edges($kind) $overflow($kind)]
}
puts $report [format "%-12s %8d %10d" total [expr {$edges(Horizontal) + $edges(Vertical)}] \
    [expr {$overflow(Horizontal) + $overflow(Vertical)}]]
puts $report "worst gcell: overflow [lindex $worst 0] at [lindex $worst 1] um"
close $report
