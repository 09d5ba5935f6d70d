# ============================================================================
# check_constraints.tcl: every endpoint timed, every constraint matching
# ============================================================================
# Run once per mode, with MODE set to func or shift, on the stitched design.
# SDC_FILE names another constraint file for the mode, to try a change.

source flow/settings.tcl
set mode $::env(MODE)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$mode.sdc"}]
set flow_dir   $build_dir/flow
set report_dir $flow_dir/reports
file mkdir $report_dir

set_thread_count $thread_count
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
    read_liberty $lib
}
read_db $flow_dir/scan_stitch.odb

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each object query of the SDC must find something; an empty one would
# silently drop the constraint around it. Queries marked -quiet (those of the
# timer's own helpers) may come back empty.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::flow_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query {}
    rename ::flow_$query ::$query
}
source $rc_script
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Unconstrained endpoints and ports
# ----------------------------------------------------------------------------
# In mode func the reset ports are asynchronous and carry no port delay:
# they are bounded by set_max_delay alone, so they and the endpoints that
# only they reach are let through here once that bound is seen to cover
# them. In mode shift they bypass their synchronizers and must be
# constrained like every other input.
check_setup -verbose > $report_dir/check_setup_$mode.txt
set async_resets [expr {$mode eq "func" ? $reset_ports : {}}]

set faults {}
foreach query $unmatched {
    lappend faults "constraint matches nothing: $query"
}
foreach port $async_resets {
    set bounded 0
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max] {
        if {[$path_end is_path_delay]} { set bounded 1 }
    }
    if {!$bounded} { lappend faults "reset port $port has no set_max_delay bound" }
}

set file [open $report_dir/check_setup_$mode.txt]
set section ""
foreach line [split [read $file] \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        continue
    }
    set item [string trim $line]
    if {$item eq "" || $section eq ""} continue
    if {[string match "*input ports missing*" $section] && $item in $async_resets} continue
    if {[string match "*unconstrained endpoints*" $section]} {
        set pins [get_pins -quiet $item]
        set starts {}
        foreach start [expr {[llength $pins] ? [get_fanin -to $pins -startpoints_only] : {}}] {
            lappend starts [get_full_name $start]
        }
        set foreign [lmap start $starts { expr {$start in $::async_resets ? [continue] : $start} }]
        if {[llength $starts] && ![llength $foreign]} continue
    }
    lappend faults "$section: $item"
}
close $file

set report [open $report_dir/check_constraints_$mode.txt w]
puts $report "mode $mode, $sdc_file: [llength $faults] faults"
foreach fault $faults {
    puts $report $fault
}
close $report
if {[llength $faults]} {
    error "constraints of mode $mode: [llength $faults] faults, such as [lindex $faults 0]"
}
