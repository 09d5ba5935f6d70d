# ============================================================================
# fill_shapes.tcl: the block's metal fill, and its grounded copy
# ============================================================================
# Sourced by the fill stage and by each ECO round, so that the round times
# the same fill that the fill stage draws.

# Fill over a memory and its halo is taken out, except on Metal5. The
# memories are characterized without metal above them, and their own layout
# sets the density of Metal1 to Metal4 there. They draw no Metal5, and
# without fill over them four 800 um windows of Metal5 stay near 22%
# (M5Fil.h asks for 25%).
set memory_fill_layers {Metal5}

# Metal fill of the whole die, core margin included, since the density
# rules count the die's area. TopMetal2 belongs to the chip and gets none.
# Returns the number of shapes taken off the memories.
proc add_block_fill {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {[llength [$block getFills]]} { error "the layout already holds fill" }
    density_fill -rules $::fill_rules -area [list \
        [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

    set halo [expr {round($::macro_halo * $dbu)}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    if {[llength $keepouts] != 6} { error "expected 6 memories, found [llength $keepouts]" }

    set removed 0
    foreach fill [$block getFills] {
        if {[[$fill getTechLayer] getName] in $::memory_fill_layers} continue
        set rect [$fill getRect]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
                odb::dbFill_destroy $fill
                incr removed
                break
            }
        }
    }
    return $removed
}

# Extraction skips fill shapes. Drawn as special wires of the ground net
# they are seen, as grounded metal, which is the pessimistic reading of
# floating fill for setup. The fill leaves the database; returns the wire.
proc ground_fill {} {
    set block [ord::get_db_block]
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} { error "no net VSS" }
    set wire [odb::dbSWire_create $ground ROUTED]
    set moved 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
        odb::dbFill_destroy $fill
        incr moved
    }
    if {$moved == 0} { error "no fill to draw on VSS" }
    puts "fill shapes drawn on VSS: $moved"
    return $wire
}
