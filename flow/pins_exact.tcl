# ============================================================================
# pins_exact.tcl: signal pins where release 1.2 has them
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/scan_swap.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The delivered block replaces release 1.2 in place, so every signal pin
# takes that release's layer, size and position. The LEF's rectangles are in
# the block's own coordinates, as the DEF's are.
set pin_reference views/release_1_2/rooibos_bdp.lef

set file [open $pin_reference]
set text [read $file]
close $file
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> reference_w reference_h]} {
    error "$pin_reference has no SIZE"
}
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
if {abs($die_w - $reference_w) > 0.001 || abs($die_h - $reference_h) > 0.001} {
    error "die $die_w x $die_h differs from $pin_reference ($reference_w x $reference_h)"
}

set placed {}
set sides [dict create west 0 east 0 south 0]
foreach {whole name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {LAYER (\S+) ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body -> layer x0 y0 x1 y1]} {
        error "pin $name of $pin_reference has no shape"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin $name of $pin_reference is not a port of the block"
    }
    set location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set size     [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    lappend placed $name

    if {$x0 <= [$die xMin] / double($dbu) + 0.001} {
        dict incr sides west
    } elseif {$x1 >= [$die xMax] / double($dbu) - 0.001} {
        dict incr sides east
    } else {
        dict incr sides south
    }
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "[llength $missing] ports without a pin in $pin_reference, such as [lrange $missing 0 4]"
}

set report [open $report_dir/pins.txt w]
dict for {side count} $sides {
    puts $report [format "%-8s %5d" $side $count]
}
puts $report [format "%-8s %5d" placed [llength $placed]]
close $report

write_db $flow_dir/pins.odb
