# ============================================================================
# stage_area.tcl: standard cell area of one layout stage
# ============================================================================
# Reads STAGE_DB and appends one line to STAGE_REPORT. Fill and decap cells
# are left out, and the spare clusters are counted apart.

set db_file $::env(STAGE_DB)
if {![file exists $db_file]} { error "no database $db_file" }
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
        incr cells
    }
}

set report [open $::env(STAGE_REPORT) a]
puts $report [format "%-16s %8d %14.1f %12.1f" [file rootname [file tail $db_file]] $cells $area $spare_area]
close $report
