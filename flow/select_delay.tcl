# ============================================================================
# select_delay.tcl: hold of the memories' test-port selects
# ============================================================================
# The memories' Liberty gives BIST_EN no timing check, yet it selects between
# the functional and the test pins of a port in front of its input latches.
# It must therefore change after the latest hold requirement of the pins it
# selects, which repair_timing never sees. Delay cells go in front of each
# select, one at a time, until every scene leaves the margin.

set select_delay_cell   sg13g2_dlygate4sd3_1
set select_delay_margin 0.20
set select_delay_limit  4

# Pins that a port's select chooses between: every input of its letter but
# the select, the clocks and the delay setting
proc select_ports {} {
    set ports {}
    foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
            expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
        foreach letter {A B} {
            set select [get_pins -quiet "[sta_name $inst]/${letter}_BIST_EN"]
            if {$select eq ""} continue
            set selected {}
            foreach pin [get_pins -quiet "[sta_name $inst]/${letter}_*"] {
                set name [get_property $pin lib_pin_name]
                if {[get_property $pin direction] ne "input"} continue
                if {$name in [list ${letter}_BIST_EN ${letter}_CLK ${letter}_BIST_CLK ${letter}_DLY]} continue
                lappend selected $pin
            }
            lappend ports [list $inst $letter $select $selected]
        }
    }
    return $ports
}

# Earliest arrival at the select less the latest hold requirement of the
# pins it selects, in one scene
proc select_margin {select selected scene} {
    set window ""
    foreach path [find_timing_paths -path_delay min -to $selected -scenes $scene \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set required [get_property $path required]
        if {$window eq "" || $required > $window} { set window $required }
    }
    set paths [find_timing_paths -path_delay min -unconstrained -to $select -scenes $scene]
    if {$window eq "" || [llength $paths] == 0} {
        error "[get_full_name $select]: no timed path to the select or to the pins it selects in $scene"
    }
    expr {[get_property [lindex $paths 0] arrival] - $window}
}

# The select and its pins are timed alike in both modes. Scenes of mode func
# only: in a scene of the other mode, the select's unconstrained path came
# out with the fast corner's delays at the slow corner.
set select_delay_scenes {func_slow func_fast}

proc worst_select_margin {select selected} {
    set worst ""
    foreach scene $::select_delay_scenes {
        set margin [select_margin $select $selected $scene]
        if {$worst eq "" || $margin < [lindex $worst 0]} { set worst [list $margin $scene] }
    }
    return $worst
}

proc repair_select_hold {report_file} {
    set block [ord::get_db_block]
    set handle [open $report_file w]
    puts $handle [format "%-28s %-10s %8s %-10s %6s %8s %-10s" memory select before scene cells after scene]
    set added 0
    foreach port [select_ports] {
        lassign $port inst letter select selected
        lassign [worst_select_margin $select $selected] before before_scene
        set margin $before
        set scene $before_scene
        set cells 0
        while {$margin < $::select_delay_margin} {
            if {$cells == $::select_delay_limit} {
                close $handle
                error "$inst ${letter}_BIST_EN: hold margin [format %.3f $margin] ns after $cells delay cells"
            }
            set iterm [$block findITerm "$inst/${letter}_BIST_EN"]
            set x [[$iterm getBBox] xMin]
            set y [[$iterm getBBox] yMin]
            set name "select_delay_[string map {. _} $inst]_${letter}_$cells"
            insert_buffer -buffer_cell $::select_delay_cell -net [[$iterm getNet] getName] \
                -load_pins [list $select] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name $name
            incr cells
            incr added
            estimate_parasitics -placement
            lassign [worst_select_margin $select $selected] margin scene
        }
        puts $handle [format "%-28s %-10s %8.3f %-10s %6d %8.3f %-10s" $inst ${letter}_BIST_EN \
            $before $before_scene $cells $margin $scene]
    }
    close $handle
    return $added
}
