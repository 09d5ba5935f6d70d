# ============================================================================
# eco_nets.tcl: length and slack of every net of the patch
# ============================================================================
# LAYOUT_DEF names the changed layout, SPEF its parasitics at CORNER (slow or
# fast), PATCH the patch list and REPORT the table to write. Every net that
# the patch creates or joins a pin to is listed with its routed length, its
# driver and the worst setup and hold slack through it in mode func. The
# session fails if a net of the patch is missing, unrouted or has negative
# slack.

source flow/settings.tcl
set corner $::env(CORNER)
set_thread_count 4

set corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C}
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
read_sdc constraints/func.sdc
read_sdc constraints/limits.sdc
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of the patch, in the order of the list
set nets {}
set untimed {}
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        gate {
            foreach connection [lrange $words 4 end] {
                set name [lindex [split $connection =] 1]
                if {![string match "${spare_prefix}*" $name] && $name ni $nets} { lappend nets $name }
            }
        }
        join {
            if {[lindex $words 3] ni $nets} { lappend nets [lindex $words 3] }
        }
    }
}
close $file
if {![llength $nets]} { error "no net read from $::env(PATCH)" }

# Routed length of each wanted net from the DEF's wiring: the sum of its
# wire segments, vias and patches aside
proc wire_lengths {def_file wanted} {
    set lengths [dict create]
    set file [open $def_file]
    set in_nets 0
    set current ""
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s+- (\S+)} $line -> name]} {
            set current [expr {$name in $wanted ? $name : ""}]
            if {$current ne ""} { dict set lengths $current 0 }
        }
        if {$current eq ""} continue
        if {[regexp {(?:ROUTED|NEW) \S+ \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)} $line -> x0 y0 x1 y1]} {
            if {$x1 eq "*"} { set x1 $x0 }
            if {$y1 eq "*"} { set y1 $y0 }
            dict incr lengths $current [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    close $file
    return $lengths
}

set lengths [wire_lengths $::env(LAYOUT_DEF) $nets]
set failures {}
set report [open $::env(REPORT) w]
puts $report [format "%-48s %10s %-44s %9s %9s" net "length um" driver "setup ns" "hold ns"]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failures "$name is not in the layout"
        continue
    }
    set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
    if {$length <= 0} { lappend failures "$name has no wire" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set pin [get_pins $driver]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    foreach {kind value} [list setup $setup hold $hold] {
        if {$value ne "INF" && $value < 0} { lappend failures "$name: $kind slack $value" }
    }
    if {$setup eq "INF" && $hold eq "INF"} { lappend untimed $name }
    puts $report [format "%-48s %10.1f %-44s %9s %9s" $name [expr {double($length) / $dbu}] \
        $driver [expr {$setup eq "INF" ? "none" : [format %.3f $setup]}] \
        [expr {$hold eq "INF" ? "none" : [format %.3f $hold]}]]
}
if {[llength $untimed]} {
    puts $report "none: no checked path runs through [join $untimed {, }]; each ends on pins that the Liberty gives no check, such as the memories' BIST_EN, which scripts/check_bist_select.tcl times"
}
puts $report "[llength $nets] nets of the patch, corner $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} { error "[llength $failures] nets of the patch fail: [lindex $failures 0]" }
