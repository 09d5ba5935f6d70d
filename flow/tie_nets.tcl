# ============================================================================
# tie_nets.tcl: drive strength of the trees behind tie cells
# ============================================================================
# The timer gives a cell whose input is constant no output slew, so no
# repair sees the buffer trees that carry a tie cell's level to the reset
# pins of the registers without a reset. Sign-off times their edges all the
# same. Each buffer and inverter of such a tree is sized here by the load
# that it drives, for an edge of constant_slew_aim at the slow corner. The
# nets must carry parasitics of the slow corner when this runs.

set constant_slew_aim  0.8

# Output edge of the x1 buffer and inverter at the slow corner per pF of
# load (slow Liberty tables, 0.18 pF and 0.174 ns at the input)
set constant_slew_rate 6.3

set constant_strengths {1 2 4 8 16}

proc constant_tree_cells {} {
    set block [ord::get_db_block]
    set queue {}
    foreach inst [$block getInsts] {
        if {[string match "${::spare_prefix}*" [$inst getName]]} continue
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { lappend queue $inst }
    }
    set cells {}
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$load eq $iterm || [dict exists $seen [$cell getName]]} continue
                if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$cell getMaster] getName]]} {
                    dict set seen [$cell getName] 1
                    lappend cells $cell
                    lappend queue $cell
                }
            }
        }
    }
    return $cells
}

# Cells of the trees that drive more than the aim allows, with the strength
# each needs
proc weak_constant_cells {} {
    set weak {}
    foreach inst [constant_tree_cells] {
        regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family strength
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} continue
        set load [get_property [get_nets [string map {[ \\[ ] \\]} [$net getName]]] capacitance]
        set need [expr {$load * $::constant_slew_rate / $::constant_slew_aim}]
        foreach size $::constant_strengths {
            if {$size >= $need} break
        }
        if {$size > $strength} { lappend weak [list $inst ${family}_$size] }
    }
    return $weak
}

proc size_constant_trees {} {
    set resized 0
    foreach entry [weak_constant_cells] {
        lassign $entry inst master
        replace_cell [$inst getName] $master
        incr resized
    }
    puts "constant tree cells resized: $resized"
    return $resized
}
