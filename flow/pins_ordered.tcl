# ============================================================================
# pins_ordered.tcl: pins in a reference view's order along each edge
# ============================================================================
# Sourced by flow/pins.tcl with the block loaded. Each edge keeps the
# reference's pins, layers and order. The positions are the reference's,
# scaled about the edge's anchor to the new outline, on the layer's tracks
# and at least pin_min_tracks pitches apart.

proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
set file [open $pin_reference]
set text [read $file]
close $file
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> ref_w ref_h]} {
    error "$pin_reference has no SIZE"
}
set ref_pins {}
foreach {whole name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {LAYER (\S+) ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body -> layer x0 y0 x1 y1]} {
        error "pin $name of $pin_reference has no shape"
    }
    lappend ref_pins [list $name $layer $x0 $y0 $x1 $y1]
}
set ref_x0 [tcl::mathfunc::min {*}[lmap pin $ref_pins {lindex $pin 2}]]
set ref_y0 [tcl::mathfunc::min {*}[lmap pin $ref_pins {lindex $pin 3}]]

set edges [dict create west {} east {} south {}]
foreach pin $ref_pins {
    lassign $pin name layer x0 y0 x1 y1
    if {$x0 <= $ref_x0 + 0.001} {
        dict lappend edges west [list [expr {($y0 + $y1) / 2 - $ref_y0}] $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {$x1 >= $ref_x0 + $ref_w - 0.001} {
        dict lappend edges east [list [expr {($y0 + $y1) / 2 - $ref_y0}] $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {$y0 <= $ref_y0 + 0.001} {
        dict lappend edges south [list [expr {($x0 + $x1) / 2 - $ref_x0}] $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } else {
        error "pin $name of $pin_reference is not on the west, east or south edge"
    }
}
set reference_count [llength $ref_pins]
set block_count [llength [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]]
if {$reference_count != $block_count} {
    error "$pin_reference has $reference_count signal pins, the block $block_count"
}

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
# South pins keep their place about the die's middle, so the clocks stay at
# the centre. The sample and stream pins are centred on the ring channel,
# where ingress and the output path sit.
set ring_low  [$die yMax]
set ring_high [$die yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ring_macro} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set ring_high [expr {max($ring_high, [$box yMax])}]
    } else {
        set ring_low [expr {min($ring_low, [$box yMin])}]
    }
}
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set channel_middle [expr {[um [expr {$ring_low + $ring_high}]] / 2 - [um [$die yMin]]}]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
proc track_positions {layer vertical} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} { error "no tracks on $layer" }
    set origin [expr {$vertical ? [$::die xMin] : [$::die yMin]}]
    return [lmap position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        expr {[um $position] - [um $origin]}
    }]
}

proc layer_pitch {layer} {
    expr {[um [[[ord::get_db_tech] findLayer $layer] getPitch]] * $::pin_min_tracks}
}

# Places one edge: scaled about the anchor, onto the nearest free track at
# least the minimum pitch past the pin before, then checked against the ends.
proc place_edge {side pins reference_anchor anchor scale low high} {
    set pins [lsort -real -index 0 $pins]
    set layer [lindex $pins 0 2]
    set vertical [expr {$side eq "south"}]
    set tracks [track_positions $layer $vertical]
    set pitch [layer_pitch $layer]
    set placed {}
    set last -1e9
    set index 0
    foreach pin $pins {
        lassign $pin position name pin_layer width height
        if {$pin_layer ne $layer} { error "$side pins on $layer and $pin_layer" }
        set wanted [expr {max($anchor + ($position - $reference_anchor) * $scale, $last + $pitch)}]
        while {$index < [llength $tracks] && [lindex $tracks $index] < $wanted - 1e-6} { incr index }
        if {$index >= [llength $tracks]} { error "$side pins run past the last track" }
        set last [lindex $tracks $index]
        lappend placed [list $name $pin_layer $last $width $height]
    }
    set first [lindex $placed 0 2]
    if {$first < $low || $last > $high} {
        error [format "%s pins span %.2f to %.2f um, outside %.2f to %.2f" $side $first $last $low $high]
    }
    return $placed
}

set south_pins [dict get $edges south]
set south_span [expr {[lindex [lsort -real -index 0 $south_pins] end 0] - [lindex [lsort -real -index 0 $south_pins] 0 0]}]
# A margin of 10 um at each end takes up the pins pushed along to keep the
# pitch.
set south_scale [expr {min(1.0, ($die_w - 2 * $pin_corner_gap - 20.0) / $south_span)}]
set side_scale [expr {min(1.0, $die_h / $ref_h)}]

set placements [concat \
    [place_edge south $south_pins [expr {$ref_w / 2}] [expr {$die_w / 2}] $south_scale \
        $pin_corner_gap [expr {$die_w - $pin_corner_gap}]] \
    [place_edge west [dict get $edges west] \
        [expr {([lindex [lsort -real -index 0 [dict get $edges west]] 0 0] + [lindex [lsort -real -index 0 [dict get $edges west]] end 0]) / 2}] \
        $channel_middle $side_scale $pin_corner_gap [expr {$die_h - $pin_corner_gap}]] \
    [place_edge east [dict get $edges east] \
        [expr {([lindex [lsort -real -index 0 [dict get $edges east]] 0 0] + [lindex [lsort -real -index 0 [dict get $edges east]] end 0]) / 2}] \
        $channel_middle 1.0 $pin_corner_gap [expr {$die_h - $pin_corner_gap}]]]

set west_names [lmap pin [dict get $edges west] {lindex $pin 1}]
set east_names [lmap pin [dict get $edges east] {lindex $pin 1}]
foreach placement $placements {
    lassign $placement name layer position width height
    if {$name in $west_names} {
        set location [list [expr {[um [$die xMin]] + $width / 2}] [expr {[um [$die yMin]] + $position}]]
    } elseif {$name in $east_names} {
        set location [list [expr {[um [$die xMax]] - $width / 2}] [expr {[um [$die yMin]] + $position}]]
    } else {
        set location [list [expr {[um [$die xMin]] + $position}] [expr {[um [$die yMin]] + $height / 2}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -placed_status
}
