# ============================================================================
# fill_reading.tcl: timing of the filled layout on one reading
# ============================================================================
# One session for each mode, corner and reading. LAYOUT_DEF names the
# layout, SPEF its parasitics, MODE (func or shift), CORNER (slow, typical
# or fast) and READING (filled or bare) the session, and REPORT the file of
# one result line. The session exits with 1 on a negative slack, or a slew,
# capacitance or fanout over its limit, and with an error when a figure
# cannot be read.

source flow/settings.tcl
set mode    $::env(MODE)
set corner  $::env(CORNER)
set reading $::env(READING)
set report  $::env(REPORT)
set thread_count 4
set_thread_count $thread_count

# Corner views
set corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_corner macro_corner

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [string map [list slow_1p08V_125C $cell_corner] $cell_lib_slow]
foreach lib $macro_libs_slow {
    read_liberty [string map [list slow_1p08V_125C $macro_corner] $lib]
}
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_sdc constraints/limits.sdc
read_spef $::env(SPEF)

# Every driver must carry extracted parasitics
set annotation_file [file rootname $report].annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the annotation report $annotation_file"
}
# An input port with no load (the ignored address bits) and an open spare
# cell output have no wire to extract.
set block [ord::get_db_block]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
        if {[$port getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            incr unannotated -1
        }
    } elseif {[set pin [get_pins -quiet $name]] eq ""} {
        error "cannot read the line '$name' of $annotation_file"
    } elseif {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr unannotated -1
    }
}

# Figures
set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]

# Limit violations, counted from the timer's own report of each kind
proc violations {kind} {
    set file [file rootname $::report].$kind
    report_check_types -$kind -violators > $file
    set handle [open $file]
    set count 0
    foreach line [split [read $handle] \n] {
        if {[string match "*(VIOLATED)*" $line]} { incr count }
    }
    close $handle
    return $count
}
set slews   [violations max_slew]
set loads   [violations max_capacitance]
set fanouts [violations max_fanout]
foreach figure {setup hold setup_tns hold_tns} {
    if {![string is double -strict [set $figure]]} { error "no $figure figure" }
}

# Worst slew, and the cell inputs over the data limit of 1.0 ns
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > 1.0 && [get_property $pin direction] eq "input"} { incr over }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin
    }
}
if {$worst_pin eq ""} { error "no pin slew" }

set failed [expr {$setup < 0 || $hold < 0 || $slews || $loads || $fanouts || $unannotated}]
set handle [open $report w]
puts $handle [format "%-6s %-8s %-7s setup %7.3f hold %7.3f tns %7.3f %7.3f slew %d cap %d fanout %d unannotated %d worst_slew %.3f %s over_1ns %d %s" \
    $mode $corner $reading $setup $hold $setup_tns $hold_tns $slews $loads $fanouts $unannotated \
    $worst_slew [get_full_name $worst_pin] $over [expr {$failed ? "FAIL" : "PASS"}]]
close $handle
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
if {$failed} { exit 1 }
