# ============================================================================
# clock_trace.tcl: where the insertion delay of core_clk comes from
# ============================================================================
# A report, not a check: it judges nothing. One session reads a layout
# (LAYOUT_DEF) with its parasitics (SPEF_FILE) in mode MODE at corner CORNER
# and writes REPORT with, for core_clk:
#   - the tree's cells by type and its wire, routed length where the DEF has
#     wires and the pins' bounding box where it has none;
#   - the number of tree stages from the port to each sink, as counts;
#   - stage by stage, the path to the latest and to the earliest sink: the
#     pin, its cell, the arrival, the delay of the stage, the fanout and the
#     length of the net that the stage drives.
# Arrivals are the mean of early and late arrival of the rising edge, as in
# the clock check (scripts/check_clocks.tcl), so the derates cancel. The
# session exits with 1 when it cannot measure.

source flow/settings.tcl
set mode        $::env(MODE)
set corner      $::env(CORNER)
set layout_def  $::env(LAYOUT_DEF)
set spef        [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set report_file $::env(REPORT)
set clock       [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]

set corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_corner macro_corner

# A stage database (.odb) holds its own LEF; a DEF needs the LEFs.
if {[file extension $layout_def] eq ".odb"} {
    read_db $layout_def
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}
read_liberty [string map [list slow_1p08V_125C $cell_corner] $cell_lib_slow]
foreach lib $macro_libs_slow {
    read_liberty [string map [list slow_1p08V_125C $macro_corner] $lib]
}
if {[file extension $layout_def] ne ".odb"} { read_def $layout_def }
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_sdc constraints/limits.sdc
source $rc_script
# Without SPEF_FILE the wires are estimated from the placement.
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set register_cells {}
foreach inst [all_registers -cells] {
    dict set register_cells [get_property $inst ref_name] 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set register_cells [[$inst getMaster] getName] 1 }
}

proc latency {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { error "no clock arrival at [get_full_name $pin]" }
    expr {($late + $early) / 2.0}
}

# Length of a net in um: routed where it has a wire, else its pins' box.
proc net_length {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the layout" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # Sum of the segments between the wire's points; each path and
        # branch starts afresh.
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set total 0
        set last ""
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last ""
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint]
                if {$last ne ""} {
                    set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                }
                set last $point
            }
        }
        return [list [expr {$total / double($::dbu)}] routed]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return [list 0.0 box] }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    list [expr {$span / double($::dbu)}] box
}

# Breadth-first walk from the port: for each pin on the tree, the pin it
# was reached from (the driver of its net, or the input of its own cell).
set parent {}
set depth  {}
set sinks  {}
set tree_cells {}
set tree_nets {}
set port [get_ports $clock]
set queue [list [list [get_nets $clock] 0 [get_full_name $port]]]
set seen {}
while {[llength $queue]} {
    lassign [lindex $queue 0] net level from
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    lappend tree_nets $net_name
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        dict set parent $pin_name $from
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {[dict exists $register_cells $cell] && $cell ni $clock_gate_cells} {
            lappend sinks $pin
            dict set depth $pin_name $level
            continue
        }
        dict incr tree_cells $cell
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            dict set parent [get_full_name $output] $pin_name
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} { lappend queue [list $next [expr {$level + 1}] [get_full_name $output]] }
        }
    }
}
if {[llength $sinks] < 2} {
    puts "clock_trace: [llength $sinks] sinks on $clock"
    exit 1
}

# Sinks by latency and by depth
set earliest ""
set latest ""
set depths {}
set sum 0.0
foreach pin $sinks {
    set value [latency $pin]
    set sum [expr {$sum + $value}]
    dict incr depths [dict get $depth [get_full_name $pin]]
    if {$earliest eq "" || $value < [lindex $earliest 0]} { set earliest [list $value $pin] }
    if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value $pin] }
}

set total_length 0.0
set kinds {}
foreach name $tree_nets {
    lassign [net_length $name] length kind
    set total_length [expr {$total_length + $length}]
    dict set kinds $kind 1
}

# Path of a sink back to the port, stage by stage
proc trace_lines {sink} {
    set chain {}
    set name [get_full_name $sink]
    while {[dict exists $::parent $name]} {
        set chain [linsert $chain 0 $name]
        set name [dict get $::parent $name]
    }
    set chain [linsert $chain 0 $name]
    set lines {}
    set previous 0.0
    foreach name $chain {
        if {$name eq [lindex $chain 0]} {
            # The port is the tree's origin, at 0.
            set net [get_nets $name]
            set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
            set length [format %.0f [lindex [net_length [get_full_name $net]] 0]]
            lappend lines [format "  %-58s %-18s %7.3f %7.3f %6s %7s" $name port 0.0 0.0 $fanout $length]
            continue
        }
        set pin [get_pins $name]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set value [latency $pin]
        set fanout ""
        set length ""
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
                set length [format %.0f [lindex [net_length [get_full_name $net]] 0]]
            }
        }
        lappend lines [format "  %-58s %-18s %7.3f %7.3f %6s %7s" $name $cell $value [expr {$value - $previous}] $fanout $length]
        set previous $value
    }
    return $lines
}

set out [open $report_file w]
puts $out "Tree of $clock in $layout_def, mode $mode, corner $corner ($cell_corner, [expr {$spef eq "" ? "wires estimated from the placement" : [file tail $spef]}])."
puts $out "A report: it judges nothing. Times in ns, lengths in um."
puts $out ""
puts $out [format "sinks %d, earliest %.3f, mean %.3f, latest %.3f" [llength $sinks] [lindex $earliest 0] \
    [expr {$sum / [llength $sinks]}] [lindex $latest 0]]
puts $out [format "tree nets %d, wire %.0f um (%s)" [llength $tree_nets] $total_length [join [dict keys $kinds] " and "]]
puts $out ""
puts $out "Tree cells by type:"
foreach cell [lsort [dict keys $tree_cells]] {
    puts $out [format "  %-24s %6d" $cell [dict get $tree_cells $cell]]
}
puts $out ""
puts $out "Sinks by the number of tree stages from the port:"
foreach level [lsort -integer [dict keys $depths]] {
    puts $out [format "  %3d stages %6d sinks" $level [dict get $depths $level]]
}
foreach which {latest earliest} {
    puts $out ""
    puts $out "Path to the $which sink (pin, cell, arrival, delay of the stage, fanout and length of the driven net):"
    foreach line [trace_lines [lindex [set $which] 1]] {
        puts $out $line
    }
}
close $out
puts "clock_trace: wrote $report_file"
