# ============================================================================
# spare_cells.tcl: spare cell queries, keep and check
# ============================================================================

proc spare_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${::spare_prefix}*" [$inst getName]]} { lappend insts $inst }
    }
    return $insts
}

proc is_spare_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc sta_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Every repair and resizing passes over the spare gates and their tie nets.
# The flops stay free: the tree builder must reconnect their clock pins,
# and hold repair may buffer the chain nets at their scan inputs.
proc keep_spare_cells {} {
    set cells {}
    set nets {}
    foreach inst [spare_insts] {
        if {[is_spare_flop $inst]} continue
        lappend cells [sta_name [$inst getName]]
        if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [sta_name [[$iterm getNet] getName]]
                }
            }
        }
    }
    if {[llength $cells]} { set_dont_touch [get_cells $cells] }
    if {[llength $nets]} { set_dont_touch [get_nets $nets] }
    return [llength $cells]
}

# Master, place and status of every spare, one line each, for comparison
# with the stage that placed them
proc spare_signature {} {
    set lines {}
    foreach inst [spare_insts] {
        lassign [$inst getLocation] x y
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort $lines]
}

proc check_spare_cells {reference_file} {
    if {![file exists $reference_file]} {
        error "spare cell record $reference_file is missing"
    }
    set file [open $reference_file]
    set reference [read -nonewline $file]
    close $file
    set now [join [spare_signature] \n]
    if {$now ne $reference} {
        set expected [split $reference \n]
        set found [split $now \n]
        foreach line $expected {
            if {$line ni $found} { error "spare cell changed: $line" }
        }
        error "spare cells differ from $reference_file: [llength $found] found, [llength $expected] placed"
    }
    return [llength [split $now \n]]
}
