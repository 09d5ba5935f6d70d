# ============================================================================
# cts_probe.tcl: which cells the tree builder takes for the placed design
# ============================================================================
# A probe, not a stage: it writes no database. It loads the placed design as
# the clock tree stage does, takes the stage's own settings from
# flow/cts.tcl (everything above its "Clock trees" section), optionally
# deletes the spare cells whose master matches PROBE_DELETE (a regular
# expression; empty deletes none), builds the trees as the stage does, and
# appends one line to PROBE_REPORT: the probe's name (PROBE_NAME), the
# spares deleted, the inverters and buffers on the core_clk tree, and the
# earliest, mean and latest late arrival at its sinks (the slow corner's,
# derate included) with wires estimated from the placement, in ns.
#
# It answers whether the tree builder builds core_clk of inverters, as in
# release 1.1, or of buffers only, as in the base of release 1.2, and which
# spare cells turn that choice.

set probe_name   $::env(PROBE_NAME)
set probe_delete $::env(PROBE_DELETE)
set probe_report $::env(PROBE_REPORT)

# The stage's settings, read from the stage itself so that they cannot drift
set handle [open flow/cts.tcl]
set stage [read $handle]
close $handle
set cut [string first "\n# Clock trees\n" $stage]
if {$cut < 0} { error "flow/cts.tcl has no Clock trees section" }
set head [string range $stage 0 $cut]
set cut [string last "\n# ------" $head]
eval [string range $head 0 $cut]
foreach name {cts_cluster_size cts_cluster_span cts_max_skew cts_wire_span cts_tree_cells} {
    if {![info exists $name]} { error "flow/cts.tcl sets no $name above its Clock trees section" }
}

# Spare cells to delete, with their ties released
set deleted 0
if {$probe_delete ne ""} {
    foreach inst [$block getInsts] {
        if {![string match "${spare_prefix}*" [$inst getName]]} continue
        if {![regexp $probe_delete [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        incr deleted
    }
}

set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span
clock_tree_synthesis -max_skew $cts_max_skew -distance_between_buffers $cts_wire_span \
    -buf_list $cts_tree_cells
estimate_parasitics -placement

# The core_clk tree from its port to the registers and memories
set sink_cells {}
foreach inst [all_registers -cells] {
    dict set sink_cells [get_property $inst ref_name] 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set sink_cells [[$inst getMaster] getName] 1 }
}
set inverters 0
set buffers 0
set latencies {}
set nets [list [get_nets core_clk]]
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {[dict exists $sink_cells $cell] && ![string match *lgcp* $cell]} {
            set late [get_property $pin arrival_max_rise]
            if {$late eq ""} { error "no clock arrival at [get_full_name $pin]" }
            lappend latencies $late
            continue
        }
        if {[string match sg13g2_inv_* $cell]} { incr inverters }
        if {[string match sg13g2_buf_* $cell]} { incr buffers }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} { lappend nets $next }
        }
    }
}
if {[llength $latencies] < 2} { error "core_clk reaches [llength $latencies] sinks" }

set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set line [format "%-22s %6d deleted %5d inverters %5d buffers %6d sinks  %.3f %.3f %.3f" $probe_name $deleted \
    $inverters $buffers [llength $latencies] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
set out [open $probe_report a]
puts $out $line
close $out
puts "cts_probe: $line"
