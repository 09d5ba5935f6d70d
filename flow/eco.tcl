# ============================================================================
# eco.tcl: one ECO round on the routed layout, timed with its fill
# ============================================================================
# ECO_INPUT names the round's database and ECO_RC the prefix of its
# parasitics, which flow/rc_extract.tcl made at three corners: PREFIX_filled_*
# from the copy with the fill stage's fill drawn as ground wires, PREFIX_bare_*
# from the layout alone. ECO_OUTPUT is the prefix of the round's database,
# DEF, netlist and GDS, and ECO_LABEL names its reports.

source flow/settings.tcl
set thread_count 4
set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
source flow/load.tcl
source flow/test_nets.tcl
source flow/tie_nets.tcl

set eco_rc     $::env(ECO_RC)
set eco_output $::env(ECO_OUTPUT)
set eco_label  $::env(ECO_LABEL)
set backend_dir $build_dir/backend
set backend_reports $backend_dir/reports
file mkdir $backend_reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes, corners and readings
# ----------------------------------------------------------------------------
# Setup, slew and load are repaired on the filled reading, the bounding one
# for setup. Hold is judged on both, since the fill also slows clock nets
# and the grounded reading can be the optimistic one for hold.
set slow_libs [concat [list $cell_lib_slow] $macro_libs_slow]
set fast_libs [list $cell_lib_fast]
foreach lib $macro_libs_slow {
    lappend fast_libs [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
foreach lib $fast_libs {
    read_liberty $lib
}
foreach reading {filled bare} {
    foreach corner {slow fast} {
        read_spef -name ${reading}_$corner ${eco_rc}_${reading}_$corner.spef
    }
}
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    read_sdc constraints/limits.sdc
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef filled_slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef filled_fast
    define_scene ${mode}_slow_bare -mode $mode -liberty $slow_libs -spef bare_slow
    define_scene ${mode}_fast_bare -mode $mode -liberty $fast_libs -spef bare_fast
}
set_mode func

proc record_timing {label} {
    set file [open $::backend_reports/timing_$label.txt w]
    puts $file [format "%-16s %10s %10s %10s %10s" scene "setup WS" "setup TNS" "hold WS" "hold TNS"]
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        puts $file [format "%-16s %10.3f %10.3f %10.3f %10.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $file
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell   sg13g2_antennanp
set hold_margin   0.05
set design_margin 20

# Setup is repaired up to the margin that the unfilled layout of the first
# release kept at the slow corner, now on the filled reading.
set setup_margin  0.45

# ----------------------------------------------------------------------------
# Timing of the round's input
# ----------------------------------------------------------------------------
record_timing ${eco_label}_before

set failing 0
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    if {[worst_slack -min -scene $scene] < $hold_margin} { incr failing }
}
foreach scene {func_slow shift_slow} {
    if {[worst_slack -max -scene $scene] < $setup_margin} { incr failing }
}
set electrical [expr {[electrical_misses] + [llength [weak_constant_cells]]}]
if {$electrical} { incr failing }

# Drivers of the cell inputs that openroad reads near the slew limit on the
# filled reading (scripts/slew_pins.tcl). The timer of these rounds reads
# the edge at the end of a long route lower: on the 1.6 mm route into
# rebuffer22/A it read 0.797 ns where openroad read 1.032 ns on the same
# parasitics (run 25), so its own repair passes these nets over. Each such
# buffer or inverter is upsized by one step.
proc slow_edge_drivers {file} {
    set drivers {}
    if {$file eq "" || ![file exists $file]} { return $drivers }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 3} continue
        set inst [[ord::get_db_block] findInst [lindex $words 0]]
        if {$inst eq "NULL"} { error "slew list names no cell of the layout: [lindex $words 0]" }
        if {$inst ni $drivers} { lappend drivers $inst }
    }
    close $handle
    return $drivers
}
set slew_drivers [slow_edge_drivers [expr {[info exists ::env(ECO_SLEW_PINS)] ? $::env(ECO_SLEW_PINS) : ""}]]
if {[llength $slew_drivers]} { incr failing }

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each cell is recorded before the repair, so that the nets of new, resized
# and moved cells can be found and rerouted afterwards. The untouched cells
# are locked while the new ones are legalized.
if {$failing} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    repair_all_nets $design_margin
    size_constant_trees
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    set upsized 0
    foreach inst $slew_drivers {
        if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family strength] && $strength < 16} {
            replace_cell [$inst getName] ${family}_[expr {$strength * 2}]
            incr upsized
        } else {
            puts "slew list: [$inst getName] ([[$inst getMaster] getName]) is no buffer or inverter to upsize"
        }
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Wires of every net on a changed cell are taken up and routed anew.
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    repair_antennas $diode_cell
    detailed_route -output_drc $backend_reports/${eco_label}_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set drc_count 0
    if {[file exists $backend_reports/${eco_label}_drc.rpt]} {
        set drc_file [open $backend_reports/${eco_label}_drc.rpt]
        foreach line [split [read $drc_file] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
        }
        close $drc_file
        if {$drc_count == 0 && [file size $backend_reports/${eco_label}_drc.rpt] > 0} {
            error "cannot read the router's report $backend_reports/${eco_label}_drc.rpt"
        }
    }

    set summary [open $backend_reports/$eco_label.txt w]
    puts $summary [format "%-28s %8d" "scenes failing before" $failing]
    puts $summary [format "%-28s %8d" "slew and load misses" $electrical]
    puts $summary [format "%-28s %8d" "drivers upsized for openroad" $upsized]
    puts $summary [format "%-28s %8d" "cells added or changed" [llength $changed]]
    puts $summary [format "%-28s %8d" "nets rerouted" [dict size $touched]]
    puts $summary [format "%-28s %8d" "router violations" $drc_count]
    puts $summary [format "%-28s %8d" "antenna violations" [check_antennas]]
    close $summary
} else {
    set summary [open $backend_reports/$eco_label.txt w]
    puts $summary "Every scene meets its margins and limits: the layout is left as it is."
    close $summary
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db      $eco_output.odb
write_def     $eco_output.def
write_verilog -remove_cells $fill_cells $eco_output.v

set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds \
    $sram_dir/gds/$ring_macro.gds $sram_dir/gds/$hist_macro.gds]
exec klayout -b -r flow/gds_merge.py \
    -rd def_file=$eco_output.def \
    -rd gds_out=$eco_output.gds \
    -rd lyt=$platform_dir/sg13g2.lyt \
    -rd layer_map=$platform_dir/sg13g2.map \
    -rd lefs=[join [concat [list $tech_lef $cell_lef] $macro_lefs] ,] \
    -rd cells=[join $cell_gds ,] >@ stdout 2>@ stderr
