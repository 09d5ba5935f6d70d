# ============================================================================
# check_clocks.tcl: insertion delay, skew and slew of both clock trees
# ============================================================================
# One session for each mode and corner, on the final DEF with the filled
# reading of that corner: MODE (func or shift), CORNER (slow, typical or
# fast), LAYOUT_DEF, SPEF_FILE and CLOCKS_DIR name them. The session exits
# with 1 when a limit is broken or a measurement cannot be made.

source flow/settings.tcl
set mode   $::env(MODE)
set corner $::env(CORNER)
set layout_def $::env(LAYOUT_DEF)
set out_dir    $::env(CLOCKS_DIR)
file mkdir $out_dir
set report_file $out_dir/${mode}_${corner}.txt

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The specification's targets, on each clock and over both trees together,
# since cfg-to-core paths are timed in one core cycle.
set max_insertion 2.7
set max_skew      0.6
set local_skew_goal 0.2

# Corner views
set corner_views {
    slow    {slow_1p08V_125C fast_1p32V_m55C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_corner macro_corner
if {$corner eq "slow"} { set macro_corner slow_1p08V_125C }
if {$corner eq "typical"} { set macro_corner typ_1p20V_25C }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [string map [list slow_1p08V_125C $cell_corner] $cell_lib_slow]
foreach lib $macro_libs_slow {
    read_liberty [string map [list slow_1p08V_125C $macro_corner] $lib]
}
read_def $layout_def

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_sdc constraints/limits.sdc
source $rc_script

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef $::env(SPEF_FILE)
read_spef $spef

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# From each clock port through every buffer, inverter, clock gate and other
# logic to the sinks: the clock pins of registers and memories.
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Registers and memories end the tree, at whichever pin the clock reaches.
set register_cells {}
foreach inst [all_registers -cells] {
    dict set register_cells [get_property $inst ref_name] 1
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set register_cells [[$inst getMaster] getName] 1 }
}

proc walk_tree {port} {
    set tree_pins [list $port]
    set sinks {}
    set nets [get_nets [get_full_name $port]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lappend tree_pins $pin
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            if {[dict exists $::register_cells $cell] && $cell ni $::clock_gate_cells} {
                lappend sinks $pin
                continue
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend tree_pins $output
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} { lappend nets $next }
            }
        }
    }
    list $tree_pins $sinks
}

# Latency at a sink is taken midway between its early and late arrival of
# the rising edge, so that the 5% derates on the tree cancel.
proc latency {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { error "no clock arrival at [get_full_name $pin]" }
    expr {($late + $early) / 2.0}
}

proc max_slew_pin {pins} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    list $worst $worst_pin
}

proc master_of {pin} {
    [ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_macro_pin {pin} {
    [master_of $pin] isBlock
}

# Clock-path transition limit of the limits file, which must set one
set slew_limit ""
set handle [open constraints/limits.sdc]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> words]} {
        foreach word $words {
            if {[string is double -strict $word]} { set slew_limit $word }
        }
        if {$slew_limit eq ""} { error "cannot read the limit of: $line" }
    }
}
close $handle
if {$slew_limit eq ""} { error "constraints/limits.sdc sets no clock-path transition limit" }

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------
set failures {}
set lines {}
set all_latencies {}
foreach clock {core_clk cfg_clk} {
    lassign [walk_tree [get_ports $clock]] tree_pins sinks
    if {[llength $sinks] < 2} {
        lappend failures "$clock: [llength $sinks] sinks, no tree to measure"
        continue
    }
    set values {}
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set value [latency $pin]
        lappend values $value
        lappend all_latencies $value
        if {$earliest eq "" || $value < [lindex $earliest 0]} { set earliest [list $value [get_full_name $pin]] }
        if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value [get_full_name $pin]] }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    lassign [max_slew_pin $tree_pins] slew slew_pin
    set macro_sinks 0
    foreach pin $sinks {
        if {[is_macro_pin $pin]} { incr macro_sinks }
    }
    lappend lines [format "%-9s %6d %6d %6d %9.3f %9.3f %9.3f %9.3f %9.1f" $clock [llength $sinks] $macro_sinks \
        [llength $tree_pins] [lindex $earliest 0] $mean [lindex $latest 0] $skew [expr {$slew * 1000}]]
    lappend lines [format "%-9s earliest %s, latest %s, largest slew at %s" "" \
        [lindex $earliest 1] [lindex $latest 1] $slew_pin]

    if {[lindex $latest 0] > $max_insertion} {
        lappend failures [format "%s: insertion %.3f ns over %.1f at %s" $clock [lindex $latest 0] $max_insertion [lindex $latest 1]]
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s: skew %.3f ns over %.1f" $clock $skew $max_skew]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        lappend failures [format "%s: slew %.3f ns over the clock-path limit %.3f at %s" $clock $slew $slew_limit $slew_pin]
    }
    dict set clock_sinks $clock $sinks
}

# Both trees together
if {[llength $all_latencies]} {
    set low  [tcl::mathfunc::min {*}$all_latencies]
    set high [tcl::mathfunc::max {*}$all_latencies]
    set both_skew [expr {$high - $low}]
    if {$both_skew > $max_skew} {
        lappend failures [format "both trees: skew %.3f ns over %.1f" $both_skew $max_skew]
    }
}

# ----------------------------------------------------------------------------
# Capture flops on the memories' leaves
# ----------------------------------------------------------------------------
# The flops that take each memory's read data, followed through buffers
# only, against the clock pin of the same port. A goal, not a limit.
proc capture_flops {pin} {
    set found {}
    set pending [list $pin]
    while {[llength $pending]} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set master [master_of $load]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend pending [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
            } elseif {[$master findMTerm CLK] ne "NULL" && [get_property $load lib_pin_name] in {D SCD}} {
                lappend found [get_pins [get_full_name [get_cells -of_objects $load]]/CLK]
            }
        }
    }
    return $found
}

set local_lines {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach port {A B} {
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        if {$clock_pin eq ""} continue
        set reference [latency $clock_pin]
        set offsets {}
        foreach out [get_pins -quiet $name/${port}_DOUT*] {
            foreach flop [capture_flops $out] {
                lappend offsets [expr {[latency $flop] - $reference}]
            }
        }
        if {[llength $offsets]} {
            set early [tcl::mathfunc::min {*}$offsets]
            set late  [tcl::mathfunc::max {*}$offsets]
            set worst [expr {max(abs($early), abs($late))}]
            lappend local_lines [format "%-40s %-4s %6d %9.3f %9.3f %s" $name $port [llength $offsets] $early $late \
                [expr {$worst > $local_skew_goal ? "over goal" : ""}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_file w]
puts $report "Clock trees of $layout_def, mode $mode, corner $corner ($cell_corner, [file tail $spef])."
puts $report "Latency is the mean of early and late arrival of the rising edge at each sink, in ns; slew in ps."
puts $report ""
puts $report [format "%-9s %6s %6s %6s %9s %9s %9s %9s %9s" clock sinks macro pins earliest mean latest skew "max slew"]
foreach line $lines {
    puts $report $line
}
if {[info exists both_skew]} {
    puts $report [format "%-9s %41s %9.3f %9.3f %9.3f" both "" $low $high $both_skew]
}
puts $report ""
puts $report [format "limits: insertion %.1f ns, skew %.1f ns on each clock and over both, clock-path slew %s" \
    $max_insertion $max_skew [expr {$slew_limit eq "" ? "not set by the SDC" : "$slew_limit ns"}]]
puts $report ""
puts $report "Capture flops against their memory port's clock pin, flop minus pin (goal $local_skew_goal ns either way):"
puts $report [format "%-40s %-4s %6s %9s %9s" memory port flops earliest latest]
foreach line $local_lines {
    puts $report $line
}
if {![llength $local_lines]} {
    lappend failures "no capture flops found behind any memory output"
}
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $report

if {[llength $failures]} {
    puts "check_clocks: FAIL ($mode, $corner), see $report_file"
    exit 1
}
puts "check_clocks: PASS ($mode, $corner)"
