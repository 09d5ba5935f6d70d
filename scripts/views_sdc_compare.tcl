# ============================================================================
# views_sdc_compare.tcl: stand-alone constraints against the originals
# ============================================================================
# Usage: tclsh scripts/views_sdc_compare.tcl REPORT FIGURES...

lassign $argv report_file
set figure_files [lrange $argv 1 end]

# The worst slack of the paths between registers must agree to 1 ps. Port
# paths may differ by up to 5 ps, because a session at one corner picks its
# own reference register, a few picoseconds from the one written for all
# corners.
set worst_tolerance 0.001
set port_tolerance  0.005
set columns {setup hold "input setup" "input hold" "output setup" "output hold"}

set failures {}
set rows [dict create]
foreach file $figure_files {
    if {![file exists $file]} {
        lappend failures "$file: missing"
        continue
    }
    set handle [open $file]
    set fields [split [string trim [read $handle]] \t]
    close $handle
    if {[llength $fields] != 11} {
        lappend failures "$file: [llength $fields] fields, not 11"
        continue
    }
    lassign $fields mode corner sdc
    set figures [lrange $fields 3 8]
    foreach figure $figures {
        if {![string is double -strict $figure]} { lappend failures "$file: '$figure' is no number" }
    }
    set kind [expr {[string match "*_$mode.sdc" $sdc] ? "standalone" : "original"}]
    dict set rows [list $mode $corner] $kind $figures
    dict set rows [list $mode $corner] ${kind}_pins [lrange $fields 9 10]
}

set handle [open $report_file w]
puts $handle [format "%-6s %-5s %-12s %10s %10s %12s %12s %13s %13s" mode corner constraints {*}$columns]
dict for {key row} $rows {
    lassign $key mode corner
    foreach kind {original standalone} {
        if {![dict exists $row $kind]} {
            lappend failures "$mode $corner: no $kind figures"
            continue
        }
        puts $handle [format "%-6s %-5s %-12s %10s %10s %12s %12s %13s %13s" $mode $corner $kind {*}[dict get $row $kind]]
    }
    if {![dict exists $row original] || ![dict exists $row standalone]} continue
    foreach column $columns original [dict get $row original] standalone [dict get $row standalone] {
        set tolerance [expr {$column in {setup hold} ? $worst_tolerance : $port_tolerance}]
        set difference [expr {abs($original - $standalone)}]
        if {$difference > $tolerance + 1e-9} {
            lappend failures [format "%s %s %s: %.4f against %.4f" $mode $corner $column $standalone $original]
        }
    }
    puts $handle [format "%-6s %-5s %-12s %s" $mode $corner "picked" [join [dict get $row original_pins] ", "]]
}
foreach failure $failures {
    puts $handle "FAIL $failure"
}
puts $handle [expr {[llength $failures] ? "FAIL stand-alone constraints" : "PASS stand-alone constraints"}]
close $handle

if {[llength $failures]} {
    puts stderr [join $failures \n]
    exit 1
}
