# ============================================================================
# views_lef.tcl: LEF abstract of the routed macro
# ============================================================================

source flow/settings.tcl
set views_dir     $::env(VIEWS_DIR)
set layout_db     $::env(LAYOUT_DB)
set abstract_file $views_dir/abstract.lef
set lef_file      $views_dir/$design_top.lef
set report_file   $views_dir/lef_report.txt
file mkdir $views_dir

read_db $layout_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

write_abstract_lef -bloat_occupied_layers $abstract_file

# ----------------------------------------------------------------------------
# Antenna areas of the kit's cells and memories
# ----------------------------------------------------------------------------
# Pin areas come from the kit's own LEFs, not from the views in the database.
# A pin with several values (one per layer, as on the memories' BIST_EN and
# on sg13g2_sdfbbp_1 D) is taken at its largest, which is its whole area once
# all of its layers are made. In the kit's cell LEF every input pin carries
# ANTENNAGATEAREA and every output ANTENNADIFFAREA, except the input A of
# sg13g2_antennanp, which has a diffusion area only. Both memory LEFs give a
# value on every signal pin.
set kit_lefs [concat \
    [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef] \
    $macro_lefs]

proc read_antenna_areas {file} {
    set areas [dict create]
    set handle [open $file]
    set macro ""
    set pin ""
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            PIN   { set pin [lindex $words 1] }
            END   { if {[lindex $words 1] eq $pin} { set pin "" } }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                if {$macro eq "" || $pin eq ""} continue
                set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
                set key [list $macro $pin $kind]
                set value [lindex $words 1]
                if {![dict exists $areas $key] || $value > [dict get $areas $key]} {
                    dict set areas $key $value
                }
            }
        }
    }
    close $handle
    return $areas
}

set kit_areas [dict create]
foreach lef $kit_lefs {
    set kit_areas [dict merge $kit_areas [read_antenna_areas $lef]]
}

# ----------------------------------------------------------------------------
# Antenna areas of the macro's pins
# ----------------------------------------------------------------------------
# A pin's gate area is the sum over the cell inputs that its net reaches
# inside the block, and its diffusion area the sum over the outputs and
# diodes on the net. Both apply from the highest layer of the net inside the
# block, where the pin is joined to all of them.
proc top_layer {net} {
    set top ""
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
        if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
    }
    return [expr {$top eq "" ? "" : [$top getName]}]
}

set pin_areas [dict create]
set clock_pins {}
set missing {}
set unconnected {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend unconnected $name
        continue
    }
    if {[$net getSigType] eq "CLOCK"} { lappend clock_pins $name }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        set found 0
        foreach kind {gate diff} {
            set key [list [$master getName] $pin $kind]
            if {[dict exists $kit_areas $key]} {
                set $kind [expr {[set $kind] + [dict get $kit_areas $key]}]
                set found 1
            }
        }
        if {!$found} { lappend missing "$name: [$master getName]/$pin" }
    }
    set layer [top_layer $net]
    if {$layer eq ""} { error "$name: its net [$net getName] has no routed wire" }
    dict set pin_areas $name [list $gate $diff $layer]
}
if {[llength $missing]} {
    error "no antenna area in the kit's LEFs for [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Abstract, rewritten
# ----------------------------------------------------------------------------
# The die starts 1.26 um above y = 0, so ORIGIN moves it to the macro's
# origin and SIZE is the die's. The geometry keeps the coordinates of the
# GDS, which the top places with the same shift.
# TopMetal2 belongs to the chip and stays open. TopMetal1 holds the supply
# straps, which stand as the VDD and VSS pins, and the block's fill between
# them. The abstract writer covers the whole layer, pins included, so its
# TopMetal1 obstruction is replaced by the die less the strap pins.
set open_layers {TopMetal2}
set strap_layer TopMetal1

set handle [open $abstract_file]
set abstract_lines [split [string trimright [read $handle] \n] \n]
close $handle

# Strap pins in database units
set strap_pins {}
set pin ""
set layer ""
foreach line $abstract_lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {[regexp {^  OBS} $line]} break
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
    if {$pin ne "" && $layer eq $strap_layer && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        lappend strap_pins [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
}
if {![llength $strap_pins]} { error "no $strap_layer pin shape in $abstract_file" }

# Die less the strap pins, cut into slabs at every pin edge. Neighbouring
# slabs with the same free spans are joined, so that each gap between two
# straps is a single rectangle of the die's height.
set slab_edges [list [$die xMin] [$die xMax]]
foreach rect $strap_pins { lappend slab_edges [lindex $rect 0] [lindex $rect 2] }
set slab_edges [lsort -integer -unique $slab_edges]
set slabs {}
foreach x0 [lrange $slab_edges 0 end-1] x1 [lrange $slab_edges 1 end] {
    set covered {}
    foreach rect $strap_pins {
        lassign $rect px0 py0 px1 py1
        if {$px0 <= $x0 && $px1 >= $x1} { lappend covered [list $py0 $py1] }
    }
    set free {}
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span y0 y1
        if {$y0 > $y} { lappend free [list $y $y0] }
        if {$y1 > $y} { set y $y1 }
    }
    if {$y < [$die yMax]} { lappend free [list $y [$die yMax]] }
    if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
        lset slabs end 1 $x1
    } else {
        lappend slabs [list $x0 $x1 $free]
    }
}

proc lef_number {value} { format %.10g [um $value] }
set strap_obs_lines [list "    LAYER $strap_layer ;"]
set strap_obs_count 0
foreach slab $slabs {
    lassign $slab x0 x1 free
    foreach span $free {
        lassign $span y0 y1
        lappend strap_obs_lines "     RECT  [lef_number $x0] [lef_number $y0] [lef_number $x1] [lef_number $y1] ;"
        incr strap_obs_count
    }
}

set written [list \
    "# Generated by 'make views' (flow/views_lef.tcl) from the filled layout database. Do not edit."]
set pin ""
set pin_lines {}
set in_obs 0
set obs_layer ""
set agreed 0
set added 0
set macro_seen 0

proc area_line {kind value layer} {
    format "    %s %.6f LAYER %s ;" [expr {$kind eq "gate" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}] $value $layer
}

proc finish_pin {name lines} {
    global pin_areas clock_pins agreed added
    if {![dict exists $pin_areas $name]} { return $lines }
    lassign [dict get $pin_areas $name] gate diff layer
    set stated {}
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> kind value on]} {
            dict set stated [string tolower $kind] [list $value $on]
            continue
        }
        if {$name in $clock_pins} { regsub {USE SIGNAL ;} $line {USE CLOCK ;} line }
        lappend kept $line
    }

    # The abstract writer's own figures must agree with the kit's.
    foreach kind {gate diff} {
        set value [set $kind]
        if {[dict exists $stated $kind]} {
            lassign [dict get $stated $kind] other other_layer
            if {abs($other - $value) > 1e-6 || $other_layer ne $layer} {
                error "$name: $kind area $value on $layer from the kit, $other on $other_layer from the abstract"
            }
            incr agreed
        } elseif {$value > 0} {
            incr added
        }
    }

    set model [lsearch -regexp $kept {^\s*ANTENNAMODEL}]
    set port  [lsearch -regexp $kept {^\s*PORT}]
    if {$gate > 0} {
        if {$model < 0} {
            set kept [linsert $kept $port "    ANTENNAMODEL OXIDE1 ;"]
            set model $port
        }
        set kept [linsert $kept [expr {$model + 1}] [area_line gate $gate $layer]]
    }
    if {$diff > 0} {
        set at [expr {$model >= 0 ? $model : [lsearch -regexp $kept {^\s*PORT}]}]
        set kept [linsert $kept $at [area_line diff $diff $layer]]
    }
    return $kept
}

foreach line $abstract_lines {
    if {[string match "*generated-by:*" $line]} continue
    if {$pin ne ""} {
        lappend pin_lines $line
        if {[regexp "^  END [string map {[ \\[ ] \\]} $pin]\$" $line]} {
            lappend written {*}[finish_pin $pin $pin_lines]
            set pin ""
        }
        continue
    }
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set pin_lines [list $line]
        continue
    }
    if {[regexp {^  FOREIGN } $line]} {
        lappend written [format "  ORIGIN %g %g ;" [um [expr {-[$die xMin]}]] [um [expr {-[$die yMin]}]]]
        lappend written $line
        set macro_seen 1
        continue
    }
    if {[regexp {^  SIZE } $line]} {
        lappend written [format "  SIZE %s BY %s ;" [um [$die dx]] [um [$die dy]]]
        continue
    }
    if {[regexp {^  OBS} $line]} { set in_obs 1 }
    if {$in_obs} {
        if {[regexp {^  END} $line]} {
            set in_obs 0
            lappend written {*}$strap_obs_lines
            set strap_obs_written 1
        } elseif {[regexp {^\s+LAYER (\S+)} $line -> obs_layer]} {
            if {$obs_layer in $open_layers || $obs_layer eq $strap_layer} continue
        } elseif {$obs_layer in $open_layers || $obs_layer eq $strap_layer} {
            continue
        }
    }
    lappend written $line
}
if {!$macro_seen} { error "no FOREIGN line in $abstract_file" }
if {![info exists strap_obs_written]} { error "no OBS section in $abstract_file" }

set handle [open $lef_file w]
puts $handle [join $written \n]
close $handle

# ----------------------------------------------------------------------------
# Checks of the written abstract
# ----------------------------------------------------------------------------
# The file is read back as text: outline, pin sides and layers, supply pins,
# obstructions over the core, the TopMetal1 obstructions between the straps
# and the antenna areas.
set handle [open $lef_file]
set text [read $handle]
close $handle
set failures {}
proc fail {message} { lappend ::failures $message }

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]} {
    fail "no SIZE line"
} elseif {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
    fail "SIZE $width BY $height, die $die_width by $die_height"
}
if {[regexp {TopMetal2|TopVia2} $text]} { fail "the abstract names TopMetal2 or TopVia2" }

# Pin shapes by pin and layer, in the macro's coordinates once ORIGIN is applied
set shift_x [um [$die xMin]]
set shift_y [um [$die yMin]]
set shapes [dict create]
set uses [dict create]
set pin ""
set layer ""
set obs_rects [dict create]
set in_obs 0
foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {[regexp {^  OBS} $line]} { set in_obs 1; set pin "" }
    if {$in_obs && [regexp {^  END} $line]} { set in_obs 0 }
    if {[regexp {^\s+USE (\S+) ;} $line -> use] && $pin ne ""} { dict set uses $pin $use }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        set rect [list [expr {$x0 - $shift_x}] [expr {$y0 - $shift_y}] [expr {$x1 - $shift_x}] [expr {$y1 - $shift_y}]]
        if {$in_obs} {
            dict lappend obs_rects $layer $rect
        } elseif {$pin ne ""} {
            dict lappend shapes $pin [list $layer $rect]
        }
    }
}

# Sides: samples west, stream east, everything else south, none north.
set side_layer [dict create west $pin_hor_layer east $pin_hor_layer south $pin_ver_layer north $pin_ver_layer]
set side_count [dict create west 0 east 0 south 0 north 0]
proc expected_side {name} {
    if {[string match smp_* $name]} { return west }
    if {[string match m_axis_* $name]} { return east }
    return south
}
proc touched_sides {rect} {
    lassign $rect x0 y0 x1 y1
    set sides {}
    if {abs($x0) < 1e-6} { lappend sides west }
    if {abs($x1 - $::die_width) < 1e-6} { lappend sides east }
    if {abs($y0) < 1e-6} { lappend sides south }
    if {abs($y1 - $::die_height) < 1e-6} { lappend sides north }
    return $sides
}

set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
        fail "$name: no shape in the abstract"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach shape [dict get $shapes $name] {
            if {[lindex $shape 0] ne "TopMetal1"} { fail "$name: a supply shape on [lindex $shape 0]" }
        }
        set want [expr {[$bterm getSigType] eq "POWER" ? "POWER" : "GROUND"}]
        if {[dict get $uses $name] ne $want} { fail "$name: USE [dict get $uses $name], not $want" }
        continue
    }
    incr signal_pins
    if {[llength [dict get $shapes $name]] != 1} {
        fail "$name: [llength [dict get $shapes $name]] shapes"
        continue
    }
    lassign [lindex [dict get $shapes $name] 0] layer rect
    set sides [touched_sides $rect]
    set side [expected_side $name]
    if {$sides ne [list $side]} {
        fail "$name: on [expr {[llength $sides] ? [join $sides /] : {no edge}}], expected $side"
        continue
    }
    if {$layer ne [dict get $side_layer $side]} { fail "$name: on $layer, expected [dict get $side_layer $side]" }
    dict incr side_count $side
}
if {![dict exists $shapes VDD] || ![dict exists $shapes VSS]} { fail "no VDD or VSS pin" }

# Obstructions: each signal layer covered over the whole core
set core_rect [list [expr {[um [$core xMin]] - $shift_x}] [expr {[um [$core yMin]] - $shift_y}] \
    [expr {[um [$core xMax]] - $shift_x}] [expr {[um [$core yMax]] - $shift_y}]]
foreach layer $signal_layers {
    set covered 0
    if {[dict exists $obs_rects $layer]} {
        foreach rect [dict get $obs_rects $layer] {
            lassign $rect x0 y0 x1 y1
            lassign $core_rect cx0 cy0 cx1 cy1
            if {$x0 <= $cx0 + 1e-6 && $y0 <= $cy0 + 1e-6 && $x1 >= $cx1 - 1e-6 && $y1 >= $cy1 - 1e-6} { set covered 1 }
        }
    }
    if {!$covered} { fail "$layer: no obstruction over the whole core" }
}
foreach layer [dict keys $obs_rects] {
    if {$layer in $open_layers} { fail "$layer: obstructed" }
}

# TopMetal1: strap pins and obstructions tile the die, with no overlap
set tiles {}
set strap_counts [dict create VDD 0 VSS 0]
foreach name {VDD VSS} {
    if {![dict exists $shapes $name]} continue
    foreach shape [dict get $shapes $name] {
        lassign $shape layer rect
        if {$layer ne $strap_layer} continue
        lappend tiles [list $name [lmap value $rect { expr {round($value * $dbu)} }]]
        dict incr strap_counts $name
    }
}
set obs_count 0
if {[dict exists $obs_rects $strap_layer]} {
    foreach rect [dict get $obs_rects $strap_layer] {
        lappend tiles [list OBS [lmap value $rect { expr {round($value * $dbu)} }]]
        incr obs_count
    }
}
if {!$obs_count} { fail "$strap_layer: no obstruction" }
set tiled 0
set overlaps {}
for {set i 0} {$i < [llength $tiles]} {incr i} {
    lassign [lindex $tiles $i] name rect
    lassign $rect x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > [$die dx] || $y1 > [$die dy] || $x0 >= $x1 || $y0 >= $y1} {
        fail "$strap_layer: $name rectangle [lmap value $rect { um $value }] not inside the die"
    }
    set tiled [expr {$tiled + ($x1 - $x0) * ($y1 - $y0)}]
    for {set j [expr {$i + 1}]} {$j < [llength $tiles]} {incr j} {
        lassign [lindex $tiles $j] other other_rect
        lassign $other_rect ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            lappend overlaps "$name [lmap value $rect { um $value }] and $other [lmap value $other_rect { um $value }]"
        }
    }
}
if {[llength $overlaps]} {
    fail "$strap_layer: [llength $overlaps] overlaps, first [lindex $overlaps 0]"
}
set die_dbu_area [expr {[$die dx] * [$die dy]}]
if {$tiled != $die_dbu_area} {
    fail [format "%s: pins and obstructions cover %.4f um2 of the die's %.4f um2" $strap_layer \
        [expr {double($tiled) / $dbu / $dbu}] [expr {double($die_dbu_area) / $dbu / $dbu}]]
}
set strap_fill 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq $strap_layer} { incr strap_fill }
}

# Antenna areas: every connected signal pin carries its value
set gate_pins 0
set diff_pins 0
set largest_gate {0 ""}
set largest_diff {0 ""}
foreach {name areas} $pin_areas {
    lassign $areas gate diff layer
    set block_text [regexp -inline "\n  PIN [string map {[ \\[ ] \\]} $name]\n.*?\n  END " $text]
    foreach kind {gate diff} word {ANTENNAGATEAREA ANTENNADIFFAREA} {
        set value [set $kind]
        if {$value <= 0} continue
        if {![regexp "$word (\\S+) LAYER $layer ;" $block_text -> stated] || abs($stated - $value) > 1e-6} {
            fail "$name: no $word $value on $layer"
            continue
        }
        incr ${kind}_pins
        if {$value > [lindex [set largest_$kind] 0]} { set largest_$kind [list $value $name] }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $report_file w]
puts $handle [format "%-34s %s x %s um, origin %g %g" outline $die_width $die_height \
    [um [expr {-[$die xMin]}]] [um [expr {-[$die yMin]}]]]
puts $handle [format "%-34s %d" "signal pins" $signal_pins]
foreach side {west east south north} {
    puts $handle [format "%-34s %d on %s" "pins on $side" [dict get $side_count $side] [dict get $side_layer $side]]
}
puts $handle [format "%-34s %s" "clock pins" [join $clock_pins { }]]
puts $handle [format "%-34s %d" "pins with a gate area" $gate_pins]
puts $handle [format "%-34s %d" "pins with a diffusion area" $diff_pins]
puts $handle [format "%-34s %.4f um2 (%s)" "largest gate area" {*}$largest_gate]
puts $handle [format "%-34s %.4f um2 (%s)" "largest diffusion area" {*}$largest_diff]
puts $handle [format "%-34s %d" "areas equal to the writer's" $agreed]
puts $handle [format "%-34s %d" "areas added" $added]
puts $handle [format "%-34s %s" "pins reaching no cell" [join $unconnected { }]]
puts $handle [format "%-34s %s" "obstructed layers" [join [dict keys $obs_rects] { }]]
puts $handle [format "%-34s %s" "open layers" [join $open_layers { }]]
puts $handle [format "%-34s %d VDD and %d VSS strap pins, %d fill shapes" "$strap_layer holds" \
    [dict get $strap_counts VDD] [dict get $strap_counts VSS] $strap_fill]
puts $handle [format "%-34s %d rectangles, the die less the strap pins" "$strap_layer obstructions" $obs_count]
foreach failure $failures {
    puts $handle "FAIL $failure"
}
puts $handle [expr {[llength $failures] ? "FAIL $lef_file" : "PASS $lef_file"}]
close $handle

if {[llength $failures]} {
    file rename -force $lef_file $lef_file.bad
    error "[llength $failures] faults in the abstract, see $report_file"
}
