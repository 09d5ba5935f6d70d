# ============================================================================
# worst_paths.tcl: worst paths of the final layout by class
# ============================================================================
# One session for each mode and corner: MODE, CORNER (slow, typical or fast),
# LAYOUT_DEF, SPEF (the sign-off extraction of that corner) and REPORT name
# them. The report lists the worst setup and hold paths with their class and
# the share of wire, cell and launch delay, and where the hold buffers sit.

source flow/settings.tcl
set mode       $::env(MODE)
set corner     $::env(CORNER)
set layout_def $::env(LAYOUT_DEF)
set spef       $::env(SPEF)
set report     $::env(REPORT)
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]

foreach input [list $layout_def $spef] {
    if {![file exists $input]} { error "missing input $input" }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
set cell_corners  {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set cell_corner  [dict get $cell_corners $corner]
set macro_corner [dict get $macro_corners $corner]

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
read_spef $spef

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# By the start and end points: a memory output, a port, the register file,
# the grant loop (contexts, arbiter, readout) or the detector pipeline, to
# which the ring read-back registers and the multiplier belong.
proc point_class {name} {
    if {[string first / $name] < 0} { return port }
    if {[string match *u_macro/* $name]} { return memory }
    switch -glob -- $name {
        u_regs.*        { return register }
        u_cfg_reset.*   { return register }
        u_contexts.*    { return grant }
        u_arbiter.*     { return grant }
        u_readout.*     { return grant }
        u_packetizer.*  { return grant }
        u_stream_out.*  { return grant }
        u_ring.*b_capture* { return grant }
        u_ring.*        { return detector }
        u_correlator.*  { return detector }
        u_diffmul.*     { return detector }
        u_peak.*        { return detector }
        u_history.*     { return detector }
        u_ingress.*     { return detector }
        u_timebase.*    { return detector }
        u_counters.*    { return detector }
        u_bist.*        { return bist }
        u_core_reset.*  { return reset }
    }
    return other
}

# A path takes the class of its end unless it starts at a memory or a port,
# ends at a scan input (the chain order, timed in both modes) or touches
# the register file.
proc path_class {start end} {
    set from [point_class $start]
    set to   [point_class $end]
    if {$from eq "memory"} { return "memory read" }
    if {$to eq "memory"}   { return "memory input" }
    if {$from eq "port" || $to eq "port"} { return port }
    if {[string match */SCD $end]} { return "scan chain" }
    if {$from eq "register" || $to eq "register"} { return register }
    switch -- $to {
        grant    { return "grant loop" }
        detector { return detector }
        bist     { return "memory test" }
        reset    { return reset }
    }
    return other
}

# Launch is the start's own delay: clock-to-output of a register or memory
# (from the clock at its pin) or, at an input port, the arrival that the
# budget gives. Wires are the arcs from a driver to a load, cells the rest.
proc launch_delay {kind first_pin first_arrival} {
    if {[get_property $first_pin is_port]} { return $first_arrival }
    set name [get_property $first_pin lib_pin_name]
    set prefix [lindex [split $name _] 0]
    set clock_pins [get_pins -of_objects [get_cells -of_objects $first_pin] -filter "is_clock == 1"]
    set chosen [lindex $clock_pins 0]
    foreach pin $clock_pins {
        if {[string match ${prefix}_* [get_property $pin lib_pin_name]]} { set chosen $pin }
    }
    set edge [expr {$kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    expr {$first_arrival - [get_property $chosen $edge]}
}

proc path_points {path_end} {
    lmap point [get_property $path_end points] {
        list [get_property $point pin] [get_property $point arrival]
    }
}

proc path_shares {kind points} {
    set wire 0.0
    set cell 0.0
    set worst_wire 0.0
    set stages 0
    set previous ""
    foreach point $points {
        lassign $point pin arrival
        if {$previous eq ""} {
            set launch [launch_delay $kind $pin $arrival]
        } else {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {[get_property $previous_pin direction] eq "output" || [get_property $previous_pin is_port]} {
                set wire [expr {$wire + $step}]
                set worst_wire [expr {max($worst_wire, $step)}]
            } else {
                set cell [expr {$cell + $step}]
                incr stages
            }
        }
        set previous [list $pin $arrival]
    }
    list $launch $cell $wire $worst_wire $stages
}

# Path ends live only until the next search, so each group is written as
# soon as it is found.

proc write_paths {handle kind count} {
    puts $handle [format "%-5s %-11s %-18s %8s %7s %7s %7s %7s %6s  %s -> %s" \
        check group class slack launch cells wires maxwire stages startpoint endpoint]
    set found 0
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        # A pin's arrival query frees the path ends, so read them all first
        set paths {}
        foreach path_end [find_timing_paths -path_delay $kind -path_group [list $group] -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
            lappend paths [list [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]] \
                [get_property $path_end slack] [path_points $path_end]]
        }
        foreach path $paths {
            incr found
            lassign $path start end slack points
            lassign [path_shares $kind $points] launch cell wire worst_wire stages
            puts $handle [format "%-5s %-11s %-18s %8.3f %7.3f %7.3f %7.3f %7.3f %6d  %s -> %s" \
                [expr {$kind eq "max" ? "setup" : "hold"}] [string map {" " _} $group] [path_class $start $end] \
                $slack $launch $cell $wire $worst_wire $stages $start $end]
        }
    }
    if {!$found} { error "no $kind paths found" }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "mode $mode corner $corner layout $layout_def spef $spef"
puts $handle "times in ns; launch = clock-to-output of the start, maxwire = largest single wire"
puts $handle ""
write_paths $handle max $path_count
puts $handle ""
write_paths $handle min $path_count
puts $handle ""

# Class of the worst path in each class, setup and hold
foreach kind {max min} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    set seen {}
    foreach path_end $ends {
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        set class [path_class $start $end]
        if {[dict exists $seen $class]} continue
        dict set seen $class [list [get_property $path_end slack] $start $end]
    }
    dict for {class entry} $seen {
        lassign $entry slack start end
        puts $handle [format "worst %-5s %-18s %8.3f  %s -> %s" \
            [expr {$kind eq "max" ? "setup" : "hold"}] $class $slack $start $end]
    }
}
puts $handle ""

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# The hold repair's cells carry the prefix hold. Each chain is followed to
# the load that ends it: a memory input, an output port, a scan input of a
# flop or a data input.
proc chain_end {instance} {
    set visited 0
    while {$visited < 100} {
        incr visited
        set output [lindex [get_pins -of_objects $instance -filter "direction == output"] 0]
        set net [get_nets -of_objects $output]
        set loads [get_pins -of_objects $net -filter "direction == input" -quiet]
        set ports [get_ports -of_objects $net -quiet]
        if {[llength $ports]} { return port }
        if {![llength $loads]} { return none }
        set load [lindex $loads 0]
        set next [get_cells -of_objects $load]
        set name [get_full_name $next]
        if {[string match hold* $name] || [string match input* $name]} {
            set instance $next
            continue
        }
        if {[string match *u_macro $name]} { return memory }
        set pin [get_property $load lib_pin_name]
        if {$pin in {SCD SCE}} { return scan }
        return data
    }
    return none
}

set counts {}
set hold_cells [get_cells hold*]
foreach instance $hold_cells {
    dict incr counts [chain_end $instance]
}
puts $handle "hold buffers [llength $hold_cells]"
dict for {where count} $counts {
    puts $handle [format "  ending at %-8s %5d" $where $count]
}
set port_delays [get_cells -quiet input*]
set delay_cells 0
foreach instance $port_delays {
    if {[string match sg13g2_dlygate* [get_property [get_lib_cells -of_objects $instance] name]]} {
        incr delay_cells
    }
}
puts $handle "input buffers sized to delay cells by hold repair $delay_cells of [llength $port_delays]"
close $handle
puts "wrote $report"
