# ============================================================================
# power_corners.tcl: workload power of the final layout at one corner
# ============================================================================

package require json
source flow/settings.tcl
set start_seconds [clock seconds]

# Session
set corner     $::env(POWER_CORNER)
set report     $::env(POWER_REPORT)
set work_dir   [file dirname $report]
set min_share  $::env(POWER_MIN_ANNOTATED)
set failures   {}
file mkdir $work_dir
file delete -force $report
set_thread_count $::env(POWER_THREADS)

proc give_up {reason} {
    global report corner
    set handle [open $report w]
    puts $handle [format "%-16s FAIL" $corner]
    puts $handle "  $reason"
    close $handle
    puts "POWER FAIL: $corner: $reason"
    exit 1
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        give_up "input $path is missing or empty"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------
# Cell Liberty corner, memory Liberty corner, extraction corner. The memories
# are characterized at 1.08, 1.20 and 1.32 V only, and their fast set is at
# -55 C, so every other corner takes the memory set and the extraction of
# the same process.
set corner_views {
    slow_1p08V_125C  {slow_1p08V_125C  slow}
    typ_1p20V_25C    {typ_1p20V_25C    typical}
    fast_1p32V_m40C  {fast_1p32V_m55C  fast}
    slow_1p35V_125C  {slow_1p08V_125C  slow}
    typ_1p50V_25C    {typ_1p20V_25C    typical}
    fast_1p65V_m40C  {fast_1p32V_m55C  fast}
}
if {![dict exists $corner_views $corner]} {
    give_up "no views are listed for corner $corner"
}
lassign [dict get $corner_views $corner] macro_corner extraction

set cell_lib   [input_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
set macro_libs {}
foreach macro [list $ring_macro $hist_macro] {
    lappend macro_libs [input_file $sram_dir/lib/${macro}_$macro_corner.lib]
}
set layout_def [input_file $::env(POWER_LAYOUT)]
set spef_file  [input_file $::env(POWER_READING_DIR)/filled_$extraction.spef]
set dump_file  [input_file $::env(POWER_VCD)]
set dump_scope $::env(POWER_SCOPE)

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_def $layout_def

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/limits.sdc
read_spef $spef_file

# A driver with no load (the ignored address bits, the open outputs of spare
# cells) has no wire to extract.
set annotation_file $work_dir/${corner}_parasitics.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
    give_up "parasitic annotation report $annotation_file not parsed"
}
set loose_drivers {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_ports -quiet $name]
    if {$object ne ""} {
        set net [get_nets -quiet $name]
    } else {
        set object [get_pins -quiet $name]
        if {$object eq ""} { give_up "line '$name' of $annotation_file not parsed" }
        set net [get_nets -quiet -of_objects $object]
    }
    if {$net in {"" NULL}} {
        if {[get_property $object direction] eq "output"} {
            incr unannotated_drivers -1
        } else {
            lappend loose_drivers $name
        }
    } elseif {[llength [get_pins -quiet -of_objects $net]] == 0
            && [get_property $object direction] eq "input"} {
        incr unannotated_drivers -1
    } else {
        lappend loose_drivers $name
    }
}
if {$unannotated_drivers != 0 || $partial_drivers != 0} {
    lappend failures "$unannotated_drivers loaded drivers without parasitics\
        ([join [lrange $loose_drivers 0 4] {, }]), $partial_drivers partly extracted"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
set dump_start [clock seconds]
read_vcd -scope $dump_scope $dump_file
set dump_seconds [expr {[clock seconds] - $dump_start}]

# Share of pins whose activity comes from the dump. report_activity_annotation
# counts every pin that the dump names, but the power engine replaces the
# dump's activity on clock network pins with the SDC clock's, and on pins fed
# by a memory output, whose activity it cannot derive, with none. The origin
# of each pin's activity is therefore read back.
report_activity_annotation > $work_dir/${corner}_activity.txt
set origins {}
foreach pin [get_pins -hierarchical *] {
    dict incr origins [lindex [get_property $pin activity] 2]
}
set pin_total 0
dict for {origin count} $origins {
    incr pin_total $count
}
if {$pin_total == 0} {
    give_up "no pin has an activity"
}
set pin_dumped [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set dumped_share [expr {double($pin_dumped) / $pin_total}]
set handle [open $work_dir/${corner}_activity.txt a]
puts $handle "\nActivity origin of every pin"
dict for {origin count} $origins {
    puts $handle [format "%-12s %7d" $origin $count]
}
close $handle
if {$dumped_share < $min_share} {
    lappend failures [format "%d of %d pins (%.1f%%) have activity from the dump, below %.1f%%" \
        $pin_dumped $pin_total [expr {100 * $dumped_share}] [expr {100 * $min_share}]]
}

# ----------------------------------------------------------------------------
# Dump clocks and length
# ----------------------------------------------------------------------------
# Power scales with the clock rate that the dump holds, not with the SDC, so
# the mean period over the first 64 cycles of each clock port in the dump
# must be the SDC's within 1%.
set edge_count 65
set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_full_name [get_property $clock sources]] [get_property $clock period]
}

set handle [open $dump_file]
set wanted [split $dump_scope /]
set scope_stack {}
set port_ids {}
set tick_ns ""
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\$timescale\s+(\d+)\s*(fs|ps|ns|us)} $line -> amount unit]} {
        set tick_ns [expr {$amount * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\$scope\s+\S+\s+(\S+)} $line -> name]} {
        lappend scope_stack $name
    } elseif {[string match {$upscope*} $line]} {
        set scope_stack [lrange $scope_stack 0 end-1]
    } elseif {$scope_stack eq $wanted && [regexp {^\$var\s+\S+\s+1\s+(\S+)\s+(\S+)} $line -> id name]
            && [dict exists $clock_ports $name]} {
        dict set port_ids $id $name
    } elseif {[string match {$enddefinitions*} $line]} {
        break
    }
}
set rising_edges {}
set levels {}
set time 0
set complete 0
while {$complete < [dict size $port_ids] && [gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} {
        set time [string range $line 1 end]
        continue
    }
    set id [string range $line 1 end]
    if {![dict exists $port_ids $id]} continue
    set value [string index $line 0]
    if {$value eq "1" && [dict exists $levels $id] && [dict get $levels $id] eq "0"
            && (![dict exists $rising_edges $id] || [llength [dict get $rising_edges $id]] < $edge_count)} {
        dict lappend rising_edges $id $time
        if {[llength [dict get $rising_edges $id]] == $edge_count} {
            incr complete
        }
    }
    dict set levels $id $value
}

# Length of the dump, from its last time stamp
seek $handle [expr {max(0, [file size $dump_file] - 65536)}]
set last_stamp ""
foreach {-> stamp} [regexp -all -inline -line {^#(\d+)\s*$} [read $handle]] {
    set last_stamp $stamp
}
close $handle

if {$tick_ns eq "" || $last_stamp eq ""} {
    give_up "no time scale or no final time stamp in $dump_file"
}
set dump_us [expr {$last_stamp * $tick_ns / 1e3}]

set clock_notes {}
foreach {port sdc_period} $clock_ports {
    set times {}
    dict for {id name} $port_ids {
        if {$name eq $port && [dict exists $rising_edges $id]} {
            set times [dict get $rising_edges $id]
        }
    }
    if {[llength $times] < $edge_count} {
        lappend failures "clock port $port has fewer than $edge_count rising edges in the dump"
        continue
    }
    set dump_period [expr {$tick_ns * ([lindex $times end] - [lindex $times 0]) / ($edge_count - 1)}]
    lappend clock_notes [format "%s %.3f ns" $port $dump_period]
    if {abs($dump_period / $sdc_period - 1.0) > 0.01} {
        lappend failures [format "clock port %s runs at %.3f ns in the dump against %.3f ns in the SDC" \
            $port $dump_period $sdc_period]
    }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 6 > $work_dir/${corner}_power.txt
report_power -digits 6 -format json > $work_dir/${corner}_power.json
set handle [open $work_dir/${corner}_power.json]
set groups [json::json2dict [read $handle]]
close $handle

# Cells are every group but the memories. Pads are listed for completeness
# and must be empty on a macro.
set parts {internal switching leakage total}
foreach part $parts {
    dict set cells $part 0.0
}
foreach group {Sequential Combinational Clock Pad Macro Total} {
    foreach part $parts {
        if {![dict exists $groups $group $part] || ![string is double -strict [dict get $groups $group $part]]} {
            give_up "$group $part missing from the power report"
        }
    }
}
foreach group {Sequential Combinational Clock Pad} {
    foreach part $parts {
        dict set cells $part [expr {[dict get $cells $part] + [dict get $groups $group $part]}]
    }
}
set memories [dict get $groups Macro]
set total    [dict get $groups Total]
if {[dict get $groups Pad total] != 0.0} {
    lappend failures "pad group holds power"
}
foreach part $parts {
    set sum [expr {[dict get $cells $part] + [dict get $memories $part]}]
    set all [dict get $total $part]
    if {abs($sum - $all) > 1e-4 * $all} {
        lappend failures [format "cells and memories give %.6g W of %s power against %.6g W in all" $sum $part $all]
    }
}
set memory_count [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]
if {$memory_count != 6} {
    lappend failures "$memory_count memory instances in the layout, not 6"
}
if {[dict get $total total] <= 0.0} {
    lappend failures "no power reported"
}

# ----------------------------------------------------------------------------
# Result line
# ----------------------------------------------------------------------------
# One table row, ending in PASS or FAIL, with the reasons of a failure on the
# lines below it
proc milliwatts {value} { expr {1e3 * $value} }
proc microwatts {value} { expr {1e6 * $value} }

set seconds [expr {[clock seconds] - $start_seconds}]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set handle [open $report w]
puts $handle [format "%-16s %-16s %-8s %8.3f %8.3f %8.2f %8.3f   %8.3f %8.3f %8.2f %8.3f   %8.3f %8.2f   %5.1f%% %7.1f %5d %s" \
    $corner $macro_corner $extraction \
    [milliwatts [dict get $cells internal]] [milliwatts [dict get $cells switching]] \
    [microwatts [dict get $cells leakage]] [milliwatts [dict get $cells total]] \
    [milliwatts [dict get $memories internal]] [milliwatts [dict get $memories switching]] \
    [microwatts [dict get $memories leakage]] [milliwatts [dict get $memories total]] \
    [milliwatts [dict get $total total]] [microwatts [dict get $total leakage]] \
    [expr {100 * $dumped_share}] $dump_us $seconds $verdict]
foreach failure $failures {
    puts $handle "  $failure"
}
close $handle

puts [format "power %s: %d of %d pins from the dump (%s), %.1f us dumped (%s), dump read in %d s, session %d s" \
    $corner $pin_dumped $pin_total $origins $dump_us [join $clock_notes {, }] $dump_seconds $seconds]
foreach failure $failures {
    puts "POWER FAIL: $corner: $failure"
}
if {$verdict ne "PASS"} {
    exit 1
}
